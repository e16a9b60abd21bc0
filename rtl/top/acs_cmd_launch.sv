module acs_cmd_launch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seq_valid,
  output logic        seq_ready,
  input  logic [2:0]  seq_op,
  input  logic [11:0] seq_addr,
  input  logic [31:0] seq_data,

  input  logic        samp_valid,
  output logic        samp_ready,
  input  logic [2:0]  samp_op,
  input  logic [11:0] samp_addr,
  input  logic [31:0] samp_data,

  output logic        cmd_valid,
  output logic [2:0]  cmd_op,
  output logic [11:0] cmd_addr,
  output logic [31:0] cmd_data,

  output logic        busy
);

  // The partitions leave reset up to one cycle apart, so the bus stays quiet
  // for 8 cycles after the release.
  logic [3:0] quiet_count;
  logic       open;

  always_comb begin
    open       = quiet_count[3];
    seq_ready  = open;
    samp_ready = open && !seq_valid;
    busy       = !open || cmd_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      quiet_count <= 4'd0;
    else if (!open)
      quiet_count <= quiet_count + 4'd1;
  end

  // launch register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op    <= 3'd0;
      cmd_addr  <= 12'd0;
      cmd_data  <= 32'd0;
    end else begin
      cmd_valid <= open && (seq_valid || samp_valid);
      if (open && seq_valid) begin
        cmd_op   <= seq_op;
        cmd_addr <= seq_addr;
        cmd_data <= seq_data;
      end else if (open && samp_valid) begin
        cmd_op   <= samp_op;
        cmd_addr <= samp_addr;
        cmd_data <= samp_data;
      end
    end
  end

endmodule
