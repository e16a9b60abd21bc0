source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_route.odb 6_1_edit.sdc

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_finish_drc.rpt -droute_end_iter 10 -verbose 1]
if { [file exists $::env(RESULTS_DIR)/6_1_unrouted] } {
  utl::warn FLW 975 "The held routing failed, so the touched nets are routed with every other net free."
  detailed_route {*}$route_args
} elseif { [file exists $::env(RESULTS_DIR)/6_1_violations] } {
  utl::info FLW 976 "The held routing left violations, which are repaired with every net free."
  detailed_route {*}$route_args
}

# rerouted nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
