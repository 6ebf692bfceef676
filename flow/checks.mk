# ==============================================================================
# checks.mk                         Continuous integration and own checks
# ==============================================================================

include tools/checks.mk
include tools/flat.mk

CHECKS                = $(BUILD)/checks$(GRADE_SUFFIX)
CELL_MODELS           = $(CHECKS)/models
KIT_MODELS            = $(PLATFORM_DIR)/verilog/stdcell
KIT_LEF               = $(PLATFORM_DIR)/lef
KIT_LIB               = $(PLATFORM_DIR)/lib/NLDM

design_files          = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
LANE_RTL_FILES        = $(call design_files,designs/cmp_lane.json,files)
LANE_MODE_SDC        ?= constraints/cmp_lane
TOP_MODE_SDC         ?= constraints/surabaya_cmp
SIGNOFF_LANE         ?= cmp_lane_eco
SIGNOFF_TOP          ?= surabaya_cmp_eco
RELEASE_LANE         ?= $(LANE_ECO)
RELEASE_LANE_DB      ?= $(LANE_ECO)/18_eco_final.odb
RELEASE_TOP_GDS      ?= $(TOP_ECO)/final.gds
RELEASE_TOP          ?= $(TOP)
RELEASE_TOP_DB       ?= $(TOP)/14_final.odb
RELEASE_BUILD        ?= eco
TOP_RTL_FILES         = $(call design_files,design.json,files)
SRAM_MODELS           = sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv
PLL_MODEL             = sim/cmp_pll_ctrl_pkg.sv sim/cmp_pll_model.sv

, := ,
LANE_PLACED           = $(LANE)/9_detail_place.odb
TOP_PLACED            = $(TOP)/9_detail_place.odb

# Seconds of each step, for the CI time budget
# $(call timed,NAME,COMMAND)
timed                 = start=$$(date +%s); ( $(2) ); status=$$?; \
                        echo "step $(1): $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

.PHONY: ci ci-grade grade-ci grade-checks check-lef-pins check-lef-pins-selftest checks signoff-function early place-checks equivalence-lane \
        check-floorplan check-floorplan-selftest check-scan check-scan-selftest \
        check-xprop check-xprop-selftest check-scan-eco check-xprop-eco check-top-unchanged checks-eco flat-checks flat-timing flat-timing-selftest \
        check-routed-top check-routed-top-selftest check-vt-mix check-vt-mix-selftest flat-extract

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
ci: signoff-function place-checks equivalence-lane early checks grade-ci

# A grade's CI steps, made by "make grade-1300-ci-grade"
ci-grade: place-checks early check-floorplan check-scan

# A grade's own checks: floorplan and scan targets on its placed levels, and
# the lane's signal pins against release 1.1's abstract
grade-checks: check-floorplan check-scan check-lef-pins check-lef-pins-selftest

checks: check-floorplan check-floorplan-selftest check-scan check-scan-selftest \
        check-xprop check-xprop-selftest

checks-eco: check-scan-eco check-xprop-eco check-top-unchanged base-check-selftest

# The top of release 1.1 keeps the base's layout to the byte.
check-top-unchanged: $(TOP_ECO)/final.def
	scripts/def_digest --check $(BASE_SUMS) surabaya_cmp=$(TOP_ECO)/final.def

signoff-function: signoff-function-cmp_lane signoff-function-surabaya_cmp \
                  signoff-function-cmp_lane_eco signoff-function-surabaya_cmp_eco

# Release 1.1 is tested from its patched sources.
signoff-function-cmp_lane_eco signoff-function-surabaya_cmp_eco: $(ECO_SOURCE)/design.json

# A run empties its output folder, so these partial runs keep off the whole
# runs' reports in build/signoff, which the top's power stage reads.
signoff-function-%:
	@$(call timed,signoff function $*,signoff run signoff/$*.toml --only lock$(,)design$(,)bench$(,)coverage$(,)mutants \
	  --out $(CHECKS)/signoff/$*)

# ------------------------------------------------------------------------------
# Early sign-off on the placed DEF of each level
# ------------------------------------------------------------------------------
# Release 1.0's configurations judge the base; a grade's judge its own.
EARLY_LANE           ?= cmp_lane
EARLY_TOP            ?= surabaya_cmp

early: early-cmp_lane early-surabaya_cmp

early-cmp_lane: $(LANE_PLACED)
	@$(call timed,early $(EARLY_LANE),signoff run signoff/$(EARLY_LANE).toml --early $(LANE)/9_detail_place.def)

early-surabaya_cmp: $(TOP_PLACED)
	@$(call timed,early $(EARLY_TOP),signoff run signoff/$(EARLY_TOP).toml --early $(TOP)/9_detail_place.def)

# ------------------------------------------------------------------------------
# Constraints, macros and supplies of the placed levels
# ------------------------------------------------------------------------------
# Every mode is checked on the database after global placement and scan
# stitching; before stitching the scan inputs of the flops are open, so they
# count as unconstrained. Supplies are checked on the legal placement, since
# the rails reach a cell only once it sits in a row.
PLACE_LIBS_cmp_lane     = $(SRAM_LIBS)
PLACE_LIBS_surabaya_cmp = $(PLL_VIEWS)_ss.lib $(LANE)/views/cmp_lane_slow.lib
PLACE_DIR_cmp_lane      = $(LANE)
PLACE_DIR_surabaya_cmp  = $(TOP)
PLACE_SDC_cmp_lane      = $(LANE_MODE_SDC)
PLACE_SDC_surabaya_cmp  = $(TOP_MODE_SDC)
PLACE_SPARES_cmp_lane   =
PLACE_SPARES_surabaya_cmp =

place-checks: place-check-cmp_lane place-check-surabaya_cmp

place-check-cmp_lane: $(LANE_PLACED)
place-check-surabaya_cmp: $(TOP_PLACED)
place-check-%:
	@mkdir -p $(CHECKS)/$*
	@failed=0; \
	for mode in func bringup shift; do \
	  DESIGN_NAME=$* RESULTS_DIR=$(PLACE_DIR_$*) REPORTS_DIR=$(CHECKS)/$* FLOW_CORNERS=slow \
	  FLOW_VTS="$(GRADE_VTS)" MACRO_LIBS_SLOW="$(PLACE_LIBS_$*)" SDC_FILE=$(PLACE_SDC_$*)_$$mode.sdc \
	  CHECK_STAGE=8_scan_stitch CHECK_LAYOUT=0 CHECK_SPARES=$(PLACE_SPARES_$*) \
	  $(call place_check,$(CHECKS)/$*/place_$$mode.log) || failed=1; \
	done; \
	DESIGN_NAME=$* RESULTS_DIR=$(PLACE_DIR_$*) REPORTS_DIR=$(CHECKS)/$* FLOW_CORNERS=slow \
	FLOW_VTS="$(GRADE_VTS)" MACRO_LIBS_SLOW="$(PLACE_LIBS_$*)" SDC_FILE=$(PLACE_SDC_$*)_func.sdc \
	CHECK_STAGE=9_detail_place CHECK_LAYOUT=1 CHECK_SPARES=$(PLACE_SPARES_$*) \
	$(call place_check,$(CHECKS)/$*/place_layout.log) || failed=1; \
	exit $$failed

# ------------------------------------------------------------------------------
# Equivalence of the lane's placed netlist with its RTL
# ------------------------------------------------------------------------------
EQUIVALENCE           = $(CHECKS)/cmp_lane/equivalence
EQUIVALENCE_LIBS      = $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(SRAM_LIBS)

equivalence-lane: $(LANE_PLACED)
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)/in/lib
	$(call write_netlist,$(LANE_PLACED),$(EQUIVALENCE)/placed.v,$(EQUIVALENCE)/netlist.log)
	sed -e 's/^\( *\)output \[3:0\] scan_out;/\1wire [3:0] scan_out;/' \
	    -e '/^module cmp_lane/,/);/{/^ *scan_out,\{0,1\}$$/d}' $(EQUIVALENCE)/placed.v > $(EQUIVALENCE)/in/net.v
	$(call reference,cmp_lane,$(EQUIVALENCE_LIBS),fakeram_256x64 fakeregfile_128x64,$(EQUIVALENCE)/in/ref.v,$(LANE_RTL_FILES),$(EQUIVALENCE)/reference.log)
	for name in $(EQUIVALENCE_LIB_NAMES); do \
	  if [ -f $(KIT_LIB)/$$name ]; then cp $(KIT_LIB)/$$name $(EQUIVALENCE)/in/lib/; \
	  else gunzip -c $(KIT_LIB)/$$name.gz > $(EQUIVALENCE)/in/lib/$$name; fi || exit 1; \
	done
	cp -r $(LANE)/stages $(EQUIVALENCE)/in/stages
	@$(call timed,equivalence cmp_lane,$(call equivalence,$$(realpath $(EQUIVALENCE)),run.log))

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------
FLOORPLAN_LEFS        = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                        $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(SRAM_LEFS) views/cmp_pll.lef \
                        $(LANE)/views/cmp_lane.lef $(GRADE_CELL_LEFS)
FLOORPLAN_CHECK       = scripts/check_floorplan $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef))

check-floorplan: check-floorplan-cmp_lane check-floorplan-surabaya_cmp

check-floorplan-cmp_lane: $(LANE_PLACED) $(LANE)/views/cmp_lane.lef
	$(FLOORPLAN_CHECK) --def $(LANE)/9_detail_place.def --settings flow/cmp_lane.mk --netlist $(LANE)/cmp_lane.v

check-floorplan-surabaya_cmp: $(TOP_PLACED) $(LANE)/views/cmp_lane.lef
	$(FLOORPLAN_CHECK) --def $(TOP)/9_detail_place.def --settings flow/surabaya_cmp.mk

# Two broken copies of the lane: clk moved to the west edge, and the first
# dictionary turned to R0. The check must fail on each, naming the fault.
BROKEN_FLOORPLAN      = $(CHECKS)/broken_floorplan

check-floorplan-selftest: $(LANE_PLACED) $(LANE)/views/cmp_lane.lef
	mkdir -p $(BROKEN_FLOORPLAN)
	sed '/^    - clk + NET clk /,/FIXED/ s/FIXED ( [0-9]* /FIXED ( 0 /' \
	    $(LANE)/9_detail_place.def > $(BROKEN_FLOORPLAN)/pin.def
	sed '0,/fakeram_256x64 + FIXED/ s/\(fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' \
	    $(LANE)/9_detail_place.def > $(BROKEN_FLOORPLAN)/macro.def
	@for fault in "pin:FAIL lane pin side" "macro:FAIL dictionary placement"; do \
	  copy=$${fault%%:*}; expected=$${fault#*:}; \
	  if cmp -s $(LANE)/9_detail_place.def $(BROKEN_FLOORPLAN)/$$copy.def; then \
	    echo "selftest: the $$copy copy is not broken"; exit 1; fi; \
	  if $(FLOORPLAN_CHECK) --def $(BROKEN_FLOORPLAN)/$$copy.def --settings flow/cmp_lane.mk \
	       --netlist $(LANE)/cmp_lane.v > $(BROKEN_FLOORPLAN)/$$copy.log; then \
	    echo "selftest: the check passed the broken $$copy copy"; exit 1; fi; \
	  grep "$$expected" $(BROKEN_FLOORPLAN)/$$copy.log || \
	    { echo "selftest: no '$$expected' for the $$copy copy"; exit 1; }; \
	done; \
	echo "selftest: floorplan check fails on both broken copies"

# ------------------------------------------------------------------------------
# Lane signal pins against release 1.1
# ------------------------------------------------------------------------------
# A grade drops into release 1.1's chip floorplan, so its lane keeps every
# signal pin's shape; the supply straps may differ and are only listed.
LEF_PINS_CHECK        = scripts/compare_lef_pins --macro cmp_lane --reference $(LANE_ECO)/views/cmp_lane.lef

check-lef-pins: $(LANE)/views/cmp_lane.lef
	@mkdir -p $(CHECKS)
	$(LEF_PINS_CHECK) --lef $(LANE)/views/cmp_lane.lef > $(CHECKS)/lef_pins.log; \
	  status=$$?; cat $(CHECKS)/lef_pins.log; exit $$status

# A copy of the lane's abstract with clk's pin shape moved 0.1 um down
check-lef-pins-selftest: $(LANE)/views/cmp_lane.lef
	mkdir -p $(CHECKS)/broken_lef
	awk '/^  PIN clk$$/ { pin = 1 } pin && /^ *RECT / { $$3 = sprintf("%.3f", $$3 - 0.1); $$5 = sprintf("%.3f", $$5 - 0.1); \
	     print "        " $$0; pin = 0; next } { print }' $(LANE)/views/cmp_lane.lef > $(CHECKS)/broken_lef/cmp_lane.lef
	@if cmp -s $(LANE)/views/cmp_lane.lef $(CHECKS)/broken_lef/cmp_lane.lef; then \
	  echo "selftest: the abstract copy is not broken"; exit 1; fi
	@if $(LEF_PINS_CHECK) --lef $(CHECKS)/broken_lef/cmp_lane.lef > $(CHECKS)/broken_lef/check.log; then \
	  echo "selftest: the pin check passed a moved clk pin"; exit 1; fi
	@grep "FAIL pin clk: shapes changed" $(CHECKS)/broken_lef/check.log
	@echo "selftest: pin check fails on a moved signal pin"

# ------------------------------------------------------------------------------
# Scan shift simulation of both levels
# ------------------------------------------------------------------------------
# The kit ships RVT models only; the LVT and SLVT ones are the same cells
# renamed, the empty fill, decap and tap cells too, which final netlists hold.
$(CELL_MODELS)/models.f:
	mkdir -p $(CELL_MODELS)
	for group in AO INVBUF OA SEQ SIMPLE; do \
	  model=$$(ls $(KIT_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v) || exit 1; \
	  cp $$model $(CELL_MODELS)/; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(CELL_MODELS)/$$(basename $$model | sed 's/RVT/LVT/'); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(CELL_MODELS)/$$(basename $$model | sed 's/RVT/SLVT/'); \
	done
	cp $(KIT_MODELS)/empty.v $(CELL_MODELS)/
	for suffix in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" $(KIT_MODELS)/empty.v > $(CELL_MODELS)/empty_$$suffix.v; \
	done
	ls $(CELL_MODELS)/*.v > $@

$(CHECKS)/cmp_lane/placed.v: $(LANE_PLACED)
	mkdir -p $(dir $@)
	$(call write_netlist,$<,$@,$(dir $@)netlist.log)
$(CHECKS)/surabaya_cmp/placed.v: $(TOP_PLACED)
	mkdir -p $(dir $@)
	$(call write_netlist,$<,$@,$(dir $@)netlist.log)

LANE_LENGTHS          = scripts/scan_lengths --lane $(LANE)/reports/scan_chains.txt
TOP_LENGTHS           = $(LANE_LENGTHS) --top $(TOP)/reports/scan_chains.txt
SCAN_BENCH            = --top scan_shift_tb $(SRAM_MODELS)

check-scan: $(CELL_MODELS)/models.f $(CHECKS)/cmp_lane/placed.v $(CHECKS)/surabaya_cmp/placed.v
	$(call simulate,$(SCAN_BENCH) $$(cat $<) $(CHECKS)/cmp_lane/placed.v scripts/scan_shift_tb.sv \
	  $$($(LANE_LENGTHS)),$(CHECKS)/cmp_lane/scan.log)
	$(call simulate,$(SCAN_BENCH) -DTOP_LEVEL $$(cat $<) $(PLL_MODEL) $(CHECKS)/cmp_lane/placed.v \
	  $(CHECKS)/surabaya_cmp/placed.v scripts/scan_shift_tb.sv $$($(TOP_LENGTHS)),$(CHECKS)/surabaya_cmp/scan.log)
	grep -q "^SCAN PASS" $(CHECKS)/cmp_lane/scan.log
	grep -q "^SCAN PASS" $(CHECKS)/surabaya_cmp/scan.log

# Release 1.1: the lane's chains after the ECO, alone and in the top's 20
LANE_ECO_LENGTHS      = scripts/scan_lengths --lane $(LANE_ECO)/reports/scan_chains.txt
TOP_ECO_LENGTHS       = $(LANE_ECO_LENGTHS) --top $(TOP)/reports/scan_chains.txt

# The routed database before fill holds the same logic without fill cells.
$(CHECKS)/cmp_lane_eco/final.v: $(LANE_ECO)/16_eco_route.odb
	mkdir -p $(dir $@)
	$(call write_netlist,$<,$@,$(dir $@)netlist.log)

check-scan-eco: $(CELL_MODELS)/models.f $(CHECKS)/cmp_lane_eco/final.v $(CHECKS)/surabaya_cmp/placed.v
	$(call simulate,$(SCAN_BENCH) $$(cat $<) $(CHECKS)/cmp_lane_eco/final.v scripts/scan_shift_tb.sv \
	  $$($(LANE_ECO_LENGTHS)),$(CHECKS)/cmp_lane_eco/scan.log)
	$(call simulate,$(SCAN_BENCH) -DTOP_LEVEL $$(cat $<) $(PLL_MODEL) $(CHECKS)/cmp_lane_eco/final.v \
	  $(CHECKS)/surabaya_cmp/placed.v scripts/scan_shift_tb.sv $$($(TOP_ECO_LENGTHS)),$(CHECKS)/cmp_lane_eco/scan_top.log)
	grep -q "^SCAN PASS" $(CHECKS)/cmp_lane_eco/scan.log
	grep -q "^SCAN PASS" $(CHECKS)/cmp_lane_eco/scan_top.log

# A copy of the lane netlist with the scan input of its 100th scan flop tied low
check-scan-selftest: $(CELL_MODELS)/models.f $(CHECKS)/cmp_lane/placed.v
	mkdir -p $(CHECKS)/broken_chain
	awk '/\.SI\(/ && ++found == 100 { sub(/\.SI\([^)]*\)/, ".SI(1\047b0)") } { print }' \
	    $(CHECKS)/cmp_lane/placed.v > $(CHECKS)/broken_chain/placed.v
	@if cmp -s $(CHECKS)/cmp_lane/placed.v $(CHECKS)/broken_chain/placed.v; then \
	  echo "selftest: the chain copy is not broken"; exit 1; fi
	@if $(call simulate,$(SCAN_BENCH) $$(cat $<) $(CHECKS)/broken_chain/placed.v scripts/scan_shift_tb.sv \
	     $$($(LANE_LENGTHS)),$(CHECKS)/broken_chain/scan.log); then \
	  echo "selftest: the scan simulation passed a broken chain"; exit 1; fi
	@grep -q "SCAN FAIL" $(CHECKS)/broken_chain/scan.log
	@echo "selftest: scan simulation fails on a broken chain"

# ------------------------------------------------------------------------------
# Four-state simulation of the top from reset
# ------------------------------------------------------------------------------
# The top testbench fails when a control output is unknown after reset; one
# short test of it runs in four states. The PLL stub gives way to its model.
XPROP_TEST            = +test=bad_opcode
XPROP_BENCH_FILES     = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if not f.endswith("_pkg.sv")))')

check-xprop: $(CELL_MODELS)/models.f
	mkdir -p $(CHECKS)/xprop
	$(call simulate,--top surabaya_cmp_tb $(call cell_library,$(filter %RVT_TT_201020.v %RVT_TT_220101.v,$(shell cat $<))) \
	  sim/cmp_pll_ctrl_pkg.sv $(SRAM_MODELS) $(filter-out rtl/cmp_pll.sv,$(TOP_RTL_FILES)) sim/cmp_pll_model.sv \
	  $(XPROP_BENCH_FILES) $(XPROP_TEST),$(CHECKS)/xprop/sim.log)
	grep -q "^BENCH PASS" $(CHECKS)/xprop/sim.log

# Release 1.1 from its patched sources
ECO_TOP_RTL_FILES     = $(call design_files,$(ECO_SOURCE)/design.json,files)
ECO_XPROP_BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["bench"]["files"] if not f.endswith("_pkg.sv")))' $(ECO_SOURCE)/design.json)

check-xprop-eco: $(CELL_MODELS)/models.f $(ECO_SOURCE)/design.json
	mkdir -p $(CHECKS)/xprop_eco
	$(call simulate,--top surabaya_cmp_tb '-DCASE_ROOT="$(ECO_SOURCE)/tests/cases/"' \
	  $(call cell_library,$(filter %RVT_TT_201020.v %RVT_TT_220101.v,$(shell cat $<))) \
	  sim/cmp_pll_ctrl_pkg.sv $(SRAM_MODELS) $(filter-out %/rtl/cmp_pll.sv,$(ECO_TOP_RTL_FILES)) sim/cmp_pll_model.sv \
	  $(ECO_XPROP_BENCH_FILES) $(XPROP_TEST),$(CHECKS)/xprop_eco/sim.log)
	grep -q "^BENCH PASS" $(CHECKS)/xprop_eco/sim.log

# A copy of the top whose stat_cfg_error is left undriven
check-xprop-selftest: $(CELL_MODELS)/models.f
	mkdir -p $(CHECKS)/xprop_broken
	sed 's/\.config_error *(stat_cfg_error)/.config_error   ()/' rtl/surabaya_cmp.sv > $(CHECKS)/xprop_broken/surabaya_cmp.sv
	@if cmp -s rtl/surabaya_cmp.sv $(CHECKS)/xprop_broken/surabaya_cmp.sv; then \
	  echo "selftest: the top copy is not broken"; exit 1; fi
	@if $(call simulate,--top surabaya_cmp_tb $(call cell_library,$(filter %RVT_TT_201020.v %RVT_TT_220101.v,$(shell cat $<))) \
	     sim/cmp_pll_ctrl_pkg.sv $(SRAM_MODELS) $(filter-out rtl/cmp_pll.sv rtl/surabaya_cmp.sv,$(TOP_RTL_FILES)) \
	     $(CHECKS)/xprop_broken/surabaya_cmp.sv sim/cmp_pll_model.sv $(XPROP_BENCH_FILES) $(XPROP_TEST), \
	     $(CHECKS)/xprop_broken/sim.log); then \
	  echo "selftest: the four-state simulation passed an unknown control output"; exit 1; fi
	@grep -q "control output unknown" $(CHECKS)/xprop_broken/sim.log
	@echo "selftest: four-state simulation fails on an unknown control output"

# ------------------------------------------------------------------------------
# Flat timing of the top with its four lanes
# ------------------------------------------------------------------------------
# The flat sessions read the hand-off files alone (netlists, SPEF, PLL views
# and each mode's constraints), so that what integration receives is what was
# timed. Only the kit's cell and SRAM views come from the platform.
FLAT                  = $(BUILD)/flat$(GRADE_SUFFIX)
FLAT_MODES            = func bringup shift
FLAT_INSERTION_PS     = 595
FLAT_SKEW_PS          = 100
FLAT_LANES            = u_lane0 u_lane1 u_lane2 u_lane3
FLAT_INPUTS           = $(HANDOFF)

flat_lane_spefs       = $(foreach lane,$(FLAT_LANES),$(lane) $(1))
flat_macro_libs       = $(FLAT_INPUTS)/cmp_pll_$(1).lib $(SRAM_LIBS)

# $(call flat_run,MODE,CORNER,SDC,LANE_SPEFS,MACRO_LIBS,LOG)
flat_run              = $(call flat_session,$(1),$(2),$(3),$(FLAT_INPUTS)/cmp_lane.v,$(FLAT_INPUTS)/surabaya_cmp.v,\
                          $(FLAT_INPUTS)/surabaya_cmp.spef,$(4),$(5),$(6))

flat-checks: flat-timing flat-timing-selftest check-routed-top check-routed-top-selftest check-vt-mix check-vt-mix-selftest

# The layout is never rebuilt from here: a missing database fails the step.
# The lane of release 1.1 is the base lane after its ECO; a grade's lane is
# its own.
# $(call flat_extraction,LEVEL,DATABASE)
flat_extraction       = if [ ! $(FLAT)/$(1).spef -nt $(2) ] || [ ! $(FLAT)/$(1).v -nt $(2) ]; then \
                          ( $(call timed,extract $(1),$(call flat_extract,$(2),\
                            $(FLAT)/$(1).spef,$(FLAT)/$(1).v,$(FLAT)/$(1)_extract.log)) ); \
                        fi

flat-extract:
	@mkdir -p $(FLAT)
	@$(call flat_extraction,cmp_lane,$(RELEASE_LANE_DB))
	@$(call flat_extraction,surabaya_cmp,$(RELEASE_TOP_DB))

flat-timing: handoff-views
	@mkdir -p $(FLAT)/timing
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in SS FF; do \
	    ( $(call timed,flat $$mode $$corner,$(call flat_run,$$mode,$$corner,$(FLAT_INPUTS)/surabaya_cmp_$$mode.sdc,\
	      $(call flat_lane_spefs,$(FLAT_INPUTS)/cmp_lane.spef),$(call flat_macro_libs,$$(echo $$corner | tr A-Z a-z)),\
	      $(FLAT)/timing/$${mode}_$$corner.log)) ) || failed=1; \
	  done; \
	done; \
	{ echo "inputs: $(FLAT_INPUTS)"; \
	  grep -h -E '^(RESULT|FAIL) ' $(foreach mode,$(FLAT_MODES),$(FLAT)/timing/$(mode)_SS.log $(FLAT)/timing/$(mode)_FF.log); \
	} > $(FLAT)/timing/summary.txt; \
	cp $(FLAT)/timing/summary.txt $(FLAT_INPUTS)/flat_timing.rpt; \
	exit $$failed

# Five bad inputs: u_lane2's parasitics named as a file that does not exist,
# read at an instance that does not exist, or cut short by their first net,
# the SRAMs' timing views left out, and a session that keeps the clock muxes'
# enable arcs, so that its clock-only figures follow the enable. The session
# must fail on each, naming the fault. The last case runs last, since it
# leaves its variable set.
FLAT_BROKEN           = $(FLAT)/selftest

flat-timing-selftest: handoff-views
	mkdir -p $(FLAT_BROKEN)
	rm -f $(FLAT_BROKEN)/absent.spef
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	    $(FLAT_INPUTS)/cmp_lane.spef > $(FLAT_BROKEN)/cut.spef
	@good="$(FLAT_INPUTS)/cmp_lane.spef"; \
	for fault in "absent:FAIL missing input" "path:not read at u_lane9" "cut:missing from their level's SPEF" \
	             "unlinked:FAIL unlinked instances" "arcs:FAIL clock-only figures move"; do \
	  case=$${fault%%:*}; expected=$${fault#*:}; libs="$(call flat_macro_libs,ss)"; \
	  spefs="u_lane0 $$good u_lane1 $$good u_lane2 $$good u_lane3 $$good"; \
	  case $$case in \
	    absent) spefs="u_lane0 $$good u_lane1 $$good u_lane2 $(FLAT_BROKEN)/absent.spef u_lane3 $$good";; \
	    path) spefs="u_lane0 $$good u_lane1 $$good u_lane9 $$good u_lane3 $$good";; \
	    cut) spefs="u_lane0 $$good u_lane1 $$good u_lane2 $(FLAT_BROKEN)/cut.spef u_lane3 $$good";; \
	    unlinked) libs="$(FLAT_INPUTS)/cmp_pll_ss.lib";; \
	  esac; \
	  if [ $$case = arcs ]; then export FLAT_KEEP_ENABLE_ARCS=1; fi; \
	  if { $(call flat_run,func,SS,$(FLAT_INPUTS)/surabaya_cmp_func.sdc,$$spefs,$$libs,\
	       $(FLAT_BROKEN)/$$case.log); } > /dev/null; then \
	    echo "selftest: flat timing passed the $$case case"; exit 1; fi; \
	  grep "$$expected" $(FLAT_BROKEN)/$$case.log || \
	    { echo "selftest: no '$$expected' for the $$case case"; exit 1; }; \
	done; \
	echo "selftest: flat timing fails on each bad input"

# ------------------------------------------------------------------------------
# Routed top: PLL halo, footprint, supply and layers
# ------------------------------------------------------------------------------
ROUTED_TOP_LEFS       = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                        $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                        $(SRAM_LEFS) views/cmp_pll.lef $(RELEASE_LANE)/views/cmp_lane.lef
ROUTED_TOP_CHECK      = scripts/check_routed_top $(foreach lef,$(ROUTED_TOP_LEFS),--lef $(lef)) --lane-def $(RELEASE_LANE)/final.def

check-routed-top:
	@mkdir -p $(FLAT)
	@$(call timed,routed top,$(ROUTED_TOP_CHECK) --def $(RELEASE_TOP)/final.def > $(FLAT)/routed_top.log; \
	  status=$$?; cat $(FLAT)/routed_top.log; exit $$status)

# Four broken copies of the top: the controller's first enable synchronizer
# flop moved 2 um south of the PLL, into its halo, an M3 wire of the first
# routed net drawn across the PLL footprint, a lane's VDD pin joined to
# VDD_PLL, and a VSS stripe laid on VDD_PLL's first M8 stripe.
ROUTED_BROKEN         = $(FLAT)/broken_top

check-routed-top-selftest:
	mkdir -p $(ROUTED_BROKEN)
	awk '/^    - u_pll cmp_pll / { print $$7 + 5000, $$8 - 2000, $$7 + 15000, $$8 + 1000, $$8 + 24000 }' \
	    $(RELEASE_TOP)/final.def > $(ROUTED_BROKEN)/pll.txt
	test -s $(ROUTED_BROKEN)/pll.txt
	awk -v spot="$$(cat $(ROUTED_BROKEN)/pll.txt)" 'BEGIN { split(spot, at, " ") } \
	    /^    - u_clock_control.u_pll_enable_sync.u_first / { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( " at[1] " " at[2] " )") } \
	    { print }' $(RELEASE_TOP)/final.def > $(ROUTED_BROKEN)/halo.def
	awk -v spot="$$(cat $(ROUTED_BROKEN)/pll.txt)" 'BEGIN { split(spot, at, " ") } /^NETS/ { nets = 1 } \
	    nets && !done && /\+ ROUTED / { sub(/\+ ROUTED /, "+ ROUTED M3 ( " at[3] " " at[4] " ) ( * " at[5] " ) NEW "); done = 1 } \
	    { print }' $(RELEASE_TOP)/final.def > $(ROUTED_BROKEN)/wire.def
	sed 's/^    - VDD_PLL ( PIN VDD_PLL ) /&( u_lane0 VDD ) /' $(RELEASE_TOP)/final.def > $(ROUTED_BROKEN)/supply.def
	stripe=$$(sed -n '/^    - VDD_PLL (/,/;$$/p' $(RELEASE_TOP)/final.def \
	    | grep -o -m 1 'M8 [0-9]* + SHAPE STRIPE ( [0-9]* [0-9]* ) ( [0-9]* [0-9]* )'); \
	test -n "$$stripe" && sed "s/^    - VSS ( PIN VSS ) .*/& + ROUTED $$stripe/" $(RELEASE_TOP)/final.def > $(ROUTED_BROKEN)/short.def
	@for fault in "halo:FAIL PLL halo free" "wire:FAIL PLL footprint" "supply:FAIL VDD_PLL members" \
	             "short:FAIL VDD_PLL isolated"; do \
	  copy=$${fault%%:*}; expected=$${fault#*:}; \
	  if cmp -s $(RELEASE_TOP)/final.def $(ROUTED_BROKEN)/$$copy.def; then \
	    echo "selftest: the $$copy copy is not broken"; exit 1; fi; \
	  if $(ROUTED_TOP_CHECK) --def $(ROUTED_BROKEN)/$$copy.def > $(ROUTED_BROKEN)/$$copy.log; then \
	    echo "selftest: the check passed the broken $$copy copy"; exit 1; fi; \
	  grep "$$expected" $(ROUTED_BROKEN)/$$copy.log || \
	    { echo "selftest: no '$$expected' for the $$copy copy"; exit 1; }; \
	done; \
	echo "selftest: routed top check fails on a cell in the halo, a wire over the PLL and a joined or touched supply"

# ------------------------------------------------------------------------------
# Vt mix of both levels and of the flat design
# ------------------------------------------------------------------------------
VT_MIX_CHECK          = scripts/check_vt_mix --macro cmp_pll --macro fakeram_256x64 --macro fakeregfile_128x64

check-vt-mix:
	@mkdir -p $(FLAT)
	@$(call timed,vt mix,$(VT_MIX_CHECK) --lane-def $(RELEASE_LANE)/final.def --top-def $(RELEASE_TOP)/final.def > $(FLAT)/vt_mix.log; \
	  status=$$?; cat $(FLAT)/vt_mix.log; exit $$status)

# A copy of the lane with every RVT logic cell turned SLVT
check-vt-mix-selftest:
	mkdir -p $(FLAT)/broken_vt
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/^\(    - [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)R /\1SL /' $(RELEASE_LANE)/final.def > $(FLAT)/broken_vt/lane.def
	@if $(VT_MIX_CHECK) --lane-def $(FLAT)/broken_vt/lane.def --top-def $(RELEASE_TOP)/final.def > $(FLAT)/broken_vt/vt_mix.log; then \
	  echo "selftest: the Vt check passed an all-SLVT lane"; exit 1; fi
	@grep -E "^lane .*FAIL" $(FLAT)/broken_vt/vt_mix.log
	@echo "selftest: Vt check fails on an all-SLVT lane"
