# The top's registers are balanced against u_pair0's, whose insertion inside
# the partition comes from its timing view. Delay stages go, one at a time,
# ahead of the top's tap when the top is early, or ahead of the first channel
# buffer when the partitions are early, until the two means are within half
# a stage. An early top would need hold buffers on every command and error
# bit into u_pair0, and early partitions on every partial-sum bit.
set view [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) *acs_pair_slow.lib]
set view_file [open $view r]
set view_text [read $view_file]
close $view_file
if { ![regexp {max_clock_tree_path;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([0-9.]+)"} $view_text -> insertion] } {
  utl::error FLW 943 "$view gives no max_clock_tree_path for core_clk."
}

proc top_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if { ![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      set sum [expr $sum + $arrival]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 944 "No top register is clocked by core_clk."
  }
  return [expr $sum / $count]
}

proc arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# one delay stage in front of some loads of one net
proc insert_stage { loads stage_name } {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  $net setDoNotTouch 0
  set link [odb::dbNet_create $block ${stage_name}_out]
  $link setSigType CLOCK
  foreach load $loads {
    set cell [$load getInst]
    $cell setDoNotTouch 0
    $load disconnect
    $load connect $link
  }
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)] $stage_name]
  lassign [$cell getLocation] x y
  $stage setLocation [expr $x - [[$stage getBBox] getDX]] $y
  $stage setPlacementStatus PLACED
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $link
  $stage setDoNotTouch 1
  $net setDoNotTouch 1
  $link setDoNotTouch 1
  foreach load $loads {
    [$load getInst] setDoNotTouch [string match clock_* [[$load getInst] getName]]
  }
  detailed_placement
  estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc difference { insertion } {
  return [expr [arrival u_pair0/core_clk] + $insertion - [top_register_arrival]]
}
set difference [difference $insertion]
set block [ord::get_db_block]
set trunk_input [[$block findInst clock_trunk_0] findITerm A]
set sign [expr {$difference > 0 ? 1 : -1}]
set side [expr {$sign > 0 ? "the top's tree" : "the trunk"}]

# the first stage's own delay replaces the nominal one
set stage_delay 0.3
set stages 0
while { abs($difference) >= $stage_delay / 2 && $difference * $sign > 0 } {
  if { $stages >= 12 } {
    utl::error FLW 945 [format "core_clk still %.3f ns apart after %d delay stages." $difference $stages]
  }
  set root_net [[[$block findInst clock_root] findITerm X] getNet]
  if { $sign > 0 } {
    set loads {}
    foreach load [$root_net getITerms] {
      if { [$load isInputSignal] && $load ne $trunk_input } {
        lappend loads $load
      }
    }
  } else {
    set loads [list $trunk_input]
  }
  set before [difference $insertion]
  insert_stage $loads clock_delay_$stages
  set difference [difference $insertion]
  set stage_delay [expr abs($before - $difference)]
  incr stages
}
set target [expr [arrival u_pair0/core_clk] + $insertion]
utl::info FLW 946 [format "core_clk: %d delay stages of %.3f ns ahead of %s, top registers at %.3f ns, u_pair0's at %.3f (pin %.3f, insertion %.3f)." \
  $stages $stage_delay $side [top_register_arrival] $target [arrival u_pair0/core_clk] $insertion]
foreach index {0 1 2 3} {
  utl::info FLW 947 [format "core_clk at u_pair%d: %.3f ns." $index [arrival u_pair$index/core_clk]]
}
