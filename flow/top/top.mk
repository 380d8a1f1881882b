ifndef STAGE
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk
endif

TOP := mimodet
TOP_DIR = $(BUILD_ROOT)/$(TOP)
TOP_OUT = $(TOP_DIR)/out
TOP_STAMPS = $(TOP_DIR)/stamps
TOP_RESULTS = $(TOP_DIR)/results/asap7/$(TOP)/base
TOP_REPORTS = $(TOP_DIR)/reports/asap7/$(TOP)/base
TOP_LOGS = $(TOP_DIR)/logs/asap7/$(TOP)/base
TOP_FLOW = $(REPO_ROOT)/flow/top
TOP_SDC = $(REPO_ROOT)/constraints/$(TOP).sdc

# LANE VIEWS
# The lane's abstract and timing views come from its own placed database.
TOP_LANE_DIR = $(BUILD_ROOT)/mimodet_lane
TOP_LANE_OUT = $(TOP_LANE_DIR)/out
TOP_LANE_SDC = $(REPO_ROOT)/constraints/mimodet_lane.sdc
TOP_LANE_VIEWS = $(TOP_LANE_OUT)/mimodet_lane.lef $(TOP_LANE_OUT)/mimodet_lane_ss.lib \
                 $(TOP_LANE_OUT)/mimodet_lane_tt.lib $(TOP_LANE_OUT)/mimodet_lane_ff.lib

# The top up to its detailed route reads the lane's early views, written from the globally routed
# lane (lane.mk, lane-early-views), so that it runs beside the lane's detailed route; the ECO and
# everything after it read the routed lane's views. The top's detailed route waits for the lane's
# detailed route and the lane's ECO, since either of them beside it needs more than the machine's
# 47 GB (the lane's router takes about 27 GB and its ECO 31 GB, the top's router 16 to 19 GB).
# Without lane.mk the early and the routed views are the same.
ifdef LANE_STAMPS
TOP_LANE_EARLY = $(TOP_LANE_DIR)/early
TOP_LANE_EARLY_TARGET = lane-early-views
TOP_ROUTE_AFTER = lane-eco
else
TOP_LANE_EARLY = $(TOP_LANE_OUT)
TOP_LANE_EARLY_TARGET = lane-views
TOP_ROUTE_AFTER =
endif
TOP_LANE_EARLY_VIEWS = $(TOP_LANE_EARLY)/mimodet_lane.lef $(TOP_LANE_EARLY)/mimodet_lane_ss.lib \
                       $(TOP_LANE_EARLY)/mimodet_lane_tt.lib $(TOP_LANE_EARLY)/mimodet_lane_ff.lib

# SOURCES
# The lane counts only by its port list, which lies in its top file.
TOP_RTL_FILES = $(sort $(wildcard $(REPO_ROOT)/rtl/top_*.sv)) $(REPO_ROOT)/rtl/mimodet.sv \
                $(REPO_ROOT)/rtl/mimodet_pkg.sv $(REPO_ROOT)/rtl/mimodet_sync.sv \
                $(REPO_ROOT)/rtl/mimodet_reset_sync.sv $(REPO_ROOT)/rtl/mimodet_clock_gate.sv \
                $(REPO_ROOT)/rtl/mimodet_sram_256x64.sv $(REPO_ROOT)/rtl/mimodet_lane.sv

# SETTINGS
TOP_KNOBS := TOP_RTL PLACE_DENSITY SYNTH_MINIMUM_KEEP_SIZE SKIP_REPORT_METRICS LANE_CHANNEL_UM SIDE_MARGIN_UM \
             NORTH_BAND_UM LANE_FEED_BAND_UM REGROUP_BAND_UM SOUTH_BAND_UM REGROUP_CHANNEL_UM \
             REGROUP_BACK_GAP_UM
TOP_SET_KNOBS = $(foreach knob,$(TOP_KNOBS),$(if $(filter command line environment,$(origin $(knob))),$(knob)='$($(knob))'))
TOP_SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE=$(ASAP7_DONT_USE) $(TOP_SET_KNOBS)
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_DIR) \
           LANE_VIEW_DIR=$(TOP_LANE_EARLY) $(TOP_SET_KNOBS)
TOP_HOOKS = $(TOP_FLOW)/config.mk $(TOP_SDC) $(REPO_ROOT)/flow/scripts/scan.tcl

# From the clock tree on, the flow reads route.mk, which adds the later stages' settings to config.mk.
TOP_ROUTE_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_FLOW)/route.mk WORK_HOME=$(TOP_DIR) \
                 LANE_VIEW_DIR=$(TOP_LANE_EARLY) TOP_LANE_VIEWS=1 $(TOP_SET_KNOBS)
TOP_ROUTE_HOOKS = $(TOP_HOOKS) $(TOP_FLOW)/route.mk

# Scripts of the stages after placement don't count for floorplan and placement.
TOP_LATE_TCL = $(addprefix $(TOP_FLOW)/,legalise.tcl pre_cts.tcl post_cts.tcl clock_report.tcl \
                 eco_port_report.tcl crossings.tcl eco_crossings.tcl pre_global_route.tcl \
                 routed_timing.tcl routed_image.tcl)
TOP_PLACE_TCL = $(filter-out $(TOP_LATE_TCL),$(wildcard $(TOP_FLOW)/*.tcl))
TOP_CTS_TCL = $(addprefix $(TOP_FLOW)/,legalise.tcl pre_detail_place.tcl pre_cts.tcl post_cts.tcl clock_report.tcl \
                crossings.tcl) $(REPO_ROOT)/flow/scripts/port_registers.tcl
TOP_GRT_TCL = $(addprefix $(TOP_FLOW)/,legalise.tcl pre_detail_place.tcl pre_global_route.tcl)
TOP_LANE_GDS = $(TOP_LANE_OUT)/final.gds

.PHONY: top-synth lane-views top-floorplan top-place top-timing top-early top-ci top-image top-clean \
        top-cts top-grt top-route top-final top-routed-timing top-routed-image top-eco

# SYNTHESIS
# The lane is a black box with its RTL's ports, so this stage needs no lane view and runs in CI.
top-synth: kit
	@$(STAGE) $(TOP_STAMPS)/synth "$(TOP_RTL_FILES) $(TOP_HOOKS) $(KIT_STAMP)" "$(TOP_SETTINGS)" \
	  "$(TOP_OUT)/synth.v" \
	  sh -c "mkdir -p $(TOP_OUT) && \
	         sed -n '/^module mimodet_lane/,/^);/p' $(REPO_ROOT)/rtl/mimodet_lane.sv > $(TOP_DIR)/lane_ports.sv && \
	         echo endmodule >> $(TOP_DIR)/lane_ports.sv && \
	         $(TOP_ORFS) do-yosys-canonicalize do-yosys && cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_OUT)/synth.v"

# LANE VIEWS
# Where lane.mk is loaded too, its own lane-views target writes these views from the routed lane.
# Alone, top.mk writes them from the lane's placed database, one openroad session a corner, so that
# no view carries another corner's clock-to-output.
ifndef LANE_STAMPS
lane-views: kit
	@$(STAGE) $(TOP_LANE_DIR)/stamps/views \
	  "$(TOP_LANE_OUT)/placed.odb $(TOP_LANE_SDC) $(TOP_FLOW)/lane_views.tcl $(KIT_STAMP)" \
	  "$(TOP_SETTINGS)" "$(TOP_LANE_VIEWS)" \
	  sh -c "for corner in SS TT FF; do \
	    KIT_DIR=$(KIT_DIR) LANE_ODB=$(TOP_LANE_OUT)/placed.odb LANE_SDC=$(TOP_LANE_SDC) \
	    VIEW_CORNER=\$$corner VIEW_DIR=$(TOP_LANE_OUT) \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(TOP_FLOW)/lane_views.tcl \
	      > $(TOP_LANE_DIR)/views_\$$corner.log 2>&1 || { tail -20 $(TOP_LANE_DIR)/views_\$$corner.log; exit 1; }; \
	  done"
endif

# FLOORPLAN, MACROS, TAPS AND POWER GRID
# The die follows from the lane's abstract.
top-floorplan: top-synth $(TOP_LANE_EARLY_TARGET)
	@$(STAGE) $(TOP_STAMPS)/floorplan \
	  "$(TOP_STAMPS)/synth $(TOP_LANE_EARLY_VIEWS) $(TOP_HOOKS) $(TOP_PLACE_TCL)" "$(TOP_SETTINGS)" \
	  "$(TOP_RESULTS)/2_floorplan.odb" \
	  $(TOP_ORFS) TOP_LANE_VIEWS=1 do-1_synth do-floorplan

# PLACEMENT
top-place: top-floorplan
	@$(STAGE) $(TOP_STAMPS)/place \
	  "$(TOP_STAMPS)/floorplan $(TOP_HOOKS) $(TOP_PLACE_TCL)" "$(TOP_SETTINGS)" \
	  "$(TOP_RESULTS)/3_place.odb $(TOP_OUT)/placed.odb" \
	  sh -c "$(TOP_ORFS) TOP_LANE_VIEWS=1 do-place && cp $(TOP_RESULTS)/3_place.odb $(TOP_OUT)/placed.odb"

# CLOCK TREE
# Both trees, the memories hung on the register tree, then repair at both corners with the tree's
# latencies (pre_cts.tcl, post_cts.tcl).
top-cts: top-place
	@$(STAGE) $(TOP_STAMPS)/cts "$(TOP_STAMPS)/place $(TOP_ROUTE_HOOKS) $(TOP_CTS_TCL)" "$(TOP_SETTINGS)" \
	  "$(TOP_RESULTS)/4_cts.odb" \
	  $(TOP_ROUTE_ORFS) do-cts

# GLOBAL ROUTE
# Repair on global-route parasitics and the congestion report; judge a change here first.
top-grt: top-cts
	@$(STAGE) $(TOP_STAMPS)/grt "$(TOP_STAMPS)/cts $(TOP_ROUTE_HOOKS) $(TOP_GRT_TCL)" "$(TOP_SETTINGS)" \
	  "$(TOP_RESULTS)/5_1_grt.odb" \
	  $(TOP_ROUTE_ORFS) do-5_1_grt

# DETAILED ROUTE AND FILLERS
top-route: top-grt $(TOP_ROUTE_AFTER)
	@$(STAGE) $(TOP_STAMPS)/route "$(TOP_STAMPS)/grt $(TOP_ROUTE_HOOKS)" "$(TOP_SETTINGS) ROUTE_CORES=$(ROUTE_CORES)" \
	  "$(TOP_RESULTS)/5_route.odb" \
	  $(TOP_ROUTE_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO ON THE ROUTED TOP
# A copy of the routed top in a work folder of its own, so that the routed database stays as it is.
# Extraction runs in a session of its own, then the fill step's hook gives early port registers
# delay cells, buffers in the channels the nets across the lane row that miss the slew target
# (eco_crossings.tcl; the kit's Liberty limit of 320 ps less the margin), repairs slew, setup and
# hold on those wires, aiming 15% under the slew limit, and routes again the nets that it touches
# and those whose wires meet a pin away from its access point, as at the lane.
# The delay cells are timed on estimates of their new wires, so the routed result is extracted once
# more in a session of its own (eco_port_report.tcl), which reports each port register's distance
# from the mean clock arrival at SS and FF for the run record.
#
# Port budgets. The flow's stage SDCs carry the port delays with the reference register that the
# clock tree stage chose on placement estimates, whose clock can differ by several ps from the
# register that sign-off chooses on extracted wires. The ECO therefore starts from the routed top's
# SDC without its port delays, reads the extracted parasitics, and only then sources the SDC, so
# that the reference register is chosen on the wires that sign-off extracts. Its constraints then
# stand in for 5_route.sdc in the ECO's folder, from which the flow copies 6_1_fill.sdc and
# 6_final.sdc. No referenced input delay is replaced in a session, which OpenSTA does not survive
# (see the signoff helper that the SDC sources).
# The setup margin, in ps, covers the new and resized nets, which are timed on estimates until the
# final extraction.
TOP_ECO_SETUP_MARGIN = 5
# A port register more than this many ps early at SS gets delay cells, as in the clock tree stage; a
# late one is only reported.
TOP_ECO_PORT_BOUND = 25
TOP_ECO_DIR = $(BUILD_ROOT)/$(TOP)_eco
TOP_ECO_RESULTS = $(TOP_ECO_DIR)/results/asap7/$(TOP)/base
TOP_ECO_SPEF = $(TOP_ECO_RESULTS)/6_eco_input.spef
TOP_ECO_REPORT = $(TOP_ECO_DIR)/report
TOP_ECO_SCRIPTS = $(addprefix $(REPO_ROOT)/flow/scripts/,routed_extract.tcl routed_eco.tcl port_registers.tcl \
                    eco_clocks.tcl) \
                  $(addprefix $(TOP_FLOW)/,eco_port_report.tcl crossings.tcl eco_crossings.tcl legalise.tcl)
# The ECO runs in the fill step, which would erase the settings of the other stages (the barred
# cells, the repair margins, the fillers): KEEP_VARS keeps them.
TOP_ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_FLOW)/route.mk WORK_HOME=$(TOP_ECO_DIR) \
               LANE_VIEW_DIR=$(TOP_LANE_OUT) TOP_LANE_VIEWS=1 KEEP_VARS=1 $(TOP_SET_KNOBS)

top-eco: top-route lane-views
	@$(STAGE) $(TOP_STAMPS)/eco \
	  "$(TOP_STAMPS)/route $(TOP_LANE_VIEWS) $(TOP_ROUTE_HOOKS) $(TOP_ECO_SCRIPTS) $(REPO_ROOT)/flow/scripts/same_abstract.sh" \
	  "$(TOP_SETTINGS) ROUTE_CORES=$(ROUTE_CORES) TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) PORT_BOUND=$(TOP_ECO_PORT_BOUND) CLOCK_SLEW=$(CLOCK_SLEW_LIMIT_PS) CLOCK_HOLD=$(ECO_CLOCK_HOLD_MARGIN)" \
	  "$(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_1_fill.sdc" \
	  sh -c "$(REPO_ROOT)/flow/scripts/same_abstract.sh $(TOP_LANE_EARLY)/mimodet_lane.lef $(TOP_LANE_OUT)/mimodet_lane.lef && \
	    rm -rf $(TOP_ECO_DIR) && mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_REPORT) && \
	    cp $(TOP_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/ && \
	    grep -v -e '^set_input_delay ' -e '^set_output_delay ' $(TOP_RESULTS)/5_route.sdc > $(TOP_ECO_RESULTS)/5_route.sdc && \
	    $(TOP_ECO_ORFS) run RUN_SCRIPT=$(REPO_ROOT)/flow/scripts/routed_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract \
	      ECO_SPEF=$(TOP_ECO_SPEF) > /dev/null && test -s $(TOP_ECO_SPEF) && \
	    $(TOP_ECO_ORFS) NUM_CORES=$(ROUTE_CORES) POST_DENSITY_FILL_TCL=$(REPO_ROOT)/flow/scripts/routed_eco.tcl ECO_SDC_FILE=$(TOP_SDC) \
	      ECO_SPEF=$(TOP_ECO_SPEF) ECO_SDC_OUT=$(TOP_ECO_RESULTS)/6_eco.sdc \
	      ECO_LEGALISE_TCL=$(TOP_FLOW)/legalise.tcl ECO_CLOCK_TCL=$(REPO_ROOT)/flow/scripts/eco_clocks.tcl \
	      ECO_PORT_BOUND=$(TOP_ECO_PORT_BOUND) ECO_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT_PS) \
	      ECO_DESIGN_TCL=$(TOP_FLOW)/eco_crossings.tcl SLEW_MARGIN=15 SETUP_SLACK_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	      ECO_CLOCK_HOLD_MARGIN=$(ECO_CLOCK_HOLD_MARGIN) \
	      do-6_1_fill && \
	    test -s $(TOP_ECO_RESULTS)/6_eco.sdc && \
	    $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco_port_report.tcl RUN_LOG_NAME_STEM=6_eco_port_report \
	      ECO_SDC_FILE=$(TOP_SDC) ECO_REPORT_SPEF=$(TOP_ECO_REPORT)/6_eco_report.spef \
	      ECO_PORT_REPORT=$(TOP_ECO_REPORT)/port_registers.txt > /dev/null && \
	    grep '^port registers:' $(TOP_ECO_REPORT)/port_registers.txt && \
	    cp $(TOP_ECO_RESULTS)/6_eco.sdc $(TOP_ECO_RESULTS)/5_route.sdc && \
	    $(TOP_ECO_ORFS) do-6_1_fill.sdc"

# FINAL DATABASE, NETLIST AND GDS
# From the ECO's database, in its work folder. The flow writes the final database, netlist, SPEF and
# DEF and its KLayout technology; the GDS is then merged by flow/scripts/gds_merge.py from the DEF,
# the kit's GDS files and the lane's GDS, which must exist, with each cell defined once (the flow's
# own merge reads the lane's copies of the kit's cells and vias on top of the kit's and the top's, and
# doubles their shapes). Only the memory's abstract stays empty.
TOP_GDS_SCRIPTS = $(addprefix $(REPO_ROOT)/flow/scripts/,gds_cells.py gds_merge.py)
TOP_ECO_OBJECTS = $(TOP_ECO_DIR)/objects/asap7/$(TOP)/base
TOP_ECO_LOGS = $(TOP_ECO_DIR)/logs/asap7/$(TOP)/base

top-final: top-eco
	@$(STAGE) $(TOP_STAMPS)/final \
	  "$(TOP_STAMPS)/eco $(TOP_ROUTE_HOOKS) $(TOP_LANE_GDS) $(TOP_GDS_SCRIPTS) $(KIT_STAMP) \
	   $(REPO_ROOT)/flow/scripts/final_timing.tcl" "$(TOP_SETTINGS)" \
	  "$(addprefix $(TOP_OUT)/,final.odb final.gds final.v final.spef final_report.txt)" \
	  sh -c "$(TOP_ECO_ORFS) FINAL_REPORT_FILE=$(TOP_OUT)/final_report.txt do-6_final.sdc do-6_report elapsed \
	           do-klayout_tech do-klayout && \
	         rm -f $(TOP_ECO_RESULTS)/6_final.gds && \
	         { $(PYTHON_EXE) $(REPO_ROOT)/flow/scripts/gds_merge.py --tech $(TOP_ECO_OBJECTS)/klayout.lyt \
	             --def $(TOP_ECO_RESULTS)/6_final.def --top $(TOP) --allow-empty fakeram_256x64 \
	             --out $(TOP_ECO_RESULTS)/6_final.gds $(KIT_GDS) $(TOP_LANE_GDS) > $(TOP_ECO_LOGS)/6_1_merge.log 2>&1 || \
	           { cat $(TOP_ECO_LOGS)/6_1_merge.log; exit 1; }; } && \
	         cat $(TOP_ECO_LOGS)/6_1_merge.log && \
	         cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_OUT)/final.odb && \
	         cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_OUT)/final.gds && \
	         cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_OUT)/final.v && \
	         cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_OUT)/final.spef"

# ROUTED TIMING
# Setup at the slow corner and hold at the fast one on the final report's extracted parasitics, each
# in a session with that corner alone.
top-routed-timing: top-final
	@$(STAGE) $(TOP_STAMPS)/routed_timing \
	  "$(TOP_STAMPS)/final $(TOP_FLOW)/routed_timing.tcl" "$(TOP_SETTINGS)" \
	  "$(TOP_REPORTS)/routed_timing_SS.txt $(TOP_REPORTS)/routed_timing_FF.txt" \
	  sh -c "for corner in SS FF; do \
	    KIT_DIR=$(KIT_DIR) TOP_ODB=$(TOP_OUT)/final.odb TOP_SPEF=$(TOP_OUT)/final.spef TOP_SDC=$(TOP_SDC) \
	    LANE_VIEW_DIR=$(TOP_LANE_OUT) TIMING_CORNER=\$$corner openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	      $(TOP_FLOW)/routed_timing.tcl > $(TOP_REPORTS)/routed_timing_\$$corner.txt 2>&1 || exit 1; \
	  done"

top-routed-image: top-final
	@$(STAGE) $(TOP_STAMPS)/routed_image "$(TOP_STAMPS)/final $(TOP_FLOW)/routed_image.tcl" "$(TOP_SETTINGS)" \
	  "$(TOP_OUT)/routed.png" \
	  sh -c "TOP_ODB=$(TOP_OUT)/final.odb IMAGE=$(TOP_OUT)/routed.png \
	    xvfb-run -a openroad -gui -no_init -exit $(TOP_FLOW)/routed_image.tcl > $(TOP_DIR)/routed_image.log 2>&1"

# PLACED TIMING
# Setup at the slow corner and hold at the fast one, each in a session with that corner alone.
top-timing: top-place
	@$(STAGE) $(TOP_STAMPS)/timing \
	  "$(TOP_STAMPS)/place $(TOP_FLOW)/placed_timing.tcl" "$(TOP_SETTINGS)" \
	  "$(TOP_REPORTS)/placed_timing_SS.txt $(TOP_REPORTS)/placed_timing_FF.txt" \
	  sh -c "for corner in SS FF; do \
	    KIT_DIR=$(KIT_DIR) TOP_ODB=$(TOP_OUT)/placed.odb TOP_SDC=$(TOP_SDC) LANE_VIEW_DIR=$(TOP_LANE_EARLY) \
	    TIMING_CORNER=\$$corner openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	      $(TOP_FLOW)/placed_timing.tcl > $(TOP_REPORTS)/placed_timing_\$$corner.txt 2>&1 || exit 1; \
	  done"

# PICTURE
top-image: top-place
	@$(STAGE) $(TOP_STAMPS)/image "$(TOP_STAMPS)/place $(TOP_FLOW)/image.tcl" "$(TOP_SETTINGS)" \
	  "$(TOP_OUT)/placed.png" \
	  sh -c "TOP_ODB=$(TOP_OUT)/placed.odb IMAGE=$(TOP_OUT)/placed.png \
	    xvfb-run -a openroad -gui -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP_DIR)/image.log 2>&1"

# EARLY SIGN-OFF
# The top's constraints against its synthesised netlist, as CI runs them.
top-early: top-synth
	cd $(REPO_ROOT) && signoff run signoff/$(TOP).toml -j $(NUM_CORES) --early $(TOP_OUT)/synth.v --out $(TOP_DIR)/signoff_early

# CI
# Synthesis and the early sign-off of the top; the lane's views are not built in CI.
top-ci: top-early

top-clean:
	rm -rf $(TOP_DIR)
