# swap every flop for its scan twin
# this must run before the power grid, since scan_replace crashes on IHP once
# the grid exists
scan_replace
set scan_flops [llength [get_cells -filter "ref_name =~ sg13g2_sdf*"]]
set plain_flops [llength [get_cells -filter "ref_name =~ sg13g2_df*"]]
utl::info FLW 901 "Scan flops $scan_flops, flops left without scan $plain_flops."
