create_clock -name core_clk -period 9.000 [get_ports core_clk]
create_clock -name cap_clk -period 40.690 [get_ports cap_clk]
set_clock_uncertainty -setup 0.270 [get_clocks core_clk]
set_clock_uncertainty -setup 1.221 [get_clocks cap_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {core_clk cap_clk}]

# functional mode: the scan muxes select functional data and the reset
# synchronizers and root clock gates work as in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
