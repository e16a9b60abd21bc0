# partitions west to east in one row beside the top region, the covariance
# memory along the north edge and the message memory along the south edge,
# both with their pins towards the middle of the top region
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]
set region_east [ord::microns_to_dbu $::env(TOP_REGION_WIDTH)]
set channel [ord::microns_to_dbu $::env(PARTITION_CHANNEL)]

proc place { inst x y orientation } {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 903 "Placed [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orientation."
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set centred_x [expr [$core xMin] + ($region_east - [$core xMin] - $width) / 2]
  set centred_x [expr ($centred_x / $site_width) * $site_width]
  if { [regexp {^u_pair([0-3])$} [$inst getName] -> index] } {
    set x [expr $region_east + $channel + $index * ($width + $channel)]
    set y [expr [$die yMin] + ([$die dy] - $height) / 2]
    set y [expr ($y / $row_height) * $row_height]
    place $inst $x $y R0
  } elseif { [string match *covar_mem* [$inst getName]] } {
    place $inst $centred_x [expr [$core yMax] - $height] R0
  } elseif { [string match *msg_mem* [$inst getName]] } {
    place $inst $centred_x [$core yMin] MX
  } else {
    utl::error FLW 902 "No place is planned for macro [$inst getName]."
  }
}

# The channels east of u_pair0 are soft blockages. The global placer would
# otherwise pull the combiner's capture and delay registers beside the far
# partitions' pins, and their nets back to the combiner would cross the
# partitions, where only TopMetal2 runs east to west. Repeaters may still be
# legalized into the channels.
foreach index {1 2 3} {
  set east_of_previous [[[$block findInst u_pair[expr $index - 1]] getBBox] xMax]
  set west_of_this [[[$block findInst u_pair$index] getBBox] xMin]
  set channel_blockage [odb::dbBlockage_create $block $east_of_previous [$core yMin] $west_of_this [$core yMax]]
  $channel_blockage setSoft
}
