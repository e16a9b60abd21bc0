# The 111 MHz grade: both levels built again from synthesis at 9.0 ns in the
# flow variant g111, with settings of their own under flow/acs_pair_111 and
# flow/elias_acs_111. Nothing here is read by release 1.2's stages.
G111_PAIR = $(FLOW) DESIGN_CONFIG=flow/acs_pair_111/config.mk FLOW_VARIANT=g111
G111_TOP = $(FLOW) DESIGN_CONFIG=flow/elias_acs_111/config.mk FLOW_VARIANT=g111
G111_PAIR_RESULTS = $(BUILD)/results/ihp-sg13g2/acs_pair/g111
G111_TOP_RESULTS = $(BUILD)/results/ihp-sg13g2/elias_acs/g111
G111_VIEWS = $(BUILD)/views-111
G111_PAIR_SETTINGS = $(PAIR_SETTINGS) flow/acs_pair_111/config.mk
G111_PAIR_LATE = $(G111_PAIR_SETTINGS) flow/late.mk flow/acs_pair_111/late.mk
G111_TOP_SETTINGS = $(TOP_SETTINGS) $(wildcard flow/elias_acs_111/*)
G111_PAIR_SDC = constraints/acs_pair_111.sdc constraints/acs_pair_111_interface.sdc constraints/acs_pair_interface.sdc
G111_TOP_SDC = constraints/elias_acs_111.sdc constraints/elias_acs_111_interface.sdc constraints/elias_acs_interface.sdc

# partition
$(eval $(call stage,g111-pair-synth,$(RTL) $(G111_PAIR_SETTINGS) flow/scripts/synth.tcl,,\
	$(G111_PAIR) do-yosys-canonicalize do-yosys))
$(eval $(call stage,g111-pair-constraints,$(G111_PAIR_RESULTS)/1_2_yosys.v $(G111_PAIR_SDC),$(STAMPS)/g111-pair-synth.done,\
	cp constraints/acs_pair_111.sdc $(G111_PAIR_RESULTS)/1_2_yosys.sdc && $(G111_PAIR) do-1_synth))
$(eval $(call stage,g111-pair-floorplan,$(G111_PAIR_RESULTS)/1_synth.odb $(G111_PAIR_RESULTS)/1_synth.sdc $(G111_PAIR_SETTINGS) flow/acs_pair/macros.tcl flow/acs_pair/pins.tcl flow/acs_pair/pdn.tcl,$(STAMPS)/g111-pair-constraints.done,\
	$(G111_PAIR) do-floorplan))
$(eval $(call stage,g111-pair-place,$(G111_PAIR_RESULTS)/2_floorplan.odb $(G111_PAIR_RESULTS)/2_floorplan.sdc $(G111_PAIR_SETTINGS) flow/scripts/scan_stitch.tcl flow/scripts/report_place.tcl,$(STAMPS)/g111-pair-floorplan.done,\
	$(G111_PAIR) do-place do-3_6_place_repair_timing && \
	$(G111_PAIR) run RUN_SCRIPT=flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place REPORT_ODB=3_6_place_repair_timing.odb))
$(eval $(call stage,g111-pair-cts,$(G111_PAIR_RESULTS)/3_6_place_repair_timing.odb $(G111_PAIR_LATE) flow/scripts/post_cts.tcl flow/acs_pair_111/post_cts.tcl flow/acs_pair_111/clock_memories.tcl flow/acs_pair_111/port_buffers.tcl $(G111_PAIR_SDC),$(STAMPS)/g111-pair-place.done,\
	cp $(G111_PAIR_RESULTS)/3_6_place_repair_timing.odb $(G111_PAIR_RESULTS)/3_place.odb && \
	$(G111_PAIR) NUM_CORES=$(ROUTE_CORES) do-cts))
$(eval $(call stage,g111-pair-route,$(G111_PAIR_RESULTS)/4_cts.odb $(G111_PAIR_LATE) flow/scripts/global_route.tcl,$(STAMPS)/g111-pair-cts.done,\
	$(G111_PAIR) NUM_CORES=$(ROUTE_CORES) do-route))
$(eval $(call stage,g111-pair-final,$(G111_PAIR_RESULTS)/5_route.odb $(G111_PAIR_LATE),$(STAMPS)/g111-pair-route.done,\
	$(G111_PAIR) NUM_CORES=$(ROUTE_CORES) do-finish do-gds))
G111_PAIR_EXTRACTION = build/signoff-g111-pair-views
$(eval $(call stage,g111-pair-views,$(G111_PAIR_RESULTS)/6_final.odb signoff/acs_pair_111.toml $(G111_PAIR_SDC) flow/scripts/write_views.tcl flow/acs_pair_111/boundary.tcl flow/acs_pair/boundary_groups.tcl flow/scripts/pin_antenna.py scripts/check_abstract.sh,$(STAMPS)/g111-pair-final.done,\
	signoff run signoff/acs_pair_111.toml --only parasitics --out $(G111_PAIR_EXTRACTION) -j $(ROUTE_CORES) && \
	mkdir -p $(G111_VIEWS) && for corner in $(CORNER_RC); do \
	$(G111_PAIR) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$$${corner%:*} CORNERS=$$$${corner%:*} \
	VIEW_SOURCE=6_final VIEWS_DIR=$(G111_VIEWS) VIEW_SPEF=$(G111_PAIR_EXTRACTION)/parasitics/$$$${corner#*:}.spef \
	VIEW_BOUNDARY=flow/acs_pair_111/boundary.tcl > /dev/null || exit 1; done && \
	$(G111_PAIR) run RUN_SCRIPT=flow/scripts/pin_antenna.py RUN_LOG_NAME_STEM=views_antenna \
	ANTENNA_ODB=$(G111_PAIR_RESULTS)/6_final.odb ABSTRACT_LEF=$(G111_VIEWS)/acs_pair.lef ANTENNA_LEF=$(G111_VIEWS)/acs_pair.lef > /dev/null && \
	scripts/check_abstract.sh $(G111_VIEWS)/acs_pair.lef))

# top, from the patched copy of the sources with release 1.2's change and the
# ingress flush mend
$(eval $(call stage,g111-top-synth,$(FLUSH_TREE)/files.f $(FLUSH_TREE)/rtl/*/*.sv $(G111_TOP_SETTINGS) flow/scripts/synth.tcl,$(STAMPS)/flush-source.done,\
	$(G111_TOP) do-yosys-canonicalize do-yosys))
$(eval $(call stage,g111-top-constraints,$(G111_TOP_RESULTS)/1_2_yosys.v $(G111_TOP_SDC) $(G111_VIEWS)/acs_pair.lef,$(STAMPS)/g111-top-synth.done $(STAMPS)/g111-pair-views.done,\
	cp constraints/elias_acs_111.sdc $(G111_TOP_RESULTS)/1_2_yosys.sdc && $(G111_TOP) do-1_synth))
$(eval $(call stage,g111-top-floorplan,$(G111_TOP_RESULTS)/1_synth.odb $(G111_TOP_RESULTS)/1_synth.sdc $(G111_TOP_SETTINGS) flow/elias_acs/macros.tcl flow/elias_acs/pdn.tcl $(G111_VIEWS)/acs_pair.lef,$(STAMPS)/g111-top-constraints.done,\
	$(G111_TOP) do-floorplan))
$(eval $(call stage,g111-top-place,$(G111_TOP_RESULTS)/2_floorplan.odb $(G111_TOP_RESULTS)/2_floorplan.sdc $(G111_TOP_SETTINGS) flow/elias_acs/pins.tcl flow/scripts/scan_stitch.tcl flow/elias_acs/global_place.tcl flow/elias_acs/crossing_nets.tcl flow/scripts/report_place.tcl $(G111_VIEWS)/acs_pair_slow.lib $(G111_VIEWS)/acs_pair_fast.lib,$(STAMPS)/g111-top-floorplan.done,\
	$(G111_TOP) do-place do-3_6_place_repair_timing && \
	$(G111_TOP) run RUN_SCRIPT=flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place REPORT_ODB=3_6_place_repair_timing.odb))
G111_TOP_LATE = $(G111_TOP_SETTINGS) flow/late.mk flow/elias_acs/late.mk
$(eval $(call stage,g111-top-cts,$(G111_TOP_RESULTS)/3_6_place_repair_timing.odb $(G111_TOP_LATE) flow/scripts/post_cts.tcl flow/elias_acs/clock_fanout.tcl flow/elias_acs/clock_partitions.tcl flow/elias_acs/clock_trunk.tcl flow/elias_acs/clock_balance.tcl flow/elias_acs/post_cts.tcl $(G111_TOP_SDC),$(STAMPS)/g111-top-place.done,\
	cp $(G111_TOP_RESULTS)/3_6_place_repair_timing.odb $(G111_TOP_RESULTS)/3_place.odb && \
	$(G111_TOP) NUM_CORES=$(ROUTE_CORES) do-cts))
$(eval $(call stage,g111-top-route,$(G111_TOP_RESULTS)/4_cts.odb $(G111_TOP_LATE) flow/scripts/global_route.tcl flow/elias_acs/global_route.tcl,$(STAMPS)/g111-top-cts.done,\
	$(G111_TOP) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=10 do-route))
$(eval $(call stage,g111-top-final,$(G111_TOP_RESULTS)/5_route.odb $(G111_TOP_LATE) $(G111_PAIR_RESULTS)/6_final.gds,$(STAMPS)/g111-top-route.done $(STAMPS)/g111-pair-final.done,\
	$(G111_TOP) NUM_CORES=$(ROUTE_CORES) do-finish do-gds))

# hold repair on the routed top with sign-off's own parasitics of it
G111_ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/elias_acs/g111_eco
G111_ECO_SPEF = build/signoff-g111-top/parasitics
$(eval $(call stage,g111-top-eco,$(G111_TOP_RESULTS)/6_final.odb $(G111_TOP_RESULTS)/6_final.gds $(G111_TOP_LATE) flow/scripts/eco_hold.tcl,$(STAMPS)/g111-top-final.done,\
	signoff run signoff/elias_acs_111.toml -D variant=g111 --only parasitics --out build/signoff-g111-top -j $(ROUTE_CORES) && \
	mkdir -p $(G111_ECO_RESULTS) && cp $(G111_TOP_RESULTS)/6_final.odb $(G111_TOP_RESULTS)/6_final.sdc $(G111_ECO_RESULTS)/ && \
	$(G111_TOP) FLOW_VARIANT=g111_eco NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_ROUTE_DRC=$(BUILD)/reports/ihp-sg13g2/elias_acs/g111/5_route_drc.rpt ECO_SPEF_SLOW=$(G111_ECO_SPEF)/slow_1p08V_125C.spef ECO_SPEF_FAST=$(G111_ECO_SPEF)/fast_1p32V_m40C.spef ECO_HOLD_MARGIN=0.05 ECO_CAP_MARGIN=0.9 ECO_DELAY_CELL=sg13g2_dlygate4sd3_1 ECO_BUFFER_CELL=sg13g2_buf_4 && \
	$(G111_TOP) FLOW_VARIANT=g111_eco NUM_CORES=$(ROUTE_CORES) do-6_report do-gds))

.PHONY: place-111 route-111
place-111: $(STAMPS)/g111-pair-place.done $(STAMPS)/g111-top-place.done
route-111: $(STAMPS)/g111-pair-views.done $(STAMPS)/g111-top-eco.done
