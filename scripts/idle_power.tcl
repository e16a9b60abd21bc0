set level $::env(POWER_LEVEL)
set report_dir $::env(POWER_DIR)/reports
file mkdir $report_dir

# libraries of the typical corner
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {$level eq "acs_pair"} {
  set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist}
} else {
  set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
}
foreach macro $macros {
  read_liberty $sram_lib_dir/${macro}_typ_1p20V_25C.lib
}

# the partitions are counted at their own level, so at the top they are
# black boxes unless their timing model is given for the pin loads
set pair_lib [expr {[info exists ::env(POWER_PAIR_LIB)] ? $::env(POWER_PAIR_LIB) : ""}]
if {$level eq "elias_acs"} {
  if {$pair_lib ne ""} {
    read_liberty $pair_lib
    puts "partition pins: $pair_lib"
  } else {
    puts "partition pins: black box, no pin loads"
  }
}

# netlist, constraints and parasitics
read_verilog $::env(POWER_NETLIST)
link_design $level
set constraints $level
if {[info exists ::env(POWER_GRADE)] && $::env(POWER_GRADE) ne ""} {
  set constraints ${level}_$::env(POWER_GRADE)
}
read_sdc constraints/${constraints}_func.sdc
read_sdc constraints/${constraints}_interface.sdc
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  puts "parasitics: $spef"
} else {
  puts "parasitics: none, wire loads are not counted"
}

set cells [get_cells -filter "ref_name =~ sg13g2_*" *]
puts "standard cells: [llength $cells]"

# the clock tree's buffers with the core_clk trunk, and among them those
# that balance the tree
set tree_cells {}
set delay_cells {}
foreach cell $cells {
  set name [get_full_name $cell]
  if {[string match delaybuf_* $name] || [string match clock_delay_* $name]} {
    lappend delay_cells $cell
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|clock)_} $name]} {
    lappend tree_cells $cell
  }
}

# root clock gate of the partition lane or of the top engine
set root_gate [expr {$level eq "acs_pair" ? "u_lane_gate.u_cell" : "u_engine_gate.u_cell"}]
set gated_clock [get_pins -quiet $root_gate/GCLK]
if {[llength $gated_clock] != 1} {
  puts "ERROR: no root clock gate $root_gate"
  exit 1
}

proc standard_cell_power {cells} {
  set scene [sta::cmd_scene]
  set sum 0.0
  foreach cell $cells {
    set sum [expr {$sum + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  return $sum
}

# The simulator's SAIF writer counts T1 and TC from the window start, but
# writes the time since zero as DURATION and counts T0 from zero. Both are
# set from the length of the window here.
proc window_saif {raw fixed length_ps} {
  set input [open $raw r]
  set output [open $fixed w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\(DURATION } $line]} {
      set line "(DURATION $length_ps)"
    } elseif {[regexp {^(.*\(T0 )\d+(\) \(T1 )(\d+)(\).*)$} $line -> head middle high tail]} {
      set line "$head[expr {$length_ps - $high}]$middle$high$tail"
    }
    puts $output $line
  }
  close $input
  close $output
}

# activity of each window
set core_period [get_property [get_clocks core_clk] period]
foreach window {load idle} {
  set times $::env(POWER_[string toupper $window]_NS)
  if {[llength $times] != 2 || ![string is integer -strict [lindex $times 0]]
      || ![string is integer -strict [lindex $times 1]]} {
    puts "ERROR: $window window '$times' is not a start and an end in ns"
    exit 1
  }
  lassign $times start end
  set saif $::env(POWER_DIR)/${level}_${window}.saif
  window_saif $::env(POWER_[string toupper $window]_SAIF) $saif [expr {($end - $start) * 1000}]

  foreach scope $::env(POWER_SCOPES) {
    set instance [expr {$level eq "acs_pair" ? [file tail $scope] : "top"}]
    sta::redirect_string_begin
    read_saif -scope $scope $saif
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {saif\s+(\d+)} $annotation -> annotated]} {
      set annotated 0
    }
    if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
      set unannotated 0
    }
    set pin_count [expr {$annotated + $unannotated}]
    set share [expr {$pin_count > 0 ? double($annotated) / $pin_count : 0.0}]
    puts [format "%s %s %s: %d of %d pins annotated (%.1f%%)" $level $instance $window \
            $annotated $pin_count [expr {100.0 * $share}]]
    # a wrong scope leaves the pins on default activity
    if {$share < 0.99} {
      puts "ERROR: $instance $window: activity found for too few pins"
      exit 1
    }

    lassign [get_property $gated_clock activity] density
    puts [format "%s %s %s: root gated clock %s pulses in %.3f of core cycles" $level $instance \
            $window [get_full_name $gated_clock] [expr {$density * $core_period * 1e-9 / 2.0}]]

    report_power > $report_dir/${level}_${instance}_${window}.rpt
    set power($instance,$window) [standard_cell_power $cells]
    puts [format "PART %s %s %s clock tree %.3f mW, of which balancing delay buffers %.3f mW" $level $instance \
            $window [expr {1e3 * [standard_cell_power $tree_cells]}] [expr {1e3 * [standard_cell_power $delay_cells]}]]
  }
}

# ratio of each instance, the level by its worst
set limit $::env(POWER_LIMIT)
set failed 0
set worst ""
foreach scope $::env(POWER_SCOPES) {
  set instance [expr {$level eq "acs_pair" ? [file tail $scope] : "top"}]
  set load $power($instance,load)
  set idle $power($instance,idle)
  if {!($load > 0.0)} {
    puts "ERROR: $instance has no full-load power"
    exit 1
  }
  set ratio [expr {100.0 * $idle / $load}]
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  set line [format "%s load %.3f mW idle %.3f mW ratio %.1f %% limit %s %% %s" $instance \
              [expr {$load * 1e3}] [expr {$idle * 1e3}] $ratio $limit $verdict]
  puts "POWER $level $line"
  if {$worst eq "" || $ratio > $worst_ratio} {
    set worst $line
    set worst_ratio $ratio
  }
}
puts "LEVEL $level $worst"
exit $failed
