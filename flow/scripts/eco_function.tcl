# functional ECO on a routed level: the fan-in cones of the changed registers
# are copied from the resynthesized netlist, the gates that then drive
# nothing are removed, and only the new cells move and only touched nets are
# routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]

# resynthesized netlist, one connection a line as yosys writes it
set netlist_cells [dict create]
set file [open $::env(ECO_NETLIST)]
set cell ""
while { [gets $file line] >= 0 } {
  if { [regexp {^  (\w+) (\\\S+|\S+)\s+\($} $line -> master name] } {
    set cell [string trimleft $name "\\"]
    dict set netlist_cells $cell master $master
    dict set netlist_cells $cell pins {}
  } elseif { $cell ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net] } {
    dict set netlist_cells $cell pins $pin [string trim [string trimleft [string trim $net] "\\"]]
  } elseif { [regexp {^\s+\);$} $line] } {
    set cell ""
  }
}
close $file
utl::info FLW 960 "[dict size $netlist_cells] cells read from $::env(ECO_NETLIST)."

proc pin_direction { master_name pin } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 961 "Master $master_name of the resynthesized netlist is not in the database's libraries."
  }
  set mterm [$master findMTerm $pin]
  if { $mterm eq "NULL" && [$master isBlock] } {
    # a macro's buses, connected as one concatenation; no cone may start there
    return BUS
  }
  if { $mterm eq "NULL" } {
    utl::error FLW 962 "Master $master_name has no pin $pin."
  }
  return [$mterm getIoType]
}

# registers, latches, clock gates and macros bound the cones
proc is_state { master } {
  return [regexp {^(sg13g2_(s?df|dl|s?lgcp)|RM_|acs_pair$)} $master]
}

set drivers [dict create]
dict for {cell data} $netlist_cells {
  set master [dict get $data master]
  dict for {pin net} [dict get $data pins] {
    if { $net ne "" && [pin_direction $master $pin] eq "OUTPUT" } {
      dict set drivers $net [list $cell $pin]
    }
  }
}

# a register goes by its name before yosys's cell-type suffix
proc base_name { name } {
  return [lindex [split [string map {\\ ""} $name] "\$"] 0]
}
set start_insts [dict create]
foreach inst [$block getInsts] {
  set base [base_name [$inst getName]]
  if { $base ne "" && [is_state [[$inst getMaster] getName]] } {
    dict set start_insts $base $inst
  }
}
foreach {netlist_name start_name} $::env(ECO_ALIASES) {
  dict set start_insts $netlist_name [dict get $start_insts $start_name]
  puts $report "alias $netlist_name = $start_name"
}

set changed {}
dict for {cell data} $netlist_cells {
  if { ![is_state [dict get $data master]] } {
    continue
  }
  foreach pattern $::env(ECO_REGISTERS) {
    if { [string match [string map {[ \\[ ] \\]} $pattern] [base_name $cell]] } {
      lappend changed $cell
    }
  }
}
if { [llength $changed] == 0 } {
  utl::error FLW 963 "No register of the resynthesized netlist matches $::env(ECO_REGISTERS)."
}

# buffers that synthesis left are skipped, as the flow removes them
proc source_net { net } {
  while { [dict exists $::drivers $net] } {
    lassign [dict get $::drivers $net] cell pin
    set master [dict get $::netlist_cells $cell master]
    if { ![string match sg13g2_buf_* $master] } {
      break
    }
    set net [dict get $::netlist_cells $cell pins A]
  }
  return $net
}

# cones of the changed registers' data inputs
set cone [dict create]
set boundary [dict create]
set stack {}
foreach cell $changed {
  lappend stack [source_net [dict get $netlist_cells $cell pins D]]
}
while { [llength $stack] > 0 } {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if { ![dict exists $drivers $net] } {
    dict set boundary $net port
    continue
  }
  lassign [dict get $drivers $net] cell pin
  set master [dict get $netlist_cells $cell master]
  if { [is_state $master] } {
    dict set boundary $net [list $cell $pin]
    continue
  }
  if { [dict exists $cone $cell] } {
    continue
  }
  dict set cone $cell 1
  dict for {input input_net} [dict get $netlist_cells $cell pins] {
    if { [pin_direction $master $input] eq "INPUT" } {
      lappend stack [source_net $input_net]
    }
  }
}
utl::info FLW 964 "[llength $changed] changed registers, a cone of [dict size $cone] cells and [dict size $boundary] boundary nets."

# boundary nets are the start database's nets on the same registers' pins,
# and an input port's net is the one behind its port buffer
proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getIoType] ne "INPUT" } {
    return NULL
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A" } {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}
set mapped [dict create]
dict for {net source} $boundary {
  if { $source eq "port" } {
    set start_net [port_net $net]
    if { $start_net eq "NULL" } {
      utl::error FLW 965 "The cone reaches $net, which no register or input port drives; a constant is not mapped."
    }
    dict set mapped $net $start_net
    puts $report "port $net on [$start_net getName]"
    continue
  }
  lassign $source cell pin
  set base [base_name $cell]
  if { $cell in $changed && ![dict exists $start_insts $base] } {
    continue
  }
  if { ![dict exists $start_insts $base] } {
    utl::error FLW 966 "Register $base of the resynthesized netlist is not in the start database."
  }
  set iterm [[dict get $start_insts $base] findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 967 "Pin $pin of $base has no net in the start database."
  }
  dict set mapped $net [$iterm getNet]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

proc loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "INPUT" } {
      incr count
    }
  }
  return [expr { $count + [llength [$net getBTerms]] }]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# new cells start in the middle of the registers that their cone reads and
# writes, and are legalized into free rows from there
set sum_x 0
set sum_y 0
set count 0
set ends {}
dict for {net start_net} $mapped {
  lappend ends [[net_driver $start_net] getInst]
}
foreach cell $changed {
  set base [base_name $cell]
  if { [dict exists $start_insts $base] } {
    lappend ends [dict get $start_insts $base]
  }
}
foreach inst $ends {
  lassign [centre $inst] x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
  incr count
}
set anchor [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
utl::info FLW 968 "Cone centre at [ord::dbu_to_microns [lindex $anchor 0]] [ord::dbu_to_microns [lindex $anchor 1]] um."

# start state of every cell, to lock them and to count what moved
set before [dict create]
remove_fillers
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
global_route -start_incremental

# nets whose pins change are routed again
set touched [dict create]
proc touch { net } {
  if { $net ne "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

# cone cells and their nets
set new_nets [dict create]
proc net_for { net } {
  if { [dict exists $::mapped $net] } {
    return [dict get $::mapped $net]
  }
  if { ![dict exists $::new_nets $net] } {
    set name $::prefix[incr ::net_index]_net
    dict set ::new_nets $net [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $net]
}
set net_index 0
set cell_index 0
set new_insts {}
dict for {cell flag} $cone {
  set master_name [dict get $netlist_cells $cell master]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $prefix[incr cell_index]]
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  dict for {pin net} [dict get $netlist_cells $cell pins] {
    if { $net eq "" } {
      continue
    }
    set target [net_for [source_net $net]]
    [$inst findITerm $pin] connect $target
    touch $target
  }
}

# changed registers that the start database has take the new data input, and
# new ones are created as scan flops on the pins of a nearby register of the
# same clock, reset and scan enable
proc nearest_net { pin candidates anchor capacity } {
  set best NULL
  set best_distance 0
  foreach inst $candidates {
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" || [loads $net] >= $capacity } {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr { abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]) }]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc is_tie { net } {
  if { ![dict exists $::drivers $net] } {
    return 0
  }
  set cell [lindex [dict get $::drivers $net] 0]
  return [string match sg13g2_tie* [dict get $::netlist_cells $cell master]]
}

proc is_tie_net { net } {
  set driver [net_driver $net]
  return [expr { $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] }]
}

# start registers that the resynthesized netlist ties to the same net
proc tied_peers { net } {
  set peers {}
  dict for {other other_data} $::netlist_cells {
    if { $other ni $::changed && [regexp {^sg13g2_s?df} [dict get $other_data master]]
         && [dict exists $other_data pins RESET_B] && [dict get $other_data pins RESET_B] eq $net
         && [dict exists $::start_insts [base_name $other]] } {
      lappend peers [dict get $::start_insts [base_name $other]]
    }
  }
  return $peers
}

set old_data {}
set new_flops {}
foreach cell $changed {
  set base [base_name $cell]
  set data [net_for [source_net [dict get $netlist_cells $cell pins D]]]
  if { [dict exists $start_insts $base] } {
    set inst [dict get $start_insts $base]
    set iterm [$inst findITerm D]
    lappend old_data [$iterm getNet]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $data
    touch $data
    puts $report "data input of [$inst getName]"

    # a register that loses its reset takes a tie cell's net of a register
    # that has none
    if { ![dict exists $netlist_cells $cell pins RESET_B] } {
      continue
    }
    set reset [dict get $netlist_cells $cell pins RESET_B]
    if { [is_tie [source_net $reset]] && ![is_tie_net [[$inst findITerm RESET_B] getNet]] } {
      set target [nearest_net RESET_B [tied_peers $reset] [centre $inst] $::env(ECO_FANOUT_LIMIT)]
      if { $target eq "NULL" } {
        utl::error FLW 975 "No tie net of the start database serves RESET_B of $cell."
      }
      set iterm [$inst findITerm RESET_B]
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $target
      touch $target
      puts $report "reset input of [$inst getName] on [$target getName]"
    } elseif { ![is_tie [source_net $reset]] && [is_tie_net [[$inst findITerm RESET_B] getNet]] } {
      utl::error FLW 976 "$cell gains a reset, which this script does not connect."
    }
    continue
  }

  set master_name [regsub {^sg13g2_df} [dict get $netlist_cells $cell master] sg13g2_sdf]
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 969 "No scan flop $master_name for $cell."
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $cell]]
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  lappend new_flops $inst
  [$inst findITerm D] connect $data
  touch $data
  set q_net [net_for [dict get $netlist_cells $cell pins Q]]
  [$inst findITerm Q] connect $q_net
  touch $q_net

  # registers of the resynthesized netlist on the same clock and reset nets
  foreach pin {CLK RESET_B} {
    set net [dict get $netlist_cells $cell pins $pin]
    set peers {}
    dict for {other other_data} $netlist_cells {
      if { $other ni $changed && [regexp {^sg13g2_s?df} [dict get $other_data master]]
           && [dict exists $other_data pins $pin] && [dict get $other_data pins $pin] eq $net
           && [dict exists $start_insts [base_name $other]] } {
        lappend peers [dict get $start_insts [base_name $other]]
      }
    }
    set target [nearest_net $pin $peers $anchor $::env(ECO_FANOUT_LIMIT)]
    if { $target eq "NULL" } {
      utl::error FLW 970 "No net of the start database serves $pin of $cell."
    }
    [$inst findITerm $pin] connect $target
    touch $target
    puts $report "$cell $pin on [$target getName]"
  }
  set scan_peers {}
  foreach other [$block getInsts] {
    if { [string match sg13g2_sdf* [[$other getMaster] getName]] && $other ni $new_flops } {
      lappend scan_peers $other
    }
  }
  set target [nearest_net SCE $scan_peers $anchor $::env(ECO_FANOUT_LIMIT)]
  [$inst findITerm SCE] connect $target
  touch $target
}
puts $report "cells added for the cones: [dict size $cone]"
puts $report "registers added: [llength $new_flops]"

# gates that drive nothing once the old data inputs are cut, with the
# antenna diodes on their nets
proc live_loads { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getIoType] eq "INPUT" && ![string match sg13g2_antenna* [$master getName]] } {
      incr count
    }
  }
  return $count
}
set removed {}
set stack {}
foreach net $old_data {
  lappend stack [$net getName]
}
while { [llength $stack] > 0 } {
  set net [$block findNet [lindex $stack end]]
  set stack [lrange $stack 0 end-1]
  if { $net eq "NULL" || [live_loads $net] > 0 } {
    continue
  }
  set driver [net_driver $net]
  if { $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { [is_state [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if { $input ne "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT" } {
      lappend stack [$input getName]
    }
  }
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if { $other ne $inst } {
      lappend removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts $report "cells removed: [llength $removed]"
foreach name [lsort $removed] {
  puts $report "removed $name"
}

# initial places: each new cell at the mean of what it connects to, a few
# rounds, the rest of the layout fixed
set fixed_nets [dict create]
foreach inst $new_flops {
  foreach pin {CLK RESET_B SCE} {
    dict set fixed_nets [[[$inst findITerm $pin] getNet] getName] 1
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $fixed_nets [$net getName]] } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] ne $inst } {
          lassign [[$other getInst] getLocation] x y
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
          incr count
        }
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    }
  }
}

# only new cells move
foreach inst [$block getInsts] {
  if { $inst ni $new_insts } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}

# the new registers join the end of the nearest top scan chain, in order of
# distance from its last register
set best_distance -1
foreach port $::env(ECO_SCAN_OUTPUTS) {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 971 "No port $port."
  }
  set buffer [[net_driver [$bterm getNet]] getInst]
  set chain_end [[$buffer findITerm A] getNet]
  set last [[net_driver $chain_end] getInst]
  lassign [centre $last] x y
  lassign [centre [lindex $new_flops 0]] new_x new_y
  set distance [expr { abs($x - $new_x) + abs($y - $new_y) }]
  if { $best_distance < 0 || $distance < $best_distance } {
    set best_distance $distance
    set chain [list $port $buffer $chain_end $last]
  }
}
lassign $chain port buffer chain_end last
set previous $last
set left $new_flops
set order {}
while { [llength $left] > 0 } {
  lassign [centre $previous] x y
  set next ""
  foreach inst $left {
    lassign [centre $inst] new_x new_y
    set distance [expr { abs($x - $new_x) + abs($y - $new_y) }]
    if { $next eq "" || $distance < $next_distance } {
      set next $inst
      set next_distance $distance
    }
  }
  lappend order $next
  set previous $next
  set left [lsearch -all -inline -not -exact $left $next]
}

# a chain never ends on a synchronizer's first stage
if { [string match *stage1* [[lindex $order end] getName]] && [llength $order] > 1 } {
  set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
}
set previous_net $chain_end
foreach next $order {
  [$next findITerm SCD] connect $previous_net
  touch $previous_net
  set previous_net [[$next findITerm Q] getNet]
}
set iterm [$buffer findITerm A]
$iterm disconnect
$iterm connect $previous_net
touch $previous_net
puts $report "scan chain of $port: [$last getName], then [llength $new_flops] new registers"

# repair on the new cells and nets, with every start cell held in place; a
# start cell that the repair resizes stops the stage
foreach inst [$block getInsts] {
  if { $inst ni $new_insts } {
    $inst setPlacementStatus LOCKED
  }
}
# start nets keep the parasitics that sign-off extracted, new nets are
# estimated from placement
estimate_parasitics -placement
proc read_extracted {} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
}
read_extracted
repair_design
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName] } {
    utl::error FLW 974 "Repair resized the start cell $name."
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# hold at the new and changed registers, with delay cells on their own pins
set endpoints {}
foreach inst $new_flops {
  lappend endpoints [$inst getName]/D [$inst getName]/SCD
}
foreach cell $changed {
  set base [base_name $cell]
  if { [dict exists $start_insts $base] } {
    lappend endpoints [[dict get $start_insts $base] getName]/D
  }
}
lappend endpoints [$buffer getName]/A
set endpoint_pins {}
foreach name $endpoints {
  lappend endpoint_pins {*}[get_pins $name]
}
set added 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -to $endpoint_pins -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    break
  }
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set net [get_nets -of_objects $endpoint]
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -net [get_full_name $net] \
      -load_pins [get_full_name $endpoint] -buffer_name ${prefix}hold -net_name ${prefix}hold_net
    incr added
  }
}
utl::info FLW 972 "$added delay cells for hold at the changed registers."
report_checks -to $endpoint_pins -path_delay max -group_path_count 3 -digits 3
report_checks -to $endpoint_pins -path_delay min -group_path_count 3 -digits 3

# buffers and delay cells of the repair are legalized with the rest held
set placed {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend placed $inst
  }
}
detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}

# what changed against the start
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        touch $net
      }
    }
    continue
  }
  lassign [dict get $before $name] location master
  if { $location ne [$inst getLocation] } {
    incr moved
    puts $report "moved $name"
  }
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
    puts $report "resized $name"
  }
}
set added_cells [expr { [llength [$block getInsts]] - [dict size $before] + [llength $removed] }]
puts $report "cells added: $added_cells"
puts $report "cells moved: $moved"
puts $report "cells resized: $resized"
puts $report "nets routed again: [dict size $touched]"
utl::info FLW 973 "ECO: $added_cells cells added, [llength $removed] removed, $moved moved, $resized resized, [dict size $touched] nets routed again."

dict for {name flag} $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# With ECO_ROUTE = held, the touched nets are routed in sessions of their own
# (eco_route.sh), with every other net's wiring held, because the detailed
# router's repair passes here rip up and reroute untouched neighbours.
if { [env_var_equals ECO_ROUTE held] } {
  set file [open $::env(RESULTS_DIR)/6_1_touched.txt w]
  foreach name [lsort [dict keys $touched]] {
    if { [$block findNet $name] ne "NULL" } {
      puts $file $name
    }
  }
  close $file
  close $report
  write_def $::env(RESULTS_DIR)/6_1_edit.def
  orfs_write_db $::env(RESULTS_DIR)/6_1_edit.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_edit.sdc
} else {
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
  close $report

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
