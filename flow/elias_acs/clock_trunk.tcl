# core_clk trunk: a root buffer beside the pin drives the top's tree and the
# trunk. In the channel west of each partition a trunk buffer drives the next
# segment east and a pin buffer, which drives the partition's clock pin alone.
# A trunk buffer that also drove its pin gave that pin the segment's slew
# (0.136 ns at u_pair0 against 0.052 ns at u_pair3, slow corner).
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set row_height [ord::microns_to_dbu 3.78]
set core [$block getCoreArea]

proc clock_cell { name master x y input } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [ord::microns_to_dbu 3.78]
  set inst [odb::dbInst_create $block $master $name]
  set y [expr (($y - [$core yMin]) / $row_height) * $row_height + [$core yMin]]
  $inst setLocation [expr $x - [[$inst getBBox] getDX] / 2] $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setDoNotTouch 1
  return $output
}

# root buffer beside the pin, ahead of the top's tree
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set top_loads [$port_net getITerms]
foreach load $top_loads {
  $load disconnect
}
set pin_box [$port getBBox]
set root_net [clock_cell clock_root $trunk_master [expr [$core xMin] + [ord::microns_to_dbu 20]] \
  [expr ([$pin_box yMin] + [$pin_box yMax]) / 2] $port_net]
foreach load $top_loads {
  $load connect $root_net
}

# trunk and pin buffers in the channel west of each partition; u_pair3's pin
# buffer hangs on the last segment, which goes no further
set region_east [expr [$core xMin] + [ord::microns_to_dbu $::env(TOP_REGION_WIDTH)]]
set segment $root_net
foreach index {0 1 2 3} {
  set partition [$block findInst u_pair$index]
  if { $index == 0 } {
    set west $region_east
  } else {
    set west [[[$block findInst u_pair[expr $index - 1]] getBBox] xMax]
  }
  set clock_pin [$partition findITerm core_clk]
  set height [expr ([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2]
  set x [expr ($west + [[$partition getBBox] xMin]) / 2]
  if { $index < 3 } {
    set segment [clock_cell clock_trunk_$index $trunk_master $x $height $segment]
  }
  set pin_net [clock_cell clock_pin_$index $trunk_master $x [expr $height + $row_height] $segment]
  $clock_pin connect $pin_net
}
foreach inst [$block getInsts] {
  if { [string match clock_* [$inst getName]] } {
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}
detailed_placement
utl::info FLW 941 "core_clk trunk: root buffer, 3 trunk and 4 pin buffers, [llength $top_loads] loads of the top's tree."
