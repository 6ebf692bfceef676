# ==============================================================================
# release_1.4.mk                    Clock-gated revision of the 1.3 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The clock gates are a patch on top of the patches of releases 1.1 and 1.3,
# applied to a copy of the sources of its own.
ECO14_PATCH           = eco/release_1.4.patch

eco14-source: $(ECO14_SOURCE)/design.json

.PHONY: eco14-source

$(eval $(call stage_stamp,$(ECO14)/stamps/source,$(ECO_PATCH) $(ECO13_PATCH) $(ECO14_PATCH) scripts/eco_design_files $(sort $(shell find $(ECO_COPIED) -type f)),))

$(ECO14_SOURCE)/design.json: $(ECO14)/stamps/source
	rm -rf $(ECO14_SOURCE)
	mkdir -p $(ECO14_SOURCE)
	cp -r $(ECO_COPIED) $(ECO14_SOURCE)/
	patch -s -p1 -d $(ECO14_SOURCE) < $(ECO_PATCH)
	patch -s -p1 -d $(ECO14_SOURCE) < $(ECO13_PATCH)
	patch -s -p1 -d $(ECO14_SOURCE) < $(ECO14_PATCH)
	scripts/eco_design_files --copy $(ECO14_SOURCE) design.json designs/cmp_lane.json

$(sort $(LANE_RTL) $(TOP_RTL)): $(ECO14_SOURCE)/design.json ;

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
# Release 1.3's grid, with release 1.4's mix of cells, fixed on the rows
# after the power grid and scan swap and before global placement.
$(LANE)/%: export SPARE_PLAN_ARGS = $(LANE_SPARE_GRID) $(foreach lef,$(SPARE_CELL_LEFS) $(SRAM_LEFS),--lef $(lef))

$(eval $(call lane_stamp,6_spares,$(LANE)/6_scan_swap.odb $(LANE_LAYOUT_INPUTS) flow/lp/spares.tcl scripts/spare_plan $(SPARE_CELL_LEFS) $(SRAM_LEFS),$(LANE_LAYOUT_SETTINGS) SPARE_PLAN_ARGS))

$(LANE)/6_spares.odb $(LANE)/spares.csv &: $(LANE_STAMPS)/6_spares
	$(call layout_stage,flow/lp/spares.tcl,$(LANE)/logs/6_spares.log)

# The top's timing ECO keeps 10 ps of setup for the sign-off's extraction.
$(TOP)/%: export CLOSURE_SETUP_MARGIN = 10

$(TOP)/%: export SPARE_PLAN_ARGS = $(TOP_SPARE_GRID) $(foreach lef,$(SPARE_CELL_LEFS) $(TOP_MACRO_LEFS),--lef $(lef))

$(eval $(call top_stamp,6_spares,$(TOP)/6_scan_swap.odb $(TOP_SESSION) flow/lp/spares.tcl scripts/spare_plan $(SPARE_CELL_LEFS) $(TOP_MACRO_LEFS),$(TOP_LAYOUT_SETTINGS) SPARE_PLAN_ARGS))

$(TOP)/6_spares.odb $(TOP)/spares.csv &: $(TOP_STAMPS)/6_spares
	$(call layout_stage,flow/lp/spares.tcl,$(TOP)/logs/6_spares.log)

# ------------------------------------------------------------------------------
# Checks of the spare groups
# ------------------------------------------------------------------------------
# Distance and contents, ties and the floorplan's spare exemption, on the
# final DEF of each level, and the ties once more on the stitched lane.
CHECKS14              = $(BUILD)/checks_1.4

checks-spares-1.4:
	@mkdir -p $(CHECKS14)
	@failed=0; \
	for level in $(LANE) $(TOP); do \
	  name=$$(basename $$level); \
	  $(SPARE_CHECK) --mix 1.4 --distance --def $$level/final.def --list $$level/spares.csv > $(CHECKS14)/distance_$$name.log || failed=1; \
	  $(SPARE_CHECK) --mix 1.4 --tied --def $$level/final.def --list $$level/spares.csv > $(CHECKS14)/tied_$$name.log || failed=1; \
	  cat $(CHECKS14)/distance_$$name.log $(CHECKS14)/tied_$$name.log; \
	done; \
	$(FLOORPLAN_CHECK) --def $(LANE)/final.def --settings flow/cmp_lane.mk --netlist $(LANE)/cmp_lane.v \
	  --spares $(LANE)/spares.csv > $(CHECKS14)/floorplan_cmp_lane.log || failed=1; \
	$(FLOORPLAN_CHECK) --def $(TOP)/final.def --settings flow/surabaya_cmp.mk \
	  --spares $(TOP)/spares.csv > $(CHECKS14)/floorplan_surabaya_cmp.log || failed=1; \
	cat $(CHECKS14)/floorplan_*.log; \
	exit $$failed

.PHONY: checks-spares-1.4

# ------------------------------------------------------------------------------
# Release 1.4 sign-off
# ------------------------------------------------------------------------------
# Made as "make release-1.4-signoff-release": the two levels, the checks of
# both layouts, flat timing on the hand-off files and the hand-off.
signoff-release:
	$(MAKE) -k signoff-levels-1.4 checks-1.4 flat-checks handoff

signoff-levels-1.4: $(RELEASE_BUILD)
	signoff run signoff/cmp_lane_1300_lp.toml
	signoff run signoff/surabaya_cmp_1300_lp.toml

release-1.4: lane top $(LANE)/spares.csv $(TOP)/spares.csv

checks-1.4: checks-spares-1.4 checks-spares-1.4-selftest check-floorplan-1.4 check-floorplan-selftest \
            check-scan check-scan-selftest check-scan-1.4 check-xprop-1.4 check-xprop-1.4-selftest \
            check-lef-pins-1.3 check-sram-clocks-1.4 check-sram-clocks-1.4-selftest \
            equivalence-1.4 equivalence-1.4-selftest

# The placed levels hold the spare groups already, whose flops the floorplan
# check exempts from its chain rules by the list.
check-floorplan-1.4: $(LANE_PLACED) $(TOP_PLACED)
	$(FLOORPLAN_CHECK) --def $(LANE)/9_detail_place.def --settings flow/cmp_lane.mk --netlist $(LANE)/cmp_lane.v \
	  --spares $(LANE)/spares.csv
	$(FLOORPLAN_CHECK) --def $(TOP)/9_detail_place.def --settings flow/surabaya_cmp.mk --spares $(TOP)/spares.csv

# The lane's abstract keeps every signal pin of release 1.3's.
check-lef-pins-1.3: $(LANE)/views/cmp_lane.lef
	@mkdir -p $(CHECKS)
	scripts/compare_lef_pins --macro cmp_lane --reference $(LANE_SPARE)/views/cmp_lane.lef \
	  --lef $(LANE)/views/cmp_lane.lef > $(CHECKS)/lef_pins_1.3.log; \
	  status=$$?; cat $(CHECKS)/lef_pins_1.3.log; exit $$status

.PHONY: signoff-release signoff-levels-1.4 release-1.4 checks-1.4 check-lef-pins-1.3 check-floorplan-1.4

# Release 1.3's lane holds groups of the old mix, which the check of the new
# mix must reject as short of cells.
checks-spares-1.4-selftest:
	@mkdir -p $(CHECKS14)
	@if $(SPARE_CHECK) --mix 1.4 --distance --def $(LANE_SPARE)/final.def --list $(LANE_SPARE)/spares.csv \
	     > $(CHECKS14)/selftest_mix.log; then \
	  echo "selftest: the check of the new mix passed release 1.3's groups"; exit 1; fi
	@grep "^FAIL whole groups" $(CHECKS14)/selftest_mix.log
	@echo "selftest: the check of the new mix fails on release 1.3's groups"

.PHONY: checks-spares-1.4-selftest

# ------------------------------------------------------------------------------
# Scan shift through the final netlists
# ------------------------------------------------------------------------------
# The lane alone and in the top's 20 chains, after the clock trees, closure
# and fill. The spare flops are on no chain.
$(CHECKS)/cmp_lane/final.v: $(LANE)/14_final.odb
	mkdir -p $(dir $@)
	$(call write_netlist,$<,$@,$(dir $@)final_netlist.log)
$(CHECKS)/surabaya_cmp/final.v: $(TOP)/14_final.odb
	mkdir -p $(dir $@)
	$(call write_netlist,$<,$@,$(dir $@)final_netlist.log)

check-scan-1.4: $(CELL_MODELS)/models.f $(CHECKS)/cmp_lane/final.v $(CHECKS)/surabaya_cmp/final.v
	$(call simulate,$(SCAN_BENCH) $$(cat $<) $(CHECKS)/cmp_lane/final.v scripts/scan_shift_tb.sv \
	  $$($(LANE_LENGTHS)),$(CHECKS)/cmp_lane/scan_final.log)
	$(call simulate,$(SCAN_BENCH) -DTOP_LEVEL $$(cat $<) $(PLL_MODEL) $(CHECKS)/cmp_lane/final.v \
	  $(CHECKS)/surabaya_cmp/final.v scripts/scan_shift_tb.sv $$($(TOP_LENGTHS)),$(CHECKS)/surabaya_cmp/scan_final.log)
	grep -q "^SCAN PASS" $(CHECKS)/cmp_lane/scan_final.log
	grep -q "^SCAN PASS" $(CHECKS)/surabaya_cmp/scan_final.log

# ------------------------------------------------------------------------------
# Four states from reset
# ------------------------------------------------------------------------------
# One short test of the top testbench on the release 1.4 RTL, with the grade's
# PLL model at its 1.3 GHz strap. The gates' latches start unknown, so a
# register bank gets its reset value only through the reset term of its gate.
ECO14_TOP_RTL_FILES   = $(call design_files,$(ECO14_SOURCE)/design.json,files)
ECO14_XPROP_BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["bench"]["files"] if not f.endswith("_pkg.sv")))' $(ECO14_SOURCE)/design.json)
XPROP14               = $(CHECKS14)/xprop
XPROP14_BROKEN        = $(CHECKS14)/xprop_broken

# $(call xprop14,RTL FILES,LOG)
xprop14               = $(call simulate,--top surabaya_cmp_tb '-DCASE_ROOT="$(ECO14_SOURCE)/tests/cases/"' \
                          $(call cell_library,$(filter %RVT_TT_201020.v %RVT_TT_220101.v,$(shell cat $(CELL_MODELS)/models.f))) \
                          sim/cmp_pll_ctrl_pkg.sv $(SRAM_MODELS) $(1) sim/cmp_pll_1300_model.sv \
                          $(ECO14_XPROP_BENCH_FILES) $(XPROP_TEST) +strap=000D,$(2))

check-xprop-1.4: $(CELL_MODELS)/models.f $(ECO14_SOURCE)/design.json
	mkdir -p $(XPROP14)
	$(call xprop14,$(filter-out %/rtl/cmp_pll.sv,$(ECO14_TOP_RTL_FILES)),$(XPROP14)/sim.log)
	grep -q "^BENCH PASS" $(XPROP14)/sim.log

# A copy of the clock control whose reference gate takes an unknown enable,
# so that the core clock is unknown from power-up
check-xprop-1.4-selftest: $(CELL_MODELS)/models.f $(ECO14_SOURCE)/design.json
	mkdir -p $(XPROP14_BROKEN)
	sed 's/\.enable *(ref_enable),/.enable      (1'"'"'bx),/' $(ECO14_SOURCE)/rtl/cmp_clock_control.sv \
	  > $(XPROP14_BROKEN)/cmp_clock_control.sv
	@if cmp -s $(ECO14_SOURCE)/rtl/cmp_clock_control.sv $(XPROP14_BROKEN)/cmp_clock_control.sv; then \
	  echo "selftest: the clock control copy is not broken"; exit 1; fi
	@if $(call xprop14,$(filter-out %/rtl/cmp_pll.sv %/rtl/cmp_clock_control.sv,$(ECO14_TOP_RTL_FILES)) \
	     $(XPROP14_BROKEN)/cmp_clock_control.sv,$(XPROP14_BROKEN)/sim.log); then \
	  echo "selftest: the four-state simulation passed a clock gate with an unknown enable"; exit 1; fi
	@grep -q "control output unknown" $(XPROP14_BROKEN)/sim.log
	@echo "selftest: four-state simulation fails on a clock gate with an unknown enable"

.PHONY: check-scan-1.4 check-xprop-1.4 check-xprop-1.4-selftest

# ------------------------------------------------------------------------------
# Memory clocks and pictures
# ------------------------------------------------------------------------------
# Each SRAM clock pin of the final lane with its driver and that driver's
# clock gate. Release 1.2's lane, whose memory buffers hang on the tree
# without a gate, must fail it.
check-sram-clocks-1.4: $(LANE)/reports/sram_clocks.txt
	cat $<

check-sram-clocks-1.4-selftest: $(LANE)/reports/sram_clocks_selftest.txt
	cat $<

$(LANE)/reports/sram_clocks.txt: $(LANE)/14_final.odb flow/lp/sram_clocks.tcl
	$(call layout_stage,flow/lp/sram_clocks.tcl,$(LANE)/logs/sram_clocks.log)

$(LANE)/reports/sram_clocks_selftest.txt: $(BUILD)/cmp_lane_1300/14_final.odb flow/lp/sram_clocks.tcl
	@mkdir -p $(CHECKS14)/sram_clocks_selftest
	@if RESULTS_DIR=$(BUILD)/cmp_lane_1300 REPORTS_DIR=$(CHECKS14)/sram_clocks_selftest \
	     $(call layout_stage,flow/lp/sram_clocks.tcl,$(CHECKS14)/sram_clocks_selftest/check.log) > /dev/null; then \
	  echo "selftest: the listing passed release 1.2's ungated lane"; exit 1; fi
	@{ grep -o "[0-9]* SRAM clock pins without a clock gate.*" $(CHECKS14)/sram_clocks_selftest/check.log | head -n 1; \
	   echo "selftest: the listing fails on release 1.2's ungated lane"; } > $@

$(PICTURES)/cmp_lane_gates.png: $(LANE)/final.def flow/lp/image.tcl
	mkdir -p $(PICTURES)
	MACRO_LEFS="$(SRAM_LEFS)" IMAGE_FILE=$@ IMAGE_DEF=$(LANE)/final.def IMAGE_HEIGHT=$(UNITS_IMAGE_HEIGHT) \
	  $(call layout_image,flow/lp/image.tcl,$(LANE)/logs/gates_image.log)
$(PICTURES)/surabaya_cmp_gates.png: $(TOP)/final.def flow/lp/image.tcl
	mkdir -p $(PICTURES)
	MACRO_LEFS="$(TOP_MACRO_LEFS)" IMAGE_FILE=$@ IMAGE_DEF=$(TOP)/final.def IMAGE_HEIGHT=$(UNITS_IMAGE_HEIGHT) \
	  $(call layout_image,flow/lp/image.tcl,$(TOP)/logs/gates_image.log)

doc/images/cmp_lane_1300_lp.png: $(PICTURES)/cmp_lane_gates.png
	mkdir -p doc/images
	convert $< -level 0%,75% -colors 96 -define png:exclude-chunks=date,time $@
doc/images/surabaya_cmp_1300_lp.png: $(PICTURES)/surabaya_cmp_gates.png
	mkdir -p doc/images
	convert $< -level 0%,75% -colors 96 -define png:exclude-chunks=date,time $@

gate-pictures: doc/images/cmp_lane_1300_lp.png doc/images/surabaya_cmp_1300_lp.png

# Where each clock gate stands against the registers behind it (a report).
gate-places: $(LANE)/reports/gate_places.txt $(TOP)/reports/gate_places.txt
	cat $^

$(LANE)/reports/gate_places.txt: $(LANE)/14_final.odb flow/lp/gate_places.tcl
	$(call layout_stage,flow/lp/gate_places.tcl,$(LANE)/logs/gate_places.log)
$(TOP)/reports/gate_places.txt: $(TOP)/14_final.odb flow/lp/gate_places.tcl
	$(call layout_stage,flow/lp/gate_places.tcl,$(TOP)/logs/gate_places.log)

.PHONY: check-sram-clocks-1.4 check-sram-clocks-1.4-selftest gate-pictures gate-places

# Whether the timer passes a clock through every gate in each mode of the
# hand-off constraints, shift with scan_en held at 1 included, so that the
# registers and SRAM pins behind the gates are timed by the flat checks (a
# probe, run 025; make signoff does not run it). Its bad input holds one
# gate's enable at 0 in func, and the probe must name that gate.
GATE_PROBE            = $(BUILD)/gate_clocks_1.4
gate_probe_run        = $(call gate_clock_session,$(1),SS,$(2),$(HANDOFF)/cmp_lane.v,$(HANDOFF)/surabaya_cmp.v,\
                          $(HANDOFF)/cmp_pll_ss.lib $(SRAM_LIBS),$(3))

gate-clock-probe: gate-clock-probe-selftest
	@mkdir -p $(GATE_PROBE)
	@failed=0; \
	for mode in func bringup shift; do \
	  $(call gate_probe_run,$$mode,$(HANDOFF)/surabaya_cmp_$$mode.sdc,$(GATE_PROBE)/$$mode.log) || failed=1; \
	done; \
	exit $$failed

gate-clock-probe-selftest:
	@mkdir -p $(GATE_PROBE)
	@{ cat $(HANDOFF)/surabaya_cmp_func.sdc; \
	   echo 'set_case_analysis 0 [get_pins {u_lane3/clock_bank_gate_33/ENA}]'; } > $(GATE_PROBE)/closed_gate.sdc
	@if { $(call gate_probe_run,closed,$(GATE_PROBE)/closed_gate.sdc,$(GATE_PROBE)/closed.log); } > /dev/null; then \
	  echo "selftest: the probe passed a gate held closed"; exit 1; fi
	@grep "gate u_lane3/clock_bank_gate_33 passes no clock" $(GATE_PROBE)/closed.log
	@echo "selftest: the probe fails on a gate held closed"

.PHONY: gate-clock-probe gate-clock-probe-selftest

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# The bench, coverage and mutants of the release 1.4 RTL, from its patched
# sources, at both levels, and its four-state run. Both levels are then laid
# out from that RTL through placement, for the checks of constraints, macros
# and supplies, the early sign-off, the floorplan and scan targets and the
# equivalence of the placed lane with its RTL.
ci-release: signoff-function-cmp_lane_1300_lp signoff-function-surabaya_cmp_1300_lp \
            place-checks early check-floorplan-1.4 check-scan equivalence-lane check-xprop-1.4
signoff-function-cmp_lane_1300_lp signoff-function-surabaya_cmp_1300_lp: $(ECO14_SOURCE)/design.json

LANE_RTL_FILES        = $(call design_files,$(ECO14_SOURCE)/designs/cmp_lane.json,files)
equivalence-lane: $(ECO14_SOURCE)/design.json

# The spare groups stand in the placed levels, and their flops' clock pins
# are tied low.
PLACE_SPARES_cmp_lane = $(LANE)/spares.csv
PLACE_SPARES_surabaya_cmp = $(TOP)/spares.csv

.PHONY: ci-release

# ------------------------------------------------------------------------------
# Release 1.4's RTL against release 1.3's
# ------------------------------------------------------------------------------
include flow/rtl14_equivalence.mk
