module acs_capture (
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [11:0] cmd_addr,
  input  logic [31:0] cmd_data,
  input  logic [1:0]  pair_id,
  output logic [1:0]  write_enable,
  output logic [9:0]  write_address,
  output logic [31:0] write_data
);

  logic own_pair;

  assign own_pair = cmd_valid && cmd_addr[11:10] == pair_id;

  // op 1 writes channel 0, op 2 channel 1
  assign write_enable[0] = own_pair && cmd_op == 3'd1;
  assign write_enable[1] = own_pair && cmd_op == 3'd2;

  assign write_address = cmd_addr[9:0];
  assign write_data    = cmd_data;

endmodule
