export DESIGN_NAME = acs_pair
export DESIGN_NICKNAME = acs_pair
SRAM_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist

include flow/common.mk

export SDC_FILE = constraints/acs_pair.sdc
export LEVEL_SDC = constraints/acs_pair.sdc

# floorplan
export DIE_AREA = 0 0 920.16 1194.48
export CORE_AREA = 10.08 11.34 910.08 1183.14
export MACRO_PLACEMENT_TCL = flow/acs_pair/macros.tcl
export IO_CONSTRAINTS = flow/acs_pair/pins.tcl
export PDN_TCL = flow/acs_pair/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
# repair buffers on nets that cross a memory land on it, and the nearest
# legal row can be 110 rows away
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 150}

# scan
export SCAN_CHAINS = scan_in[0] scan_out[0] core_clk scan_in[1] scan_out[1] core_clk
