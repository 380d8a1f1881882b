LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT ?= $(abspath $(LANE_FLOW_DIR)/../..)
export FLOW_SCRIPTS = $(REPO_ROOT)/flow/scripts

include $(LANE_FLOW_DIR)/synth.mk

# FLOORPLAN
# Utilisation counts standard cells and macros over the core. The growth covers repair and
# buffering after the scan swap, which is counted exactly.
export LANE_UTILIZATION ?= 0.53
export LANE_AREA_GROWTH ?= 0.99
export LANE_ASPECT ?= 1.0
export LANE_CHANNEL ?= 12.0
export LANE_CORE_MARGIN ?= 1.08
export PRE_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL = $(LANE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# The setup repair at the floorplan sees no wires, so it fixes the worst tenth of the failing
# endpoints and leaves the rest to placement. At 100% it takes about 14 minutes on the lane.
export TNS_END_PERCENT = 10
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW_DIR)/post_pdn.tcl

# SCAN
# Sixteen chains of the core clock on scan_in[15:0] and scan_out[15:0]. The lane has no
# synchroniser, so no flop is exempt and no chain end needs avoiding.
export SCAN_DOMAINS = {clk_core 0 16}
export SCAN_MAX_CHAIN ?= 600
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORTS = scan_in
export SCAN_OUT_PORTS = scan_out
export SCAN_EXEMPT =
export SCAN_AVOID_TAIL =

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# The scan stitch follows global placement, and a setup repair follows detailed placement unless
# LANE_PLACE_REPAIR is 0. The CI variant sets LANE_LEGALIZE_GLOBAL, since it stops after global
# placement. The flow's own metric reports are left out, because the lane report covers them.
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW_DIR)/post_detail_place.tcl
export LANE_PLACE_REPAIR ?= 1
export LANE_LEGALIZE_GLOBAL ?= 0
export SKIP_REPORT_METRICS ?= 1

# HOLD
# In ps. Hold inside the lane reads a few ps worse when timed flat with the top, so the lane
# keeps a margin.
export HOLD_SLACK_MARGIN = 15

# FLOORPLAN TARGETS
# Read by the floorplan check, which holds the placed lane to them.
export FLOORPLAN_UTILIZATION = $(LANE_UTILIZATION)
export FLOORPLAN_UTILIZATION_TOLERANCE = 0.02
export FLOORPLAN_MACRO_ORIENTS = MY R0 MY R0
export FLOORPLAN_CHANNEL = $(LANE_CHANNEL)
export FLOORPLAN_KEEPOUT = $(MACRO_ROWS_HALO_X)
export FLOORPLAN_PIN_SIDES = * south
export FLOORPLAN_PIN_ORDER = re_* clk_core llr_*
export FLOORPLAN_SIGNAL_LAYERS = M1 M6
export FLOORPLAN_MAX_CHAIN = 600
export FLOORPLAN_RESERVED_LAYER = M6
