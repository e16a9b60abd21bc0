module acs_covariance (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         inst_valid,
  output logic         inst_ready,
  input  logic [127:0] inst_data,
  input  logic         inst_channel,
  input  logic         inst_half,
  input  logic         inst_first,

  input  logic         col_req,
  input  logic         col_channel,
  input  logic         col_half,
  input  logic [2:0]   col_source,
  output logic         col_valid,
  output logic [2:0]   col_antenna,
  output logic [31:0]  col_re,
  output logic [31:0]  col_im,
  output logic         col_done,

  output logic         mem_read,
  output logic         mem_write,
  output logic [7:0]   mem_address,
  output logic [63:0]  mem_write_data,
  input  logic [63:0]  mem_read_data,

  output logic         busy
);

  localparam logic [6:0] LAST_STEP = 7'd73;

  // read-modify-write sequence
  logic        rmw_busy;
  logic [6:0]  step;
  logic [2:0]  row;
  logic [2:0]  column;

  // arithmetic pipeline
  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic [16:0] product_re;
  logic [16:0] product_im;
  logic [31:0] read_re;
  logic [31:0] read_im;
  logic [31:0] sum_re;
  logic [31:0] sum_im;

  // column read
  logic        column_pending;
  logic        column_channel;
  logic        column_half;
  logic [2:0]  column_source;
  logic [2:0]  column_antenna;

  // column entry in flight, one stage per cycle after the read
  logic [2:0]  tag_valid;
  logic [2:0]  tag_conjugate;
  logic [2:0]  tag_last;
  logic [2:0]  tag_antenna [3];

  logic        start;
  logic        rmw_busy_next;
  logic [6:0]  step_next;
  logic        read_slot;
  logic        product_slot;
  logic        sum_slot;
  logic        rmw_read_next;
  logic        rmw_write_next;
  logic        column_issue;
  logic [5:0]  column_index;
  logic [15:0] sample_a;
  logic [15:0] sample_b;
  logic [31:0] base_re;
  logic [31:0] base_im;
  logic [31:0] addend_re;
  logic [31:0] addend_im;

  function automatic logic [5:0] entry_index(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] low;
    logic [2:0] high;
    logic [5:0] row_base;
    low  = (a < b) ? a : b;
    high = (a < b) ? b : a;
    case (low)
      3'd0:    row_base = 6'd0;
      3'd1:    row_base = 6'd7;
      3'd2:    row_base = 6'd13;
      3'd3:    row_base = 6'd18;
      3'd4:    row_base = 6'd22;
      3'd5:    row_base = 6'd25;
      3'd6:    row_base = 6'd27;
      default: row_base = 6'd28;
    endcase
    return row_base + {3'd0, high};
  endfunction

  // schedule: entry i is read at step 2i, summed at 2i+2 and written at 2i+3
  always_comb begin
    start          = !rmw_busy && inst_valid;
    rmw_busy_next  = start || (rmw_busy && (step != LAST_STEP));
    step_next      = start ? 7'd0 : step + 7'd1;
    read_slot      = rmw_busy && !step[0] && (step <= 7'd70);
    product_slot   = rmw_busy && step[0] && (step <= 7'd71);
    sum_slot       = rmw_busy && !step[0] && (step >= 7'd2) && (step <= 7'd72);
    rmw_read_next  = rmw_busy_next && !step_next[0] && (step_next <= 7'd70);
    rmw_write_next = rmw_busy_next && step_next[0] && (step_next >= 7'd3);
    column_issue   = column_pending && !rmw_busy_next && !col_req;
    column_index   = entry_index(column_antenna, column_source);
    inst_ready     = rmw_busy && (step == LAST_STEP);
  end

  // clock request
  // A column read stays busy until col_valid has dropped, so the tag pipeline
  // and the read register settle before the gate closes.
  assign busy = rmw_busy || column_pending || (tag_valid != 3'd0) || col_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_busy <= 1'b0;
      step     <= 7'd0;
      row      <= 3'd0;
      column   <= 3'd0;
    end else begin
      rmw_busy <= rmw_busy_next;
      if (rmw_busy_next)
        step <= step_next;
      if (start) begin
        row    <= 3'd0;
        column <= 3'd0;
      end else if (read_slot) begin
        if (column == 3'd7) begin
          row    <= row + 3'd1;
          column <= row + 3'd1;
        end else begin
          column <= column + 3'd1;
        end
      end
    end
  end

  // port control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read    <= 1'b0;
      mem_write   <= 1'b0;
      mem_address <= 8'd0;
    end else if (rmw_write_next) begin
      mem_read    <= 1'b0;
      mem_write   <= 1'b1;
      mem_address <= {inst_channel, inst_half, step_next[6:1] - 6'd1};
    end else if (rmw_read_next) begin
      mem_read    <= !inst_first;
      mem_write   <= 1'b0;
      mem_address <= {inst_channel, inst_half, step_next[6:1]};
    end else if (column_issue) begin
      mem_read    <= 1'b1;
      mem_write   <= 1'b0;
      mem_address <= {column_channel, column_half, column_index};
    end else begin
      mem_read    <= 1'b0;
      mem_write   <= 1'b0;
    end
  end

  // column request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_pending <= 1'b0;
      column_channel <= 1'b0;
      column_half    <= 1'b0;
      column_source  <= 3'd0;
      column_antenna <= 3'd0;
    end else if (col_req) begin
      column_pending <= 1'b1;
      column_channel <= col_channel;
      column_half    <= col_half;
      column_source  <= col_source;
      column_antenna <= 3'd0;
    end else if (column_issue) begin
      column_antenna <= column_antenna + 3'd1;
      if (column_antenna == 3'd7)
        column_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid     <= 3'd0;
      tag_conjugate <= 3'd0;
      tag_last      <= 3'd0;
      for (int i = 0; i < 3; i++)
        tag_antenna[i] <= 3'd0;
      col_valid     <= 1'b0;
      col_antenna   <= 3'd0;
      col_done      <= 1'b0;
    end else begin
      tag_valid[0]     <= column_issue;
      tag_conjugate[0] <= column_issue && (column_antenna > column_source);
      tag_last[0]      <= column_issue && (column_antenna == 3'd7);
      tag_antenna[0]   <= column_antenna;
      tag_valid[2:1]     <= tag_valid[1:0];
      tag_conjugate[2:1] <= tag_conjugate[1:0];
      tag_last[2:1]      <= tag_last[1:0];
      tag_antenna[1]   <= tag_antenna[0];
      tag_antenna[2]   <= tag_antenna[1];
      col_valid        <= tag_valid[2];
      col_antenna      <= tag_antenna[2];
      col_done         <= tag_last[2];
    end
  end

  // operands and products
  always_comb begin
    sample_a = inst_data[16 * row +: 16];
    sample_b = inst_data[16 * column +: 16];
  end

  always_ff @(posedge clk) begin
    if (read_slot) begin
      operand_a <= sample_a;
      operand_b <= sample_b;
    end
    if (product_slot) begin
      product_re <= 17'($signed(operand_a[7:0]) * $signed(operand_b[7:0]))
                  + 17'($signed(operand_a[15:8]) * $signed(operand_b[15:8]));
      product_im <= 17'($signed(operand_a[15:8]) * $signed(operand_b[7:0]))
                  - 17'($signed(operand_a[7:0]) * $signed(operand_b[15:8]));
    end
  end

  // read register, then one adder shared by the accumulation and the conjugate
  // The register loads only in the cycle after a read, because a core reset
  // between the read and the load would otherwise leave it one edge behind the
  // macro while the clock gate is closed.
  always_ff @(posedge clk) begin
    if (product_slot || tag_valid[1]) begin
      read_re <= mem_read_data[31:0];
      read_im <= mem_read_data[63:32];
    end
  end

  always_comb begin
    if (sum_slot) begin
      base_re   = inst_first ? 32'd0 : read_re;
      base_im   = inst_first ? 32'd0 : read_im;
      addend_re = 32'($signed(product_re));
      addend_im = 32'($signed(product_im));
    end else begin
      base_re   = read_re;
      base_im   = read_im ^ {32{tag_conjugate[2]}};
      addend_re = 32'd0;
      addend_im = {31'd0, tag_conjugate[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (sum_slot || tag_valid[2]) begin
      sum_re <= base_re + addend_re;
      sum_im <= base_im + addend_im;
    end
  end

  always_comb begin
    mem_write_data = {sum_im, sum_re};
    col_re         = sum_re;
    col_im         = sum_im;
  end

endmodule
