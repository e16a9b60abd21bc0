# constraints, macros and supplies of a placed stage, for continuous integration
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 2_floorplan.sdc
set block [ord::get_db_block]
set failures 0

# every endpoint and port constrained
set report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose > $report
set channel [open $report]
set text [read $channel]
close $channel
if { [string trim $text] ne "" } {
  puts $text
  utl::warn FLW 930 "check_setup is not clean."
  incr failures
}

# macros fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    utl::warn FLW 931 "Macro $name is not fixed."
    incr failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 932 "Macro $name leaves the core."
    incr failures
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    utl::warn FLW 933 "Macro $name is off the manufacturing grid."
    incr failures
  }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 } {
      utl::warn FLW 934 "Macros $name and $other_name overlap."
      incr failures
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply pin on its net once the grid's connection rules are applied,
# since cells added by placement are joined only later in the flow
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if { [[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL" } {
      incr open_supplies
    }
  }
}
if { $open_supplies } {
  utl::warn FLW 935 "$open_supplies supply pins are not connected."
  incr failures
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

if { $failures } {
  utl::error FLW 936 "$failures constraint, macro or supply faults."
}
