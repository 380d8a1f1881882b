include flow/common.mk
include flow/lane/lane.mk
include flow/top/top.mk
include flow/checks.mk
include flow/handoff.mk

SIGNOFF_OUT = $(BUILD_ROOT)/signoff

.PHONY: all ci ci-parallel function function-lane function-top function-units function-agreement model schedule \
        schedule-check schedule-selftest clean

all: lane-place top-place

# FUNCTION
# Lock, design rules, bench, coverage and mutants at both levels, each --only run in its own folder.
# Coverage and mutants rerun the bench, so they come last. SIGNOFF_JOBS limits the cores of a run.
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?=

function: function-lane function-top function-units

function-lane:
	signoff run signoff/mimodet_lane.toml --only $(FUNCTION_CHECKS) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	  --out $(SIGNOFF_OUT)/mimodet_lane.function

function-top:
	signoff run signoff/mimodet.toml --only $(FUNCTION_CHECKS) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	  --out $(SIGNOFF_OUT)/mimodet.function

# The lane's unit benches: the engine against the model's LLR words, and the queue and LLR return with
# the engine played by the bench. A run passes only with its own pass line.
UNITS_DIR = $(BUILD_ROOT)/function/units
ENGINE_UNIT_FILES = rtl/mimodet_pkg.sv rtl/lane_schedule_pkg.sv rtl/mimodet_clock_gate.sv \
  tb/models/ICGx2_ASAP7_75t_R.sv rtl/lane_mac.sv rtl/lane_reciprocal.sv rtl/lane_demapper.sv \
  rtl/lane_inverse_exponent.sv rtl/lane_engine.sv tb/lane_engine_tb.sv
SHELL_UNIT_FILES = rtl/mimodet_pkg.sv rtl/mimodet_clock_gate.sv rtl/mimodet_sram_256x64.sv \
  tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_R.sv rtl/lane_queue.sv rtl/lane_llr_return.sv \
  tb/lane_shell_tb.sv
UNIT_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

function-units:
	rm -rf $(UNITS_DIR)
	mkdir -p $(UNITS_DIR)
	cd $(REPO_ROOT) && $(UNIT_VERILATOR) --Mdir $(UNITS_DIR)/engine --top-module lane_engine_tb \
	  $(ENGINE_UNIT_FILES) > $(UNITS_DIR)/engine_build.log 2>&1
	cd $(REPO_ROOT) && $(UNIT_VERILATOR) --Mdir $(UNITS_DIR)/shell --top-module lane_shell_tb \
	  $(SHELL_UNIT_FILES) > $(UNITS_DIR)/shell_build.log 2>&1
	cd $(REPO_ROOT) && for run in random,0 random,30 extreme,0 extreme,30; do \
	  log=$(UNITS_DIR)/engine_$${run%,*}_$${run#*,}.log; \
	  $(UNITS_DIR)/engine/Vlane_engine_tb +case=$${run%,*} +gaps=$${run#*,} > $$log 2>&1; \
	  grep -qx PASS $$log || { echo "lane_engine_tb $$run failed, see $$log"; exit 1; }; \
	done
	cd $(REPO_ROOT) && for seed in 1 2 3; do \
	  log=$(UNITS_DIR)/shell_seed$$seed.log; \
	  $(UNITS_DIR)/shell/Vlane_shell_tb +seed=$$seed > $$log 2>&1; \
	  grep -qx 'BENCH PASS' $$log || { echo "lane_shell_tb seed $$seed failed, see $$log"; exit 1; }; \
	done

# The model against floating point on the extreme, i.i.d., Kronecker and reported REs (own check
# model_agreement), held to its row in signoff/pending.
function-agreement: model-agreement-listed

# CONTINUOUS INTEGRATION
# The kit copy comes first, since both levels' stages read it; the rest runs side by side.
ci: kit
	$(MAKE) -j4 --output-sync=target ci-parallel

ci-parallel: function function-agreement reset-xcheck checks-selftest check-no-256x128-selftest schedule-check \
             schedule-selftest lane-ci top-ci handoff-selftest

# MODEL AND SCHEDULE
# The committed package must equal what the scheduler makes, and the proof must catch a broken schedule.
schedule:
	$(PYTHON) model/scheduler.py

schedule-check:
	$(PYTHON) model/scheduler.py --check

schedule-selftest:
	$(PYTHON) model/scheduler.py --self-test

model:
	$(PYTHON) model/write_cases.py

# SIGN-OFF
# From a clean checkout: both levels to GDS, the sign-off command at each level and the project's own
# checks, as one graph run four items at a time. The lane's sign-off and its own checks run beside
# the top's flow, and the top's sign-off after both the top's GDS and the lane's sign-off, since its
# levels check reads the lane's run under build/signoff. The own checks run as soon as the files that
# they read exist. The summary fails on a level that fails, on an own check that fails unlisted, and
# on an item that did not run.
SIGNOFF_RESULTS = $(BUILD_ROOT)/checks/signoff
SIGNOFF_RECORD = $(REPO_ROOT)/scripts/signoff_record.sh $(SIGNOFF_RESULTS)
SIGNOFF_LEVELS = mimodet_lane mimodet
SIGNOFF_OWN = reset_xcheck lane_final_floorplan lane_scan_shift lane_output_ratio top_final_floorplan \
              top_scan_shift bench_figures final_slvt_share final_no_256x128 top_flat_timing ir_drop_split \
              correlated_widths model_agreement
SIGNOFF_ITEMS = $(SIGNOFF_LEVELS) $(SIGNOFF_OWN)
SIGNOFF_SUMMARY = $(REPO_ROOT)/scripts/signoff_summary.sh --expect "$(SIGNOFF_ITEMS)" $(SIGNOFF_RESULTS) \
                  $(REPO_ROOT)/signoff/pending

.PHONY: signoff signoff-graph signoff-build signoff-levels signoff-own $(addprefix signoff-item-,$(SIGNOFF_ITEMS))

signoff:
	rm -rf $(SIGNOFF_RESULTS)
	$(REPO_ROOT)/scripts/signoff_run.sh $(SIGNOFF_RESULTS) $(MAKE) --no-print-directory -k -j 4 signoff-graph
	$(SIGNOFF_SUMMARY)

signoff-graph: $(addprefix signoff-item-,$(SIGNOFF_ITEMS))

# Each level with every check, mode and corner, into its default folder. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVEL = cd $(REPO_ROOT) && $(SIGNOFF_RECORD) level
SIGNOFF_CHECK = $(SIGNOFF_RECORD) own

signoff-item-mimodet_lane: lane-views
	@$(SIGNOFF_LEVEL) mimodet_lane signoff run signoff/mimodet_lane.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_FLAGS)

signoff-item-mimodet: top-final signoff-item-mimodet_lane
	@$(SIGNOFF_LEVEL) mimodet signoff run signoff/mimodet.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS)

# Own checks, keyed in signoff/pending by their target's name with underscores.
signoff-item-reset_xcheck:
	@$(SIGNOFF_CHECK) reset_xcheck $(MAKE) --no-print-directory reset-xcheck

signoff-item-correlated_widths:
	@$(SIGNOFF_CHECK) correlated_widths $(MAKE) --no-print-directory correlated-widths

signoff-item-model_agreement:
	@$(SIGNOFF_CHECK) model_agreement $(MAKE) --no-print-directory model-agreement

signoff-item-lane_final_floorplan: lane-final
	@$(SIGNOFF_CHECK) lane_final_floorplan $(MAKE) --no-print-directory lane-final-floorplan

signoff-item-lane_scan_shift: lane-final
	@$(SIGNOFF_CHECK) lane_scan_shift $(MAKE) --no-print-directory lane-scan-shift

signoff-item-lane_output_ratio: signoff-item-mimodet_lane
	@$(SIGNOFF_CHECK) lane_output_ratio $(MAKE) --no-print-directory lane-output-ratio

signoff-item-top_final_floorplan: top-final
	@$(SIGNOFF_CHECK) top_final_floorplan $(MAKE) --no-print-directory top-final-floorplan

signoff-item-top_scan_shift: top-final lane-final
	@$(SIGNOFF_CHECK) top_scan_shift $(MAKE) --no-print-directory top-scan-shift

signoff-item-bench_figures signoff-item-final_slvt_share signoff-item-final_no_256x128 \
signoff-item-top_flat_timing signoff-item-ir_drop_split: signoff-item-mimodet
	@key=$(patsubst signoff-item-%,%,$@); $(SIGNOFF_CHECK) $$key $(MAKE) --no-print-directory $$(echo $$key | tr _ -)

# The same items one after another, without building: the levels, then the own checks.
signoff-build: kit
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory top-final

signoff-levels:
	@cd $(REPO_ROOT) && for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF_RECORD) level $$level signoff run signoff/$$level.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS); \
	done

signoff-own:
	@for key in $(SIGNOFF_OWN); do \
	  $(SIGNOFF_RECORD) own $$key $(MAKE) --no-print-directory $$(echo $$key | tr _ -); \
	done

clean:
	rm -rf $(BUILD_ROOT)/*
