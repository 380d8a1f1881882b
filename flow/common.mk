ifndef MIMODET_COMMON_MK
MIMODET_COMMON_MK := 1

REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# BUILD ROOT
# Every level builds under BUILD_ROOT/LEVEL; results for sign-off land in BUILD_ROOT/LEVEL/out.
BUILD_ROOT ?= $(REPO_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
# A Python with the klayout module, for the GDS scripts.
PYTHON_EXE ?= python3
STAGE := $(REPO_ROOT)/flow/scripts/stage.sh

# THREADS
# Runs repeat exactly only at a fixed thread count. Detailed routing scales with its threads and has
# the machine to itself, so it takes 14 of the 15 cores; the other stages run on 8.
NUM_CORES := 8
ROUTE_CORES := 14

# The lane's sign-off runs beside the top's flow; the top's runs beside its scan shift.
SIGNOFF_LANE_JOBS := 6
SIGNOFF_TOP_JOBS := 13

# KIT
# The flow reads only this run-time copy of the platform, without the withdrawn 256x128 views.
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT_DIR := $(BUILD_ROOT)/kit/asap7
KIT_STAMP := $(BUILD_ROOT)/kit/.stamp
# The standard cells' layout, one file for each threshold voltage that the flow uses.
KIT_GDS = $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ASAP7 SETTINGS
# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# The lane also maps to the kit's fractional cells (xp33 to xp67), less the two-input NAND, NOR,
# XOR and XNOR. With them the pass loop's exponents and 19-bit words fit the outline frozen at RTL
# freeze. With every fractional cell the lane places under the floorplan check's 51% in CI.
LANE_DONT_USE := *x1p*_ASAP7* NAND2xp*_ASAP7* NOR2xp*_ASAP7* XNOR2xp*_ASAP7* XOR2xp*_ASAP7* SDF* ICG* \
                 DFFHQx4_ASAP7*
SLVT_MAX_SHARE := 0.35
# Sign-off's bound on clock-pin slew on this kit, in ps at TT. The ECOs hold every register clock pin
# to it at SS, which reads above TT.
CLOCK_SLEW_LIMIT_PS := 60
# Extra hold uncertainty, in ps, that the ECOs repair against at the clock pins below a clock net
# timed on estimates or routed again (flow/scripts/routed_eco.tcl, "CLOCK NETS TIMED ON ESTIMATES").
ECO_CLOCK_HOLD_MARGIN := 10

# RTL FREEZE
# The lane's die in um, fixed at RTL freeze. The floorplan checks hold the lane to it, so a later
# netlist that the sizing script would give another outline fails them.
LANE_FROZEN_DIE := 153.360 153.216

# M6 RESERVATION
# The top keeps every third M6 track over a hardened block (tracks 0, 3, 6 ... from the block's
# origin), and the block stands on a multiple of the 0.192 um track group.
export M6_RESERVED_EVERY := 3
export M6_RESERVED_PHASE := 0
export M6_GROUP_PITCH := 0.192
export M6_STRAP_GROUPS := 10

# LANE SUPPLY PIN PIECES
# The lane's abstract writes each M6 supply strap as pieces of the top's M7 strap pitch, cut at
# these offsets (um from the lane's origin, modulo the pitch). The lanes stand 160.272 um apart, so
# the top's M7 VDD straps (0.544 um wide, 10.8 um pitch, left edges at 3.832 um in the die) fall at
# 0.376, 2.104, 7.720 and 9.448 um in the four lanes, and its VSS straps 1.024 um to the west of
# them. The cuts lie mid-way in the widest span that no strap of the net crosses in any lane. The
# top's grid script fails where a strap crosses a cut.
export LANE_SUPPLY_PIECE_UM := 10.8
export LANE_SUPPLY_CUT_VDD_UM := 5.184
export LANE_SUPPLY_CUT_VSS_UM := 4.160

ORFS = env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(ASAP7_DONT_USE)'

.PHONY: kit
kit:
	@$(STAGE) $(KIT_STAMP) "$(REPO_ROOT)/flow/kit_setup.sh" "$(KIT_CONTENT)" "$(KIT_DIR)/config.mk" \
	  $(REPO_ROOT)/flow/kit_setup.sh $(KIT_SOURCE) $(KIT_DIR)

KIT_CONTENT = $(shell cd $(KIT_SOURCE) && find . -type f -exec sha256sum {} + | sort | sha256sum)

endif
