NUM_CORES ?= 4
ROUTE_CORES ?= 8
BUILD = build/flow
STAMPS = $(BUILD)/stamps
VIEWS = $(BUILD)/views
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)
PAIR = $(FLOW) DESIGN_CONFIG=flow/acs_pair/config.mk
TOP = $(FLOW) DESIGN_CONFIG=flow/elias_acs/config.mk
PAIR_RESULTS = $(BUILD)/results/ihp-sg13g2/acs_pair/base
TOP_RESULTS = $(BUILD)/results/ihp-sg13g2/elias_acs/base
PAIR_LOGS = $(BUILD)/logs/ihp-sg13g2/acs_pair/base
TOP_LOGS = $(BUILD)/logs/ihp-sg13g2/elias_acs/base

RTL = rtl/files.f $(filter-out -% +%,$(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/files.f))
FLOW_SETTINGS = flow/common.mk flow/scripts/tracks.tcl flow/scripts/fastroute.tcl \
  flow/scripts/scan_replace.tcl flow/scripts/keepout.tcl flow/scripts/check_supplies.tcl
PAIR_SETTINGS = $(FLOW_SETTINGS) flow/acs_pair/config.mk
TOP_SETTINGS = $(FLOW_SETTINGS) flow/elias_acs/config.mk

.PHONY: all synth place route views eco check-floorplan check-layout check-antennas bus-report signoff handoff ci-place signoff-early FORCE
all: place check-floorplan

# A stage runs again when the hash of its inputs changes, not their dates.
# Each stage's sum also covers the results of the stage before it.
define stage
$(STAMPS)/$(1).sum: $(3) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) $(filter %.done,$(3)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(STAMPS)/$(1).done: $(STAMPS)/$(1).sum
	$(4)
	@touch $$@
endef

# partition
$(eval $(call stage,pair-synth,$(RTL) $(PAIR_SETTINGS) flow/scripts/synth.tcl,,\
	$(PAIR) do-yosys-canonicalize do-yosys))
$(eval $(call stage,pair-constraints,$(PAIR_RESULTS)/1_2_yosys.v constraints/acs_pair.sdc constraints/acs_pair_interface.sdc,$(STAMPS)/pair-synth.done,\
	cp constraints/acs_pair.sdc $(PAIR_RESULTS)/1_2_yosys.sdc && $(PAIR) do-1_synth))
$(eval $(call stage,pair-floorplan,$(PAIR_RESULTS)/1_synth.odb $(PAIR_RESULTS)/1_synth.sdc $(PAIR_SETTINGS) flow/acs_pair/macros.tcl flow/acs_pair/pins.tcl flow/acs_pair/pdn.tcl,$(STAMPS)/pair-constraints.done,\
	$(PAIR) do-floorplan))
$(eval $(call stage,pair-place,$(PAIR_RESULTS)/2_floorplan.odb $(PAIR_RESULTS)/2_floorplan.sdc $(PAIR_SETTINGS) flow/scripts/scan_stitch.tcl flow/scripts/report_place.tcl,$(STAMPS)/pair-floorplan.done,\
	$(PAIR) do-place do-3_6_place_repair_timing && \
	$(PAIR) run RUN_SCRIPT=flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place REPORT_ODB=3_6_place_repair_timing.odb))
PAIR_LATE = $(PAIR_SETTINGS) flow/late.mk
# the tree starts from the placement after timing repair
$(eval $(call stage,pair-cts,$(PAIR_RESULTS)/3_6_place_repair_timing.odb $(PAIR_LATE) flow/scripts/post_cts.tcl constraints/acs_pair.sdc constraints/acs_pair_interface.sdc,$(STAMPS)/pair-place.done,\
	cp $(PAIR_RESULTS)/3_6_place_repair_timing.odb $(PAIR_RESULTS)/3_place.odb && \
	$(PAIR) NUM_CORES=$(ROUTE_CORES) do-cts))
$(eval $(call stage,pair-route,$(PAIR_RESULTS)/4_cts.odb $(PAIR_LATE) flow/scripts/global_route.tcl,$(STAMPS)/pair-cts.done,\
	$(PAIR) NUM_CORES=$(ROUTE_CORES) do-route))
$(eval $(call stage,pair-final,$(PAIR_RESULTS)/5_route.odb $(PAIR_LATE),$(STAMPS)/pair-route.done,\
	$(PAIR) NUM_CORES=$(ROUTE_CORES) do-finish do-gds))
# The partition's views are written one corner a session from sign-off's own
# extraction of each corner, under the boundary that the top presents, and
# the same files serve the top's flow, its sign-off and the hand-off.
CORNER_RC = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
PAIR_EXTRACTION = build/signoff-pair-views
$(eval $(call stage,pair-views,$(PAIR_RESULTS)/6_final.odb signoff/acs_pair.toml constraints/acs_pair.sdc constraints/acs_pair_interface.sdc flow/scripts/write_views.tcl flow/acs_pair/boundary.tcl flow/scripts/pin_antenna.py scripts/check_abstract.sh,$(STAMPS)/pair-final.done,\
	signoff run signoff/acs_pair.toml --only parasitics --out $(PAIR_EXTRACTION) -j $(ROUTE_CORES) && \
	mkdir -p $(VIEWS) && for corner in $(CORNER_RC); do \
	$(PAIR) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$$${corner%:*} CORNERS=$$$${corner%:*} \
	VIEW_SOURCE=6_final VIEWS_DIR=$(VIEWS) VIEW_SPEF=$(PAIR_EXTRACTION)/parasitics/$$$${corner#*:}.spef \
	VIEW_BOUNDARY=flow/acs_pair/boundary.tcl > /dev/null || exit 1; done && \
	$(PAIR) run RUN_SCRIPT=flow/scripts/pin_antenna.py RUN_LOG_NAME_STEM=views_antenna \
	ANTENNA_ODB=$(PAIR_RESULTS)/6_final.odb ABSTRACT_LEF=$(VIEWS)/acs_pair.lef ANTENNA_LEF=$(VIEWS)/acs_pair.lef > /dev/null && \
	scripts/check_abstract.sh $(VIEWS)/acs_pair.lef))

# top
$(eval $(call stage,top-synth,$(RTL) $(TOP_SETTINGS) flow/scripts/synth.tcl,,\
	$(TOP) do-yosys-canonicalize do-yosys))
$(eval $(call stage,top-constraints,$(TOP_RESULTS)/1_2_yosys.v constraints/elias_acs.sdc constraints/elias_acs_interface.sdc $(VIEWS)/acs_pair.lef,$(STAMPS)/top-synth.done $(STAMPS)/pair-views.done,\
	cp constraints/elias_acs.sdc $(TOP_RESULTS)/1_2_yosys.sdc && $(TOP) do-1_synth))
$(eval $(call stage,top-floorplan,$(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_SETTINGS) flow/elias_acs/macros.tcl flow/elias_acs/pdn.tcl $(VIEWS)/acs_pair.lef,$(STAMPS)/top-constraints.done,\
	$(TOP) do-floorplan))
$(eval $(call stage,top-place,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_SETTINGS) flow/elias_acs/pins.tcl flow/scripts/scan_stitch.tcl flow/elias_acs/global_place.tcl flow/elias_acs/crossing_nets.tcl flow/scripts/report_place.tcl $(VIEWS)/acs_pair_slow.lib $(VIEWS)/acs_pair_fast.lib,$(STAMPS)/top-floorplan.done,\
	$(TOP) do-place do-3_6_place_repair_timing && \
	$(TOP) run RUN_SCRIPT=flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place REPORT_ODB=3_6_place_repair_timing.odb))

TOP_LATE = $(TOP_SETTINGS) flow/late.mk flow/elias_acs/late.mk
$(eval $(call stage,top-cts,$(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_LATE) flow/scripts/post_cts.tcl flow/elias_acs/clock_fanout.tcl flow/elias_acs/clock_partitions.tcl flow/elias_acs/clock_trunk.tcl flow/elias_acs/clock_balance.tcl flow/elias_acs/post_cts.tcl constraints/elias_acs.sdc constraints/elias_acs_interface.sdc,$(STAMPS)/top-place.done,\
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb && \
	$(TOP) NUM_CORES=$(ROUTE_CORES) do-cts))
# The router's late iterations on the top ran ten minutes each on a single
# short and did not end in 90 minutes, so they stop after ten; the repair
# stage routes again and signoff's DRC judges what is left.
$(eval $(call stage,top-route,$(TOP_RESULTS)/4_cts.odb $(TOP_LATE) flow/scripts/global_route.tcl flow/elias_acs/global_route.tcl,$(STAMPS)/top-cts.done,\
	$(TOP) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=10 do-route))
$(eval $(call stage,top-final,$(TOP_RESULTS)/5_route.odb $(TOP_LATE) $(PAIR_RESULTS)/6_final.gds,$(STAMPS)/top-route.done $(STAMPS)/pair-final.done,\
	$(TOP) NUM_CORES=$(ROUTE_CORES) do-finish do-gds))

# hold repair on the routed top with the parasitics that sign-off extracts
# from it, in a variant of its own
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/elias_acs/eco
ECO_SPEF = build/signoff-top-base/parasitics
$(eval $(call stage,top-eco,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_LATE) flow/scripts/eco_hold.tcl,$(STAMPS)/top-final.done,\
	signoff run signoff/elias_acs.toml -D variant=base --only parasitics --out build/signoff-top-base -j $(ROUTE_CORES) && \
	mkdir -p $(ECO_RESULTS) && cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/ && \
	$(TOP) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_ROUTE_DRC=$(BUILD)/reports/ihp-sg13g2/elias_acs/base/5_route_drc.rpt ECO_SPEF_SLOW=$(ECO_SPEF)/slow_1p08V_125C.spef ECO_SPEF_FAST=$(ECO_SPEF)/fast_1p32V_m40C.spef ECO_HOLD_MARGIN=0.05 ECO_CAP_MARGIN=0.9 ECO_DELAY_CELL=sg13g2_dlygate4sd3_1 ECO_BUFFER_CELL=sg13g2_buf_4 && \
	$(TOP) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) do-6_report do-gds))

# Release 1.2 changes the function of the routed top by an ECO. The frozen
# design above still builds release 1.1's RTL. The change to its RTL, model,
# testbench and cases is one patch, applied to a copy, and the copy's RTL is
# synthesized with the top's own settings in a variant of its own.
ECO_TREE = build/eco/rejects
REJECTS_RESULTS = $(BUILD)/results/ihp-sg13g2/elias_acs/rejects
$(eval $(call stage,rejects-source,eco/rejects.patch $(RTL) $(shell find model tb tests -type f | sort),,\
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE) && cp -r rtl model tb tests $(ECO_TREE)/ && \
	patch -s -p1 -d $(ECO_TREE) < eco/rejects.patch && \
	sed 's|^rtl/|$(ECO_TREE)/rtl/|' $(ECO_TREE)/rtl/files.f > $(ECO_TREE)/files.f))
$(eval $(call stage,rejects-synth,$(ECO_TREE)/files.f $(ECO_TREE)/rtl/*/*.sv $(TOP_SETTINGS) flow/scripts/synth.tcl,$(STAMPS)/rejects-source.done,\
	$(TOP) FLOW_VARIANT=rejects FILE_LIST=$(ECO_TREE)/files.f do-yosys-canonicalize do-yosys))

# The ECO starts from release 1.1's routed top after its hold repair. The
# registers that the patch changes are named, and synthesis had merged the
# equal registers bit_phase and sample_phase under the other name this time.
REJECTS_START_SPEF = build/signoff-top-start
REJECTS_REGISTERS = u_redetector.u_writer.rejected[*] $(foreach bit,8 9 10 11 12 13,u_redetector.u_writer.push_data[$(bit)])
# ECO_ROUTE = held routes the touched nets with every other net's wiring
# held, in rounds; release 1.2 was built with the default, in which the
# router may rip up any neighbour.
ECO_ROUTE ?= free
ECO_SCRIPTS = flow/scripts/eco_function.tcl $(if $(filter held,$(ECO_ROUTE)),flow/scripts/eco_route.sh flow/scripts/eco_route_held.py flow/scripts/eco_finish.tcl)
$(eval $(call stage,rejects-eco,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(REJECTS_RESULTS)/1_2_yosys.v $(TOP_LATE) $(ECO_SCRIPTS),$(STAMPS)/top-eco.done $(STAMPS)/rejects-synth.done,\
	signoff run signoff/elias_acs.toml --only parasitics --out $(REJECTS_START_SPEF) -j $(ROUTE_CORES) && \
	cp $(ECO_RESULTS)/6_final.odb $(REJECTS_RESULTS)/6_start.odb && cp $(ECO_RESULTS)/6_final.sdc $(REJECTS_RESULTS)/6_start.sdc && \
	$(TOP) FLOW_VARIANT=rejects NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/scripts/eco_function.tcl RUN_LOG_NAME_STEM=6_rejects \
	  ECO_NETLIST=$(REJECTS_RESULTS)/1_2_yosys.v ECO_PREFIX=eco_rejects_ "ECO_REGISTERS=$(REJECTS_REGISTERS)" \
	  "ECO_ALIASES=u_redetector.sample_phase u_redetector.bit_phase" "ECO_SCAN_OUTPUTS=scan_out[1] scan_out[2] scan_out[11] scan_out[12] scan_out[13] scan_out[14]" \
	  ECO_FANOUT_LIMIT=8 "ECO_DISPLACEMENT=1000 200" ECO_HOLD_MARGIN=0.05 ECO_DELAY_CELL=sg13g2_dlygate4sd3_1 \
	  ECO_SPEF_SLOW=$(REJECTS_START_SPEF)/parasitics/slow_1p08V_125C.spef ECO_SPEF_FAST=$(REJECTS_START_SPEF)/parasitics/fast_1p32V_m40C.spef \
	  ECO_ROUTE=$(ECO_ROUTE) && \
	$(if $(filter held,$(ECO_ROUTE)),\
	  flow/scripts/eco_route.sh $(REJECTS_RESULTS) $(TOP) FLOW_VARIANT=rejects NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/scripts/eco_route_held.py && \
	  $(TOP) FLOW_VARIANT=rejects NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/scripts/eco_finish.tcl RUN_LOG_NAME_STEM=6_rejects_finish && \
	) \
	$(TOP) FLOW_VARIANT=rejects NUM_CORES=$(ROUTE_CORES) do-6_report do-gds))

# The ingress flush mend is a second ECO, on release 1.2's routed top. Its
# patch applies to a copy that already holds release 1.2's patch.
FLUSH_TREE = build/eco/flush
FLUSH_RESULTS = $(BUILD)/results/ihp-sg13g2/elias_acs/flush
$(eval $(call stage,flush-source,eco/rejects.patch eco/flush.patch $(RTL) $(shell find model tb tests -type f | sort),,\
	rm -rf $(FLUSH_TREE) && mkdir -p $(FLUSH_TREE) && cp -r rtl model tb tests $(FLUSH_TREE)/ && \
	patch -s -p1 -d $(FLUSH_TREE) < eco/rejects.patch && patch -s -p1 -d $(FLUSH_TREE) < eco/flush.patch && \
	sed 's|^rtl/|$(FLUSH_TREE)/rtl/|' $(FLUSH_TREE)/rtl/files.f > $(FLUSH_TREE)/files.f))
$(eval $(call stage,flush-synth,$(FLUSH_TREE)/files.f $(FLUSH_TREE)/rtl/*/*.sv $(TOP_SETTINGS) flow/scripts/synth.tcl,$(STAMPS)/flush-source.done,\
	$(TOP) FLOW_VARIANT=flush FILE_LIST=$(FLUSH_TREE)/files.f do-yosys-canonicalize do-yosys))

# The write pointer's registers lose their reset and take a new data input,
# s_axis_tready's input is rebuilt from the new pointer logic, and the two
# registers of the request count join the end of the cap_clk scan chain.
# The touched nets are routed with every other net's wiring held, because
# with every net free the router rerouted 150 untouched neighbours.
FLUSH_START_SPEF = build/signoff-flush-start
FLUSH_REGISTERS = u_ingress.write_binary[*] u_ingress.write_gray[*] u_ingress.s_axis_tready u_ingress.request_held[*]
FLUSH_SCRIPTS = flow/scripts/eco_function.tcl flow/scripts/eco_route.sh flow/scripts/eco_route_held.py flow/scripts/eco_finish.tcl
$(eval $(call stage,flush-eco,$(REJECTS_RESULTS)/6_final.odb $(REJECTS_RESULTS)/6_1_fill.sdc $(FLUSH_RESULTS)/1_2_yosys.v $(TOP_LATE) $(FLUSH_SCRIPTS),$(STAMPS)/rejects-eco.done $(STAMPS)/flush-synth.done,\
	signoff run signoff/elias_acs_rejects.toml --only parasitics --out $(FLUSH_START_SPEF) -j $(ROUTE_CORES) && \
	cp $(REJECTS_RESULTS)/6_final.odb $(FLUSH_RESULTS)/6_start.odb && cp $(REJECTS_RESULTS)/6_1_fill.sdc $(FLUSH_RESULTS)/6_start.sdc && \
	$(TOP) FLOW_VARIANT=flush NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/scripts/eco_function.tcl RUN_LOG_NAME_STEM=6_flush \
	  ECO_NETLIST=$(FLUSH_RESULTS)/1_2_yosys.v ECO_PREFIX=eco_flush_ "ECO_REGISTERS=$(FLUSH_REGISTERS)" \
	  ECO_ALIASES= "ECO_SCAN_OUTPUTS=scan_out[0]" \
	  ECO_FANOUT_LIMIT=8 "ECO_DISPLACEMENT=1000 200" ECO_HOLD_MARGIN=0.05 ECO_DELAY_CELL=sg13g2_dlygate4sd3_1 \
	  ECO_SPEF_SLOW=$(FLUSH_START_SPEF)/parasitics/slow_1p08V_125C.spef ECO_SPEF_FAST=$(FLUSH_START_SPEF)/parasitics/fast_1p32V_m40C.spef \
	  ECO_ROUTE=held && \
	flow/scripts/eco_route.sh $(FLUSH_RESULTS) $(TOP) FLOW_VARIANT=flush NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/scripts/eco_route_held.py && \
	$(TOP) FLOW_VARIANT=flush NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/scripts/eco_finish.tcl RUN_LOG_NAME_STEM=6_flush_finish && \
	$(TOP) FLOW_VARIANT=flush NUM_CORES=$(ROUTE_CORES) do-6_report do-gds))

synth: $(STAMPS)/pair-synth.done $(STAMPS)/top-synth.done
place: $(STAMPS)/pair-place.done $(STAMPS)/top-place.done
route: $(STAMPS)/pair-final.done $(STAMPS)/top-eco.done
views: $(STAMPS)/pair-views.done
eco: $(STAMPS)/flush-eco.done

check-floorplan: $(STAMPS)/pair-place.done $(STAMPS)/top-place.done
	$(PAIR) run RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(PAIR_RESULTS)/3_6_place_repair_timing.odb
	$(TOP) run RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb

# floorplan targets measured again on the routed layouts, and the layers of
# the partial sums; every check runs even when an earlier one fails
check-layout: $(STAMPS)/pair-final.done $(STAMPS)/flush-eco.done
	status=0; \
	$(PAIR) run RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_layout \
	  CHECK_ODB=$(PAIR_RESULTS)/6_final.odb || status=1; \
	$(TOP) run RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_layout \
	  CHECK_ODB=$(FLUSH_RESULTS)/6_final.odb || status=1; \
	$(TOP) run RUN_SCRIPT=flow/scripts/check_psum_layers.tcl RUN_LOG_NAME_STEM=check_psum_layers \
	  CHECK_ODB=$(FLUSH_RESULTS)/6_final.odb || status=1; \
	exit $$status

# antenna ratios of both levels' GDS, with the macros' own metal and gates,
# where a driver or diode protects a gate only from the metal that joins it;
# both levels run even when the first fails
ANTENNA_THREADS ?= 4
check-antennas: $(STAMPS)/pair-final.done $(STAMPS)/flush-eco.done
	status=0; \
	ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/antenna_strict.sh $(PAIR_RESULTS)/6_final.gds acs_pair \
	  $(PAIR_RESULTS)/6_final.odb build/antenna/acs_pair || status=1; \
	ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/antenna_strict.sh $(FLUSH_RESULTS)/6_final.gds elias_acs \
	  $(FLUSH_RESULTS)/6_final.odb build/antenna/elias_acs || status=1; \
	exit $$status

# routed length, layers, repeaters and registers of every bus between the
# top and its partitions, for the bus plan
bus-report: $(STAMPS)/flush-eco.done
	$(TOP) FLOW_VARIANT=flush run RUN_SCRIPT=flow/scripts/report_buses.py RUN_LOG_NAME_STEM=report_buses \
	  BUS_ODB=$(FLUSH_RESULTS)/6_final.odb BUS_REPORT=build/bus_lengths.txt
	cat build/bus_lengths.txt

# both levels to GDS, the partition's views, release 1.1's top and the two
# ECOs on it, sign-off and the own checks; this takes hours and runs outside
# continuous integration
signoff: route views eco
	scripts/signoff.sh

# hand-off: layouts, abstracts, timing views by corner, netlists, parasitics
# by corner and constraints by mode of both levels
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff-work
# The flow extracts one set of parasitics, so the netlists and the parasitics
# of each corner are sign-off's own export and extraction of each layout. The
# partition's views are those of the views stage, with which the top was built.
HANDOFF_VIEWS = VIEW_SOURCE=6_final VIEWS_DIR=$(HANDOFF) LOG_DIR=$(abspath $(HANDOFF_WORK))/logs
HANDOFF_FILES = acs_pair.gds elias_acs.gds acs_pair.lef elias_acs.lef acs_pair.v elias_acs.v \
  $(foreach level,acs_pair elias_acs,\
    $(foreach corner,slow typ fast,$(level)_$(corner).lib $(level)_$(corner).spef) \
    $(foreach mode,func shift,$(level)_$(mode).sdc))
handoff: $(STAMPS)/pair-views.done $(STAMPS)/flush-eco.done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	cp $(PAIR_RESULTS)/6_final.gds $(HANDOFF)/acs_pair.gds
	cp $(FLUSH_RESULTS)/6_final.gds $(HANDOFF)/elias_acs.gds
	cp $(VIEWS)/acs_pair.lef $(VIEWS)/acs_pair_slow.lib $(VIEWS)/acs_pair_typ.lib $(VIEWS)/acs_pair_fast.lib $(HANDOFF)/
	cp $(PAIR_EXTRACTION)/layout/final.v $(HANDOFF)/acs_pair.v
	for corner in $(CORNER_RC); do \
	  cp $(PAIR_EXTRACTION)/parasitics/$${corner#*:}.spef $(HANDOFF)/acs_pair_$${corner%:*}.spef || exit 1; \
	done
	signoff run signoff/elias_acs_flush.toml --only parasitics --out $(HANDOFF_WORK)/elias_acs -j $(NUM_CORES)
	cp $(HANDOFF_WORK)/elias_acs/layout/final.v $(HANDOFF)/elias_acs.v
	for corner in $(CORNER_RC); do \
	  cp $(HANDOFF_WORK)/elias_acs/parasitics/$${corner#*:}.spef $(HANDOFF)/elias_acs_$${corner%:*}.spef || exit 1; \
	done
	for corner in slow typ fast; do \
	  $(TOP) FLOW_VARIANT=flush run RUN_SCRIPT=flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=elias_acs_$$corner CORNERS=$$corner \
	    $(HANDOFF_VIEWS) VIEW_SPEF=$(HANDOFF)/elias_acs_$$corner.spef > /dev/null || exit 1; \
	done
	for mode in func shift; do \
	  $(PAIR) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=acs_pair_$$mode CORNERS=slow \
	    $(HANDOFF_VIEWS) VIEW_SPEF=$(HANDOFF)/acs_pair_slow.spef VIEW_MODE=$$mode > /dev/null && \
	  $(TOP) FLOW_VARIANT=flush run RUN_SCRIPT=flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=elias_acs_$$mode CORNERS=slow \
	    $(HANDOFF_VIEWS) VIEW_SPEF=$(HANDOFF)/elias_acs_slow.spef VIEW_MODE=$$mode > /dev/null || exit 1; \
	done
	@for file in $(HANDOFF_FILES); do \
	  if [ ! -s $(HANDOFF)/$$file ]; then echo "$(HANDOFF)/$$file is missing or empty"; exit 1; fi; \
	done
	scripts/check_abstract.sh $(HANDOFF)/acs_pair.lef
	@! grep -H -E "^\[ERROR|STA-03[0-9][0-9].*not found" $(HANDOFF_WORK)/logs/*.log
	@ls -l $(HANDOFF)

# continuous integration: the partition through detailed placement, once for
# every check that reads it
$(eval $(call stage,ci-place,$(PAIR_RESULTS)/2_floorplan.odb $(PAIR_RESULTS)/2_floorplan.sdc $(PAIR_SETTINGS) flow/scripts/scan_stitch.tcl,$(STAMPS)/pair-floorplan.done,\
	$(PAIR) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp))

ci-place: $(STAMPS)/ci-place.done
	$(PAIR) run RUN_SCRIPT=flow/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints \
	  CHECK_ODB=3_3_place_gp.odb
	@! grep -H -E "STA-0(3[0-9][0-9].*not found|471)" $(PAIR_LOGS)/1_synth.log $(PAIR_LOGS)/2_1_floorplan.log
	@! grep -H -E "^\[ERROR (MPL|PDN|PSM|GPL)" $(PAIR_LOGS)/2_*.log $(PAIR_LOGS)/3_*.log
	@grep -q "PSM-0040\] All shapes on net VDD are connected" $(PAIR_LOGS)/2_4_floorplan_pdn.log
	@grep -q "PSM-0040\] All shapes on net VSS are connected" $(PAIR_LOGS)/2_4_floorplan_pdn.log

signoff-early: $(STAMPS)/pair-place.done $(STAMPS)/top-place.done
	signoff run signoff/acs_pair.toml --early $(PAIR_RESULTS)/3_6_place_repair_timing.odb --out build/signoff-early-pair
	signoff run signoff/elias_acs.toml --early $(TOP_RESULTS)/3_6_place_repair_timing.odb --out build/signoff-early-top

FORCE:

ci-floorplan: $(STAMPS)/ci-place.done
	$(PAIR) run RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_ci \
	  CHECK_ODB=$(PAIR_RESULTS)/3_5_place_dp.odb

# partition views from global placement, so the top's early check has its
# arcs; the three corners are written side by side
ci-views: $(STAMPS)/ci-place.done
	mkdir -p $(VIEWS) && jobs="" && for corner in slow fast typ; do \
	$(PAIR) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_ci_$$corner CORNERS=$$corner \
	VIEW_SOURCE=3_5_place_dp VIEWS_DIR=$(VIEWS) > /dev/null & jobs="$$jobs $$!"; done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status

ci-top-synth: $(STAMPS)/top-synth.done

.PHONY: ci ci-floorplan ci-views ci-top-synth
ci:
	scripts/ci.sh

include flow/g111.mk
include flow/g111_checks.mk
