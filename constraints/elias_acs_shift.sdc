create_clock -name core_clk -period 40.000 [get_ports core_clk]
create_clock -name cap_clk -period 40.000 [get_ports cap_clk]
set_clock_uncertainty -setup 1.200 [get_clocks {core_clk cap_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {core_clk cap_clk}]

# scan shift: every flop takes its scan input, the root clock gates are held
# open and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
