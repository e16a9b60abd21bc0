create_clock -name core_clk -period 9.000 [get_ports core_clk]
set_clock_uncertainty -setup 0.270 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# functional mode: the scan muxes select functional data and the reset
# synchronizer and lane clock gate work as in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
