# hold repair on a routed level, timed with the parasitics that its own
# sign-off run extracted, followed by an incremental route of what changed
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
proc read_extracted {} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
}
read_extracted
report_worst_slack -min -digits 3

# cells and places before the repair
set block [ord::get_db_block]

# The repeaters of nets that cross a partition, and the nets that join them
# to each other and to the partitions' pins, keep their tracks. Repair may
# not move, resize or buffer them, and a routing violation on them is left
# to the router's repair instead of being routed again from scratch, which
# had tangled the neighbouring tracks.
set held [dict create]
foreach inst [$block getInsts] {
  if { ![string match cross_repeater_* [$inst getName]] } {
    continue
  }
  $inst setDoNotTouch 1
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set inner 1
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if { ![$master isBlock] && ![string match cross_repeater_* [[$other getInst] getName]] && ![string match sg13g2_antenna* [$master getName]] } {
        set inner 0
      }
    }
    if { $inner } {
      $net setDoNotTouch 1
      dict set held [$net getName] 1
    }
  }
}
utl::info FLW 955 "[dict size $held] nets between crossing repeaters and partition pins are held."
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# A driver near its capacitance limit with the extracted wires gets a buffer
# beside it. repair_design, which estimates the wires, left the memory's read
# data pin over the limit. One such pin passed this check and was 1% over
# after this stage's own incremental route, so the repair keeps a margin.
with_output_to_variable capacitance_report { report_check_types -max_capacitance -max_count 500 -digits 5 }
set overloaded 0
set checked 0
foreach line [split $capacitance_report "\n"] {
  if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)$} $line -> pin_name limit load] } {
    continue
  }
  incr checked
  if { $load < $::env(ECO_CAP_MARGIN) * $limit } {
    continue
  }
  set pin [get_pins $pin_name]
  set net [get_full_name [get_nets -of_objects $pin]]
  set bbox [[sta::sta_to_db_pin $pin] getBBox]
  insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -net $net \
    -location [list [ord::dbu_to_microns [$bbox xCenter]] [ord::dbu_to_microns [$bbox yCenter]]] \
    -buffer_name eco_load_buffer -net_name eco_load_net
  incr overloaded
}
if { $checked == 0 } {
  utl::error FLW 954 "The capacitance report lists no pin."
}
utl::info FLW 953 "$overloaded drivers above $::env(ECO_CAP_MARGIN) of their capacitance limit get a buffer."

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# repair_timing estimates every net from placement as it works, which read
# one endpoint 0.18 ns better than the extraction did, so the endpoints are
# judged again with the extracted parasitics (new nets keep their estimate)
read_extracted
report_worst_slack -min -digits 3

# repair_timing leaves some endpoints (RSZ-0064), such as a scan input whose
# driver also has setup-critical loads; each gets delay cells on its own pin
set added 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    break
  }
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set net [get_nets -of_objects $endpoint]
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -net [get_full_name $net] \
      -load_pins [get_full_name $endpoint] -buffer_name eco_hold_delay -net_name eco_hold_net
    incr added
  }
}
set left [llength [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100 -endpoint_path_count 1]]
utl::info FLW 951 "$added delay cells added where repair_timing left hold below the margin, $left endpoints still below it."
report_worst_slack -min -digits 3
detailed_placement

# every net of a new or moved cell is routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [$inst getLocation] } {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
# nets that the routing stage left with a violation are routed again too
set report [open $::env(ECO_ROUTE_DRC) r]
set violated 0
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet $name]
  if { $net ne "NULL" && ![dict exists $touched $name] && ![dict exists $held $name] } {
    dict set touched $name $net
    incr violated
  }
}
close $report
utl::info FLW 952 "$violated nets with a routing violation are routed again."

dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 950 "Hold repair changed or moved cells on [dict size $touched] nets."
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 10 -verbose 1]
detailed_route {*}$route_args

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
