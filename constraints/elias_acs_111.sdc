create_clock -name core_clk -period 9.000 [get_ports core_clk]
create_clock -name cap_clk -period 40.690 [get_ports cap_clk]
set_clock_uncertainty -setup 0.270 [get_clocks core_clk]
set_clock_uncertainty -setup 1.221 [get_clocks cap_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {core_clk cap_clk}]

source constraints/elias_acs_111_interface.sdc

# scan_en and scan_mode are left free here so that shift paths get hold
# repair, but they change only at the shift clock of 40 ns, so their paths
# are bounded by 40 ns instead of one core period
set_max_delay 40.000 -from [get_ports {scan_en scan_mode}]
