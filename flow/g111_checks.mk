# sign-off, hand-off and own checks of the 111 MHz grade, on the partition of
# g111 and the top of g111_eco
G111_PAIR_LOGS = $(BUILD)/logs/ihp-sg13g2/acs_pair/g111
G111_PERIOD := $(shell awk '$$1 == "create_clock" && $$3 == "core_clk" { print $$5 }' constraints/elias_acs_111_func.sdc)

.PHONY: signoff-111 handoff-111 check-layout-111 bus-report-111 ci-place-111

# both levels of the grade to GDS and its partition's views, then sign-off and
# the own checks; this takes hours and runs outside continuous integration
signoff-111: route-111
	scripts/signoff_111.sh

# floorplan targets on the routed layouts, and the layers of the partial sums
check-layout-111: $(STAMPS)/g111-pair-final.done $(STAMPS)/g111-top-eco.done
	status=0; \
	$(G111_PAIR) run RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_layout \
	  CHECK_ODB=$(G111_PAIR_RESULTS)/6_final.odb || status=1; \
	$(G111_TOP) FLOW_VARIANT=g111_eco run RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_layout \
	  CHECK_ODB=$(G111_ECO_RESULTS)/6_final.odb || status=1; \
	$(G111_TOP) FLOW_VARIANT=g111_eco run RUN_SCRIPT=flow/scripts/check_psum_layers.tcl RUN_LOG_NAME_STEM=check_psum_layers \
	  CHECK_ODB=$(G111_ECO_RESULTS)/6_final.odb || status=1; \
	exit $$status

bus-report-111: $(STAMPS)/g111-top-eco.done
	$(G111_TOP) FLOW_VARIANT=g111_eco run RUN_SCRIPT=flow/scripts/report_buses.py RUN_LOG_NAME_STEM=report_buses \
	  BUS_ODB=$(G111_ECO_RESULTS)/6_final.odb BUS_REPORT=build/bus_lengths_111.txt
	cat build/bus_lengths_111.txt

# hand-off of the grade under the release's file names
# The constraints of each mode are resolved on the layout from the grade's own
# files (VIEW_CONSTRAINTS), and each level's functional file must then carry
# the grade's core period, or the release's constraints were written instead.
G111_HANDOFF = build/handoff-111
G111_HANDOFF_WORK = build/handoff-111-work
G111_HANDOFF_VIEWS = VIEW_SOURCE=6_final VIEWS_DIR=$(G111_HANDOFF) LOG_DIR=$(abspath $(G111_HANDOFF_WORK))/logs
handoff-111: $(STAMPS)/g111-pair-views.done $(STAMPS)/g111-top-eco.done
	rm -rf $(G111_HANDOFF) && mkdir -p $(G111_HANDOFF) $(G111_HANDOFF_WORK)/logs
	cp $(G111_PAIR_RESULTS)/6_final.gds $(G111_HANDOFF)/acs_pair.gds
	cp $(G111_ECO_RESULTS)/6_final.gds $(G111_HANDOFF)/elias_acs.gds
	cp $(G111_VIEWS)/acs_pair.lef $(G111_VIEWS)/acs_pair_slow.lib $(G111_VIEWS)/acs_pair_typ.lib $(G111_VIEWS)/acs_pair_fast.lib $(G111_HANDOFF)/
	cp $(G111_PAIR_EXTRACTION)/layout/final.v $(G111_HANDOFF)/acs_pair.v
	for corner in $(CORNER_RC); do \
	  cp $(G111_PAIR_EXTRACTION)/parasitics/$${corner#*:}.spef $(G111_HANDOFF)/acs_pair_$${corner%:*}.spef || exit 1; \
	done
	signoff run signoff/elias_acs_111.toml --only parasitics --out $(G111_HANDOFF_WORK)/elias_acs -j $(NUM_CORES)
	cp $(G111_HANDOFF_WORK)/elias_acs/layout/final.v $(G111_HANDOFF)/elias_acs.v
	for corner in $(CORNER_RC); do \
	  cp $(G111_HANDOFF_WORK)/elias_acs/parasitics/$${corner#*:}.spef $(G111_HANDOFF)/elias_acs_$${corner%:*}.spef || exit 1; \
	done
	for corner in slow typ fast; do \
	  $(G111_TOP) FLOW_VARIANT=g111_eco run RUN_SCRIPT=flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=elias_acs_$$corner CORNERS=$$corner \
	    $(G111_HANDOFF_VIEWS) VIEW_SPEF=$(G111_HANDOFF)/elias_acs_$$corner.spef > /dev/null || exit 1; \
	done
	for mode in func shift; do \
	  $(G111_PAIR) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=acs_pair_$$mode CORNERS=slow \
	    $(G111_HANDOFF_VIEWS) VIEW_SPEF=$(G111_HANDOFF)/acs_pair_slow.spef \
	    VIEW_MODE=$$mode VIEW_CONSTRAINTS=acs_pair_111 > /dev/null && \
	  $(G111_TOP) FLOW_VARIANT=g111_eco run RUN_SCRIPT=flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=elias_acs_$$mode CORNERS=slow \
	    $(G111_HANDOFF_VIEWS) VIEW_SPEF=$(G111_HANDOFF)/elias_acs_slow.spef \
	    VIEW_MODE=$$mode VIEW_CONSTRAINTS=elias_acs_111 > /dev/null || exit 1; \
	done
	@for file in $(HANDOFF_FILES); do \
	  if [ ! -s $(G111_HANDOFF)/$$file ]; then echo "$(G111_HANDOFF)/$$file is missing or empty"; exit 1; fi; \
	done
	@for level in acs_pair elias_acs; do \
	  awk -v period="$(G111_PERIOD)" '$$1 == "create_clock" && $$3 == "core_clk" && $$5 == period { found = 1 } END { exit !found }' \
	    $(G111_HANDOFF)/$${level}_func.sdc || \
	    { echo "$(G111_HANDOFF)/$${level}_func.sdc lacks the core period of '$(G111_PERIOD)' ns"; exit 1; }; \
	done
	scripts/check_abstract.sh $(G111_HANDOFF)/acs_pair.lef
	@! grep -H -E "^\[ERROR|STA-03[0-9][0-9].*not found" $(G111_HANDOFF_WORK)/logs/*.log
	@ls -l $(G111_HANDOFF)

# continuous integration: the grade's partition through detailed placement
# with the checks of ci-place
$(eval $(call stage,ci-place-111,$(G111_PAIR_RESULTS)/2_floorplan.odb $(G111_PAIR_RESULTS)/2_floorplan.sdc $(G111_PAIR_SETTINGS) flow/scripts/scan_stitch.tcl,$(STAMPS)/g111-pair-floorplan.done,\
	$(G111_PAIR) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp))

ci-place-111: $(STAMPS)/ci-place-111.done
	$(G111_PAIR) run RUN_SCRIPT=flow/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints \
	  CHECK_ODB=3_3_place_gp.odb
	@! grep -H -E "STA-0(3[0-9][0-9].*not found|471)" $(G111_PAIR_LOGS)/1_synth.log $(G111_PAIR_LOGS)/2_1_floorplan.log
	@! grep -H -E "^\[ERROR (MPL|PDN|PSM|GPL)" $(G111_PAIR_LOGS)/2_*.log $(G111_PAIR_LOGS)/3_*.log
	@grep -q "PSM-0040\] All shapes on net VDD are connected" $(G111_PAIR_LOGS)/2_4_floorplan_pdn.log
	@grep -q "PSM-0040\] All shapes on net VSS are connected" $(G111_PAIR_LOGS)/2_4_floorplan_pdn.log
