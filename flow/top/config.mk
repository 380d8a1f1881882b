TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT ?= $(abspath $(TOP_FLOW_DIR)/../..)
export FLOW_SCRIPTS = $(REPO_ROOT)/flow/scripts

# DESIGN
export DESIGN_NAME = mimodet
export DESIGN_NICKNAME = mimodet
export PLATFORM = asap7
TOP_RTL ?= $(REPO_ROOT)/rtl/mimodet_pkg.sv \
           $(sort $(wildcard $(REPO_ROOT)/rtl/top_*.sv)) \
           $(REPO_ROOT)/rtl/mimodet_sync.sv \
           $(REPO_ROOT)/rtl/mimodet_reset_sync.sv \
           $(REPO_ROOT)/rtl/mimodet_clock_gate.sv \
           $(REPO_ROOT)/rtl/mimodet_sram_256x64.sv \
           $(REPO_ROOT)/rtl/mimodet.sv
# The lane is a black box. Synthesis reads only its port list, which top.mk cuts from the lane's
# RTL, so the top needs neither the lane's views nor the rest of its RTL.
LANE_PORTS ?= $(WORK_HOME)/lane_ports.sv
export VERILOG_FILES = $(TOP_RTL) $(LANE_PORTS)
export SYNTH_BLACKBOXES = mimodet_lane
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/blackbox_cost.tcl
export SDC_FILE = $(REPO_ROOT)/constraints/mimodet.sdc

# MACROS
# The lane's views exist only once the lane is placed. Synthesis runs without them, every later
# stage with them (TOP_LANE_VIEWS is set by top.mk).
LANE_VIEW_DIR ?= $(REPO_ROOT)/build/mimodet_lane/out
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LANE_SLOW_LIB =
LANE_FAST_LIB =
ifeq ($(TOP_LANE_VIEWS),1)
export ADDITIONAL_LEFS += $(LANE_VIEW_DIR)/mimodet_lane.lef
LANE_SLOW_LIB = $(LANE_VIEW_DIR)/mimodet_lane_ss.lib
LANE_FAST_LIB = $(LANE_VIEW_DIR)/mimodet_lane_ff.lib
endif

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_FAST_LIB)

# SYNTHESIS
# As for the lane: LVT first, no adder map, ABC for delay at the core period.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE ?= 1000
export ABC_CLOCK_PERIOD_IN_PS = 1162.57

# FLOORPLAN
# outline.tcl derives the die from the lane's abstract and these bands.
export LANE_CHANNEL_UM ?= 6.912
export SIDE_MARGIN_UM ?= 6.912
export NORTH_BAND_UM ?= 17.28
export LANE_FEED_BAND_UM ?= 17.28
export REGROUP_BAND_UM ?= 51.84
export SOUTH_BAND_UM ?= 8.64
export REGROUP_CHANNEL_UM ?= 12.96
export REGROUP_BACK_GAP_UM ?= 3.456
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export TOP_ROW_HALO_UM = 2
export MACRO_ROWS_HALO_X = $(TOP_ROW_HALO_UM)
export MACRO_ROWS_HALO_Y = $(TOP_ROW_HALO_UM)
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_release.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# SCAN
# Chains 64 to 71 shift in clk_core and 72 to 75 in clk_ingress; the lanes own 0 to 63. The reset
# synchronisers stay out of the chains, and no chain ends on a synchroniser's first stage.
export SCAN_MAX_CHAIN = 600
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORTS = scan_in
export SCAN_OUT_PORTS = scan_out
export SCAN_DOMAINS = {clk_core 64 8} {clk_ingress 72 4}
export SCAN_EXEMPT = *u_reset.u_*_sync.stage*
export SCAN_AVOID_TAIL = *_sync.stage1*
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl

# ROUTING LAYERS
# Signals up to M7; M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY ?= 0.60
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_detail_place.tcl
export HOLD_SLACK_MARGIN = 0.015
export SKIP_REPORT_METRICS ?= 0
