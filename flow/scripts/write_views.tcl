# timing view of one corner, and the abstract, of the partition
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# the views are written without port drivers, which write_timing_model would
# fold into every arc
set ::timing_model_view 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set extracted $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if { [file exists $extracted] } {
  read_spef $extracted
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
