`timescale 1ns/1ps

// Stands in for elias_acs around the top netlist, whose module is renamed to
// elias_acs_netlist. Tracing is off in the testbench file, and a scope is only
// traced when its instance statement is, so the netlist is instantiated here.
module elias_acs (
  input  logic        core_clk,
  input  logic        cap_clk,
  input  logic        core_rst_n,
  input  logic        cap_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [14:0] scan_in,
  output logic [14:0] scan_out
);

  // inputs through signals of their own
  // The testbench drives its inputs from forked tasks. Tracing the netlist
  // ports as aliases of those signals stops Verilator with an internal error,
  // so each input gets a public copy that is updated outside the tasks.
  logic        core_clk_net /*verilator public_flat_rw*/;
  logic        cap_clk_net /*verilator public_flat_rw*/;
  logic        core_rst_n_net /*verilator public_flat_rw*/;
  logic        cap_rst_n_net /*verilator public_flat_rw*/;
  logic [63:0] s_axis_tdata_net /*verilator public_flat_rw*/;
  logic [2:0]  s_axis_tuser_net /*verilator public_flat_rw*/;
  logic        s_axis_tlast_net /*verilator public_flat_rw*/;
  logic        s_axis_tvalid_net /*verilator public_flat_rw*/;
  logic        m_axis_tready_net /*verilator public_flat_rw*/;
  logic        scan_en_net /*verilator public_flat_rw*/;
  logic        scan_mode_net /*verilator public_flat_rw*/;
  logic [14:0] scan_in_net /*verilator public_flat_rw*/;

  assign core_clk_net = core_clk;
  assign cap_clk_net = cap_clk;
  assign core_rst_n_net = core_rst_n;
  assign cap_rst_n_net = cap_rst_n;
  assign s_axis_tdata_net = s_axis_tdata;
  assign s_axis_tuser_net = s_axis_tuser;
  assign s_axis_tlast_net = s_axis_tlast;
  assign s_axis_tvalid_net = s_axis_tvalid;
  assign m_axis_tready_net = m_axis_tready;
  assign scan_en_net = scan_en;
  assign scan_mode_net = scan_mode;
  assign scan_in_net = scan_in;

  elias_acs_netlist u_netlist (
    .core_clk      (core_clk_net),
    .cap_clk       (cap_clk_net),
    .core_rst_n    (core_rst_n_net),
    .cap_rst_n     (cap_rst_n_net),
    .s_axis_tdata  (s_axis_tdata_net),
    .s_axis_tuser  (s_axis_tuser_net),
    .s_axis_tlast  (s_axis_tlast_net),
    .s_axis_tvalid (s_axis_tvalid_net),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready_net),
    .scan_en       (scan_en_net),
    .scan_mode     (scan_mode_net),
    .scan_in       (scan_in_net),
    .scan_out      (scan_out)
  );

endmodule

module power_dump;

  string saif_file;
  longint start_ns;
  longint end_ns;

  // activity of one window, then the run ends
  // The SAIF writer counts toggles from $dumpvars but gives the time from zero
  // as the duration and ignores $dumpoff. The run therefore stops at the end
  // of the window, and the reader takes the length from the window figures.
  initial begin
    if ($value$plusargs("power_saif=%s", saif_file)) begin
      if (!$value$plusargs("power_start_ns=%d", start_ns) || !$value$plusargs("power_end_ns=%d", end_ns)
          || end_ns <= start_ns)
        $fatal(1, "power window needs +power_start_ns and +power_end_ns, start before end");
      $dumpfile(saif_file);
      #(start_ns);
      $dumpvars(0, elias_acs_tb.dut.u_netlist);
      $display("POWER WINDOW start %0d ns", start_ns);
      #(end_ns - start_ns);
      $display("POWER WINDOW end %0d ns", end_ns);
      $finish;
    end
  end

endmodule

bind elias_acs_tb power_dump u_power_dump ();
