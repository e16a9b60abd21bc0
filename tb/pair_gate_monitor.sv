`timescale 1ns/1ps

// Compiled only by tb/regress.sh, because it reads nets inside the partition.
module pair_gate_monitor (
  input logic        core_clk,
  input logic        rst_n,
  input logic [1:0]  pair_id,

  input logic        free_gate_enable,
  input logic        lane_gate_enable,

  input logic        cmd_out_valid,
  input logic [2:0]  cmd_out_op,
  input logic [11:0] cmd_out_addr,
  input logic        err_out_valid,

  input logic [1:0]  read_enable,
  input logic [9:0]  read_address,
  input logic        psum_valid,
  input logic [19:0] psum_i,
  input logic [19:0] psum_q
);

  logic sweep;
  logic own_seed;
  logic lane_request;

  assign sweep    = cmd_out_valid && cmd_out_op == 3'd4;
  assign own_seed = cmd_out_valid && cmd_out_op == 3'd3 && cmd_out_addr[11:10] == pair_id;

  assign lane_request = sweep || own_seed || err_out_valid || read_enable != 2'b00;

  // station, capture, port A and the hold counter
  gate_rule_check #(.NAME("u_free_gate"), .WIDTH(1)) u_free_check (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (free_gate_enable),
    .request (!free_gate_enable),
    .outputs (1'b0)
  );

  // Lane and port B of both slot memories. The partial sum is compared only
  // while psum_valid is 1, because the beam pipeline settles for three more
  // edges after the last weight update and psum_i and psum_q are undefined
  // while psum_valid is 0.
  gate_rule_check #(.NAME("u_lane_gate"), .WIDTH(53)) u_lane_check (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (lane_gate_enable),
    .request (lane_request),
    .outputs ({read_enable, read_address, psum_valid, psum_valid ? {psum_i, psum_q} : 40'd0})
  );

  // see top_gate_monitor
  string fault;
  bit    on_busy;
  bit    has_work;

  assign has_work = (fault == "free") || (on_busy ? psum_valid && !lane_request : sweep);

  initial begin
    on_busy = $test$plusargs("fault_on_busy");
    if ($value$plusargs("gate_fault=%s", fault) && (fault == "free" || fault == "lane")) begin
      do
        @(negedge core_clk);
      while (!(rst_n && pair_id == 2'd0 && has_work));
      $display("gate fault: %s enable forced low at %0.3f ns", fault, $realtime);
      if (fault == "free")
        force acs_pair.u_free_gate.enable = 1'b0;
      else
        force acs_pair.u_lane_gate.enable = 1'b0;
      @(negedge core_clk);
      if (fault == "free")
        release acs_pair.u_free_gate.enable;
      else
        release acs_pair.u_lane_gate.enable;
    end
  end

endmodule

bind acs_pair pair_gate_monitor u_gate_monitor (
  .free_gate_enable (u_free_gate.enable),
  .lane_gate_enable (u_lane_gate.enable),
  .*
);
