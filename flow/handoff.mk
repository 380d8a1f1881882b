# HAND-OFF
# The views that chip integration reads, for both levels, from the databases that make signoff
# built. Nothing here runs the implementation again.
HANDOFF_DIR = $(BUILD_ROOT)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_LANE = $(HANDOFF_DIR)/mimodet_lane
HANDOFF_TOP = $(HANDOFF_DIR)/mimodet
HANDOFF_SIGNOFF = $(BUILD_ROOT)/signoff
HANDOFF_TOP_FINAL = $(BUILD_ROOT)/mimodet/out
HANDOFF_LANE_FINAL = $(BUILD_ROOT)/mimodet_lane/out
HANDOFF_SCRIPTS = $(REPO_ROOT)/flow/scripts
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads 2
HANDOFF_STA = sta -no_init -no_splash -threads 1 -exit
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
# Sign-off's setup corner, at which the mode constraints find their reference registers.
HANDOFF_SDC_CORNER = SS
HANDOFF_REPORT = $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
  print(report[sys.argv[2]] if len(sys.argv) == 3 else report[sys.argv[2]].get(sys.argv[3], ""))'

.PHONY: handoff handoff-inputs handoff-lane handoff-top handoff-selftest

# SOURCES
# The final databases, the lane's views that the top was built on, and sign-off's own netlists and
# extraction. Each final netlist must equal the one that sign-off wrote from its database, so that
# the SPEF matches it, and each database, GDS and lane view must be the file that sign-off read.
HANDOFF_LANE_VIEWS = $(addprefix $(HANDOFF_LANE_FINAL)/,mimodet_lane.lef mimodet_lane_ss.lib mimodet_lane_tt.lib \
                       mimodet_lane_ff.lib)
HANDOFF_INPUTS = $(addprefix $(HANDOFF_TOP_FINAL)/,final.odb final.gds final.v) \
                 $(addprefix $(HANDOFF_LANE_FINAL)/,final.odb final.gds final.v) $(HANDOFF_LANE_VIEWS) \
                 $(foreach level,mimodet mimodet_lane,$(HANDOFF_SIGNOFF)/$(level)/report.json \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef)) \
                 $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib
HANDOFF_SAME = $(foreach level,mimodet mimodet_lane,--same $(BUILD_ROOT)/$(level)/out/final.v \
                 $(HANDOFF_SIGNOFF)/$(level)/layout/final.v)
HANDOFF_SIGNED = $(foreach file,$(HANDOFF_LANE_FINAL)/final.odb $(HANDOFF_LANE_FINAL)/final.gds,\
                   --signed $(HANDOFF_SIGNOFF)/mimodet_lane/report.json $(file)) \
                 $(foreach file,$(HANDOFF_TOP_FINAL)/final.odb $(HANDOFF_TOP_FINAL)/final.gds \
                   $(HANDOFF_LANE_FINAL)/final.gds $(HANDOFF_LANE_VIEWS),\
                   --signed $(HANDOFF_SIGNOFF)/mimodet/report.json $(file))

handoff-inputs:
	@$(HANDOFF_SCRIPTS)/handoff_inputs.sh $(HANDOFF_INPUTS) $(HANDOFF_SAME) $(HANDOFF_SIGNED)

# BOTH LEVELS
# The lane first, since the top's views and constraints read the lane's views.
handoff: handoff-inputs
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_LANE) $(HANDOFF_TOP)
	$(MAKE) --no-print-directory handoff-lane
	$(MAKE) --no-print-directory handoff-top
	@echo "handoff: PASS, $(HANDOFF_LANE) and $(HANDOFF_TOP)"

# NOTES FOR THE MANIFESTS
HANDOFF_ESTIMATE = Estimate: fakeram_256x64 has a typical Liberty view only, which every corner reads, so \
  every timing arc with a memory on its path is an estimate.
HANDOFF_KIT_NOTE = Kit: make kit (flow/kit_setup.sh) copies the ASAP7 platform of OpenROAD-flow-scripts \
  and deletes from the copy every view of the withdrawn 256-word, 128-bit memory (its LEF, Liberty and \
  Verilog files), drops every line that names it from the copy's text files, and stops where a \
  compressed file names it. The memory release withdrew that shape and no level may instantiate it, so \
  a netlist that named it would fail to link. The implementation flow and the hand-off read only that \
  copy, and the chip's platform must leave the shape out in the same way.
# Sign-off's SPEF of a level (LEVEL), and whether its three corner files differ.
HANDOFF_SPEF_NOTE = SPEF: sign-off's own extraction of the routed level, one file for each corner, \
  $$(cd $(HANDOFF_SIGNOFF)/$(1)/parasitics && cmp -s SS.spef TT.spef && cmp -s SS.spef FF.spef && \
  echo "all three the same parasitics, since the kit has one set of extraction rules" || echo "which differ").

# Copies each Liberty view with the estimate at its top: SOURCE_PREFIX DESTINATION_PREFIX.
define handoff_liberty
for corner in ss tt ff; do \
  { echo "/* $(HANDOFF_ESTIMATE) */"; cat $(1)_$$corner.lib; } > $(2)_$$corner.lib || exit 1; \
done
endef

# Writes and checks the constraints of each mode: LEVEL ODB NETLIST LANE_VIEW_DIR.
define handoff_constraints
for mode in $(HANDOFF_MODES); do \
  env KIT_DIR=$(KIT_DIR) SDC_CORNER=$(HANDOFF_SDC_CORNER) SDC_ODB=$(2) SDC_LANE_DIR=$(4) SDC_MODE=$$mode \
    SDC_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(HANDOFF_SDC_CORNER).spef \
    SDC_SOURCE=$(REPO_ROOT)/constraints/$(1).sdc SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc \
    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$${mode}_sdc.log 2>&1 || \
    { tail -20 $(HANDOFF_LOGS)/$(1)_$${mode}_sdc.log; exit 1; }; \
  $(HANDOFF_SCRIPTS)/handoff_sdc_check.sh $(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc || exit 1; \
  env KIT_DIR=$(KIT_DIR) SDC_CORNER=$(HANDOFF_SDC_CORNER) SDC_LANE_DIR=$(4) SDC_NETLIST=$(3) SDC_TOP=$(1) \
    SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc \
    $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/handoff_sdc_read.tcl > $(HANDOFF_LOGS)/$(1)_$${mode}_sdc_read.log 2>&1 || \
    { tail -20 $(HANDOFF_LOGS)/$(1)_$${mode}_sdc_read.log; exit 1; }; \
  ! grep -i '^\(\[\)\?\(warning\|error\)' $(HANDOFF_LOGS)/$(1)_$${mode}_sdc_read.log | grep -v 'STA-1212\|Warning 1212' || \
    { echo "handoff: FAIL, $(1)_$$mode.sdc read back with warnings"; exit 1; }; \
  grep '^handoff: read' $(HANDOFF_LOGS)/$(1)_$${mode}_sdc_read.log; \
done
endef

# LANE
# Its GDS, abstract and timing views are the ones the top was built on. The derate for hold on the
# lane's views is the one in the top's constraints.
handoff-lane:
	cp $(HANDOFF_LANE_FINAL)/final.gds $(HANDOFF_LANE)/mimodet_lane.gds
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_gds.py $(HANDOFF_LANE)/mimodet_lane.gds mimodet_lane --empty fakeram_256x64 \
	  $(addprefix --kit ,$(KIT_GDS))
	cp $(HANDOFF_LANE_FINAL)/mimodet_lane.lef $(HANDOFF_LANE)/mimodet_lane.lef
	env ABSTRACT_ODB=$(HANDOFF_LANE_FINAL)/final.odb ABSTRACT_LEF=$(HANDOFF_LANE)/mimodet_lane.lef ABSTRACT_WRITE=0 \
	  ABSTRACT_SIDES=south ABSTRACT_SUPPLY_LAYERS=M6 ABSTRACT_STRAP_LAYER= ABSTRACT_M6_BANDS=1 \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_abstract.tcl > $(HANDOFF_LOGS)/mimodet_lane_abstract.log 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/mimodet_lane_abstract.log; exit 1; }
	grep '^handoff:' $(HANDOFF_LOGS)/mimodet_lane_abstract.log
	$(call handoff_liberty,$(HANDOFF_LANE_FINAL)/mimodet_lane,$(HANDOFF_LANE)/mimodet_lane)
	cp $(HANDOFF_LANE_FINAL)/final.v $(HANDOFF_LANE)/mimodet_lane.v
	env NETLIST_ODB=$(HANDOFF_LANE_FINAL)/final.odb NETLIST_SIM=$(HANDOFF_LANE)/mimodet_lane.v \
	  NETLIST_LVS=$(HANDOFF_LANE)/mimodet_lane_lvs.v \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_netlists.tcl > $(HANDOFF_LOGS)/mimodet_lane_netlists.log 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/mimodet_lane_netlists.log; exit 1; }
	grep '^handoff:' $(HANDOFF_LOGS)/mimodet_lane_netlists.log
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF)/mimodet_lane/parasitics/$$corner.spef \
	    $(HANDOFF_LANE)/mimodet_lane_$$(echo $$corner | tr A-Z a-z).spef || exit 1; \
	done
	@$(call handoff_constraints,mimodet_lane,$(HANDOFF_LANE_FINAL)/final.odb,$(HANDOFF_LANE)/mimodet_lane.v,)
	derate=$$(sed -n 's/^ *set_timing_derate -early -cell_delay \([0-9.]*\) \$$lane_views *$$/\1/p' \
	  $(REPO_ROOT)/constraints/mimodet.sdc); \
	[ "$$(echo $$derate | wc -w)" -eq 1 ] || { echo "handoff: FAIL, no single early derate on the lane views in constraints/mimodet.sdc"; exit 1; }; \
	{ echo "# Hold on the mimodet_lane timing views. A view holds one late arc per pin without derate, and a"; \
	  echo "# parent times hold out of it on that arc, while the lane launches on its own faster early path."; \
	  echo "# The value is the one in the top's constraints (constraints/mimodet.sdc, LANE VIEWS), which"; \
	  echo "# scripts/lane_output_ratio.sh holds below the lane's smallest ratio of early arrival to the view's."; \
	  echo "set_timing_derate -early -cell_delay $$derate [get_lib_cells */mimodet_lane]"; \
	} > $(HANDOFF_LANE)/mimodet_lane_views.sdc
	$(REPO_ROOT)/scripts/check_no_256x128.sh $(HANDOFF_LANE)
	$(HANDOFF_SCRIPTS)/handoff_manifest.sh --note "$(HANDOFF_ESTIMATE)" --note "$(call HANDOFF_SPEF_NOTE,mimodet_lane)" \
	  --note "Sources: $(HANDOFF_LANE_FINAL) and $(HANDOFF_SIGNOFF)/mimodet_lane, as make signoff left them; sign-off verdict $$($(HANDOFF_REPORT) $(HANDOFF_SIGNOFF)/mimodet_lane/report.json verdict)." \
	  --note "Constraints: constraints/mimodet_lane.sdc $$(cd $(REPO_ROOT) && [ "$$(sha256sum < constraints/mimodet_lane.sdc | cut -c1-64)" = "$$($(HANDOFF_REPORT) $(HANDOFF_SIGNOFF)/mimodet_lane/report.json inputs constraints/mimodet_lane.sdc)" ] && echo 'as sign-off read it' || echo 'changed since sign-off read it'), resolved at $(HANDOFF_SDC_CORNER)." \
	  --note "$(HANDOFF_KIT_NOTE)" \
	  $(HANDOFF_LANE) \
	  "mimodet_lane.gds|make lane-final (OpenROAD-flow-scripts final stage), checked by flow/scripts/handoff_gds.py" \
	  "mimodet_lane.lef|flow/scripts/block_views.tcl (make lane-views), checked by flow/scripts/handoff_abstract.tcl" \
	  "mimodet_lane_ss.lib|flow/scripts/block_views.tcl (make lane-views), estimate" \
	  "mimodet_lane_tt.lib|flow/scripts/block_views.tcl (make lane-views), estimate" \
	  "mimodet_lane_ff.lib|flow/scripts/block_views.tcl (make lane-views), estimate" \
	  "mimodet_lane.v|make lane-final, simulation netlist without physical-only cells" \
	  "mimodet_lane_lvs.v|flow/scripts/handoff_netlists.tcl, with physical-only cells and supply pins" \
	  "mimodet_lane_ss.spef|signoff (build/signoff/mimodet_lane/parasitics/SS.spef)" \
	  "mimodet_lane_tt.spef|signoff (build/signoff/mimodet_lane/parasitics/TT.spef)" \
	  "mimodet_lane_ff.spef|signoff (build/signoff/mimodet_lane/parasitics/FF.spef)" \
	  "mimodet_lane_func.sdc|flow/scripts/handoff_sdc.tcl from constraints/mimodet_lane.sdc" \
	  "mimodet_lane_shift.sdc|flow/scripts/handoff_sdc.tcl from constraints/mimodet_lane.sdc" \
	  "mimodet_lane_views.sdc|flow/handoff.mk from constraints/mimodet.sdc"

# TOP
# The abstract and the timing views are new. Each view is written in a session with its corner
# alone and the lane's view of that corner. The derate for hold on the top's views is measured
# against the flat top at every corner.
HANDOFF_RATIO = $(HANDOFF_SCRIPTS)/handoff_output_ratio.sh --out $(HANDOFF_LOGS)/output_ratio --kit $(KIT_DIR) \
  $(HANDOFF_SIGNOFF)/mimodet $(HANDOFF_SIGNOFF)/mimodet_lane $(HANDOFF_TOP)

handoff-top:
	cp $(HANDOFF_TOP_FINAL)/final.gds $(HANDOFF_TOP)/mimodet.gds
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_gds.py $(HANDOFF_TOP)/mimodet.gds mimodet --empty fakeram_256x64 \
	  $(addprefix --kit ,$(KIT_GDS)) --block $(HANDOFF_LANE)/mimodet_lane.gds mimodet_lane 4
	env ABSTRACT_ODB=$(HANDOFF_TOP_FINAL)/final.odb ABSTRACT_LEF=$(HANDOFF_TOP)/mimodet.lef ABSTRACT_WRITE=1 \
	  ABSTRACT_SIDES="north south" ABSTRACT_SUPPLY_LAYERS="M8 M9" ABSTRACT_STRAP_LAYER=M9 ABSTRACT_M6_BANDS=0 \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_abstract.tcl > $(HANDOFF_LOGS)/mimodet_abstract.log 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/mimodet_abstract.log; exit 1; }
	grep '^handoff:' $(HANDOFF_LOGS)/mimodet_abstract.log
	for corner in $(HANDOFF_CORNERS); do \
	  env KIT_DIR=$(KIT_DIR) VIEW_CORNER=$$corner VIEW_LANE_DIR=$(HANDOFF_LANE_FINAL) VIEW_ODB=$(HANDOFF_TOP_FINAL)/final.odb \
	    VIEW_SPEF=$(HANDOFF_SIGNOFF)/mimodet/parasitics/$$corner.spef VIEW_SDC=$(REPO_ROOT)/constraints/mimodet.sdc \
	    VIEW_DIR=$(HANDOFF_LOGS) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_views.tcl \
	    > $(HANDOFF_LOGS)/mimodet_views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/mimodet_views_$$corner.log; exit 1; }; \
	done
	cat $(HANDOFF_LOGS)/mimodet_views_SS.log $(HANDOFF_LOGS)/mimodet_views_TT.log $(HANDOFF_LOGS)/mimodet_views_FF.log | \
	  $(HANDOFF_SCRIPTS)/check_view_corners.sh
	$(call handoff_liberty,$(HANDOFF_LOGS)/mimodet,$(HANDOFF_TOP)/mimodet)
	cp $(HANDOFF_TOP_FINAL)/final.v $(HANDOFF_TOP)/mimodet.v
	env NETLIST_ODB=$(HANDOFF_TOP_FINAL)/final.odb NETLIST_SIM=$(HANDOFF_TOP)/mimodet.v \
	  NETLIST_LVS=$(HANDOFF_TOP)/mimodet_lvs.v \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_netlists.tcl > $(HANDOFF_LOGS)/mimodet_netlists.log 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/mimodet_netlists.log; exit 1; }
	grep '^handoff:' $(HANDOFF_LOGS)/mimodet_netlists.log
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF)/mimodet/parasitics/$$corner.spef \
	    $(HANDOFF_TOP)/mimodet_$$(echo $$corner | tr A-Z a-z).spef || exit 1; \
	done
	@$(call handoff_constraints,mimodet,$(HANDOFF_TOP_FINAL)/final.odb,$(HANDOFF_TOP)/mimodet.v,$(HANDOFF_LANE_FINAL))
	$(HANDOFF_RATIO) > $(HANDOFF_LOGS)/output_ratio.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/output_ratio.log; exit $$status
	derate=$$(sed -n 's/^handoff_output_ratio: early derate \([0-9.]*\) .*/\1/p' $(HANDOFF_LOGS)/output_ratio.log); \
	[ -n "$$derate" ] || { echo "handoff: FAIL, no derate measured for the top's views"; exit 1; }; \
	{ echo "# Hold on the mimodet timing views. A view holds one late arc per pin without derate, and a"; \
	  echo "# parent times hold out of it on that arc, while the block launches on its own faster early path."; \
	  echo "# The value lies at or below the smallest ratio, over every output, edge and load of 1, 5 and"; \
	  echo "# 10 fF, of the early arrival in the flat top (both levels' netlists and sign-off parasitics,"; \
	  echo "# constraints/mimodet.sdc in func mode) to the view's arrival:"; \
	  grep '^handoff_output_ratio: .. smallest' $(HANDOFF_LOGS)/output_ratio.log | sed 's/^handoff_output_ratio: /#   /'; \
	  echo "# Measured with"; \
	  echo "#   $(HANDOFF_RATIO)"; \
	  echo "set_timing_derate -early -cell_delay $$derate [get_lib_cells */mimodet]"; \
	} > $(HANDOFF_TOP)/mimodet_views.sdc
	$(REPO_ROOT)/scripts/check_no_256x128.sh $(HANDOFF_TOP)
	$(HANDOFF_SCRIPTS)/handoff_manifest.sh --note "$(HANDOFF_ESTIMATE)" --note "$(call HANDOFF_SPEF_NOTE,mimodet)" \
	  --note "Sources: $(HANDOFF_TOP_FINAL) and $(HANDOFF_SIGNOFF)/mimodet, as make signoff left them; sign-off verdict $$($(HANDOFF_REPORT) $(HANDOFF_SIGNOFF)/mimodet/report.json verdict). The netlists, the SPEF and the constraints name the lane, whose own files are in ../mimodet_lane; the GDS holds the lane's layout." \
	  --note "Constraints: constraints/mimodet.sdc $$(cd $(REPO_ROOT) && [ "$$(sha256sum < constraints/mimodet.sdc | cut -c1-64)" = "$$($(HANDOFF_REPORT) $(HANDOFF_SIGNOFF)/mimodet/report.json inputs constraints/mimodet.sdc)" ] && echo 'as sign-off read it' || echo 'changed since sign-off read it'), resolved at $(HANDOFF_SDC_CORNER)." \
	  --note "$(HANDOFF_KIT_NOTE)" \
	  $(HANDOFF_TOP) \
	  "mimodet.gds|make top-final (OpenROAD-flow-scripts final stage; the kit's cells and the lane's own cells merged once each, flow/scripts/gds_merge.py), checked by flow/scripts/handoff_gds.py" \
	  "mimodet.lef|flow/scripts/handoff_abstract.tcl (write_abstract_lef), checked there" \
	  "mimodet_ss.lib|flow/scripts/handoff_views.tcl, estimate" \
	  "mimodet_tt.lib|flow/scripts/handoff_views.tcl, estimate" \
	  "mimodet_ff.lib|flow/scripts/handoff_views.tcl, estimate" \
	  "mimodet.v|make top-final, simulation netlist without physical-only cells" \
	  "mimodet_lvs.v|flow/scripts/handoff_netlists.tcl, with physical-only cells and supply pins" \
	  "mimodet_ss.spef|signoff (build/signoff/mimodet/parasitics/SS.spef)" \
	  "mimodet_tt.spef|signoff (build/signoff/mimodet/parasitics/TT.spef)" \
	  "mimodet_ff.spef|signoff (build/signoff/mimodet/parasitics/FF.spef)" \
	  "mimodet_func.sdc|flow/scripts/handoff_sdc.tcl from constraints/mimodet.sdc" \
	  "mimodet_shift.sdc|flow/scripts/handoff_sdc.tcl from constraints/mimodet.sdc" \
	  "mimodet_views.sdc|flow/handoff.mk, the value measured by flow/scripts/handoff_output_ratio.sh"

# SELF-TEST
# Stand-ins for the sources, each a line of text, make a complete set that the input check passes.
# With the top's database missing the hand-off stops before it writes anything, and an empty lane
# view, a GDS that sign-off did not read and a netlist unlike sign-off's each fail the input check.
# The constraint check must pass written SDC and fail the sign-off form, and the manifest must fail
# on an empty and on an unlisted file.
HANDOFF_CASES = $(REPO_ROOT)/tests/cases/handoff
HANDOFF_SELFTEST ?= $(BUILD_ROOT)/checks/handoff_selftest
HANDOFF_SUBMAKE = $(MAKE) --no-print-directory -C $(REPO_ROOT)

define handoff_stand_ins
rm -rf $(1) && \
while IFS='	' read -r path text; do \
  mkdir -p $(1)/$$(dirname $$path) && printf 'stand-in: %s\n' "$$text" > $(1)/$$path || exit 1; \
done < $(HANDOFF_CASES)/inputs.tsv && \
cp $(HANDOFF_CASES)/report_mimodet.json $(1)/signoff/mimodet/report.json && \
cp $(HANDOFF_CASES)/report_mimodet_lane.json $(1)/signoff/mimodet_lane/report.json
endef

handoff-selftest:
	mkdir -p $(HANDOFF_SELFTEST)
	$(call handoff_stand_ins,$(HANDOFF_SELFTEST)/good)
	$(HANDOFF_SUBMAKE) handoff-inputs BUILD_ROOT=$(HANDOFF_SELFTEST)/good > $(HANDOFF_SELFTEST)/good.log
	grep -q '^handoff: 19 inputs present, 2 equal to sign-off.s copies, 9 as sign-off read them$$' $(HANDOFF_SELFTEST)/good.log
	$(call handoff_stand_ins,$(HANDOFF_SELFTEST)/missing)
	rm $(HANDOFF_SELFTEST)/missing/mimodet/out/final.odb
	! $(HANDOFF_SUBMAKE) handoff BUILD_ROOT=$(HANDOFF_SELFTEST)/missing > $(HANDOFF_SELFTEST)/missing.log 2>&1
	grep -q '^handoff: FAIL, missing $(HANDOFF_SELFTEST)/missing/mimodet/out/final.odb$$' $(HANDOFF_SELFTEST)/missing.log
	test ! -e $(HANDOFF_SELFTEST)/missing/handoff
	$(call handoff_stand_ins,$(HANDOFF_SELFTEST)/empty)
	: > $(HANDOFF_SELFTEST)/empty/mimodet_lane/out/mimodet_lane_tt.lib
	! $(HANDOFF_SUBMAKE) handoff-inputs BUILD_ROOT=$(HANDOFF_SELFTEST)/empty > $(HANDOFF_SELFTEST)/empty.log 2>&1
	grep -q '^handoff: FAIL, empty $(HANDOFF_SELFTEST)/empty/mimodet_lane/out/mimodet_lane_tt.lib$$' $(HANDOFF_SELFTEST)/empty.log
	$(call handoff_stand_ins,$(HANDOFF_SELFTEST)/unsigned)
	echo 'changed after sign-off' >> $(HANDOFF_SELFTEST)/unsigned/mimodet/out/final.gds
	! $(HANDOFF_SUBMAKE) handoff-inputs BUILD_ROOT=$(HANDOFF_SELFTEST)/unsigned > $(HANDOFF_SELFTEST)/unsigned.log 2>&1
	grep -q 'mimodet/out/final.gds is not the file that sign-off read' $(HANDOFF_SELFTEST)/unsigned.log
	$(call handoff_stand_ins,$(HANDOFF_SELFTEST)/netlist)
	echo 'changed after sign-off' >> $(HANDOFF_SELFTEST)/netlist/mimodet_lane/out/final.v
	! $(HANDOFF_SUBMAKE) handoff-inputs BUILD_ROOT=$(HANDOFF_SELFTEST)/netlist > $(HANDOFF_SELFTEST)/netlist.log 2>&1
	grep -q 'signoff/mimodet_lane/layout/final.v differs from .*mimodet_lane/out/final.v' $(HANDOFF_SELFTEST)/netlist.log
	$(HANDOFF_SCRIPTS)/handoff_sdc_check.sh $(HANDOFF_CASES)/plain.sdc > $(HANDOFF_SELFTEST)/plain.log
	grep -q 'is plain SDC with 2 clocks' $(HANDOFF_SELFTEST)/plain.log
	! $(HANDOFF_SCRIPTS)/handoff_sdc_check.sh $(HANDOFF_CASES)/unresolved.sdc > $(HANDOFF_SELFTEST)/unresolved.log
	grep -q 'line 1: source' $(HANDOFF_SELFTEST)/unresolved.log
	grep -q 'line 3: \[at_mean_arrival' $(HANDOFF_SELFTEST)/unresolved.log
	grep -q 'line 4: environment variable' $(HANDOFF_SELFTEST)/unresolved.log
	grep -q 'line 7: \[expr' $(HANDOFF_SELFTEST)/unresolved.log
	grep -q 'line 8: \[list' $(HANDOFF_SELFTEST)/unresolved.log
	rm -rf $(HANDOFF_SELFTEST)/manifest
	mkdir -p $(HANDOFF_SELFTEST)/manifest
	echo 'view' > $(HANDOFF_SELFTEST)/manifest/block.lib
	$(HANDOFF_SCRIPTS)/handoff_manifest.sh $(HANDOFF_SELFTEST)/manifest 'block.lib|test' > $(HANDOFF_SELFTEST)/manifest.log
	grep -q "^block.lib	5	$$(sha256sum < $(HANDOFF_SELFTEST)/manifest/block.lib | cut -c1-64)	test$$" \
	  $(HANDOFF_SELFTEST)/manifest/MANIFEST.txt
	: > $(HANDOFF_SELFTEST)/manifest/block.spef
	echo 'netlist' > $(HANDOFF_SELFTEST)/manifest/block.v
	! $(HANDOFF_SCRIPTS)/handoff_manifest.sh $(HANDOFF_SELFTEST)/manifest 'block.lib|test' 'block.spef|test' \
	  > $(HANDOFF_SELFTEST)/manifest_bad.log
	grep -q 'empty .*/manifest/block.spef' $(HANDOFF_SELFTEST)/manifest_bad.log
	grep -q '/manifest/block.v is not listed' $(HANDOFF_SELFTEST)/manifest_bad.log
	$(HANDOFF_SUBMAKE) handoff-gds-selftest
	@echo "handoff-selftest: PASS, the hand-off stopped on a missing database and each bad input, as it must"

# The GDS check and the GDS merge on small made-up cases (tests/cases/handoff_gds), with a kit cell
# that holds one shape twice, as some of the kit's do, and a via that the top and the block both
# define. The merge passes with each cell once, and the check passes on its result. The same files
# read one after the other into one layout, as the flow's own merge reads them, give the kit's cells
# and the via twice their shapes, and the check fails. A block whose copy of a kit cell differs from
# the kit fails the merge and the check, and a top merged without its block fails on the empty cell.
HANDOFF_GDS_CASES = $(PYTHON_EXE) $(REPO_ROOT)/tests/cases/handoff_gds/make_cases.py
HANDOFF_GDS_CHECK = $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_gds.py
HANDOFF_GDS_MERGE = $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/gds_merge.py --top TOP --layout $(HANDOFF_GDS_TEST)/top_own.gds
HANDOFF_GDS_TEST = $(HANDOFF_SELFTEST)/gds

.PHONY: handoff-gds-selftest
handoff-gds-selftest:
	rm -rf $(HANDOFF_GDS_TEST)
	$(HANDOFF_GDS_CASES) $(HANDOFF_GDS_TEST)
	$(HANDOFF_GDS_MERGE) --out $(HANDOFF_GDS_TEST)/top_once.gds $(addprefix $(HANDOFF_GDS_TEST)/,kit.gds block.gds) \
	  > $(HANDOFF_GDS_TEST)/merge.log
	grep -q 'block.gds: 4 cells, 3 of them already defined and skipped$$' $(HANDOFF_GDS_TEST)/merge.log
	grep -q 'top_once.gds: 5 cells, each defined once$$' $(HANDOFF_GDS_TEST)/merge.log
	$(HANDOFF_GDS_CASES) --merge $(HANDOFF_GDS_TEST)/top_doubled.gds $(addprefix $(HANDOFF_GDS_TEST)/,top_own.gds kit.gds block.gds)
	$(HANDOFF_GDS_CHECK) $(HANDOFF_GDS_TEST)/block.gds BLOCK --kit $(HANDOFF_GDS_TEST)/kit.gds > $(HANDOFF_GDS_TEST)/block.log
	grep -q '^handoff: GDS PASS' $(HANDOFF_GDS_TEST)/block.log
	$(HANDOFF_GDS_CHECK) $(HANDOFF_GDS_TEST)/top_once.gds TOP --kit $(HANDOFF_GDS_TEST)/kit.gds \
	  --block $(HANDOFF_GDS_TEST)/block.gds BLOCK 2 > $(HANDOFF_GDS_TEST)/once.log
	grep -q '^handoff: kit: 2 cells of the kit checked, 2 equal to the kit.s, 0 hold repeated shapes, 0 differ$$' \
	  $(HANDOFF_GDS_TEST)/once.log
	grep -q 'placed 2 times, 4 equal, 0 hold repeated shapes, 0 differ$$' $(HANDOFF_GDS_TEST)/once.log
	grep -q '^handoff: GDS PASS' $(HANDOFF_GDS_TEST)/once.log
	! $(HANDOFF_GDS_CHECK) $(HANDOFF_GDS_TEST)/top_doubled.gds TOP --kit $(HANDOFF_GDS_TEST)/kit.gds \
	  --block $(HANDOFF_GDS_TEST)/block.gds BLOCK 2 > $(HANDOFF_GDS_TEST)/doubled.log
	grep -q '^handoff: FAIL, 2 kit cells hold repeated shapes: KIT_A, KIT_B$$' $(HANDOFF_GDS_TEST)/doubled.log
	grep -q '^handoff: FAIL, 3 cells of .*/block.gds hold repeated shapes in .*/top_doubled.gds: KIT_A, KIT_B, VIA_V1$$' \
	  $(HANDOFF_GDS_TEST)/doubled.log
	! $(HANDOFF_GDS_MERGE) --out $(HANDOFF_GDS_TEST)/altered_merge.gds $(addprefix $(HANDOFF_GDS_TEST)/,kit.gds block_altered.gds) \
	  > $(HANDOFF_GDS_TEST)/altered_merge.log
	grep -q '^gds_merge: FAIL, KIT_B of .*/block_altered.gds differs from the cell that is already read$$' \
	  $(HANDOFF_GDS_TEST)/altered_merge.log
	test ! -e $(HANDOFF_GDS_TEST)/altered_merge.gds
	! $(HANDOFF_GDS_MERGE) --out $(HANDOFF_GDS_TEST)/no_block.gds $(HANDOFF_GDS_TEST)/kit.gds > $(HANDOFF_GDS_TEST)/no_block.log
	grep -q '^gds_merge: FAIL, BLOCK has no layout$$' $(HANDOFF_GDS_TEST)/no_block.log
	! $(HANDOFF_GDS_CHECK) $(HANDOFF_GDS_TEST)/block_altered.gds BLOCK --kit $(HANDOFF_GDS_TEST)/kit.gds \
	  > $(HANDOFF_GDS_TEST)/altered.log
	grep -q '^handoff: FAIL, 1 kit cells differ from the kit: KIT_B$$' $(HANDOFF_GDS_TEST)/altered.log
	@echo "handoff-gds-selftest: PASS, the merge gave each cell once; cells held twice, a kit cell that differs and a missing block each failed"
