package acs_config_pkg;

  // complex multipliers per antenna; the one-multiplier build is made with +define+ACS_LANE_MULTS=1
`ifdef ACS_LANE_MULTS
  localparam int LANE_MULTS = `ACS_LANE_MULTS;
`else
  localparam int LANE_MULTS = 2;
`endif

endpackage
