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
  set abstract $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # TopMetal1 holds only the supply stripes, which are pins of the abstract.
  # Its blanket obstruction is dropped, because with it the top's global
  # router closed TopMetal2 over the partition too, the one layer that the
  # top has there.
  set file [open $abstract]
  set text [read $file]
  close $file
  if { ![regsub {\n    LAYER TopMetal1 ;\n     RECT [^\n]*;\n} $text "\n" text] } {
    utl::error FLW 940 "No TopMetal1 obstruction found in $abstract."
  }
  set file [open $abstract w]
  puts -nonewline $file $text
  close $file
}
