include $(dir $(lastword $(MAKEFILE_LIST)))/config.mk

# The stages from the clock tree on read this file as their design configuration, so a change of
# these settings reruns no stage up to placement.
export TOP_FLOW_DIR
export LANE_SLOW_LIB LANE_FAST_LIB

# CONSTRAINTS
# The hooks after synthesis read the committed SDC under this name, since SDC_FILE is unset then.
export TOP_SDC_FILE = $(REPO_ROOT)/constraints/mimodet.sdc

# CLOCK TREE
# LVT buffers only. The memories leave the macro tree before it is built and join the register tree
# after, and the hooks repair both corners with the tree's latencies.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TNS_END_PERCENT = 100

# REPAIR MARGIN
# In ps, as the kit's Liberty counts time. Flat timing reads hold inside a block a few ps worse than
# the block's view, so hold is repaired to 15 ps from the tree on.
export HOLD_SLACK_MARGIN = 15

# Nets that cross a lane can't take a repeater over it, and extraction reads their slew up to 64%
# above global route's estimate. Slew is repaired to half the limit until the ECO stage, which
# repairs on extracted wires.
export SLEW_MARGIN = 50

# LANE-ROW CROSSINGS
# A net that crosses the lane row gets a buffer in the nearest channel where its far load misses the
# target, the kit's 320 ps slew limit less the ECO's 15% margin. After the tree the flow measures the
# slew on placement estimates, which the extracted wires exceed by up to 1.97 times on these nets.
# The estimate is therefore multiplied by 2 before it is compared, and the ECO applies the same
# target to extracted wires.
export CROSSING_SLEW_TARGET_PS = 272
export CROSSING_ESTIMATE_FACTOR = 2.0
export CROSSING_BUFFER = BUFx12f_ASAP7_75t_R
export CROSSING_CLOCK_BUFFER = BUFx12_ASAP7_75t_L

# GLOBAL ROUTE
# Over a lane only M7 and the free third of the M6 tracks are open, which the lane's abstract
# already states. The hook keeps the resizer's new cells off the lanes and inside the north band.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl

# FINAL REPORT
export FINAL_REPORT_FILE ?= $(WORK_HOME)/out/final_report.txt
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl

# GDS
# The kit ships the memory as an abstract without layout, so its cell stays empty in the GDS. The
# final stage merges the lane's own cells (top.mk, top-final).
export GDS_ALLOW_EMPTY = fakeram_256x64
