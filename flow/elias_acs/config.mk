export DESIGN_NAME = elias_acs
export DESIGN_NICKNAME = elias_acs
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export PARTITION_HALO = 7.56
export MACRO_PLACE_HALO = 0 0

include flow/common.mk

# placed partition as a hard macro
export SYNTH_BLACKBOXES = acs_pair
PARTITION_VIEWS ?= build/flow/views
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/acs_pair.lef
export ADDITIONAL_SLOW_LIBS += $(PARTITION_VIEWS)/acs_pair_slow.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION_VIEWS)/acs_pair_fast.lib
export ADDITIONAL_TYP_LIBS += $(PARTITION_VIEWS)/acs_pair_typ.lib

# the partition's sources are read with the top's, so synthesis must know
# its memory as well
export LIB_FILES += $(SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

export SDC_FILE = constraints/elias_acs.sdc
export LEVEL_SDC = constraints/elias_acs.sdc

# floorplan
export DIE_AREA = 0 0 4940.16 1232.28
export CORE_AREA = 10.08 18.9 4940.16 1213.38
export TOP_REGION_WIDTH = 1100.16
export PARTITION_CHANNEL = 39.84
export MACRO_PLACEMENT_TCL = flow/elias_acs/macros.tcl
export PRE_IO_PLACEMENT_TCL = flow/elias_acs/pins.tcl
export PDN_TCL = flow/elias_acs/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = flow/elias_acs/global_place.tcl
export PSUM_REPEATER_CELL = sg13g2_buf_8

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/elias_acs/global_route.tcl
# the placer leaves some cells over the partitions, which legalization must
# carry to the nearest channel or to the top region
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}

# scan
export SCAN_CHAINS = scan_in[0] scan_out[0] cap_clk scan_in[1] scan_out[1] core_clk scan_in[2] scan_out[2] core_clk \
  scan_in[11] scan_out[11] core_clk scan_in[12] scan_out[12] core_clk scan_in[13] scan_out[13] core_clk \
  scan_in[14] scan_out[14] core_clk

# the routed partition's layout goes into the top's GDS
export ADDITIONAL_GDS += build/flow/results/ihp-sg13g2/acs_pair/base/6_final.gds
include flow/elias_acs/late.mk
