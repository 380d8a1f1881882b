include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

CHECKS_DIR = $(BUILD_ROOT)/checks
CHECK_CASES = $(REPO_ROOT)/tests/cases
LEVEL ?= mimodet_lane

.PHONY: check-listed-selftest reset-xcheck reset-xcheck-selftest slvt-share slvt-share-selftest scan-shift scan-shift-selftest \
        checks-selftest signoff-selftest signoff-summary-selftest correlated-widths correlated-widths-selftest \
        model-agreement model-agreement-listed model-agreement-cases model-agreement-selftest

# FOUR-STATE RESET RUN
# Both levels run, so that a miss in one does not hide the other.
reset-xcheck:
	@status=0; \
	for level in mimodet_lane mimodet; do \
	  $(REPO_ROOT)/scripts/reset_xcheck.sh --out $(CHECKS_DIR)/reset_xcheck/$$level $$level || status=1; \
	done; \
	exit $$status

reset-xcheck-selftest:
	$(REPO_ROOT)/scripts/reset_xcheck_selftest.sh $(CHECKS_DIR)/reset_xcheck_selftest

# SLVT SHARE
# The placed database by default; SLVT_INPUT takes a netlist, a DEF or another database.
SLVT_INPUT ?= $(BUILD_ROOT)/$(LEVEL)/out/placed.odb

slvt-share:
	$(PYTHON) $(REPO_ROOT)/scripts/slvt_share.py --limit $(SLVT_MAX_SHARE) $(SLVT_INPUT)

# Three of the seven standard cells in the over-limit cases are SLVT. Counting their taps, fill and
# decap as RVT cells would pass them.
SLVT_SELFTEST = $(CHECKS_DIR)/slvt_share_selftest
SLVT_SHARE = $(PYTHON) $(REPO_ROOT)/scripts/slvt_share.py --limit $(SLVT_MAX_SHARE)

slvt-share-selftest:
	mkdir -p $(SLVT_SELFTEST)
	$(SLVT_SHARE) $(CHECK_CASES)/slvt/over_limit.v > $(SLVT_SELFTEST)/over_limit_v.log; test $$? -eq 1
	grep -q 'FAIL 42.86% SLVT of 7 standard cells' $(SLVT_SELFTEST)/over_limit_v.log
	$(SLVT_SHARE) $(CHECK_CASES)/slvt/over_limit.def > $(SLVT_SELFTEST)/over_limit_def.log; test $$? -eq 1
	grep -q 'FAIL 42.86% SLVT of 7 standard cells' $(SLVT_SELFTEST)/over_limit_def.log
	$(SLVT_SHARE) $(CHECK_CASES)/slvt/no_cells.v > $(SLVT_SELFTEST)/no_cells.log; test $$? -eq 1
	grep -q 'FAIL, no standard cells found' $(SLVT_SELFTEST)/no_cells.log
	$(SLVT_SHARE) $(CHECK_CASES)/slvt/hierarchy.v > $(SLVT_SELFTEST)/hierarchy.log
	grep -q 'PASS 25.00% SLVT of 8 standard cells' $(SLVT_SELFTEST)/hierarchy.log
	@echo "slvt-share-selftest: PASS, the check failed on both over-limit inputs and the empty one"

# SCAN SHIFT
# The top's lanes are filled in from the lane's own placed database.
SCAN_INPUT ?= $(BUILD_ROOT)/$(LEVEL)/out/placed.odb
SCAN_LANE_ODB ?= $(BUILD_ROOT)/mimodet_lane/out/placed.odb
SCAN_LANE_NETLIST = $(CHECKS_DIR)/scan_shift/lane_netlist.v
SCAN_BLOCKS = $(if $(filter mimodet,$(LEVEL)),$(SCAN_LANE_NETLIST))

scan-shift: $(SCAN_BLOCKS)
	$(REPO_ROOT)/scripts/scan_shift.sh --out $(CHECKS_DIR)/scan_shift/$(LEVEL) $(SCAN_INPUT) $(SCAN_BLOCKS)

$(SCAN_LANE_NETLIST): $(SCAN_LANE_ODB)
	mkdir -p $(dir $@)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(CHECKS_DIR)/scan_shift/lane_netlist.tcl
	openroad -no_init -no_splash -exit $(CHECKS_DIR)/scan_shift/lane_netlist.tcl > $@.log 2>&1 || { rm -f $@; exit 1; }

# Each broken netlist must fail for its own reason: a flop left in functional mode, a clock gate
# that stays closed in shift (unknown outputs), a fork in a chain and a chain of 601 flops. A top
# whose chain nets have escaped names must pass beside a block netlist with escaped names of its
# own, as the final top and lane netlists do.
SCAN_SELFTEST = $(CHECKS_DIR)/scan_shift_selftest

scan-shift-selftest:
	mkdir -p $(SCAN_SELFTEST)
	$(REPO_ROOT)/scripts/scan_shift.sh --out $(SCAN_SELFTEST)/stitched $(CHECK_CASES)/scan/stitched.v \
	  > $(SCAN_SELFTEST)/stitched.log
	$(REPO_ROOT)/scripts/scan_shift.sh --out $(SCAN_SELFTEST)/two_blocks $(CHECK_CASES)/scan/two_blocks.v \
	  $(CHECK_CASES)/scan/stitched.v > $(SCAN_SELFTEST)/two_blocks.log
	$(REPO_ROOT)/scripts/scan_shift.sh --out $(SCAN_SELFTEST)/escaped_top $(CHECK_CASES)/scan/escaped_top.v \
	  $(CHECK_CASES)/scan/stitched.v > $(SCAN_SELFTEST)/escaped_top.log
	! $(REPO_ROOT)/scripts/scan_shift.sh --out $(SCAN_SELFTEST)/scan_enable_open \
	  $(CHECK_CASES)/scan/scan_enable_open.v > $(SCAN_SELFTEST)/scan_enable_open.log
	grep -q 'chain 0 length 3 inverting, 257 bits compared, 257 mismatches' $(SCAN_SELFTEST)/scan_enable_open.log
	! $(REPO_ROOT)/scripts/scan_shift.sh --out $(SCAN_SELFTEST)/gate_closed \
	  $(CHECK_CASES)/scan/gate_closed.v > $(SCAN_SELFTEST)/gate_closed.log
	grep -q 'MISS chain 1 cycle 4: scan_out x' $(SCAN_SELFTEST)/gate_closed.log
	! $(REPO_ROOT)/scripts/scan_shift.sh --out $(SCAN_SELFTEST)/chain_fork \
	  $(CHECK_CASES)/scan/chain_fork.v > $(SCAN_SELFTEST)/chain_fork.log
	grep -q 'reaches 2 scan inputs' $(SCAN_SELFTEST)/chain_fork.log
	$(PYTHON) $(CHECK_CASES)/scan/long_chain.py 601 > $(SCAN_SELFTEST)/long_chain.v
	! $(REPO_ROOT)/scripts/scan_shift.sh --out $(SCAN_SELFTEST)/long_chain \
	  $(SCAN_SELFTEST)/long_chain.v > $(SCAN_SELFTEST)/long_chain.log
	grep -q 'chain 0 is longer than 600 flops' $(SCAN_SELFTEST)/long_chain.log
	@echo "scan-shift-selftest: PASS, the check failed on each broken netlist"

# SIGN-OFF OUTPUTS
# The final databases, and each level's final netlist and parasitics as sign-off writes them under
# its default folder, which lies under the project's own build/ whatever BUILD_ROOT says.
SIGNOFF_ROOT ?= $(REPO_ROOT)/build/signoff
SIGNOFF_TOP_RUN = $(SIGNOFF_ROOT)/mimodet
SIGNOFF_LANE_RUN = $(SIGNOFF_ROOT)/mimodet_lane
FINAL_TOP_ODB ?= $(BUILD_ROOT)/mimodet/out/final.odb
FINAL_LANE_ODB ?= $(BUILD_ROOT)/mimodet_lane/out/final.odb
OPENROAD_CHECK = openroad -no_init -no_splash -threads 1 -exit

.PHONY: top-flat-timing flat-timing-placed flat-timing-selftest top-scan-shift lane-scan-shift same-abstract-selftest \
        lane-output-ratio lane-output-ratio-selftest \
        lane-final-floorplan lane-final-floorplan-selftest top-final-floorplan top-floorplan-placed \
        top-floorplan-selftest final-slvt-share final-no-256x128 bench-figures bench-figures-selftest \
        ir-drop-split ir-drop-split-selftest

# FLAT TIMING
# Both final netlists linked at the top, each lane copy with the lane's parasitics.
top-flat-timing: kit
	$(REPO_ROOT)/scripts/flat_timing.sh --out $(CHECKS_DIR)/flat_timing --kit $(KIT_DIR) \
	  $(SIGNOFF_TOP_RUN) $(SIGNOFF_LANE_RUN)

# Before the levels are routed, the placed databases stand in, with parasitics estimated from
# placement and ideal clocks, since neither level has a clock tree yet.
PLACED_VIEWS = $(CHECKS_DIR)/placed_views

flat-timing-placed: kit
	mkdir -p $(PLACED_VIEWS)
	for level in mimodet mimodet_lane; do \
	  KIT_DIR=$(KIT_DIR) PLACED_ODB=$(BUILD_ROOT)/$$level/out/placed.odb VIEW_DIR=$(PLACED_VIEWS)/$$level \
	    $(OPENROAD_CHECK) $(REPO_ROOT)/scripts/placed_views.tcl > $(PLACED_VIEWS)/$$level.log 2>&1 || exit 1; \
	done
	$(REPO_ROOT)/scripts/flat_timing.sh --out $(CHECKS_DIR)/flat_timing_placed --kit $(KIT_DIR) --ideal-clocks \
	  $(PLACED_VIEWS)/mimodet $(PLACED_VIEWS)/mimodet_lane

# A small top with two lane copies. The good case passes with a dummy clock load, its output left
# open, in the top and in each lane. A slow wire inside the lanes, one on the lanes' output port net
# and one on the top's net from a lane output to the next lane each make a setup miss, an input held
# for no time makes a hold miss, a lane net left out of the SPEF is a net without parasitics, and a
# missing SPEF and a missing lane instance stop the run. A second clock whose period shares no
# multiple with clk_core passes where its crossing is bounded as in the design's constraints, although
# the timer warns of the periods, and fails where the crossing is timed on the clocks' edges. A top
# whose own registers are clocked four buffers after the lanes' passes hold on its input only where
# the port budget counts from the top's own registers, and a top whose input register alone is late
# fails it.
FLAT_CASES = $(CHECK_CASES)/flat_timing
FLAT_SELFTEST = $(CHECKS_DIR)/flat_timing_selftest
FLAT_SMALL = $(REPO_ROOT)/scripts/flat_timing.sh --kit $(KIT_DIR) --sdc $(FLAT_CASES)/small.sdc \
  --lanes "u_lane0 u_lane1" --sessions "func:SS func:FF"

flat-timing-selftest: kit
	mkdir -p $(FLAT_SELFTEST)
	$(FLAT_SMALL) --out $(FLAT_SELFTEST)/good $(FLAT_CASES)/good/top $(FLAT_CASES)/good/lane > $(FLAT_SELFTEST)/good.log
	grep -q '^flat_timing: PASS' $(FLAT_SELFTEST)/good.log
	grep -q 'Found 3 unannotated drivers, 3 of them outputs connected to no net' $(FLAT_SELFTEST)/good/func_SS.log
	! $(FLAT_SMALL) --out $(FLAT_SELFTEST)/slow_lane $(FLAT_CASES)/good/top $(FLAT_CASES)/slow_lane \
	  > $(FLAT_SELFTEST)/slow_lane.log
	grep -q 'MISS func SS, negative slack' $(FLAT_SELFTEST)/slow_lane.log
	! $(FLAT_SMALL) --out $(FLAT_SELFTEST)/slow_port $(FLAT_CASES)/good/top $(FLAT_CASES)/slow_port \
	  > $(FLAT_SELFTEST)/slow_port.log
	grep -q 'MISS func SS, negative slack' $(FLAT_SELFTEST)/slow_port.log
	! $(FLAT_SMALL) --out $(FLAT_SELFTEST)/slow_spine $(FLAT_CASES)/slow_spine $(FLAT_CASES)/good/lane \
	  > $(FLAT_SELFTEST)/slow_spine.log
	grep -q 'MISS func SS, negative slack' $(FLAT_SELFTEST)/slow_spine.log
	! $(FLAT_SMALL) --out $(FLAT_SELFTEST)/hold --sdc $(FLAT_CASES)/hold.sdc $(FLAT_CASES)/good/top \
	  $(FLAT_CASES)/good/lane > $(FLAT_SELFTEST)/hold.log
	grep -q 'MISS func FF, negative slack' $(FLAT_SELFTEST)/hold.log
	! $(FLAT_SMALL) --out $(FLAT_SELFTEST)/missing_net $(FLAT_CASES)/good/top $(FLAT_CASES)/missing_net \
	  > $(FLAT_SELFTEST)/missing_net.log
	grep -q 'MISS func SS, nets without parasitics' $(FLAT_SELFTEST)/missing_net.log
	$(FLAT_SMALL) --out $(FLAT_SELFTEST)/crossing --sdc $(FLAT_CASES)/crossing.sdc $(FLAT_CASES)/crossing \
	  $(FLAT_CASES)/good/lane > $(FLAT_SELFTEST)/crossing.log
	grep -q '^flat_timing: PASS' $(FLAT_SELFTEST)/crossing.log
	grep -q '^Warning 1010: No common period' $(FLAT_SELFTEST)/crossing/func_SS.log
	! $(FLAT_SMALL) --out $(FLAT_SELFTEST)/crossing_on_edges --sdc $(FLAT_CASES)/crossing_on_edges.sdc \
	  $(FLAT_CASES)/crossing $(FLAT_CASES)/good/lane > $(FLAT_SELFTEST)/crossing_on_edges.log
	grep -q 'MISS func SS, paths between clocks timed on their edges' $(FLAT_SELFTEST)/crossing_on_edges.log
	$(FLAT_SMALL) --out $(FLAT_SELFTEST)/reference --sdc $(FLAT_CASES)/reference.sdc $(FLAT_CASES)/reference \
	  $(FLAT_CASES)/good/lane > $(FLAT_SELFTEST)/reference.log
	grep -q '^flat_timing: PASS' $(FLAT_SELFTEST)/reference.log
	grep -q '^FLAT TIMING: port budgets of clk_core count from t0/CLK' $(FLAT_SELFTEST)/reference/func_SS.log
	! $(FLAT_SMALL) --out $(FLAT_SELFTEST)/reference_early --sdc $(FLAT_CASES)/reference.sdc \
	  $(FLAT_CASES)/reference_early $(FLAT_CASES)/good/lane > $(FLAT_SELFTEST)/reference_early.log
	grep -q 'MISS func SS, negative slack' $(FLAT_SELFTEST)/reference_early.log
	! $(FLAT_SMALL) --out $(FLAT_SELFTEST)/no_spef $(FLAT_CASES)/good/top $(FLAT_CASES)/no_spef \
	  > $(FLAT_SELFTEST)/no_spef.log
	grep -q 'FAIL (missing .*SS.spef)' $(FLAT_SELFTEST)/no_spef.log
	! $(FLAT_SMALL) --out $(FLAT_SELFTEST)/no_lane --lanes "u_lane0 u_lane2" $(FLAT_CASES)/good/top \
	  $(FLAT_CASES)/good/lane > $(FLAT_SELFTEST)/no_lane.log
	grep -q 'MISS func SS, the run did not finish' $(FLAT_SELFTEST)/no_lane.log
	@echo "flat-timing-selftest: PASS, the check passed the three good cases and failed each bad one"

# SCAN SHIFT ON THE FINAL NETLISTS
# The flow's final netlists, which sign-off's layout/final.v repeats byte for byte, so that the check
# can run beside sign-off. The top's run fills in the four lanes from the lane's final netlist, so
# every lane chain shifts through the top's scan ports. Icarus takes about 21 minutes on the placed
# levels, so the top gets an hour and a half.
FINAL_TOP_NETLIST ?= $(BUILD_ROOT)/mimodet/out/final.v
FINAL_LANE_NETLIST ?= $(BUILD_ROOT)/mimodet_lane/out/final.v

top-scan-shift:
	$(REPO_ROOT)/scripts/scan_shift.sh --out $(CHECKS_DIR)/scan_shift/mimodet_final --timeout 5400 \
	  $(FINAL_TOP_NETLIST) $(FINAL_LANE_NETLIST)

lane-scan-shift:
	$(REPO_ROOT)/scripts/scan_shift.sh --out $(CHECKS_DIR)/scan_shift/mimodet_lane_final $(FINAL_LANE_NETLIST)

# LANE VIEWS AGAINST THE LANE
# The early derate that the top's SDC gives the lane's views must lie at or under the lane's own
# ratio of its early arrival (sign-off's netlist and parasitics) to the view's, at every output and
# corner.
lane-output-ratio: kit
	$(REPO_ROOT)/scripts/lane_output_ratio.sh --out $(CHECKS_DIR)/lane_output_ratio --kit $(KIT_DIR) \
	  $(SIGNOFF_LANE_RUN) $(BUILD_ROOT)/mimodet_lane/out

# Saved arrivals at FF stand in for the timing sessions: a derate under the ratio passes, one over it
# and a missing derate fail, and so do a missing arrival list and a lane side whose arrivals stay
# the same from 1 to 8 fF.
RATIO_CASES = $(CHECK_CASES)/lane_output_ratio
RATIO_SELFTEST = $(CHECKS_DIR)/lane_output_ratio_selftest
RATIO_CHECK = $(REPO_ROOT)/scripts/lane_output_ratio.sh --corners FF --arrivals $(RATIO_CASES)

lane-output-ratio-selftest:
	mkdir -p $(RATIO_SELFTEST)
	$(RATIO_CHECK) --out $(RATIO_SELFTEST)/good --sdc $(RATIO_CASES)/good.sdc lane views > $(RATIO_SELFTEST)/good.log
	grep -q '^lane_output_ratio: PASS (early derate 0.86' $(RATIO_SELFTEST)/good.log
	grep -q 'FF smallest ratio 0.8696 over 3 arcs, llr_data\[0\] rise' $(RATIO_SELFTEST)/good.log
	! $(RATIO_CHECK) --out $(RATIO_SELFTEST)/high --sdc $(RATIO_CASES)/high.sdc lane views > $(RATIO_SELFTEST)/high.log
	grep -q 'MISS FF, the constraints. early derate 0.90 lies above the ratio 0.8696' $(RATIO_SELFTEST)/high.log
	! $(RATIO_CHECK) --out $(RATIO_SELFTEST)/none --sdc $(RATIO_CASES)/none.sdc lane views > $(RATIO_SELFTEST)/none.log
	grep -q 'FAIL (no single early derate on the lane views' $(RATIO_SELFTEST)/none.log
	! $(REPO_ROOT)/scripts/lane_output_ratio.sh --corners "FF SS" --arrivals $(RATIO_CASES) \
	  --out $(RATIO_SELFTEST)/missing --sdc $(RATIO_CASES)/good.sdc lane views > $(RATIO_SELFTEST)/missing.log
	grep -q 'FAIL (missing .*lane_SS.log)' $(RATIO_SELFTEST)/missing.log
	! $(REPO_ROOT)/scripts/lane_output_ratio.sh --corners FF --arrivals $(RATIO_CASES)/stale \
	  --out $(RATIO_SELFTEST)/stale --sdc $(RATIO_CASES)/good.sdc lane views > $(RATIO_SELFTEST)/stale.log
	grep -q 'FAIL (lane_FF.log: 2 arcs do not rise with the load (llr_data\[0\] .* among them))' $(RATIO_SELFTEST)/stale.log
	@echo "lane-output-ratio-selftest: PASS, the check failed on a derate over the ratio, on none, on a missing list and on a lane side that does not follow the load"

# FLOORPLAN ON THE FINAL DATABASES
# The lane's check reads the lane's flow settings, so it runs under the flow's 'make run' with its
# own work folder.
LANE_FINAL_CHECK = $(CHECKS_DIR)/lane_floorplan
LANE_FINAL_LOG = $(LANE_FINAL_CHECK)/logs/asap7/mimodet_lane/base/check_floorplan.log

# Utilisation counts as placed, so the placed database is read beside the final one. A run that stops
# on an error leaves a log that does not end in PASS, which check_log.sh fails.
PLACED_LANE_ODB ?= $(BUILD_ROOT)/mimodet_lane/out/placed.odb

lane-final-floorplan:
	test -f $(FINAL_LANE_ODB) || { echo "FLOORPLAN CHECK: FAIL, missing $(FINAL_LANE_ODB)"; exit 1; }
	test -f $(PLACED_LANE_ODB) || { echo "FLOORPLAN CHECK: FAIL, missing $(PLACED_LANE_ODB)"; exit 1; }
	rm -f $(LANE_FINAL_LOG)
	$(ORFS) DESIGN_CONFIG=$(REPO_ROOT)/flow/lane/config.mk WORK_HOME=$(LANE_FINAL_CHECK) run \
	  RUN_SCRIPT=$(REPO_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(FINAL_LANE_ODB) PLACED_ODB=$(PLACED_LANE_ODB) FLOORPLAN_DIE='$(LANE_FROZEN_DIE)' > /dev/null || true
	$(REPO_ROOT)/flow/scripts/check_log.sh $(LANE_FINAL_LOG) "FLOORPLAN CHECK"

# A signal wire drawn along a reserved M6 track of the placed lane must fail the lane's check, and so
# must the lane held to a utilisation of 45% and a narrower outline.
lane-final-floorplan-selftest:
	mkdir -p $(LANE_FINAL_CHECK)
	GOOD_ODB=$(BUILD_ROOT)/mimodet_lane/out/placed.odb BAD_ODB=$(LANE_FINAL_CHECK)/reserved_wire.odb \
	  $(OPENROAD_CHECK) $(CHECK_CASES)/lane_reserved_wire.tcl > $(LANE_FINAL_CHECK)/break.log 2>&1
	$(ORFS) DESIGN_CONFIG=$(REPO_ROOT)/flow/lane/config.mk WORK_HOME=$(LANE_FINAL_CHECK) run \
	  RUN_SCRIPT=$(REPO_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_ODB=$(LANE_FINAL_CHECK)/reserved_wire.odb > /dev/null || true
	! $(REPO_ROOT)/flow/scripts/check_log.sh $(dir $(LANE_FINAL_LOG))check_floorplan_bad.log "FLOORPLAN CHECK"
	grep -q 'scan_en has a M6 wire on the reserved track' $(dir $(LANE_FINAL_LOG))check_floorplan_bad.log
	$(ORFS) DESIGN_CONFIG=$(REPO_ROOT)/flow/lane/config.mk WORK_HOME=$(LANE_FINAL_CHECK) run \
	  RUN_SCRIPT=$(REPO_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_target \
	  CHECK_ODB=$(FINAL_LANE_ODB) PLACED_ODB=$(PLACED_LANE_ODB) FLOORPLAN_UTILIZATION=0.45 \
	  FLOORPLAN_DIE='150.000 153.216' > /dev/null || true
	! $(REPO_ROOT)/flow/scripts/check_log.sh $(dir $(LANE_FINAL_LOG))check_floorplan_target.log "FLOORPLAN CHECK"
	grep -q 'utilisation of the placed database .* target 45.0%' $(dir $(LANE_FINAL_LOG))check_floorplan_target.log
	grep -q 'is not the frozen outline 150.000 x 153.216 um' $(dir $(LANE_FINAL_LOG))check_floorplan_target.log
	@echo "lane-final-floorplan-selftest: PASS, the check failed on a wire over a reserved track and on a 45% target and a narrower outline"

TOP_FLOORPLAN_CHECK = $(CHECKS_DIR)/top_floorplan

top-final-floorplan:
	mkdir -p $(TOP_FLOORPLAN_CHECK)
	test -f $(FINAL_TOP_ODB) || { echo "TOP FLOORPLAN CHECK: FAIL, missing $(FINAL_TOP_ODB)"; exit 1; }
	CHECK_ODB=$(FINAL_TOP_ODB) $(OPENROAD_CHECK) $(REPO_ROOT)/scripts/check_top_floorplan.tcl \
	  > $(TOP_FLOORPLAN_CHECK)/final.log 2>&1 || true
	$(REPO_ROOT)/flow/scripts/check_log.sh $(TOP_FLOORPLAN_CHECK)/final.log "TOP FLOORPLAN CHECK"

top-floorplan-placed:
	mkdir -p $(TOP_FLOORPLAN_CHECK)
	CHECK_ODB=$(BUILD_ROOT)/mimodet/out/placed.odb $(OPENROAD_CHECK) $(REPO_ROOT)/scripts/check_top_floorplan.tcl \
	  > $(TOP_FLOORPLAN_CHECK)/placed.log 2>&1 || true
	$(REPO_ROOT)/flow/scripts/check_log.sh $(TOP_FLOORPLAN_CHECK)/placed.log "TOP FLOORPLAN CHECK"

# The placed top, broken in three ways: a lane moved east, a lane flipped so that its pins face
# north, and a wire over a lane off its free M6 tracks.
top-floorplan-selftest:
	mkdir -p $(TOP_FLOORPLAN_CHECK)
	GOOD_ODB=$(BUILD_ROOT)/mimodet/out/placed.odb BAD_ODB=$(TOP_FLOORPLAN_CHECK)/bad.odb \
	  $(OPENROAD_CHECK) $(CHECK_CASES)/top_floorplan_bad.tcl > $(TOP_FLOORPLAN_CHECK)/break.log 2>&1
	CHECK_ODB=$(TOP_FLOORPLAN_CHECK)/bad.odb $(OPENROAD_CHECK) $(REPO_ROOT)/scripts/check_top_floorplan.tcl \
	  > $(TOP_FLOORPLAN_CHECK)/bad.log 2>&1 || true
	! $(REPO_ROOT)/flow/scripts/check_log.sh $(TOP_FLOORPLAN_CHECK)/bad.log "TOP FLOORPLAN CHECK"
	grep -q 'channel between u_lane2 and u_lane3 is .* over 12.0 um' $(TOP_FLOORPLAN_CHECK)/bad.log
	grep -q 'of u_lane1 is not on its south edge' $(TOP_FLOORPLAN_CHECK)/bad.log
	grep -q 'wire over u_lane0 off its free tracks' $(TOP_FLOORPLAN_CHECK)/bad.log
	@echo "top-floorplan-selftest: PASS, the check failed on each broken item"

# SLVT SHARE OF THE FINAL LEVELS
# The lane alone, then the whole block: the top's netlist with the lane's, which fills in all four
# copies.
final-slvt-share:
	mkdir -p $(CHECKS_DIR)/slvt_share
	$(PYTHON) $(REPO_ROOT)/scripts/slvt_share.py --limit $(SLVT_MAX_SHARE) $(SIGNOFF_LANE_RUN)/layout/final.v
	cat $(SIGNOFF_TOP_RUN)/layout/final.v $(SIGNOFF_LANE_RUN)/layout/final.v > $(CHECKS_DIR)/slvt_share/block.v
	$(PYTHON) $(REPO_ROOT)/scripts/slvt_share.py --limit $(SLVT_MAX_SHARE) --top mimodet \
	  $(CHECKS_DIR)/slvt_share/block.v

# NO 256x128 IN THE FINAL LEVELS
final-no-256x128:
	$(REPO_ROOT)/scripts/check_no_256x128.sh $(SIGNOFF_TOP_RUN)/layout/final.v $(SIGNOFF_TOP_RUN)/layout/final.def \
	  $(SIGNOFF_LANE_RUN)/layout/final.v $(SIGNOFF_LANE_RUN)/layout/final.def $(KIT_DIR)

# BENCH FIGURES
# The latency figures of the top's bench and the scheduler's inversion time against the
# specification's bounds.
BENCH_FIGURES_RUN ?= $(SIGNOFF_TOP_RUN)/bench

bench-figures:
	$(PYTHON) $(REPO_ROOT)/scripts/check_figures.py $(BENCH_FIGURES_RUN)

# A saved scheduler report stands in for the scheduler's own run. One bench holds an idle-lane
# latency over 3T + 20, one has lost its loaded run, and one schedule ends the inversion after T.
FIGURE_CASES = $(CHECK_CASES)/figures
FIGURE_SELFTEST = $(CHECKS_DIR)/figures_selftest
FIGURE_CHECK = $(PYTHON) $(REPO_ROOT)/scripts/check_figures.py --package $(FIGURE_CASES)/package.sv

bench-figures-selftest:
	mkdir -p $(FIGURE_SELFTEST)
	$(FIGURE_CHECK) --schedule $(FIGURE_CASES)/schedule.txt $(FIGURE_CASES)/good \
	  > $(FIGURE_SELFTEST)/good.log
	grep -q '^figures: PASS' $(FIGURE_SELFTEST)/good.log
	! $(FIGURE_CHECK) --schedule $(FIGURE_CASES)/schedule.txt \
	  $(FIGURE_CASES)/slow_latency > $(FIGURE_SELFTEST)/slow_latency.log
	grep -q 'MISS latency_cycles 237 over 236' $(FIGURE_SELFTEST)/slow_latency.log
	! $(FIGURE_CHECK) --schedule $(FIGURE_CASES)/schedule.txt \
	  $(FIGURE_CASES)/no_loaded > $(FIGURE_SELFTEST)/no_loaded.log
	grep -q 'FAIL (missing bench log' $(FIGURE_SELFTEST)/no_loaded.log
	! $(FIGURE_CHECK) --schedule $(FIGURE_CASES)/late_inverse.txt \
	  $(FIGURE_CASES)/good > $(FIGURE_SELFTEST)/late_inverse.log
	grep -q 'MISS inversion_cycles 73 over 72' $(FIGURE_SELFTEST)/late_inverse.log
	@echo "bench-figures-selftest: PASS, the check failed on each bad input"

# IR DROP SPLIT
ir-drop-split:
	$(PYTHON) $(REPO_ROOT)/scripts/check_ir_split.py $(SIGNOFF_TOP_RUN) $(SIGNOFF_LANE_RUN)

# The first case keeps the lane within its share, but the top's 2.2% brings the sum to 3.1%. The
# second has no drop figure.
IR_CASES = $(CHECK_CASES)/ir_split
IR_SELFTEST = $(CHECKS_DIR)/ir_split_selftest

ir-drop-split-selftest:
	mkdir -p $(IR_SELFTEST)
	! $(PYTHON) $(REPO_ROOT)/scripts/check_ir_split.py $(IR_CASES)/top $(IR_CASES)/lane > $(IR_SELFTEST)/sum.log
	grep -q 'MISS top and lane together 3.10% over 3.0%' $(IR_SELFTEST)/sum.log
	! $(PYTHON) $(REPO_ROOT)/scripts/check_ir_split.py $(IR_CASES)/top $(IR_CASES)/no_figure > $(IR_SELFTEST)/none.log
	grep -q 'holds no ir_drop figure' $(IR_SELFTEST)/none.log
	@echo "ir-drop-split-selftest: PASS, the check failed on both bad inputs"

# SIGN-OFF SUMMARY
# Recorded results of a make signoff: with the failing own check listed the summary ends OPEN, with
# a second one that is not listed it fails and names it, and with every level's run ending on the
# sign-off command's own SIGNOFF PASS line and every own check passing it passes, unless an item
# that it expects did not run.
SUMMARY_CASES = $(CHECK_CASES)/signoff_summary
SUMMARY_SELFTEST = $(CHECKS_DIR)/signoff_summary_selftest

signoff-summary-selftest:
	mkdir -p $(SUMMARY_SELFTEST)
	$(REPO_ROOT)/scripts/signoff_summary.sh $(SUMMARY_CASES)/listed $(SUMMARY_CASES)/pending \
	  > $(SUMMARY_SELFTEST)/listed.log
	grep -q '^make signoff: OPEN' $(SUMMARY_SELFTEST)/listed.log
	! $(REPO_ROOT)/scripts/signoff_summary.sh $(SUMMARY_CASES)/unlisted $(SUMMARY_CASES)/pending \
	  > $(SUMMARY_SELFTEST)/unlisted.log
	grep -q 'not in pending: top_final_floorplan$$' $(SUMMARY_SELFTEST)/unlisted.log
	$(REPO_ROOT)/scripts/signoff_summary.sh $(SUMMARY_CASES)/passed $(SUMMARY_CASES)/pending \
	  > $(SUMMARY_SELFTEST)/passed.log
	grep -q '^make signoff: PASS$$' $(SUMMARY_SELFTEST)/passed.log
	! $(REPO_ROOT)/scripts/signoff_summary.sh --expect "mimodet_lane mimodet bench_figures top_flat_timing" \
	  $(SUMMARY_CASES)/passed $(SUMMARY_CASES)/pending > $(SUMMARY_SELFTEST)/not_run.log
	grep -q 'items that did not run: top_flat_timing$$' $(SUMMARY_SELFTEST)/not_run.log
	@echo "signoff-summary-selftest: PASS, the summary failed on an unlisted miss and on an item not run, and passed a clean run"

# WIDTH STUDY
# The model's width study against the targets of correlated channels and against release 1.1's
# i.i.d. table. It reads no build output, so make signoff starts it at once.
WIDTHS_DIR = $(CHECKS_DIR)/correlated_widths
WIDTHS_CASES = $(CHECK_CASES)/correlated_widths
WIDTHS_CHECK = $(PYTHON) $(REPO_ROOT)/scripts/check_widths.py

correlated-widths:
	mkdir -p $(WIDTHS_DIR)
	rm -f $(WIDTHS_DIR)/study.json
	$(PYTHON) $(REPO_ROOT)/model/fixed_point_study.py --results $(WIDTHS_DIR)/study.json > $(WIDTHS_DIR)/study.txt 2>&1 \
	  || { tail -3 $(WIDTHS_DIR)/study.txt; echo "correlated_widths: FAIL, the study stopped"; exit 1; }
	$(WIDTHS_CHECK) $(WIDTHS_DIR)/study.json $(WIDTHS_CASES)/release_1.1_iid.txt

# Saved results stand in for the study: one with every target met passes, and one with an in-range
# hold at correlation 0.7, one with a pooled BER 6% over the reference at 0.9 and one with an i.i.d.
# row one bit error worse than release 1.1 each fail. A short run of the study itself must fail for
# its count, and a missing result file must fail.
WIDTHS_SELFTEST = $(CHECKS_DIR)/correlated_widths_selftest

correlated-widths-selftest:
	mkdir -p $(WIDTHS_SELFTEST)
	$(WIDTHS_CHECK) $(WIDTHS_CASES)/good.json $(WIDTHS_CASES)/release_1.1_iid.txt > $(WIDTHS_SELFTEST)/good.log
	grep -q '^correlated_widths: PASS' $(WIDTHS_SELFTEST)/good.log
	grep -q 'reported  0.95 random    BER 0.3856 against 0.3520 (+9.6%)' $(WIDTHS_SELFTEST)/good.log
	! $(WIDTHS_CHECK) $(WIDTHS_CASES)/in_range_hold.json $(WIDTHS_CASES)/release_1.1_iid.txt \
	  > $(WIDTHS_SELFTEST)/in_range_hold.log
	grep -q '^MISS 0.70 cancel: 1 results held at a saturation bound with the reference inside their range (x 1)' \
	  $(WIDTHS_SELFTEST)/in_range_hold.log
	! $(WIDTHS_CHECK) $(WIDTHS_CASES)/ber_over.json $(WIDTHS_CASES)/release_1.1_iid.txt > $(WIDTHS_SELFTEST)/ber_over.log
	grep -q '^MISS 0.90 random: pooled BER +6.0% against the reference, over 5%' $(WIDTHS_SELFTEST)/ber_over.log
	! $(WIDTHS_CHECK) $(WIDTHS_CASES)/iid_worse.json $(WIDTHS_CASES)/release_1.1_iid.txt > $(WIDTHS_SELFTEST)/iid_worse.log
	grep -q '^MISS i.i.d. QPSK 0 dB: 542 bit errors (BER 0.2258) against 541' $(WIDTHS_SELFTEST)/iid_worse.log
	$(PYTHON) $(REPO_ROOT)/model/fixed_point_study.py --count 2 --correlated-count 1 \
	  --results $(WIDTHS_SELFTEST)/short.json > $(WIDTHS_SELFTEST)/short_study.txt
	! $(WIDTHS_CHECK) $(WIDTHS_SELFTEST)/short.json $(WIDTHS_CASES)/release_1.1_iid.txt > $(WIDTHS_SELFTEST)/short.log
	grep -q 'FAIL, 1 miss$$' $(WIDTHS_SELFTEST)/short.log
	grep -q 'results are of seed 11 and 2 REs a point' $(WIDTHS_SELFTEST)/short.log
	! $(WIDTHS_CHECK) $(WIDTHS_SELFTEST)/missing.json $(WIDTHS_CASES)/release_1.1_iid.txt > $(WIDTHS_SELFTEST)/missing.log
	grep -q '^correlated_widths: FAIL, the results could not be read' $(WIDTHS_SELFTEST)/missing.log
	@echo "correlated-widths-selftest: PASS, the check passed the good results and failed each bad one"

# The model against floating point on the extreme inputs, the committed i.i.d. and Kronecker cases and
# the reported REs: every large LLR of an RE with sigma^2 of 1 LSB or more must agree in sign, and
# noiseless REs are listed. It reads no build output either. model-agreement-cases draws both sets of
# cases again.
AGREEMENT_CASES = $(CHECK_CASES)/model_agreement
AGREEMENT_IID = $(AGREEMENT_CASES)/iid_channels.txt
AGREEMENT_KRONECKER = $(AGREEMENT_CASES)/kronecker_channels.txt
AGREEMENT_SELFTEST = $(CHECKS_DIR)/model_agreement_selftest
AGREEMENT_CHECK = $(PYTHON) $(REPO_ROOT)/model/write_cases.py
AGREEMENT_INPUTS = --agreement-cases $(AGREEMENT_IID) --kronecker-cases $(AGREEMENT_KRONECKER)

model-agreement:
	$(AGREEMENT_CHECK) --agreement $(AGREEMENT_INPUTS)

model-agreement-cases:
	$(AGREEMENT_CHECK) --write-agreement-cases --write-kronecker-cases $(AGREEMENT_INPUTS)

# CI runs the check against its row in signoff/pending. Each miss line must be exactly this one, so a
# change in the count, in the RE or in another set that misses fails CI, and so does a pass while the
# row stands.
AGREEMENT_PENDING = ^AGREEMENT MISS: regression, 3 of 126 LLRs differ in sign, in 3 REs, condition 4043 to 14275, \
sigma^2 1 to 1 LSB$$

model-agreement-listed:
	$(AGREEMENT_LISTED_RUN) $(REPO_ROOT)/signoff/pending model_agreement '$(AGREEMENT_PENDING)' \
	  $(AGREEMENT_CHECK) --agreement $(AGREEMENT_INPUTS)

# Saved rows stand in for the model: a set that passes, and two LLRs of a noisy RE of the wrong sign, a
# set without any noisy RE, a set without any i.i.d. RE and a set without any Kronecker RE above a
# condition number of 1,000 each fail. So do i.i.d. and Kronecker cases that are missing, cut short or
# empty. Through check_listed.sh, the rows of two misses pass only against a list that holds them as
# exactly these lines, and fail beside another miss or under a list whose check passes.
AGREEMENT_FAILS = ! $(AGREEMENT_CHECK)
AGREEMENT_LISTED = ^AGREEMENT MISS: kronecker, 42 of 22583 LLRs differ in sign, in 35 REs, condition 934 to 12391, \
sigma^2 1 to 4 LSB$$\|^AGREEMENT MISS: regression, 3 of 52 LLRs differ in sign, in 3 REs, condition 3280 to 7014, \
sigma^2 1 to 2 LSB$$
AGREEMENT_LISTED_RUN = $(REPO_ROOT)/flow/scripts/check_listed.sh

model-agreement-selftest:
	mkdir -p $(AGREEMENT_SELFTEST)
	$(AGREEMENT_CHECK) --agreement-rows $(AGREEMENT_CASES)/good.txt > $(AGREEMENT_SELFTEST)/good.log
	grep -q '^model_agreement: PASS' $(AGREEMENT_SELFTEST)/good.log
	$(AGREEMENT_FAILS) --agreement-rows $(AGREEMENT_CASES)/noisy_miss.txt > $(AGREEMENT_SELFTEST)/noisy_miss.log
	grep -q '^model_agreement: FAIL, 2 LLRs with sigma^2 of 1 LSB or more differ in sign' \
	  $(AGREEMENT_SELFTEST)/noisy_miss.log
	$(AGREEMENT_FAILS) --agreement-rows $(AGREEMENT_CASES)/noiseless_only.txt > $(AGREEMENT_SELFTEST)/noiseless_only.log
	grep -q '^model_agreement: FAIL, no LLR with sigma^2 of 1 LSB or more was compared' \
	  $(AGREEMENT_SELFTEST)/noiseless_only.log
	$(AGREEMENT_FAILS) --agreement-rows $(AGREEMENT_CASES)/no_iid.txt > $(AGREEMENT_SELFTEST)/no_iid.log
	grep -q '^model_agreement: FAIL, no i.i.d. RE with sigma^2 of 1 LSB or more up to condition 10^6 was judged' \
	  $(AGREEMENT_SELFTEST)/no_iid.log
	$(AGREEMENT_FAILS) --agreement-rows $(AGREEMENT_CASES)/no_ill_kronecker.txt \
	  > $(AGREEMENT_SELFTEST)/no_ill_kronecker.log
	grep -q '^model_agreement: FAIL, no Kronecker RE with sigma^2 of 1 LSB or more above condition 10^3 was judged' \
	  $(AGREEMENT_SELFTEST)/no_ill_kronecker.log
	$(AGREEMENT_FAILS) --agreement $(AGREEMENT_INPUTS) --agreement-cases $(AGREEMENT_SELFTEST)/missing.txt \
	  > $(AGREEMENT_SELFTEST)/iid_missing.log
	grep -q '^model_agreement: FAIL, cannot read' $(AGREEMENT_SELFTEST)/iid_missing.log
	head -3 $(AGREEMENT_IID) | cut -c1-100 > $(AGREEMENT_SELFTEST)/iid_cut.txt
	$(AGREEMENT_FAILS) --agreement $(AGREEMENT_INPUTS) --agreement-cases $(AGREEMENT_SELFTEST)/iid_cut.txt \
	  > $(AGREEMENT_SELFTEST)/iid_cut.log
	grep -q '^model_agreement: FAIL, cannot read .*line 3 is not an i.i.d. case' $(AGREEMENT_SELFTEST)/iid_cut.log
	grep '^#' $(AGREEMENT_IID) > $(AGREEMENT_SELFTEST)/iid_empty.txt
	$(AGREEMENT_FAILS) --agreement $(AGREEMENT_INPUTS) --agreement-cases $(AGREEMENT_SELFTEST)/iid_empty.txt \
	  > $(AGREEMENT_SELFTEST)/iid_empty.log
	grep -q '^model_agreement: FAIL, no i.i.d. RE with sigma^2 of 1 LSB or more up to condition 10^6 was judged' \
	  $(AGREEMENT_SELFTEST)/iid_empty.log
	$(AGREEMENT_FAILS) --agreement $(AGREEMENT_INPUTS) --kronecker-cases $(AGREEMENT_SELFTEST)/missing.txt \
	  > $(AGREEMENT_SELFTEST)/kronecker_missing.log
	grep -q '^model_agreement: FAIL, cannot read' $(AGREEMENT_SELFTEST)/kronecker_missing.log
	head -3 $(AGREEMENT_KRONECKER) | cut -c1-100 > $(AGREEMENT_SELFTEST)/kronecker_cut.txt
	$(AGREEMENT_FAILS) --agreement $(AGREEMENT_INPUTS) --kronecker-cases $(AGREEMENT_SELFTEST)/kronecker_cut.txt \
	  > $(AGREEMENT_SELFTEST)/kronecker_cut.log
	grep -q '^model_agreement: FAIL, cannot read .*line 3 is not a Kronecker case' \
	  $(AGREEMENT_SELFTEST)/kronecker_cut.log
	head -102 $(AGREEMENT_IID) > $(AGREEMENT_SELFTEST)/iid_short.txt
	grep '^#' $(AGREEMENT_KRONECKER) > $(AGREEMENT_SELFTEST)/kronecker_empty.txt
	$(AGREEMENT_FAILS) --agreement --agreement-cases $(AGREEMENT_SELFTEST)/iid_short.txt \
	  --kronecker-cases $(AGREEMENT_SELFTEST)/kronecker_empty.txt > $(AGREEMENT_SELFTEST)/kronecker_empty.log
	grep -q '^model_agreement: FAIL, no Kronecker RE with sigma^2 of 1 LSB or more above condition 10^3 was judged' \
	  $(AGREEMENT_SELFTEST)/kronecker_empty.log
	$(AGREEMENT_LISTED_RUN) $(AGREEMENT_CASES)/pending.txt model_agreement '$(AGREEMENT_LISTED)' \
	  $(AGREEMENT_CHECK) --agreement-rows $(AGREEMENT_CASES)/listed_rows.txt > $(AGREEMENT_SELFTEST)/listed.log
	grep -q '^model_agreement: FAIL, listed in pending.txt' $(AGREEMENT_SELFTEST)/listed.log
	! $(AGREEMENT_LISTED_RUN) $(AGREEMENT_CASES)/pending.txt model_agreement '$(AGREEMENT_LISTED)' \
	  $(AGREEMENT_CHECK) --agreement-rows $(AGREEMENT_CASES)/noisy_miss.txt > $(AGREEMENT_SELFTEST)/listed_other.log
	grep -q "^model_agreement: misses beyond the row's" $(AGREEMENT_SELFTEST)/listed_other.log
	! $(AGREEMENT_LISTED_RUN) $(AGREEMENT_CASES)/pending.txt model_agreement '$(AGREEMENT_LISTED)' \
	  $(AGREEMENT_CHECK) --agreement-rows $(AGREEMENT_CASES)/good.txt > $(AGREEMENT_SELFTEST)/listed_stale.log
	grep -q '^model_agreement: passes, but pending.txt lists it: remove the row' $(AGREEMENT_SELFTEST)/listed_stale.log
	@echo "model-agreement-selftest: PASS, the check passed the good rows and failed every bad set"

# LISTED MISSES
# A check in CI whose miss is in signoff/pending. Saved logs of the floorplan check stand in: a listed
# utilisation miss passes, and an unlisted one, a second miss beside the listed one and a row under
# a passing check each fail.
LISTED_CASES = $(CHECK_CASES)/check_listed
LISTED_SELFTEST = $(CHECKS_DIR)/check_listed_selftest
LISTED_RUN = $(REPO_ROOT)/flow/scripts/check_listed.sh
LISTED_LOG = $(REPO_ROOT)/flow/scripts/check_log.sh

check-listed-selftest:
	mkdir -p $(LISTED_SELFTEST)
	$(LISTED_RUN) $(LISTED_CASES)/listed.txt lane_floorplan_check utilisation \
	  $(LISTED_LOG) $(LISTED_CASES)/utilisation.log "FLOORPLAN CHECK" > $(LISTED_SELFTEST)/listed.log
	grep -q '^lane_floorplan_check: FAIL, listed in listed.txt' $(LISTED_SELFTEST)/listed.log
	! $(LISTED_RUN) $(LISTED_CASES)/unlisted.txt lane_floorplan_check utilisation \
	  $(LISTED_LOG) $(LISTED_CASES)/utilisation.log "FLOORPLAN CHECK" > $(LISTED_SELFTEST)/unlisted.log
	! $(LISTED_RUN) $(LISTED_CASES)/listed.txt lane_floorplan_check utilisation \
	  $(LISTED_LOG) $(LISTED_CASES)/two_misses.log "FLOORPLAN CHECK" > $(LISTED_SELFTEST)/two_misses.log
	grep -q "^lane_floorplan_check: misses beyond the row's (utilisation)" $(LISTED_SELFTEST)/two_misses.log
	! $(LISTED_RUN) $(LISTED_CASES)/listed.txt lane_floorplan_check utilisation \
	  $(LISTED_LOG) $(LISTED_CASES)/pass.log "FLOORPLAN CHECK" > $(LISTED_SELFTEST)/stale.log
	grep -q '^lane_floorplan_check: passes, but listed.txt lists it: remove the row' $(LISTED_SELFTEST)/stale.log
	@echo "check-listed-selftest: PASS, a listed miss passed and each bad case failed"

# SELF-TESTS
# Those that need no built database run in CI. The floorplan checks break the placed levels.
checks-selftest: check-listed-selftest reset-xcheck-selftest slvt-share-selftest scan-shift-selftest flat-timing-selftest \
                 bench-figures-selftest ir-drop-split-selftest signoff-summary-selftest lane-output-ratio-selftest \
                 same-abstract-selftest correlated-widths-selftest \
                 model-agreement-selftest

# The guard of the top's ECO stage must fail on an abstract that differs from the early one.
same-abstract-selftest:
	$(REPO_ROOT)/flow/scripts/same_abstract.sh $(CHECK_CASES)/abstract/early.lef $(CHECK_CASES)/abstract/early.lef
	! $(REPO_ROOT)/flow/scripts/same_abstract.sh $(CHECK_CASES)/abstract/early.lef \
	  $(CHECK_CASES)/abstract/routed_other.lef
	! $(REPO_ROOT)/flow/scripts/same_abstract.sh $(CHECK_CASES)/abstract/early.lef $(CHECK_CASES)/abstract/missing.lef
	@echo "same-abstract-selftest: PASS, the guard passed equal abstracts and failed a changed and a missing one"

signoff-selftest: checks-selftest top-floorplan-selftest lane-final-floorplan-selftest
