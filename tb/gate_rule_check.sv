`timescale 1ns/1ps

// Values are taken at the falling edge, where they already hold for the coming
// rising edge, and compared at the next falling edge. The gate's latch takes
// the enable in the same low phase.
module gate_rule_check #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             enable,
  input logic             request,
  input logic [WIDTH-1:0] outputs
);

  bit               armed;
  logic             closed;
  logic [WIDTH-1:0] outputs_before;
  longint           closed_edges;

  initial begin
    armed = 1'b0;
    closed_edges = 0;
  end

  always @(negedge clk) begin
    if (armed && rst_n && closed) begin
      closed_edges++;
      assert (outputs === outputs_before)
        else $error("GATE FAIL %s: outputs changed on an edge with the enable low (%h, then %h)",
                    NAME, outputs_before, outputs);
    end
    if (rst_n && !enable) begin
      assert (!request)
        else $error("GATE FAIL %s: request valid with the enable low", NAME);
    end
    armed = rst_n;
    closed = !enable;
    outputs_before = outputs;
  end

  final
    $display("gate %s (%m): enable low at %0d edges out of reset", NAME, closed_edges);

endmodule
