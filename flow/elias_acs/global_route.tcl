source flow/scripts/global_route.tcl

# TopMetal1 and TopMetal2 have one or two tracks in a routing cell, so any
# reduction rounds their capacity down to nothing in half the cells. They
# carry every net that crosses a partition and are left at full capacity.
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment TopMetal2 0.0

# The partial sums' repeaters and nets were held through placement and the
# clock tree. They are released here, because antenna repair must be able to
# add diodes and jumpers to them.
foreach inst [$block getInsts] {
  if { [string match psum_repeater_* [$inst getName]] } {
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
