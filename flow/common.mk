export PLATFORM = ihp-sg13g2

# sources
FILE_LIST ?= rtl/files.f
export VERILOG_FILES = $(filter-out -% +%,$(shell sed -e 's|//.*||' -e 's|\#.*||' $(FILE_LIST)))
export SYNTH_HDL_FRONTEND = slang

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# synthesis
export SYNTH_SCRIPT = flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export CLOCK_GATE_MIN_FLOPS = 4

# floorplan
# synthesis buffers are removed instead of repairing timing before placement
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = flow/scripts/tracks.tcl
export FASTROUTE_TCL = flow/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export TAPCELL_TCL = flow/scripts/keepout.tcl
export POST_PDN_TCL = flow/scripts/check_supplies.tcl
export MACRO_HALO = 20
export PARTITION_HALO ?= 20

# placement and repair
# with 0.05 the routed partition still missed hold by 18 ps at the fast
# corner after extraction, on its input ports
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100
export SKIP_CTS_REPAIR_TIMING = 1

# clock tree
export POST_CTS_TCL = flow/scripts/post_cts.tcl
include flow/late.mk
