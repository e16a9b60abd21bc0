# timing view of one corner and the abstract of a level, or with VIEW_MODE
# the constraints of one mode as resolved on the layout
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set extracted $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if { [env_var_exists_and_non_empty VIEW_SPEF] } {
  set extracted $::env(VIEW_SPEF)
  if { ![file exists $extracted] } {
    utl::error FLW 941 "Parasitics $extracted not found."
  }
}

# constraints of one mode
if { [env_var_exists_and_non_empty VIEW_MODE] } {
  set mode $::env(VIEW_MODE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $extracted
  read_sdc constraints/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
  read_sdc constraints/$::env(DESIGN_NAME)_interface.sdc
  write_sdc -no_timestamp -digits 4 $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$mode.sdc
  exit
}

# The views are written without port drivers, which write_timing_model would
# fold into every arc. The partition's constraints leave them out on
# ::timing_model_view, but the top's set them regardless, so the command is
# muted while the constraints are read.
set ::timing_model_view 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell { args } {}
read_sdc $::env(LEVEL_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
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

  # A supply pin layer above the routing layers holds only the supply
  # stripes, which are pins of the abstract. Its blanket obstruction is
  # dropped, because with it the top's global router closed TopMetal2 over
  # the partition too, the one layer that the top has there. The top routes
  # signals on its own supply layer, which keeps its obstruction.
  set tech [ord::get_db_tech]
  set supply_pin [lindex [[[ord::get_db_block] findBTerm VDD] getBPins] 0]
  set supply_layer [[[lindex [$supply_pin getBoxes] 0] getTechLayer] getName]
  set top_routing [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  if { [[$tech findLayer $supply_layer] getRoutingLevel] > $top_routing } {
    set file [open $abstract]
    set text [read $file]
    close $file
    if { ![regsub "\n    LAYER $supply_layer ;\n     RECT \[^\n\]*;\n" $text "\n" text] } {
      utl::error FLW 940 "No $supply_layer obstruction found in $abstract."
    }
    set file [open $abstract w]
    puts -nonewline $file $text
    close $file
  }
}
