source flow/scripts/global_route.tcl
set block [ord::get_db_block]

# TopMetal1 and TopMetal2 have one or two tracks in a routing cell, so any
# reduction rounds their capacity down to nothing in half the cells. They
# carry every net that crosses a partition and are left at full capacity.
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment TopMetal2 0.0

# The core is offset from the die's north and south edges by a margin that
# no partition covers. A partial-sum bit at the partitions' edge was routed
# there on Metal4 and Metal5 instead of TopMetal2 over the partitions, and
# another dropped to a TopMetal2 track in the margin on TopMetal1, so the
# margins east of the top region are closed to every horizontal layer. The
# vertical layers stay open, because a closed margin leaves no capacity in
# the edge row of routing cells, which also covers the partitions' outer
# tracks.
set die [$block getDieArea]
set core [$block getCoreArea]
set region_east [expr [$core xMin] + [ord::microns_to_dbu $::env(TOP_REGION_WIDTH)]]
foreach layer_name {Metal1 Metal3 Metal5 TopMetal2} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $region_east [$die yMin] [$die xMax] [$core yMin]
  odb::dbObstruction_create $block $layer $region_east [$core yMax] [$die xMax] [$die yMax]
}

# TopMetal1 belongs to the partitions, whose supply stripes run on it, and
# the top routes over them on TopMetal2 alone. The abstract leaves TopMetal1
# open between the stripes, so it is closed over each partition here; the
# top had routed 16 mm on it there, with one spacing error. An obstruction in
# the abstract would also close TopMetal2 in the global router.
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "acs_pair" } {
    set bbox [$inst getBBox]
    odb::dbObstruction_create $block $top_metal1 [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
  }
}

# The crossing nets' repeaters and nets were held through placement and the
# clock tree, as were the core_clk trunk and its delay stages. They are
# released here, because antenna repair must be able to
# add diodes and jumpers to them.
foreach inst [$block getInsts] {
  if { [string match cross_repeater_* [$inst getName]] || [string match clock_* [$inst getName]] } {
    $inst setDoNotTouch 0
    foreach pin [$inst getITerms] {
      if { [$pin getNet] ne "NULL" } {
        [$pin getNet] setDoNotTouch 0
      }
    }
  }
}

# Repair buffers on nets that cross a partition are first placed over it, and
# the legalizer's default reach of 500 sites is less than half a partition's
# width. Every legalization of this stage gets the reach used in placement
# (DETAIL_PLACEMENT_ARGS, which the flow hides from this stage).
rename detailed_placement detailed_placement_near
proc detailed_placement { args } {
  detailed_placement_near -max_displacement {1000 200} {*}$args
}
