# settings of the clock tree, routing and finishing stages, kept apart from
# common.mk so that a change here does not rebuild placement

# clock tree
# Leaves of eight sinks at most, as the Liberty fanout limit, get a small
# buffer; buffers every 200 um keep the tree shallow across the partition and
# the top region.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
  -sink_clustering_size 8 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_buffer sg13g2_buf_4

# global routing
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/global_route.tcl
export EDGE_DIODE_CELL = sg13g2_antennanp

# fill after routing, without decap cells, whose Metal1 the router would
# have to avoid
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# layout of the memories for the merged GDS
export ADDITIONAL_GDS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
