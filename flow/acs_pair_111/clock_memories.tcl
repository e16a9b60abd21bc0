# The slot memories' read path has no logic to repair: 7.83 ns of access time
# at the slow corner leaves about 0.65 ns at 9 ns with equal clocks, and the
# tree builder clocked the read registers 0.34 ns ahead of B_CLK. Delay
# stages go in front of the read registers of each leaf net until none is
# clocked ahead of its memory. The read registers drive the multipliers
# through the channel select, whose own paths have more slack.
proc arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc earliest { pins } {
  set value 1e9
  foreach pin $pins {
    set value [expr {min($value, [arrival $pin])}]
  }
  return $value
}

proc insert_stage { loads stage_name } {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set link [odb::dbNet_create $block ${stage_name}_out]
  $link setSigType CLOCK
  foreach load $loads {
    set cell [$load getInst]
    $load disconnect
    $load connect $link
  }
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)] $stage_name]
  lassign [$cell getLocation] x y
  $stage setLocation [expr $x - [[$stage getBBox] getDX]] $y
  $stage setPlacementStatus PLACED
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $link

  # supplies first, because a dont-touch cell is skipped by later connects
  global_connect
  $stage setDoNotTouch 1
  $link setDoNotTouch 1
  detailed_placement
  estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set stages 0
foreach memory {0 1} {
  set memory_clock [get_pins u_slot_mem$memory.u_macro/B_CLK]
  set target [arrival $memory_clock]
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [string match "u_lane.read_word$memory\\\[*" [get_full_name $pin]] } {
      lappend registers $pin
    }
  }
  if { [llength $registers] != 32 } {
    utl::error FLW 950 "[llength $registers] read registers found for u_slot_mem$memory, 32 expected."
  }
  utl::info FLW 951 [format "u_slot_mem%d: B_CLK at %.3f ns, read registers from %.3f ns." $memory $target [earliest $registers]]

  # group the registers by their leaf net
  set leaves {}
  set leaf_pins {}
  foreach pin $registers {
    set iterm [sta::sta_to_db_pin $pin]
    set net_name [[$iterm getNet] getName]
    dict lappend leaves $net_name $iterm
    dict lappend leaf_pins $net_name $pin
  }
  dict for {net_name loads} $leaves {
    set pins [dict get $leaf_pins $net_name]
    set round 0
    while { [earliest $pins] < $target } {
      if { $round >= 3 } {
        utl::error FLW 952 "Read registers on $net_name still clocked ahead of u_slot_mem$memory after $round stages."
      }
      insert_stage $loads memory_read_delay_$stages
      incr stages
      incr round
    }
  }
  utl::info FLW 953 [format "u_slot_mem%d: read registers from %.3f ns after %d stages in all." $memory [earliest $registers] $stages]
}
