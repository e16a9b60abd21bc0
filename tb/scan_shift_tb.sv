`timescale 1ns/1ps

module scan_shift_tb;

  // chains as traced in the netlist
  `include "scan_chains.svh"

  localparam int MARGIN = 256;
  localparam int CYCLES = LONGEST + MARGIN;

  function automatic int length(input int chain);
    return LENGTHS[32*chain +: 32];
  endfunction

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  // 40.000 ns shift clock on both clock ports
  always #20 clock = ~clock;

  // resets held released, functional inputs at 0
`ifdef SCAN_TOP
  elias_acs dut (
    .core_clk      (clock),
    .cap_clk       (clock),
    .core_rst_n    (1'b1),
    .cap_rst_n     (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (3'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  acs_pair dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pair_id       (2'd0),
    .cmd_in_valid  (1'b0),
    .cmd_in_op     (3'd0),
    .cmd_in_addr   (12'd0),
    .cmd_in_data   (32'd0),
    .err_in_valid  (1'b0),
    .err_in_i      (16'd0),
    .err_in_q      (16'd0),
    .cmd_out_valid (),
    .cmd_out_op    (),
    .cmd_out_addr  (),
    .cmd_out_data  (),
    .err_out_valid (),
    .err_out_i     (),
    .err_out_q     (),
    .psum_valid    (),
    .psum_i        (),
    .psum_q        ()
  );
`endif

  int seed = 1;
  int errors [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int failed = 0;
  logic expected;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int cycle = 0; cycle < CYCLES; cycle++)
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[cycle][chain] = $random(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end

    // shift, with scan_out sampled and scan_in changed at the falling edge
    scan_in = pattern[0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length(chain) > 0 && cycle >= length(chain) - 1) begin
          expected = pattern[cycle - length(chain) + 1][chain] ^ INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              first_error[chain] = cycle;
            errors[chain]++;
            if ($isunknown(scan_out[chain]))
              unknown[chain]++;
          end
        end
      end
      if (cycle + 1 < CYCLES)
        scan_in = pattern[cycle + 1];
    end

    // one line a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length(chain) == 0) begin
        $display("chain %0d not simulated", chain);
        failed++;
      end else if (errors[chain] != 0) begin
        $display("chain %0d length %0d FAIL, %0d of %0d bits wrong (%0d unknown), first after edge %0d",
                 chain, length(chain), errors[chain], CYCLES - length(chain) + 1, unknown[chain],
                 first_error[chain]);
        failed++;
      end else begin
        $display("chain %0d length %0d pass, %0d bits checked", chain, length(chain), CYCLES - length(chain) + 1);
      end
    end
    if (failed != 0)
      $display("SCAN SIM FAIL, %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SIM PASS");
    $finish;
  end

endmodule
