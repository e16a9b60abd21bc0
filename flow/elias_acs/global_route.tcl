source flow/scripts/global_route.tcl

# TopMetal1 and TopMetal2 have one or two tracks in a routing cell, so any
# reduction rounds their capacity down to nothing in half the cells. They
# carry every net that crosses a partition and are left at full capacity.
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment TopMetal2 0.0
