include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

CHECKS_DIR = $(BUILD_ROOT)/checks
CHECK_CASES = $(REPO_ROOT)/tests/cases
LEVEL ?= mimodet_lane

.PHONY: reset-xcheck reset-xcheck-selftest slvt-share slvt-share-selftest scan-shift scan-shift-selftest \
        checks-selftest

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
# that stays closed in shift (unknown outputs), a fork in a chain and a chain of 601 flops.
SCAN_SELFTEST = $(CHECKS_DIR)/scan_shift_selftest

scan-shift-selftest:
	mkdir -p $(SCAN_SELFTEST)
	$(REPO_ROOT)/scripts/scan_shift.sh --out $(SCAN_SELFTEST)/stitched $(CHECK_CASES)/scan/stitched.v \
	  > $(SCAN_SELFTEST)/stitched.log
	$(REPO_ROOT)/scripts/scan_shift.sh --out $(SCAN_SELFTEST)/two_blocks $(CHECK_CASES)/scan/two_blocks.v \
	  $(CHECK_CASES)/scan/stitched.v > $(SCAN_SELFTEST)/two_blocks.log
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

checks-selftest: reset-xcheck-selftest slvt-share-selftest scan-shift-selftest
