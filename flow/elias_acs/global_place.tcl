source flow/scripts/scan_stitch.tcl
source flow/elias_acs/crossing_nets.tcl
