module acs_combiner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        psum0_valid,
  input  logic [19:0] psum0_i,
  input  logic [19:0] psum0_q,
  input  logic        psum1_valid,
  input  logic [19:0] psum1_i,
  input  logic [19:0] psum1_q,
  input  logic        psum2_valid,
  input  logic [19:0] psum2_i,
  input  logic [19:0] psum2_q,
  input  logic        psum3_valid,
  input  logic [19:0] psum3_i,
  input  logic [19:0] psum3_q,

  input  logic        sweep_issue,
  input  logic        sweep_update,
  input  logic [15:0] sweep_mu,
  input  logic [15:0] sweep_r2,
  input  logic        sweep_channel,
  input  logic [11:0] sweep_number,
  input  logic [2:0]  sweep_source,

  output logic        err_out_valid,
  output logic [15:0] err_out_i,
  output logic [15:0] err_out_q,

  output logic        beam_valid,
  output logic [15:0] beam_i,
  output logic [15:0] beam_q,
  output logic        beam_first,
  output logic        beam_last,
  output logic        beam_channel,
  output logic [11:0] beam_number,
  output logic [2:0]  beam_source
);

  // Every multiplication is split into radix-4 booth rows that are reduced by
  // 3:2 compressors and registered in carry-save form, and the next stage
  // begins with the carry-propagate addition. This keeps the combiner at
  // exactly five stages without a whole 16 x 16 multiplier in any stage.

  typedef logic [18:0][32:0] rows_t;

  function automatic logic [65:0] carry_save(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] sum;
    logic [32:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // one level of 3:2 compressors over the first count rows
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t next;
    next = '0;
    for (int g = 0; g < 6; g++) begin
      if (3 * g + 2 < count) begin
        {next[2 * g + 1], next[2 * g]} = carry_save(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (r < count % 3) begin
        next[2 * (count / 3) + r] = rows[3 * (count / 3) + r];
      end
    end
    return next;
  endfunction

  // booth digit of the bits {b[2j+1], b[2j], b[2j-1]} times x, inverted when negative
  function automatic logic [17:0] booth_row(input logic [2:0] bits, input logic [15:0] x);
    logic [17:0] wide;
    logic [17:0] magnitude;
    wide = {{2{x[15]}}, x};
    case (bits)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = wide;
      3'b011, 3'b100:                 magnitude = wide << 1;
      default:                        magnitude = '0;
    endcase
    return bits[2] ? ~magnitude : magnitude;
  endfunction

  // Row j of x times the booth bits, at weight 4^j. The sign extension is
  // replaced by the usual ~s and constant ones, and the +1 of a negative
  // row j - 1 sits in the free bit 2j - 2.
  function automatic logic [32:0] place_row(input logic [17:0] row, input int j, input logic carry_in);
    logic [32:0] placed;
    placed = '0;
    placed[2 * j +: 17] = row[16:0];
    if (j == 0) begin
      placed[19:17] = {~row[17], row[17], row[17]};
    end else begin
      placed[2 * j + 17] = ~row[17];
      if (2 * j + 18 < 33) begin
        placed[2 * j + 18] = 1'b1;
      end
      placed[2 * j - 2] = carry_in;
    end
    return placed;
  endfunction

  // rows of x times the signed 16-bit y, the last +1 alone in row 8
  function automatic rows_t booth_rows(input logic [15:0] y, input logic [15:0] x);
    rows_t rows;
    logic [16:0] bits;
    rows = '0;
    bits = {y, 1'b0};
    for (int j = 0; j < 8; j++) begin
      rows[j] = place_row(booth_row(bits[2 * j +: 3], x), j, bits[2 * j]);
    end
    rows[8][14] = y[15];
    return rows;
  endfunction

  // x^2 + y^2 - (r2 << 8)
  function automatic logic [65:0] square_tree(input logic [15:0] x, input logic [15:0] y, input logic [16:0] target);
    rows_t rows;
    rows_t rows_x;
    rows_t rows_y;
    rows_x = booth_rows(x, x);
    rows_y = booth_rows(y, y);
    rows = '0;
    for (int r = 0; r < 9; r++) begin
      rows[r]     = rows_x[r];
      rows[9 + r] = rows_y[r];
    end
    rows[18] = {{8{target[16]}}, target, 8'd0};
    rows = compress(rows, 19);
    rows = compress(rows, 13);
    rows = compress(rows, 9);
    rows = compress(rows, 6);
    rows = compress(rows, 4);
    rows = compress(rows, 3);
    return {rows[1], rows[0]};
  endfunction

  // signed d times unsigned mu, whose ninth digit is 0 or +1 and takes the last +1
  function automatic logic [63:0] step_tree(input logic [15:0] deviation, input logic [15:0] step);
    rows_t rows;
    logic [18:0] bits;
    rows = '0;
    bits = {2'b00, step, 1'b0};
    for (int j = 0; j < 9; j++) begin
      rows[j] = place_row(booth_row(bits[2 * j +: 3], deviation), j, bits[2 * j]);
    end
    rows = compress(rows, 9);
    rows = compress(rows, 6);
    rows = compress(rows, 4);
    rows = compress(rows, 3);
    return {rows[1][31:0], rows[0][31:0]};
  endfunction

  // stops at three rows, the last 3:2 level is in stage 5
  function automatic logic [95:0] gain_tree(input logic [15:0] v, input logic [15:0] gain);
    rows_t rows;
    rows = compress(booth_rows(v, gain), 9);
    rows = compress(rows, 6);
    rows = compress(rows, 4);
    return {rows[2][31:0], rows[1][31:0], rows[0][31:0]};
  endfunction

  function automatic logic [15:0] saturate(input logic [24:0] value);
    if (!value[24] && (value[23:15] != 9'h000)) begin
      return 16'h7fff;
    end else if (value[24] && (value[23:15] != 9'h1ff)) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // sweep values
  logic        update;
  logic [15:0] step;
  logic [16:0] target_negated;
  logic [8:0]  sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update         <= 1'b0;
      step           <= '0;
      target_negated <= '0;
      beam_channel   <= 1'b0;
      beam_number    <= '0;
      beam_source    <= '0;
    end else if (sweep_issue) begin
      update         <= sweep_update;
      step           <= sweep_mu;
      target_negated <= 17'd0 - {1'b0, sweep_r2};
      beam_channel   <= sweep_channel;
      beam_number    <= sweep_number;
      beam_source    <= sweep_source;
    end
  end

  // partial-sum capture
  logic              capture3_valid;
  logic [3:0][19:0]  capture_i;
  logic [3:0][19:0]  capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture3_valid <= 1'b0;
      capture_i      <= '0;
      capture_q      <= '0;
    end else begin
      capture3_valid <= psum3_valid;
      if (psum0_valid) begin
        capture_i[0] <= psum0_i;
        capture_q[0] <= psum0_q;
      end
      if (psum1_valid) begin
        capture_i[1] <= psum1_i;
        capture_q[1] <= psum1_q;
      end
      if (psum2_valid) begin
        capture_i[2] <= psum2_i;
        capture_q[2] <= psum2_q;
      end
      if (psum3_valid) begin
        capture_i[3] <= psum3_i;
        capture_q[3] <= psum3_q;
      end
    end
  end

  // alignment of pairs 0 to 2
  logic [2:0][19:0] delay0_i;
  logic [2:0][19:0] delay0_q;
  logic [1:0][19:0] delay1_i;
  logic [1:0][19:0] delay1_q;
  logic [19:0]      delay2_i;
  logic [19:0]      delay2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay0_i <= '0;
      delay0_q <= '0;
      delay1_i <= '0;
      delay1_q <= '0;
      delay2_i <= '0;
      delay2_q <= '0;
    end else begin
      delay0_i <= {delay0_i[1:0], capture_i[0]};
      delay0_q <= {delay0_q[1:0], capture_q[0]};
      delay1_i <= {delay1_i[0], capture_i[1]};
      delay1_q <= {delay1_q[0], capture_q[1]};
      delay2_i <= capture_i[2];
      delay2_q <= capture_q[2];
    end
  end

  // stage 1: y and v
  logic [21:0] sum_i;
  logic [21:0] sum_q;
  logic        stage1_valid;
  logic [15:0] stage1_v_i;
  logic [15:0] stage1_v_q;

  assign sum_i = 22'($signed(delay0_i[2])) + 22'($signed(delay1_i[1])) + 22'($signed(delay2_i)) + 22'($signed(capture_i[3]));
  assign sum_q = 22'($signed(delay0_q[2])) + 22'($signed(delay1_q[1])) + 22'($signed(delay2_q)) + 22'($signed(capture_q[3]));

  // y >>> 6 always fits 16 bits, so the saturation of v never acts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample       <= '0;
      stage1_valid <= 1'b0;
      stage1_v_i   <= '0;
      stage1_v_q   <= '0;
      beam_valid   <= 1'b0;
      beam_first   <= 1'b0;
      beam_last    <= 1'b0;
    end else begin
      if (sweep_issue) begin
        sample <= '0;
      end else if (capture3_valid) begin
        sample <= sample + 9'd1;
      end
      stage1_valid <= capture3_valid && update;
      beam_valid   <= capture3_valid && !update;
      beam_first   <= capture3_valid && !update && (sample == 9'd0);
      beam_last    <= capture3_valid && !update && (sample == 9'd511);
      if (capture3_valid) begin
        stage1_v_i <= 16'(sum_i >> 6);
        stage1_v_q <= 16'(sum_q >> 6);
      end
    end
  end

  assign beam_i = stage1_v_i;
  assign beam_q = stage1_v_q;

  // stage 2: squares less r2 << 8, in carry-save form
  logic [32:0] square_sum;
  logic [32:0] square_carry;
  logic        stage2_valid;
  logic [15:0] stage2_v_i;
  logic [15:0] stage2_v_q;
  logic [32:0] stage2_sum;
  logic [32:0] stage2_carry;

  assign {square_carry, square_sum} = square_tree(stage1_v_i, stage1_v_q, target_negated);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_v_i   <= '0;
      stage2_v_q   <= '0;
      stage2_sum   <= '0;
      stage2_carry <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_v_i   <= stage1_v_i;
      stage2_v_q   <= stage1_v_q;
      stage2_sum   <= square_sum;
      stage2_carry <= square_carry;
    end
  end

  // stage 3: m and d, d * mu in carry-save form
  // The tree multiplies the unsaturated low 16 bits of m - r2. When m - r2
  // is out of range, the register takes 32767 * mu or -32768 * mu instead,
  // as a carry-save pair that needs a carry-in of 1 in stage 4. This keeps
  // the clamp of d off the path into the multiplier.
  logic [32:0] difference;
  logic [15:0] deviation;
  logic        above;
  logic        below;
  logic [31:0] step_sum;
  logic [31:0] step_carry;
  logic        stage3_valid;
  logic [15:0] stage3_v_i;
  logic [15:0] stage3_v_q;
  logic [31:0] stage3_sum;
  logic [31:0] stage3_carry;
  logic        stage3_clamped;

  assign difference = stage2_sum + stage2_carry;
  assign deviation  = 16'(difference >> 8);
  assign above      = !difference[32] && (difference[31:23] != 9'h000);
  assign below      = difference[32] && (difference[31:23] != 9'h1ff);

  assign {step_carry, step_sum} = step_tree(deviation, step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid   <= 1'b0;
      stage3_v_i     <= '0;
      stage3_v_q     <= '0;
      stage3_sum     <= '0;
      stage3_carry   <= '0;
      stage3_clamped <= 1'b0;
    end else begin
      stage3_valid   <= stage2_valid;
      stage3_v_i     <= stage2_v_i;
      stage3_v_q     <= stage2_v_q;
      stage3_clamped <= above || below;
      if (above) begin
        stage3_sum   <= {1'b0, step, 15'd0};
        stage3_carry <= ~{16'd0, step};
      end else if (below) begin
        stage3_sum   <= ~{1'b0, step, 15'd0};
        stage3_carry <= '0;
      end else begin
        stage3_sum   <= step_sum;
        stage3_carry <= step_carry;
      end
    end
  end

  // stage 4: g, v * g as three rows
  // d * mu lies within 32 bits, so g = (d * mu) >>> 16 never saturates.
  logic [31:0]      scaled;
  logic [15:0]      gain;
  logic [2:0][31:0] gain_rows_i;
  logic [2:0][31:0] gain_rows_q;
  logic             stage4_valid;
  logic [2:0][31:0] stage4_rows_i;
  logic [2:0][31:0] stage4_rows_q;

  assign scaled = stage3_sum + stage3_carry + {31'd0, stage3_clamped};
  assign gain   = 16'(scaled >> 16);

  assign gain_rows_i = gain_tree(stage3_v_i, gain);
  assign gain_rows_q = gain_tree(stage3_v_q, gain);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid  <= 1'b0;
      stage4_rows_i <= '0;
      stage4_rows_q <= '0;
    end else begin
      stage4_valid  <= stage3_valid;
      stage4_rows_i <= gain_rows_i;
      stage4_rows_q <= gain_rows_q;
    end
  end

  // stage 5: e into the error launch register
  logic [31:0] product_i;
  logic [31:0] product_q;

  assign product_i = stage4_rows_i[0] + stage4_rows_i[1] + stage4_rows_i[2];
  assign product_q = stage4_rows_q[0] + stage4_rows_q[1] + stage4_rows_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_out_valid <= 1'b0;
      err_out_i     <= '0;
      err_out_q     <= '0;
    end else begin
      err_out_valid <= stage4_valid;
      if (stage4_valid) begin
        err_out_i <= saturate(25'($signed(product_i) >>> 8));
        err_out_q <= saturate(25'($signed(product_q) >>> 8));
      end
    end
  end

endmodule
