include $(dir $(lastword $(MAKEFILE_LIST)))/config.mk

# The stages from the clock tree on read this file as their design configuration, so a change of
# these settings reruns no stage up to placement.

# CONSTRAINTS
# The hooks after synthesis read the committed SDC under this name, since SDC_FILE is unset then.
export TIMING_SDC = $(LANE_SDC)

# CLOCK TREE
# The kit estimates clock wires at 51 ohm/um, and the tree is routed on M4 to M6, so the hook times
# them as M5. BUFx12 in LVT drives every level of the tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CLOCK_TREE_WIRE_LAYER = M5
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_repair.tcl
# The hook gives a buffer of its own to each group of clock sinks farther than this from their
# driver (x plus y, in um). Registers 20 to 26 um from their leaf buffer can read up to 66 ps of
# clock slew at TT, over sign-off's 60 ps.
export CLOCK_LEAF_REACH = 20
export SKIP_CTS_REPAIR_TIMING = 1
# Every failing endpoint is repaired from the tree on, where the floorplan took a tenth.
export TNS_END_PERCENT = 100

# GLOBAL ROUTE
# Capacity kept back on each layer. A trial global route of the placed lane at 0.45, 0.30, 0.25,
# 0.20 and 0.15 on M2 to M6 had no overflow and left M2 and M3 the fullest layers (48% and 38%).
# These settings move a fifth of their demand up to M4 and M5, still without overflow and for 3%
# more wire, so that the detailed router finds the pin layers less crowded.
export GLOBAL_ROUTE_LAYER_ADJUSTMENTS = M2 0.60 M3 0.45 M4 0.30 M5 0.20 M6 0.15
export MIN_CLK_ROUTING_LAYER = M4
# The repair after global route aims 15% under the slew limit, because the extracted wires read
# slower than global route's estimate and multiplier pins end a few ps over 320 ps without it.
export SLEW_MARGIN = 15
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
