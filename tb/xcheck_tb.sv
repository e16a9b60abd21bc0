`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real CAP_PERIOD = 40.690;
  localparam real RESET_LENGTH = 163.0;

  reg         core_clk;
  reg         cap_clk;
  reg         core_rst_n;
  reg         cap_rst_n;
  reg  [63:0] s_axis_tdata;
  reg  [2:0]  s_axis_tuser;
  reg         s_axis_tlast;
  reg         s_axis_tvalid;
  wire        s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire        m_axis_tuser;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  reg         m_axis_tready;
  reg         scan_en;
  reg         scan_mode;
  reg  [14:0] scan_in;
  wire [14:0] scan_out;

  elias_acs dut (
    .core_clk      (core_clk),
    .cap_clk       (cap_clk),
    .core_rst_n    (core_rst_n),
    .cap_rst_n     (cap_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  integer errors;
  integer instants;
  integer words;
  integer status_words;
  real    reset_length;
  reg     skip_reset;
  reg     released;
  reg     [31:0] random_state;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    cap_clk = 1'b0;
    #(13.1);
    forever
      #(CAP_PERIOD / 2.0) cap_clk = ~cap_clk;
  end

  function [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_random = value ^ (value << 5);
    end
  endfunction

  // control outputs
  task check_controls(input [8*24-1:0] where);
    begin
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast}) === 1'bx) begin
        errors = errors + 1;
        $display("at %0.3f ns (%0s): s_axis_tready %b m_axis_tvalid %b m_axis_tuser %b m_axis_tlast %b",
                 $realtime, where, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast);
        if (errors >= 10) begin
          $display("XCHECK FAIL: unknown control outputs after reset");
          $fatal(1, "xcheck failed");
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (released) begin
      check_controls("core_clk");
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        words = words + 1;
        if (m_axis_tuser === 1'b1 && m_axis_tdata[31] === 1'b1)
          status_words = status_words + 1;
      end
    end else if ($realtime > 1.0 && !skip_reset && m_axis_tvalid !== 1'b0) begin
      errors = errors + 1;
      $display("at %0.3f ns: m_axis_tvalid %b during core_rst_n", $realtime, m_axis_tvalid);
    end
  end

  always @(posedge cap_clk) begin
    if (released)
      check_controls("cap_clk");
    else if ($realtime > 1.0 && !skip_reset && s_axis_tready !== 1'b0) begin
      errors = errors + 1;
      $display("at %0.3f ns: s_axis_tready %b during cap_rst_n", $realtime, s_axis_tready);
    end
  end

  initial begin
    #(1500000.0);
    $display("XCHECK FAIL: no end after %0.0f ns, %0d unknown control outputs", $realtime, errors);
    $fatal(1, "xcheck stalled");
  end

  task send_beat(input [2:0] user, input last, input [63:0] data);
    begin
      s_axis_tvalid <= 1'b1;
      s_axis_tuser <= user;
      s_axis_tlast <= last;
      s_axis_tdata <= data;
      @(posedge cap_clk);
      while (s_axis_tready !== 1'b1)
        @(posedge cap_clk);
      s_axis_tvalid <= 1'b0;
    end
  endtask

  task send_instant(input flag);
    begin
      random_state = next_random(random_state);
      send_beat({flag, 2'b00}, 1'b0, {random_state, next_random(random_state)});
      random_state = next_random(random_state);
      send_beat(3'b000, 1'b1, {next_random(random_state), random_state});
    end
  endtask

  initial begin
    errors = 0;
    words = 0;
    status_words = 0;
    released = 1'b0;
    random_state = 32'h1234567;
    core_clk = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 3'b000;
    s_axis_tlast = 1'b0;
    s_axis_tdata = 64'd0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 15'd0;
    skip_reset = $test$plusargs("skip_reset");
    if (!$value$plusargs("reset_ns=%f", reset_length))
      reset_length = RESET_LENGTH;
    if (!$value$plusargs("instants=%d", instants))
      instants = 512;

    // both resets from time 0, while every register is still unknown
    core_rst_n = skip_reset;
    cap_rst_n = skip_reset;
    #(reset_length);
    core_rst_n = 1'b1;
    #(3.3);
    cap_rst_n = 1'b1;
    released = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // one source and one sweep on channel 0, so that the job is short
    repeat (2) @(posedge cap_clk);
    send_beat(3'b001, 1'b0, {16'd0, 8'd1, 4'd0, 4'd1, 16'd4096, 16'd64});

    // a slot of the given length, then the next flag
    send_instant(1'b1);
    repeat (instants - 1)
      send_instant(1'b0);
    $display("slot boundary at %0.3f ns", $realtime);
    send_instant(1'b1);
    repeat (4)
      send_instant(1'b0);

    if (instants == 512) begin
      fork
        begin
          wait (status_words > 0);
        end
        begin
          #(2000000.0);
        end
      join_any
      disable fork;
      if (status_words == 0) begin
        errors = errors + 1;
        $display("no status message after the slot");
      end
    end
    repeat (200) @(posedge core_clk);

    $display("%0d words received, %0d status messages", words, status_words);
    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL: %0d unknown or wrong control outputs", errors);
    $fatal(1, "xcheck failed");
  end

endmodule
