module acs_lane #(
  parameter int LANE_MULTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [11:0] cmd_addr,
  input  logic [31:0] cmd_data,
  input  logic        err_valid,
  input  logic [15:0] err_i,
  input  logic [15:0] err_q,
  input  logic [1:0]  pair_id,
  output logic [1:0]  read_enable,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,
  output logic        psum_valid,
  output logic [19:0] psum_i,
  output logic [19:0] psum_q
);

  localparam int DELAY_STAGES = (LANE_MULTS == 2) ? 13 : 7;

  logic sweep_start;
  logic seed_load;

  logic reading;
  logic read_channel;
  logic read_phase;
  logic read_strobe;

  logic [31:0] read_word0;
  logic [31:0] read_word1;
  logic [31:0] sample;
  logic [DELAY_STAGES-1:0][31:0] delay_line;
  logic [31:0] delayed_sample;

  logic access_valid;
  logic sample_valid;
  logic beam_valid;
  logic sum_valid;
  logic update_valid;
  logic delta_valid;

  logic signed [23:0] accumulator_i [2];
  logic signed [23:0] accumulator_q [2];

  logic signed [23:0] beam_ii [2];
  logic signed [23:0] beam_qq [2];
  logic signed [23:0] beam_iq [2];
  logic signed [23:0] beam_qi [2];
  logic signed [23:0] update_ii [2];
  logic signed [23:0] update_qq [2];
  logic signed [23:0] update_iq [2];
  logic signed [23:0] update_qi [2];

  logic signed [25:0] beam_sum_i;
  logic signed [25:0] beam_sum_q;
  logic [19:0] sum_i;
  logic [19:0] sum_q;

  logic signed [22:0] delta_i [2];
  logic signed [22:0] delta_q [2];

  // command decode
  assign sweep_start = cmd_valid && cmd_op == 3'd4;
  assign seed_load   = cmd_valid && cmd_op == 3'd3 && cmd_addr[11:10] == pair_id;

  // port B read sequence
  assign read_strobe    = reading && read_phase;
  assign read_enable[0] = read_strobe && !read_channel;
  assign read_enable[1] = read_strobe && read_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_channel <= 1'b0;
      read_address <= 10'd0;
    end else if (sweep_start) begin
      reading      <= 1'b1;
      read_channel <= cmd_addr[9];
      read_address <= {cmd_addr[8], 9'd0};
    end else if (read_strobe) begin
      if (read_address[8:0] == 9'd511) begin
        reading <= 1'b0;
      end
      read_address[8:0] <= read_address[8:0] + 9'd1;
    end
  end

  // with one multiplier a sample is read in every second cycle, and the
  // delay line moves on the same cycles
  if (LANE_MULTS == 2) begin : every_cycle
    assign read_phase = 1'b1;
  end else begin : alternate_cycles
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_phase <= 1'b0;
      end else if (sweep_start) begin
        read_phase <= 1'b1;
      end else begin
        read_phase <= !read_phase;
      end
    end

    // The shared multiplier takes beam operands while the read register holds a
    // sample, so an error in such a cycle would take the multiplier from the beam.
    error_in_beam_cycle: assert property (@(posedge clk) !(err_valid && sample_valid));
  end

  // read registers beside the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word0 <= 32'd0;
      read_word1 <= 32'd0;
    end else begin
      read_word0 <= read_data0;
      read_word1 <= read_data1;
    end
  end

  assign sample = read_channel ? read_word1 : read_word0;

  // samples wait here for their error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_line <= '0;
    end else if (read_phase) begin
      delay_line <= {delay_line[DELAY_STAGES-2:0], sample};
    end
  end

  assign delayed_sample = delay_line[DELAY_STAGES-1];

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      sample_valid <= 1'b0;
      beam_valid   <= 1'b0;
      sum_valid    <= 1'b0;
      psum_valid   <= 1'b0;
      update_valid <= 1'b0;
      delta_valid  <= 1'b0;
    end else begin
      access_valid <= read_strobe;
      sample_valid <= access_valid;
      beam_valid   <= sample_valid;
      sum_valid    <= beam_valid;
      psum_valid   <= sum_valid;
      update_valid <= err_valid;
      delta_valid  <= update_valid;
    end
  end

  for (genvar a = 0; a < 2; a++) begin : antenna
    logic signed [15:0] weight_i;
    logic signed [15:0] weight_q;
    logic signed [7:0]  sample_i;
    logic signed [7:0]  sample_q;
    logic signed [7:0]  delayed_i;
    logic signed [7:0]  delayed_q;
    logic signed [24:0] update_sum_i;
    logic signed [24:0] update_sum_q;
    logic signed [24:0] next_i;
    logic signed [24:0] next_q;

    assign weight_i  = accumulator_i[a][23:8];
    assign weight_q  = accumulator_q[a][23:8];
    assign sample_i  = sample[16*a+7:16*a];
    assign sample_q  = sample[16*a+15:16*a+8];
    assign delayed_i = delayed_sample[16*a+7:16*a];
    assign delayed_q = delayed_sample[16*a+15:16*a+8];

    // products of conj(w) x and conj(e) x
    if (LANE_MULTS == 2) begin : two_multipliers
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          beam_ii[a]   <= 24'sd0;
          beam_qq[a]   <= 24'sd0;
          beam_iq[a]   <= 24'sd0;
          beam_qi[a]   <= 24'sd0;
          update_ii[a] <= 24'sd0;
          update_qq[a] <= 24'sd0;
          update_iq[a] <= 24'sd0;
          update_qi[a] <= 24'sd0;
        end else begin
          beam_ii[a]   <= weight_i * sample_i;
          beam_qq[a]   <= weight_q * sample_q;
          beam_iq[a]   <= weight_i * sample_q;
          beam_qi[a]   <= weight_q * sample_i;
          update_ii[a] <= $signed(err_i) * delayed_i;
          update_qq[a] <= $signed(err_q) * delayed_q;
          update_iq[a] <= $signed(err_i) * delayed_q;
          update_qi[a] <= $signed(err_q) * delayed_i;
        end
      end
    end else begin : one_multiplier
      logic signed [15:0] factor_i;
      logic signed [15:0] factor_q;
      logic signed [7:0]  operand_i;
      logic signed [7:0]  operand_q;
      logic signed [23:0] product_ii;
      logic signed [23:0] product_qq;
      logic signed [23:0] product_iq;
      logic signed [23:0] product_qi;

      // an error never arrives in a cycle of the read-register parity
      assign factor_i  = err_valid ? $signed(err_i) : weight_i;
      assign factor_q  = err_valid ? $signed(err_q) : weight_q;
      assign operand_i = err_valid ? delayed_i : sample_i;
      assign operand_q = err_valid ? delayed_q : sample_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          product_ii <= 24'sd0;
          product_qq <= 24'sd0;
          product_iq <= 24'sd0;
          product_qi <= 24'sd0;
        end else begin
          product_ii <= factor_i * operand_i;
          product_qq <= factor_q * operand_q;
          product_iq <= factor_i * operand_q;
          product_qi <= factor_q * operand_i;
        end
      end

      assign beam_ii[a]   = product_ii;
      assign beam_qq[a]   = product_qq;
      assign beam_iq[a]   = product_iq;
      assign beam_qi[a]   = product_qi;
      assign update_ii[a] = product_ii;
      assign update_qq[a] = product_qq;
      assign update_iq[a] = product_iq;
      assign update_qi[a] = product_qi;
    end

    // update delta
    assign update_sum_i = 25'(update_ii[a]) + 25'(update_qq[a]);
    assign update_sum_q = 25'(update_iq[a]) - 25'(update_qi[a]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delta_i[a] <= 23'sd0;
        delta_q[a] <= 23'sd0;
      end else begin
        delta_i[a] <= update_sum_i[24:2];
        delta_q[a] <= update_sum_q[24:2];
      end
    end

    // weight accumulator
    assign next_i = 25'(accumulator_i[a]) - 25'(delta_i[a]);
    assign next_q = 25'(accumulator_q[a]) - 25'(delta_q[a]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator_i[a] <= 24'sd0;
        accumulator_q[a] <= 24'sd0;
      end else if (seed_load && cmd_addr[9] == 1'(a)) begin
        accumulator_i[a] <= {cmd_data[15:0], 8'd0};
        accumulator_q[a] <= {cmd_data[31:16], 8'd0};
      end else if (delta_valid) begin
        if (next_i[24] != next_i[23]) begin
          accumulator_i[a] <= {next_i[24], {23{!next_i[24]}}};
        end else begin
          accumulator_i[a] <= next_i[23:0];
        end
        if (next_q[24] != next_q[23]) begin
          accumulator_q[a] <= {next_q[24], {23{!next_q[24]}}};
        end else begin
          accumulator_q[a] <= next_q[23:0];
        end
      end
    end
  end

  // partial sum of the pair
  assign beam_sum_i = 26'(beam_ii[0]) + 26'(beam_qq[0]) + 26'(beam_ii[1]) + 26'(beam_qq[1]);
  assign beam_sum_q = 26'(beam_iq[0]) - 26'(beam_qi[0]) + 26'(beam_iq[1]) - 26'(beam_qi[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i  <= 20'd0;
      sum_q  <= 20'd0;
      psum_i <= 20'd0;
      psum_q <= 20'd0;
    end else begin
      sum_i  <= beam_sum_i[25:6];
      sum_q  <= beam_sum_q[25:6];
      psum_i <= sum_i;
      psum_q <= sum_q;
    end
  end

endmodule
