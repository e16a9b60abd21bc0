source flow/scripts/scan_stitch.tcl
source flow/elias_acs/psum_repeaters.tcl
