source flow/elias_acs/clock_fanout.tcl
source flow/elias_acs/clock_trunk.tcl
source flow/elias_acs/clock_balance.tcl
source flow/scripts/post_cts.tcl
