# ==============================================================================
# checks.mk                         Continuous integration and own checks
# ==============================================================================

include tools/checks.mk

CHECKS                = $(BUILD)/checks
CELL_MODELS           = $(CHECKS)/models
KIT_MODELS            = $(PLATFORM_DIR)/verilog/stdcell
KIT_LEF               = $(PLATFORM_DIR)/lef
KIT_LIB               = $(PLATFORM_DIR)/lib/NLDM

design_files          = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
LANE_RTL_FILES        = $(call design_files,designs/cmp_lane.json,files)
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

.PHONY: ci checks signoff-function early place-checks eqcheck-lane \
        check-floorplan check-floorplan-selftest check-scan check-scan-selftest \
        check-xprop check-xprop-selftest

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
ci: signoff-function place-checks eqcheck-lane early checks

checks: check-floorplan check-floorplan-selftest check-scan check-scan-selftest \
        check-xprop check-xprop-selftest

signoff-function: signoff-function-cmp_lane signoff-function-surabaya_cmp

signoff-function-%:
	@$(call timed,signoff function $*,signoff run signoff/$*.toml --only lock$(,)design$(,)bench$(,)coverage$(,)mutants)

# ------------------------------------------------------------------------------
# Early sign-off on the placed DEF of each level
# ------------------------------------------------------------------------------
early: early-cmp_lane early-surabaya_cmp

early-cmp_lane: $(LANE_PLACED)
	@$(call timed,early cmp_lane,signoff run signoff/cmp_lane.toml --early $(LANE)/9_detail_place.def)

early-surabaya_cmp: $(TOP_PLACED)
	@$(call timed,early surabaya_cmp,signoff run signoff/surabaya_cmp.toml --early $(TOP)/9_detail_place.def)

# ------------------------------------------------------------------------------
# Constraints, macros and supplies of the placed levels
# ------------------------------------------------------------------------------
# Every mode is checked on the database after global placement and scan
# stitching; before stitching the scan inputs of the flops are open, so they
# count as unconstrained. Supplies are checked on the legal placement, since
# the rails reach a cell only once it sits in a row.
PLACE_LIBS_cmp_lane     = $(SRAM_LIBS)
PLACE_LIBS_surabaya_cmp = views/cmp_pll_ss.lib $(LANE)/views/cmp_lane_slow.lib

place-checks: place-check-cmp_lane place-check-surabaya_cmp

place-check-%: $(BUILD)/%/9_detail_place.odb
	@mkdir -p $(CHECKS)/$*
	@failed=0; \
	for mode in func bringup shift; do \
	  DESIGN_NAME=$* RESULTS_DIR=$(BUILD)/$* REPORTS_DIR=$(CHECKS)/$* FLOW_CORNERS=slow \
	  MACRO_LIBS_SLOW="$(PLACE_LIBS_$*)" SDC_FILE=constraints/$*_$$mode.sdc \
	  CHECK_STAGE=8_scan_stitch CHECK_LAYOUT=0 \
	  $(call place_check,$(CHECKS)/$*/place_$$mode.log) || failed=1; \
	done; \
	DESIGN_NAME=$* RESULTS_DIR=$(BUILD)/$* REPORTS_DIR=$(CHECKS)/$* FLOW_CORNERS=slow \
	MACRO_LIBS_SLOW="$(PLACE_LIBS_$*)" SDC_FILE=constraints/$*_func.sdc \
	CHECK_STAGE=9_detail_place CHECK_LAYOUT=1 \
	$(call place_check,$(CHECKS)/$*/place_layout.log) || failed=1; \
	exit $$failed

# ------------------------------------------------------------------------------
# Equivalence of the lane's placed netlist with its RTL
# ------------------------------------------------------------------------------
EQUIVALENCE           = $(CHECKS)/cmp_lane/eqcheck
EQUIVALENCE_LIBS      = $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(SRAM_LIBS)

eqcheck-lane: $(LANE_PLACED)
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)/in/lib
	$(call write_netlist,$(LANE_PLACED),$(EQUIVALENCE)/placed.v,$(EQUIVALENCE)/netlist.log)
	sed -e 's/^\( *\)output \[3:0\] scan_out;/\1wire [3:0] scan_out;/' \
	    -e '/^module cmp_lane/,/);/{/^ *scan_out,\{0,1\}$$/d}' $(EQUIVALENCE)/placed.v > $(EQUIVALENCE)/in/net.v
	$(call reference,cmp_lane,$(EQUIVALENCE_LIBS),fakeram_256x64 fakeregfile_128x64,$(EQUIVALENCE)/in/ref.v,$(LANE_RTL_FILES),$(EQUIVALENCE)/reference.log)
	for name in $$(grep -o "in/lib/[^']*" tools/eqcheck_lane.job | xargs -n 1 basename); do \
	  if [ -f $(KIT_LIB)/$$name ]; then cp $(KIT_LIB)/$$name $(EQUIVALENCE)/in/lib/; \
	  else gunzip -c $(KIT_LIB)/$$name.gz > $(EQUIVALENCE)/in/lib/$$name; fi || exit 1; \
	done
	cp -r $(LANE)/stages $(EQUIVALENCE)/in/stages
	cp tools/eqcheck_lane.job $(EQUIVALENCE)/job.yaml
	@$(call timed,eqcheck cmp_lane,$(call equivalence,$$(realpath $(EQUIVALENCE)),job.yaml,run.log))

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------
FLOORPLAN_LEFS        = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                        $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(SRAM_LEFS) views/cmp_pll.lef \
                        $(LANE)/views/cmp_lane.lef
FLOORPLAN_CHECK       = scripts/check_floorplan $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef))

check-floorplan: check-floorplan-cmp_lane check-floorplan-surabaya_cmp

check-floorplan-cmp_lane: $(LANE_PLACED)
	$(FLOORPLAN_CHECK) --def $(LANE)/9_detail_place.def --settings flow/cmp_lane.mk --netlist $(LANE)/cmp_lane.v

check-floorplan-surabaya_cmp: $(TOP_PLACED)
	$(FLOORPLAN_CHECK) --def $(TOP)/9_detail_place.def --settings flow/surabaya_cmp.mk

# Two broken copies of the lane: clk moved to the west edge, and the first
# dictionary turned to R0. The check must fail on each, naming the fault.
BROKEN_FLOORPLAN      = $(CHECKS)/broken_floorplan

check-floorplan-selftest: $(LANE_PLACED)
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
# Scan shift simulation of both levels
# ------------------------------------------------------------------------------
# The kit ships RVT models only; the LVT ones are the same cells renamed.
$(CELL_MODELS)/models.f:
	mkdir -p $(CELL_MODELS)
	for group in AO INVBUF OA SEQ SIMPLE; do \
	  model=$$(ls $(KIT_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v) || exit 1; \
	  cp $$model $(CELL_MODELS)/; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(CELL_MODELS)/$$(basename $$model | sed 's/RVT/LVT/'); \
	done
	cp $(KIT_MODELS)/empty.v $(CELL_MODELS)/
	ls $(CELL_MODELS)/*.v > $@

$(CHECKS)/%/placed.v: $(BUILD)/%/9_detail_place.odb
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
