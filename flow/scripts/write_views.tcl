# timing view of one corner and the abstract of a level, or with VIEW_MODE
# the constraints of one mode as resolved on the layout, from the files that
# VIEW_CONSTRAINTS names (a speed grade's) or else the level's own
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
  set constraints $::env(DESIGN_NAME)
  if { [env_var_exists_and_non_empty VIEW_CONSTRAINTS] } {
    set constraints $::env(VIEW_CONSTRAINTS)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $extracted
  read_sdc constraints/${constraints}_$mode.sdc
  set_propagated_clock [all_clocks]
  read_sdc constraints/${constraints}_interface.sdc
  write_sdc -no_timestamp -digits 4 $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$mode.sdc
  exit
}

# The views are written without port drivers and loads, which
# write_timing_model would fold into every arc, on top of the load that the
# level above puts on each output. The partition's constraints leave the
# drivers out on ::timing_model_view, but both levels set them and the loads
# regardless, so the two commands are muted while the constraints are read.
set ::timing_model_view 1
foreach command {set_driving_cell set_load} {
  rename $command ${command}_kept
  proc $command { args } {}
}
read_sdc $::env(LEVEL_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename ${command}_kept $command
}

source $::env(PLATFORM_DIR)/setRC.tcl
if { [file exists $extracted] } {
  read_spef $extracted
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]

# The arcs are taken under the transitions that the top's routed layout
# presents at the pins, the fastest for hold and the slowest for setup. The
# ideal edge that the constraints leave gave a model up to 0.36 ns optimistic.
# The slowest becomes each input's max_transition, which the level above must
# then meet.
set limits {}
if { [env_var_exists_and_non_empty VIEW_BOUNDARY] } {
  source $::env(VIEW_BOUNDARY)
  foreach {group patterns} $::boundary_groups {
    lassign [dict get $::boundary_transition $corner $group] fastest slowest
    foreach port [get_ports $patterns] {
      dict set limits [get_full_name $port] $slowest
    }

    # A clock pin's edge sets the clock-to-output arcs, which serve setup and
    # hold alike, so it takes the middle of its range.
    if { $group in $::boundary_clocks } {
      set fastest [expr { ($fastest + $slowest) / 2 }]
      set slowest $fastest
    }
    set_input_transition -min $fastest [get_ports $patterns]
    set_input_transition -max $slowest [get_ports $patterns]
  }
}

# write_timing_model leaves out the constraints' OCV derates, and the level
# above derates only the clock-to-output arcs, which are delays. Each input's
# setup and hold arcs therefore get the slack that the derates take from its
# worst path, or hold inside the partition reads up to 0.07 ns optimistic.
proc worst_slacks { } {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    foreach delay {max min} {
      set end [lindex [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      if { $end eq "" } {
        continue
      }
      set slack [get_property $end slack]
      if { [string is double -strict $slack] && abs($slack) < 1e6 } {
        dict set slacks [get_full_name $port] $delay $slack
      }
    }
  }
  return $slacks
}

set derated [worst_slacks]
foreach {early late} {-early -late} {
  set_timing_derate $early 1.0 -cell_delay
  set_timing_derate $late 1.0 -cell_delay
  set_timing_derate $early 1.0 -net_delay
  set_timing_derate $late 1.0 -net_delay
}
set nominal [worst_slacks]

set model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $model

set file [open $model]
set lines [split [read $file] "\n"]
close $file
set pin ""
set delay ""
set patched {}
set arcs 0
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set delay ""
  } elseif { [regexp {^\s*bus\(} $line] } {
    set pin ""
  } elseif { [dict exists $limits $pin] && [regexp {^(\s*)capacitance : } $line -> indent] } {
    lappend patched $line
    set line "${indent}max_transition : [dict get $limits $pin];"
  } elseif { [regexp {^\s*timing_type : (setup|hold)_} $line -> check] } {
    set delay [expr { $check eq "setup" ? "max" : "min" }]
  } elseif { [regexp {^\s*timing\(\)} $line] } {
    set delay ""
  } elseif { $delay ne "" && [dict exists $derated $pin $delay] && [dict exists $nominal $pin $delay]
             && [regexp {^(\s*values\(")(-?[0-9.]+)("\);)$} $line -> head value tail] } {
    set margin [expr { max(0.0, [dict get $nominal $pin $delay] - [dict get $derated $pin $delay]) }]
    set line $head[format %.5f [expr { $value + $margin }]]$tail
    incr arcs
  }
  lappend patched $line
}
set file [open $model w]
puts -nonewline $file [join $patched "\n"]
close $file
utl::info FLW 942 "OCV margin added to $arcs constraint values of $model."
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
