include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

LANE := mimodet_lane
LANE_FLOW = $(REPO_ROOT)/flow/lane
LANE_SDC = $(REPO_ROOT)/constraints/$(LANE).sdc

# VARIANT
# The full flow builds in BUILD_ROOT/mimodet_lane. CI builds in BUILD_ROOT/mimodet_lane_ci and stops
# after global placement, which it runs without the timing- and routability-driven passes and
# without the setup repair at the floorplan, and then legalises. What CI judges (constraints,
# macros, supplies, the floorplan and the chains) does not depend on them, except the utilisation,
# which reads lower without the repairs' buffers and sizes (51.8% against 53.3% placed).
LANE_VARIANT ?=
LANE_CI_KNOBS := GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SETUP_SLACK_MARGIN=-100000 LANE_LEGALIZE_GLOBAL=1
LANE_VARIANT_KNOBS = $(if $(filter ci,$(LANE_VARIANT)),$(LANE_CI_KNOBS))
LANE_DIR = $(BUILD_ROOT)/$(LANE)$(if $(LANE_VARIANT),_$(LANE_VARIANT))
LANE_OUT = $(LANE_DIR)/out
LANE_STAMPS = $(LANE_DIR)/stamps
LANE_RESULTS = $(LANE_DIR)/results/asap7/$(LANE)/base
LANE_LOGS = $(LANE_DIR)/logs/asap7/$(LANE)/base

# The database that the checks read: the placed lane, or in CI the globally placed one.
LANE_CHECKED = $(if $(filter ci,$(LANE_VARIANT)),global_placed,placed)
LANE_CHECKED_STAGE = $(if $(filter ci,$(LANE_VARIANT)),lane-global-place,lane-place)
LANE_CHECKED_LEGAL = 1

# SOURCES
LANE_RTL ?= $(REPO_ROOT)/rtl/mimodet_pkg.sv \
            $(sort $(wildcard $(REPO_ROOT)/rtl/lane_*.sv)) \
            $(REPO_ROOT)/rtl/mimodet_clock_gate.sv \
            $(REPO_ROOT)/rtl/mimodet_sram_256x64.sv \
            $(REPO_ROOT)/rtl/$(LANE).sv

# SETTINGS
# Knobs given to this make reach the flow and count in every stage's key.
LANE_KNOBS := LANE_AREA_GROWTH LANE_UTILIZATION LANE_ASPECT LANE_CHANNEL LANE_CORE_MARGIN \
              LANE_PLACE_REPAIR PLACE_DENSITY SYNTH_MINIMUM_KEEP_SIZE SKIP_REPORT_METRICS SCAN_MAX_CHAIN
LANE_SET_KNOBS = $(foreach knob,$(LANE_KNOBS),$(if $(filter command line environment,$(origin $(knob))),$(knob)='$($(knob))'))
LANE_SYNTH_SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE=$(LANE_DONT_USE) \
                      $(filter SYNTH_MINIMUM_KEEP_SIZE=%,$(LANE_SET_KNOBS))
LANE_SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE=$(LANE_DONT_USE) $(LANE_SET_KNOBS) $(LANE_VARIANT_KNOBS) \
                M6=$(M6_RESERVED_EVERY),$(M6_RESERVED_PHASE),$(M6_STRAP_GROUPS) DIE=$(word 1,$(LANE_FROZEN_DIE))x$(word 2,$(LANE_FROZEN_DIE))
LANE_ORFS = $(ORFS) DONT_USE_CELLS='$(LANE_DONT_USE)' DESIGN_CONFIG=$(LANE_FLOW)/config.mk WORK_HOME=$(LANE_DIR) \
            LANE_RTL='$(LANE_RTL)' LANE_FROZEN_DIE='$(LANE_FROZEN_DIE)' $(LANE_SET_KNOBS) $(LANE_VARIANT_KNOBS)

# STAGE INPUTS
# Synthesis reads the clock period from synth.mk. The floorplan takes the committed SDC afresh, so
# a change of constraints starts there.
LANE_SYNTH_INPUTS = $(LANE_RTL) $(LANE_FLOW)/synth.mk $(REPO_ROOT)/flow/scripts/synth_parallel_abc.tcl \
  $(KIT_STAMP)
LANE_FLOORPLAN_INPUTS = $(LANE_STAMPS)/synth $(LANE_FLOW)/config.mk $(LANE_SDC) \
  $(addprefix $(LANE_FLOW)/,floorplan_size.tcl pins.tcl post_floorplan.tcl macros.tcl pdn.tcl post_pdn.tcl) \
  $(addprefix $(REPO_ROOT)/flow/scripts/,scan.tcl m6_reserve.tcl)
LANE_GLOBAL_PLACE_INPUTS = $(LANE_STAMPS)/floorplan $(LANE_FLOW)/config.mk $(LANE_SDC) \
  $(LANE_FLOW)/post_global_place.tcl $(REPO_ROOT)/flow/scripts/scan.tcl
LANE_PLACE_INPUTS = $(LANE_STAMPS)/global_place $(LANE_FLOW)/config.mk $(LANE_SDC) \
  $(LANE_FLOW)/post_detail_place.tcl

# From the clock tree on, the flow reads route.mk, which adds the later stages' settings to
# config.mk.
LANE_ROUTE_ORFS = $(ORFS) DONT_USE_CELLS='$(LANE_DONT_USE)' DESIGN_CONFIG=$(LANE_FLOW)/route.mk WORK_HOME=$(LANE_DIR) \
                  LANE_RTL='$(LANE_RTL)' $(LANE_SET_KNOBS) $(LANE_VARIANT_KNOBS)
LANE_ROUTE_CONFIG = $(LANE_FLOW)/config.mk $(LANE_FLOW)/route.mk
# A cap on the detailed router's iterations, given to make, counts in the key of that stage only.
LANE_ROUTE_KNOBS := DETAILED_ROUTE_END_ITERATION
LANE_ROUTE_SET_KNOBS = $(foreach knob,$(LANE_ROUTE_KNOBS),$(if $(filter command line environment,$(origin $(knob))),$(knob)='$($(knob))'))
LANE_CTS_INPUTS = $(LANE_STAMPS)/place $(LANE_ROUTE_CONFIG) $(LANE_SDC) \
  $(addprefix $(REPO_ROOT)/flow/scripts/,clock_tree_prepare.tcl clock_tree_repair.tcl)
LANE_GLOBAL_ROUTE_INPUTS = $(LANE_STAMPS)/cts $(LANE_ROUTE_CONFIG) $(REPO_ROOT)/flow/scripts/global_route_layers.tcl
LANE_ROUTE_INPUTS = $(LANE_STAMPS)/global_route $(LANE_ROUTE_CONFIG)
LANE_FINAL_INPUTS = $(LANE_STAMPS)/eco $(LANE_ROUTE_CONFIG) $(REPO_ROOT)/flow/scripts/final_timing.tcl
LANE_VIEWS = $(LANE_OUT)/$(LANE).lef $(LANE_OUT)/$(LANE)_ss.lib $(LANE_OUT)/$(LANE)_tt.lib \
             $(LANE_OUT)/$(LANE)_ff.lib
LANE_VIEW_INPUTS = $(LANE_STAMPS)/final $(LANE_SDC) $(REPO_ROOT)/flow/scripts/block_views.tcl $(KIT_STAMP)

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-report lane-checks \
        lane-floorplan-check lane-floorplan-check-selftest lane-check-no-256x128 \
        check-no-256x128-selftest lane-early lane-ci lane-ci-checks lane-checks-selftest lane-picture \
        lane-clean lane-cts lane-global-route lane-route lane-eco lane-final lane-views lane-early-views \
        lane-views-check-selftest \
        lane-routed-picture

# SYNTHESIS
lane-synth: kit
	@$(STAGE) $(LANE_STAMPS)/synth "$(LANE_SYNTH_INPUTS)" "$(LANE_SYNTH_SETTINGS)" \
	  "$(LANE_RESULTS)/1_synth.odb $(LANE_OUT)/synth.v" \
	  sh -c "$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	         mkdir -p $(LANE_OUT) && cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_OUT)/synth.v"

# FLOORPLAN, MACROS, TAPS AND POWER GRID
lane-floorplan: lane-synth
	@$(STAGE) $(LANE_STAMPS)/floorplan "$(LANE_FLOORPLAN_INPUTS)" "$(LANE_SETTINGS)" \
	  "$(LANE_RESULTS)/2_floorplan.odb" \
	  sh -c "cp $(LANE_SDC) $(LANE_RESULTS)/1_synth.sdc && $(LANE_ORFS) do-floorplan"

# GLOBAL PLACEMENT AND SCAN STITCH
lane-global-place: lane-floorplan
	@$(STAGE) $(LANE_STAMPS)/global_place "$(LANE_GLOBAL_PLACE_INPUTS)" "$(LANE_SETTINGS)" \
	  "$(LANE_RESULTS)/3_3_place_gp.odb $(LANE_OUT)/global_placed.odb" \
	  sh -c "$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	         cp $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_OUT)/global_placed.odb"

# RESIZING, DETAILED PLACEMENT AND SETUP REPAIR
lane-place: lane-global-place
	@$(STAGE) $(LANE_STAMPS)/place "$(LANE_PLACE_INPUTS)" "$(LANE_SETTINGS)" \
	  "$(LANE_RESULTS)/3_place.odb $(LANE_OUT)/placed.odb" \
	  sh -c "$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	         cp $(LANE_RESULTS)/3_place.odb $(LANE_OUT)/placed.odb"

# CLOCK TREE AND REPAIR
lane-cts: lane-place
	@$(STAGE) $(LANE_STAMPS)/cts "$(LANE_CTS_INPUTS)" "$(LANE_SETTINGS)" \
	  "$(LANE_RESULTS)/4_cts.odb" \
	  $(LANE_ROUTE_ORFS) do-cts

# GLOBAL ROUTE AND REPAIR
# The stage to judge a change by: overflow is in its log and the congestion map in its reports.
lane-global-route: lane-cts
	@$(STAGE) $(LANE_STAMPS)/global_route "$(LANE_GLOBAL_ROUTE_INPUTS)" "$(LANE_SETTINGS)" \
	  "$(LANE_RESULTS)/5_1_grt.odb" \
	  $(LANE_ROUTE_ORFS) do-5_1_grt

# DETAILED ROUTE AND FILLERS
# The router takes ROUTE_CORES threads. Its result does not depend on them (the platform's gcd,
# routed from one global route at 2 and at 5 threads, gave the same database), so they stay out of
# the stage's key.
lane-route: lane-global-route
	@$(STAGE) $(LANE_STAMPS)/route "$(LANE_ROUTE_INPUTS)" "$(LANE_SETTINGS)$(if $(LANE_ROUTE_SET_KNOBS), $(LANE_ROUTE_SET_KNOBS))" \
	  "$(LANE_RESULTS)/5_route.odb" \
	  $(LANE_ROUTE_ORFS) $(LANE_ROUTE_SET_KNOBS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route \
	  do-5_route.sdc

# ECO ON THE ROUTED LANE
# The repairs before detailed routing time the wires from the global route, and extracted wires can
# still miss hold by a few ps, so the last misses are repaired on the extracted wires of a copy of
# the routed lane (flow/scripts/routed_eco.tcl, as at the top). The copy's stage SDC loses its port
# delays, which the ECO's session sources again on the extracted wires.
# The hold margin is 6 ps, the most by which hold inside a hardened block reads worse flat than in
# the block alone on this kit (signoff help closing: 4 to 6 ps), and top_flat_timing judges it. The
# setup margin covers the wires routed again, which are timed on estimates until the final
# extraction. The hold repair keeps it too and backs out a hold buffer that takes the worst setup
# below it. Both in ps.
# Besides the nets on changed cells, the nets whose first-route wires meet a pin away from its access
# points are routed again, because the router stops on them with DRT-1231 (routed_eco.tcl, "PIN
# MEETINGS"). The registers below a clock net that is timed on estimates or routed again take
# ECO_CLOCK_HOLD_MARGIN more hold uncertainty in the repair.
LANE_ECO_HOLD_MARGIN = 6
LANE_ECO_SETUP_MARGIN = 10
# Port registers are balanced as at the top (flow/scripts/eco_clocks.tcl), because a register behind
# the clock tree stage's buffers for far sinks can sit beyond sign-off's 58.1 ps (5% of the period)
# from the mean. The bound of 40 ps at SS leaves half a delay cell (about 10 ps) and 8 ps for the new
# wires. A late register climbs the tree to a net ahead of the mean and takes delay cells from there
# (ECO_ADVANCE_LATE).
LANE_ECO_PORT_BOUND = 40
LANE_ECO_DIR = $(LANE_DIR)/eco
LANE_ECO_RESULTS = $(LANE_ECO_DIR)/results/asap7/$(LANE)/base
LANE_ECO_LOGS = $(LANE_ECO_DIR)/logs/asap7/$(LANE)/base
LANE_ECO_SPEF = $(LANE_ECO_RESULTS)/6_eco_input.spef
LANE_ECO_ORFS = $(ORFS) DONT_USE_CELLS='$(LANE_DONT_USE)' DESIGN_CONFIG=$(LANE_FLOW)/route.mk WORK_HOME=$(LANE_ECO_DIR) \
                LANE_RTL='$(LANE_RTL)' KEEP_VARS=1 $(LANE_SET_KNOBS) $(LANE_VARIANT_KNOBS)
LANE_ECO_INPUTS = $(LANE_STAMPS)/route $(LANE_ROUTE_CONFIG) $(LANE_SDC) \
  $(addprefix $(REPO_ROOT)/flow/scripts/,routed_extract.tcl routed_eco.tcl port_registers.tcl eco_clocks.tcl)

lane-eco: lane-route
	@$(STAGE) $(LANE_STAMPS)/eco "$(LANE_ECO_INPUTS)" "$(LANE_SETTINGS) HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) CLOCK_HOLD=$(ECO_CLOCK_HOLD_MARGIN) PORT_BOUND=$(LANE_ECO_PORT_BOUND) CLOCK_SLEW=$(CLOCK_SLEW_LIMIT_PS)" \
	  "$(LANE_ECO_RESULTS)/6_1_fill.odb $(LANE_ECO_RESULTS)/6_1_fill.sdc" \
	  sh -c "rm -rf $(LANE_ECO_DIR) && mkdir -p $(LANE_ECO_RESULTS) && \
	    cp $(LANE_RESULTS)/5_route.odb $(LANE_ECO_RESULTS)/ && \
	    grep -v -e '^set_input_delay ' -e '^set_output_delay ' $(LANE_RESULTS)/5_route.sdc > $(LANE_ECO_RESULTS)/5_route.sdc && \
	    $(LANE_ECO_ORFS) run RUN_SCRIPT=$(REPO_ROOT)/flow/scripts/routed_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract \
	      ECO_SPEF=$(LANE_ECO_SPEF) > /dev/null && test -s $(LANE_ECO_SPEF) && \
	    $(LANE_ECO_ORFS) NUM_CORES=$(ROUTE_CORES) POST_DENSITY_FILL_TCL=$(REPO_ROOT)/flow/scripts/routed_eco.tcl \
	      ECO_SDC_FILE=$(LANE_SDC) ECO_SPEF=$(LANE_ECO_SPEF) ECO_SDC_OUT=$(LANE_ECO_RESULTS)/6_eco.sdc \
	      SLEW_MARGIN=15 HOLD_SLACK_MARGIN=$(LANE_ECO_HOLD_MARGIN) \
	      SETUP_SLACK_MARGIN=$(LANE_ECO_SETUP_MARGIN) ECO_CLOCK_HOLD_MARGIN=$(ECO_CLOCK_HOLD_MARGIN) \
	      ECO_CLOCK_TCL=$(REPO_ROOT)/flow/scripts/eco_clocks.tcl ECO_PORT_BOUND=$(LANE_ECO_PORT_BOUND) ECO_ADVANCE_LATE=1 \
	      ECO_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT_PS) do-6_1_fill && \
	    test -s $(LANE_ECO_RESULTS)/6_eco.sdc && cp $(LANE_ECO_RESULTS)/6_eco.sdc $(LANE_ECO_RESULTS)/5_route.sdc && \
	    $(LANE_ECO_ORFS) do-6_1_fill.sdc"

# FINAL DATABASE, EXTRACTION, REPORT AND GDS
# From the ECO's database, in its work folder.
lane-final: lane-eco
	@$(STAGE) $(LANE_STAMPS)/final "$(LANE_FINAL_INPUTS)" "$(LANE_SETTINGS)" \
	  "$(addprefix $(LANE_OUT)/,final.odb final.gds final.v final.spef final_report.txt)" \
	  sh -c "$(LANE_ECO_ORFS) FINAL_REPORT_FILE=$(LANE_OUT)/final_report.txt do-6_final.sdc do-6_report elapsed do-gds && \
	         mkdir -p $(LANE_OUT) && \
	         cp $(LANE_ECO_RESULTS)/6_final.odb $(LANE_OUT)/final.odb && \
	         cp $(LANE_ECO_RESULTS)/6_final.gds $(LANE_OUT)/final.gds && \
	         cp $(LANE_ECO_RESULTS)/6_final.v $(LANE_OUT)/final.v && \
	         cp $(LANE_ECO_RESULTS)/6_final.spef $(LANE_OUT)/final.spef"

# VIEWS FOR THE TOP
# One openroad session a corner, so that no view carries another corner's clock-to-output, the three
# side by side, and the fast view must then give the shortest clock-to-output of the three.
# $(call lane_views,DATABASE,SPEF or empty,FOLDER FOR THE VIEWS,FOLDER FOR THE LOGS,THREADS A SESSION)
lane_views = sh -c "mkdir -p $(3) && jobs=''; for corner in SS TT FF; do \
	    KIT_DIR=$(KIT_DIR) VIEW_ODB=$(1) VIEW_SPEF=$(2) VIEW_CLOCK_WIRE_LAYER=$(LANE_CLOCK_WIRE_LAYER) \
	    VIEW_SDC=$(LANE_SDC) VIEW_CORNER=\$$corner VIEW_DIR=$(3) \
	    openroad -exit -no_init -no_splash -threads $(5) $(REPO_ROOT)/flow/scripts/block_views.tcl \
	      > $(4)/views_\$$corner.log 2>&1 & jobs=\"\$$jobs \$$!\"; \
	  done; status=0; for job in \$$jobs; do wait \$$job || status=1; done; \
	  for corner in SS TT FF; do \
	    grep -q '^views: '\$$corner' clock to output' $(4)/views_\$$corner.log || \
	      { tail -20 $(4)/views_\$$corner.log; status=1; }; \
	  done; test \$$status = 0 && \
	  cat $(4)/views_SS.log $(4)/views_TT.log $(4)/views_FF.log | $(REPO_ROOT)/flow/scripts/check_view_corners.sh"
LANE_CLOCK_WIRE_LAYER := $(shell sed -n 's/^export CLOCK_TREE_WIRE_LAYER = //p' $(LANE_FLOW)/route.mk)

lane-views: kit lane-final
	@$(STAGE) $(LANE_STAMPS)/views "$(LANE_VIEW_INPUTS)" \
	  "$(LANE_SETTINGS) PIECES=$(LANE_SUPPLY_PIECE_UM),$(LANE_SUPPLY_CUT_VDD_UM),$(LANE_SUPPLY_CUT_VSS_UM)" "$(LANE_VIEWS)" \
	  $(call lane_views,$(LANE_OUT)/final.odb,$(LANE_OUT)/final.spef,$(LANE_OUT),$(LANE_DIR),2)

# EARLY VIEWS FOR THE TOP
# Written from the globally routed lane with its wires estimated from placement, so that the top's
# stages up to its detailed route run beside the lane's detailed route. The early abstract comes from
# the same script, outline, pins, macros and grid as the routed one. The top's database keeps the
# abstract that its floorplan read, so the top's ECO stage fails unless the two are equal
# (flow/scripts/same_abstract.sh).
LANE_EARLY_DIR = $(LANE_DIR)/early
LANE_EARLY_VIEWS = $(LANE_EARLY_DIR)/$(LANE).lef $(LANE_EARLY_DIR)/$(LANE)_ss.lib \
                   $(LANE_EARLY_DIR)/$(LANE)_tt.lib $(LANE_EARLY_DIR)/$(LANE)_ff.lib
LANE_EARLY_VIEW_INPUTS = $(LANE_STAMPS)/global_route $(LANE_SDC) $(REPO_ROOT)/flow/scripts/block_views.tcl \
                         $(LANE_ROUTE_CONFIG) $(KIT_STAMP)

lane-early-views: kit lane-global-route
	@$(STAGE) $(LANE_STAMPS)/early_views "$(LANE_EARLY_VIEW_INPUTS)" \
	  "$(LANE_SETTINGS) PIECES=$(LANE_SUPPLY_PIECE_UM),$(LANE_SUPPLY_CUT_VDD_UM),$(LANE_SUPPLY_CUT_VSS_UM)" \
	  "$(LANE_EARLY_VIEWS)" \
	  $(call lane_views,$(LANE_RESULTS)/5_1_grt.odb,,$(LANE_EARLY_DIR),$(LANE_EARLY_DIR),1)

# The corner check must fail on views whose fast corner is no faster than the slow one.
lane-views-check-selftest:
	! printf 'views: SS clock to output 400.0 ps\nviews: TT clock to output 300.0 ps\nviews: FF clock to output 400.0 ps\n' | \
	  $(REPO_ROOT)/flow/scripts/check_view_corners.sh
	@echo "lane-views-check-selftest: the corner check failed on a fast view as slow as the slow one, as it must"

lane-routed-picture: lane-final
	PICTURE_ODB=$(LANE_OUT)/final.odb PICTURE_FILE=$(LANE_OUT)/routed.png \
	  xvfb-run -a openroad -no_splash -exit $(REPO_ROOT)/flow/scripts/save_picture.tcl

lane-clean:
	rm -rf $(LANE_DIR)

# REPORTS AFTER PLACEMENT
lane-report: lane-place
	$(LANE_ORFS) run RUN_SCRIPT=$(REPO_ROOT)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report \
	  REPORT_STAGE=3_place REPORT_FILE=$(LANE_OUT)/place_report.txt SLVT_MAX_SHARE=$(SLVT_MAX_SHARE)
	$(REPO_ROOT)/flow/scripts/check_log.sh $(LANE_LOGS)/place_report.log "VT CHECK"

lane-picture: lane-place
	PICTURE_ODB=$(LANE_OUT)/placed.odb PICTURE_FILE=$(LANE_OUT)/placed.png \
	  xvfb-run -a openroad -no_splash -exit $(REPO_ROOT)/flow/scripts/save_picture.tcl

# CHECKS
# Unconstrained endpoints, constraints that match nothing, illegal macros and open supplies.
lane-checks: $(LANE_CHECKED_STAGE)
	$(LANE_ORFS) run RUN_SCRIPT=$(REPO_ROOT)/flow/scripts/placed_checks.tcl RUN_LOG_NAME_STEM=placed_checks \
	  CHECK_ODB=$(LANE_OUT)/$(LANE_CHECKED).odb CHECK_SDC=$(LANE_SDC) CHECK_MASTERS=$(LANE_OUT)/masters.txt \
	  CHECK_CELLS_LEGAL=$(LANE_CHECKED_LEGAL)
	$(REPO_ROOT)/flow/scripts/check_log.sh $(LANE_LOGS)/placed_checks.log "PLACED CHECKS"

# A utilisation miss passes only while signoff/pending lists it (check_listed.sh).
lane-floorplan-check: $(LANE_CHECKED_STAGE)
	$(LANE_ORFS) run RUN_SCRIPT=$(REPO_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(LANE_OUT)/$(LANE_CHECKED).odb FLOORPLAN_DIE='$(LANE_FROZEN_DIE)'
	$(REPO_ROOT)/flow/scripts/check_listed.sh $(REPO_ROOT)/signoff/pending lane_floorplan_check utilisation \
	  $(REPO_ROOT)/flow/scripts/check_log.sh $(LANE_LOGS)/check_floorplan.log "FLOORPLAN CHECK"

# The check must fail on a lane broken in four known ways, and name each.
lane-floorplan-check-selftest: $(LANE_CHECKED_STAGE)
	mkdir -p $(LANE_DIR)/selftest
	GOOD_ODB=$(LANE_OUT)/$(LANE_CHECKED).odb BAD_ODB=$(LANE_DIR)/selftest/bad.odb \
	  openroad -no_splash -exit $(REPO_ROOT)/tests/cases/floorplan_bad.tcl > $(LANE_DIR)/selftest/break.log 2>&1
	$(LANE_ORFS) run RUN_SCRIPT=$(REPO_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_ODB=$(LANE_DIR)/selftest/bad.odb > /dev/null
	! $(REPO_ROOT)/flow/scripts/check_log.sh $(LANE_LOGS)/check_floorplan_bad.log "FLOORPLAN CHECK"
	grep -q 'FLOORPLAN CHECK FAIL' $(LANE_LOGS)/check_floorplan_bad.log
	grep -q 'is R0, expected MY' $(LANE_LOGS)/check_floorplan_bad.log
	grep -q 'pin clk_core is on the north side' $(LANE_LOGS)/check_floorplan_bad.log
	grep -q 'reserved M6 tracks are not blocked' $(LANE_LOGS)/check_floorplan_bad.log
	grep -q 'is in no chain' $(LANE_LOGS)/check_floorplan_bad.log
	@echo "lane-floorplan-check-selftest: the check failed on each broken item, as it must"

# NO 256x128 ANYWHERE
lane-check-no-256x128: lane-checks
	$(REPO_ROOT)/scripts/check_no_256x128.sh $(LANE_OUT)/synth.v $(LANE_OUT)/masters.txt $(KIT_DIR)

check-no-256x128-selftest:
	! $(REPO_ROOT)/scripts/check_no_256x128.sh $(REPO_ROOT)/tests/cases/netlist_with_256x128.v
	@echo "check-no-256x128-selftest: the check failed on a netlist with a 256x128 memory, as it must"

# SIGN-OFF CONSTRAINTS AND TAPS
lane-early: $(LANE_CHECKED_STAGE)
	cd $(REPO_ROOT) && signoff run signoff/$(LANE).toml --early $(LANE_OUT)/$(LANE_CHECKED).odb \
	  --out $(LANE_DIR)/signoff_early > $(LANE_DIR)/signoff_early.log 2>&1; \
	  status=$$?; tail -20 $(LANE_DIR)/signoff_early.log; \
	  [ $$status -eq 0 ] && tail -1 $(LANE_DIR)/signoff_early.log | grep -q 'SIGNOFF PARTIAL'

# CONTINUOUS INTEGRATION
# The CI variant through global placement, then its checks four at a time.
lane-ci:
	$(MAKE) --no-print-directory -f $(LANE_FLOW)/lane.mk LANE_VARIANT=ci lane-global-place
	$(MAKE) --no-print-directory -f $(LANE_FLOW)/lane.mk LANE_VARIANT=ci -j4 lane-ci-checks

lane-ci-checks: lane-checks lane-checks-selftest lane-floorplan-check lane-floorplan-check-selftest \
                lane-check-no-256x128 check-no-256x128-selftest lane-early

# The placed checks must fail on an SDC without port delays that names a missing port, and on a
# lane whose memories overlap.
lane-checks-selftest: $(LANE_CHECKED_STAGE)
	mkdir -p $(LANE_DIR)/selftest
	GOOD_ODB=$(LANE_OUT)/$(LANE_CHECKED).odb BAD_ODB=$(LANE_DIR)/selftest/overlap.odb \
	  openroad -no_splash -exit $(REPO_ROOT)/tests/cases/macro_overlap.tcl > $(LANE_DIR)/selftest/overlap.log 2>&1
	$(LANE_ORFS) run RUN_SCRIPT=$(REPO_ROOT)/flow/scripts/placed_checks.tcl RUN_LOG_NAME_STEM=placed_checks_bad \
	  CHECK_ODB=$(LANE_DIR)/selftest/overlap.odb CHECK_SDC=$(REPO_ROOT)/tests/cases/lane_checks_bad.sdc \
	  CHECK_MASTERS=$(LANE_DIR)/selftest/masters.txt CHECK_CELLS_LEGAL=1 > /dev/null
	! $(REPO_ROOT)/flow/scripts/check_log.sh $(LANE_LOGS)/placed_checks_bad.log "PLACED CHECKS"
	grep -q "port 're_datum' not found" $(LANE_LOGS)/placed_checks_bad.log
	grep -q 'unconstrained endpoints' $(LANE_LOGS)/placed_checks_bad.log
	grep -q 'PLACED CHECKS: macros .* overlap' $(LANE_LOGS)/placed_checks_bad.log
	grep -q 'PLACED CHECKS FAIL' $(LANE_LOGS)/placed_checks_bad.log
	@echo "lane-checks-selftest: the placed checks failed on each bad input, as they must"
