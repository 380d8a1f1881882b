# DESIGN
export DESIGN_NAME = mimodet_lane
export DESIGN_NICKNAME = mimodet_lane
export PLATFORM = asap7
LANE_RTL ?= $(REPO_ROOT)/rtl/mimodet_pkg.sv \
            $(sort $(wildcard $(REPO_ROOT)/rtl/lane_*.sv)) \
            $(REPO_ROOT)/rtl/mimodet_clock_gate.sv \
            $(REPO_ROOT)/rtl/mimodet_sram_256x64.sv \
            $(REPO_ROOT)/rtl/mimodet_lane.sv
export VERILOG_FILES = $(LANE_RTL)
export SDC_FILE = $(REPO_ROOT)/constraints/mimodet_lane.sdc
# SDC_FILE is erased after synthesis, so the hooks read this one
export LANE_SDC = $(SDC_FILE)

# MEMORIES
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# Synthesis maps at the slow corner; every later stage times and repairs both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops, ties and clock buffers are LVT. The stock adder map gives slow
# ripple cells at this clock, and ABC maps for delay with the period below.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# The engine's schedule tables are read-only and become logic. Yosys infers them as ROMs, and a
# unit's table at 8 multipliers (128 rows) exceeds the stock bound of 4096 bits.
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_MINIMUM_KEEP_SIZE ?= 1000
export ABC_CLOCK_PERIOD_IN_PS = 1162.57
# ABC maps each kept module in a process of its own, NUM_CORES at a time.
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth_parallel_abc.tcl
