module acs_station (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic [15:0] err_out_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_out_valid <= 1'b0;
      cmd_out_op    <= 3'd0;
      cmd_out_addr  <= 12'd0;
      cmd_out_data  <= 32'd0;
      err_out_valid <= 1'b0;
      err_out_i     <= 16'd0;
      err_out_q     <= 16'd0;
    end else begin
      cmd_out_valid <= cmd_in_valid;
      cmd_out_op    <= cmd_in_op;
      cmd_out_addr  <= cmd_in_addr;
      cmd_out_data  <= cmd_in_data;
      err_out_valid <= err_in_valid;
      err_out_i     <= err_in_i;
      err_out_q     <= err_in_q;
    end
  end

endmodule
