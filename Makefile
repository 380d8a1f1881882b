include flow/common.mk
include flow/lane/lane.mk
include flow/top/top.mk
include flow/checks.mk

SIGNOFF_OUT = $(BUILD_ROOT)/signoff

.PHONY: all ci ci-parallel function function-lane function-top model schedule schedule-check schedule-selftest clean

all: lane-place top-place

# FUNCTION
# Bench, design rules and the lock at both levels, each --only run in its own folder.
function: function-lane function-top

function-lane:
	signoff run signoff/mimodet_lane.toml --only lock,design,bench --out $(SIGNOFF_OUT)/mimodet_lane.function

function-top:
	signoff run signoff/mimodet.toml --only lock,design,bench --out $(SIGNOFF_OUT)/mimodet.function

# CONTINUOUS INTEGRATION
# The kit copy comes first, since both levels' stages read it; the rest runs side by side.
ci: kit
	$(MAKE) -j4 --output-sync=target ci-parallel

ci-parallel: function reset-xcheck checks-selftest check-no-256x128-selftest schedule-check schedule-selftest lane-ci top-ci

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

clean:
	rm -rf $(BUILD_ROOT)/*
