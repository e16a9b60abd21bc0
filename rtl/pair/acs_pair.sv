module acs_pair #(
  parameter int LANE_MULTS = acs_config_pkg::LANE_MULTS
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [1:0]  pair_id,
  input  logic        cmd_in_valid,
  input  logic [2:0]  cmd_in_op,
  input  logic [11:0] cmd_in_addr,
  input  logic [31:0] cmd_in_data,
  input  logic        err_in_valid,
  input  logic [15:0] err_in_i,
  input  logic [15:0] err_in_q,
  output logic        cmd_out_valid,
  output logic [2:0]  cmd_out_op,
  output logic [11:0] cmd_out_addr,
  output logic [31:0] cmd_out_data,
  output logic        err_out_valid,
  output logic [15:0] err_out_i,
  output logic [15:0] err_out_q,
  output logic        psum_valid,
  output logic [19:0] psum_i,
  output logic [19:0] psum_q
);

  // the last update of a sweep reaches the weights 19 + 511 * (3 - LANE_MULTS)
  // cycles after the station holds the sweep, and the gate passes every edge
  // up to that one
  localparam int HOLD_CYCLES = (LANE_MULTS == 2) ? 529 : 1040;
  localparam int HOLD_BITS = (LANE_MULTS == 2) ? 10 : 11;

  logic rst_n;
  logic free_clk;
  logic lane_clk;
  logic lane_wake;
  logic lane_enable;
  logic [HOLD_BITS-1:0] lane_hold;

  logic [1:0]  write_enable;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [1:0]  read_enable;
  logic [9:0]  read_address;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  // scan chains are stitched after placement
  assign scan_out = 2'b00;

  // free-running clock
  // The gate never closes. It puts station, capture and port A behind the same
  // kind of cell as the lane, so the tree balances two gates and no leaves.
  acs_clock_gate u_free_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_mode),
    .gated_clk   (free_clk)
  );

  acs_reset_sync u_reset_sync (
    .clk       (free_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  acs_station u_station (
    .clk           (free_clk),
    .rst_n         (rst_n),
    .cmd_in_valid  (cmd_in_valid),
    .cmd_in_op     (cmd_in_op),
    .cmd_in_addr   (cmd_in_addr),
    .cmd_in_data   (cmd_in_data),
    .err_in_valid  (err_in_valid),
    .err_in_i      (err_in_i),
    .err_in_q      (err_in_q),
    .cmd_out_valid (cmd_out_valid),
    .cmd_out_op    (cmd_out_op),
    .cmd_out_addr  (cmd_out_addr),
    .cmd_out_data  (cmd_out_data),
    .err_out_valid (err_out_valid),
    .err_out_i     (err_out_i),
    .err_out_q     (err_out_q)
  );

  acs_capture u_capture (
    .cmd_valid     (cmd_out_valid),
    .cmd_op        (cmd_out_op),
    .cmd_addr      (cmd_out_addr),
    .cmd_data      (cmd_out_data),
    .pair_id       (pair_id),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // lane clock enable
  assign lane_wake = (cmd_out_valid && cmd_out_op == 3'd4)
                  || (cmd_out_valid && cmd_out_op == 3'd3 && cmd_out_addr[11:10] == pair_id)
                  || err_out_valid;

  // a lone error still needs two more edges to reach the weights
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_hold <= '0;
    end else if (cmd_out_valid && cmd_out_op == 3'd4) begin
      lane_hold <= HOLD_BITS'(HOLD_CYCLES);
    end else if (err_out_valid && lane_hold <= HOLD_BITS'(2)) begin
      lane_hold <= HOLD_BITS'(2);
    end else if (lane_hold != '0) begin
      lane_hold <= lane_hold - HOLD_BITS'(1);
    end
  end

  assign lane_enable = lane_wake || lane_hold != '0;

  acs_clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (lane_enable),
    .test_enable (scan_mode),
    .gated_clk   (lane_clk)
  );

  acs_lane #(
    .LANE_MULTS (LANE_MULTS)
  ) u_lane (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_out_valid),
    .cmd_op       (cmd_out_op),
    .cmd_addr     (cmd_out_addr),
    .cmd_data     (cmd_out_data),
    .err_valid    (err_out_valid),
    .err_i        (err_out_i),
    .err_q        (err_out_q),
    .pair_id      (pair_id),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data0   (read_data0),
    .read_data1   (read_data1),
    .psum_valid   (psum_valid),
    .psum_i       (psum_i),
    .psum_q       (psum_q)
  );

  // port B runs on the lane clock, so the macro's read launch and the read
  // register sit on the same gated tree
  acs_slot_mem u_slot_mem0 (
    .write_clk     (free_clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (lane_clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data0)
  );

  acs_slot_mem u_slot_mem1 (
    .write_clk     (free_clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (lane_clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data1)
  );

endmodule
