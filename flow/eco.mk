# ==============================================================================
# eco.mk                            Release 1.1 as an ECO on the routed lane
# ==============================================================================

include tools/eco.mk

# ------------------------------------------------------------------------------
# Release 1.1
# ------------------------------------------------------------------------------
# The RTL and scripts of release 1.0 stay as they are, so that the base
# layouts rebuild from them. The change of release 1.1 is a patch of the RTL
# and tests, applied to a copy. The ECO works on copies of the base databases
# in a folder of its own, so that no top stage sees a new lane view.
ECO_PATCH             = eco/release_1.1.patch
ECO_COPIED            = rtl tb sim model tests designs design.json
BASE_SUMS             = eco/release_1.0.sums
LANE_ECO_STAMPS       = $(LANE_ECO)/stamps
LANE_ECO_RTL          = $(addprefix $(ECO_SOURCE)/,$(LANE_RTL_BASE))
TOP_ECO_RTL           = $(addprefix $(ECO_SOURCE)/,$(RTL))
LANE_ECO_VIEWS        = $(LANE_ECO)/views/cmp_lane.lef $(LANE_ECO)/views/cmp_lane_slow.lib \
                        $(LANE_ECO)/views/cmp_lane_typical.lib $(LANE_ECO)/views/cmp_lane_fast.lib
ECO_LIBERTY           = $(foreach group,AO OA SIMPLE,$(foreach vt,RVT LVT,$(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
                        $(foreach vt,RVT LVT,$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                                             $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                        $(SRAM_LIBS)

eco-source: $(ECO_SOURCE)/design.json
base-check: $(ECO)/base_check.txt
synth-lane-eco: $(LANE_ECO)/cmp_lane.v
eco-lane: $(LANE_ECO)/final.def $(LANE_ECO)/final.gds $(LANE_ECO_VIEWS) \
          $(LANE_ECO)/reports/eco_changes.txt $(LANE_ECO)/reports/eco_touched_18_eco_final.txt
eco-top: $(TOP_ECO)/final.def $(TOP_ECO)/final.gds
eco: eco-lane eco-top

.PHONY: eco-source base-check base-check-selftest synth-lane-eco eco-lane eco-top eco

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The copy's design files name the copy's sources, and its benches read the
# copy's cases.
$(eval $(call stage_stamp,$(ECO)/stamps/source,$(ECO_PATCH) scripts/eco_design_files $(sort $(shell find $(ECO_COPIED) -type f)),))

$(ECO_SOURCE)/design.json: $(ECO)/stamps/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)
	scripts/eco_design_files --copy $(ECO_SOURCE) design.json designs/cmp_lane.json

$(sort $(LANE_ECO_RTL) $(TOP_ECO_RTL)): $(ECO_SOURCE)/design.json ;

# ------------------------------------------------------------------------------
# Base
# ------------------------------------------------------------------------------
# The rebuilt base must be release 1.0 to the last shape before the ECO runs.
$(ECO)/base_check.txt: $(LANE)/final.def $(TOP)/final.def $(BASE_SUMS) scripts/def_digest
	mkdir -p $(ECO)
	scripts/def_digest --check $(BASE_SUMS) cmp_lane=$(LANE)/final.def surabaya_cmp=$(TOP)/final.def > $@.new \
	  || (cat $@.new; rm -f $@.new; false)
	mv $@.new $@
	cat $@

# A base with one setting changed (no DECAPx10 in the fill) must fail the
# check. Only fill and the final stage run again, in a folder of their own.
BASE_FAULT            = $(LANE)/base_fault

base-check-selftest: $(BASE_FAULT)/check.log
.PHONY: $(BASE_FAULT)/check.log

$(BASE_FAULT)/check.log: $(LANE)/12_detail_route.odb
	rm -rf $(BASE_FAULT)
	mkdir -p $(BASE_FAULT)/reports
	cp $(LANE)/12_detail_route.odb $(BASE_FAULT)/
	RESULTS_DIR=$(BASE_FAULT) REPORTS_DIR=$(BASE_FAULT)/reports \
	FILL_CELLS="$(filter-out DECAPx10%,$(FILL_CELLS))" \
	  $(call layout_stage,flow/fill.tcl,$(BASE_FAULT)/fill.log)
	RESULTS_DIR=$(BASE_FAULT) REPORTS_DIR=$(BASE_FAULT)/reports \
	  $(call layout_stage,flow/final.tcl,$(BASE_FAULT)/final.log)
	@if scripts/def_digest --check $(BASE_SUMS) cmp_lane=$(BASE_FAULT)/final.def > $@; then \
	  echo "base check self-test: a base with a changed fill passed"; exit 1; fi
	@cat $@
	@echo "base check self-test: a base with a changed fill fails, as it must"

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Every other setting is the lane's own (flow/cmp_lane.mk).
$(LANE_ECO)/%: export RESULTS_DIR          = $(LANE_ECO)
$(LANE_ECO)/%: export REPORTS_DIR          = $(LANE_ECO)/reports
$(LANE_ECO)/%: export VERILOG_FILES        = $(LANE_ECO_RTL)
$(LANE_ECO)/%: export BASE_SCAN_CHAINS     = $(LANE)/reports/scan_chains.txt

lane_eco_stamp        = $(call stage_stamp,$(LANE_ECO_STAMPS)/$(1),$(2),$(3))

LANE_ECO_INPUTS       = flow/setup.tcl $(LANE_SDC)
$(eval $(call lane_eco_stamp,synth,$(ECO_SOURCE)/design.json $(LANE_ECO_RTL) tools/synth.tcl $(LANE_SDC),VERILOG_FILES MACRO_LIBS_SLOW SYNTH_HIERARCHICAL))
$(eval $(call lane_eco_stamp,differences,$(LANE)/cmp_lane.v $(LANE_ECO)/cmp_lane.v $(ECO_DIFFERENCES_JOB) tools/eco_differences.py scripts/eco_stand_ins,))
$(eval $(call lane_eco_stamp,patch,$(LANE)/cmp_lane.v $(LANE)/final.v $(LANE_ECO)/cmp_lane.v $(LANE_ECO)/reports/differences.txt scripts/eco_patch,))
$(eval $(call lane_eco_stamp,14_base,$(LANE)/14_final.odb $(ECO)/base_check.txt,))
$(eval $(call lane_eco_stamp,15_eco_place,$(LANE_ECO)/14_base.odb $(LANE_ECO)/patch.tcl $(LANE)/reports/scan_chains.txt $(LANE_ECO_INPUTS) flow/eco/patch.tcl,$(LANE_LAYOUT_SETTINGS)))
$(eval $(call lane_eco_stamp,16_eco_route,$(LANE_ECO)/15_eco_place.odb $(LANE_ECO_INPUTS) flow/eco/route.tcl,$(LANE_ROUTE_SETTINGS)))
$(eval $(call lane_eco_stamp,17_eco_fill,$(LANE_ECO)/16_eco_route.odb $(LANE_ECO_INPUTS) flow/eco/fill.tcl,$(LANE_LAYOUT_SETTINGS) FILL_CELLS))
$(eval $(call lane_eco_stamp,18_eco_final,$(LANE_ECO)/17_eco_fill.odb $(LANE_ECO_INPUTS) flow/eco/final.tcl,$(LANE_ROUTE_SETTINGS)))
$(eval $(call lane_eco_stamp,gds,$(LANE_ECO)/final.def flow/gds_merge.py,MACRO_LEFS))
$(eval $(call lane_eco_stamp,views_slow,$(LANE_ECO)/18_eco_final.odb $(LANE_ECO_INPUTS) flow/views.tcl $(LANE_VIEW_SDC),$(LANE_LAYOUT_SETTINGS) VIEW_SUPPLY_LAYERS))
$(eval $(call lane_eco_stamp,views_typical,$(LANE_ECO)/18_eco_final.odb $(LANE_ECO_INPUTS) flow/views.tcl $(LANE_VIEW_SDC),$(LANE_LAYOUT_SETTINGS)))
$(eval $(call lane_eco_stamp,views_fast,$(LANE_ECO)/18_eco_final.odb $(LANE_ECO_INPUTS) flow/views.tcl $(LANE_VIEW_SDC),$(LANE_LAYOUT_SETTINGS)))
$(eval $(call lane_eco_stamp,touched_base,$(LANE_ECO)/14_base.odb $(LANE_ECO)/reports/eco_touched_nets.txt $(LANE_ECO_INPUTS) flow/eco/touched.tcl,$(LANE_LAYOUT_SETTINGS)))
$(eval $(call lane_eco_stamp,touched_eco,$(LANE_ECO)/18_eco_final.odb $(LANE_ECO)/reports/eco_touched_nets.txt $(LANE_ECO_INPUTS) flow/eco/touched.tcl,$(LANE_LAYOUT_SETTINGS)))

# ------------------------------------------------------------------------------
# Synthesis of release 1.1 and its differences
# ------------------------------------------------------------------------------
# The new RTL is synthesized with the settings of release 1.0. An equivalence
# run of the base netlist against it lists the registers whose next state
# differs, which sizes the patch.
$(LANE_ECO)/cmp_lane.v: $(LANE_ECO_STAMPS)/synth
	mkdir -p $(LANE_ECO)/reports $(LANE_ECO)/logs
	$(call synthesize,$(LANE_ECO)/logs/0_synth.log)

ECO_DIFFERENCES       = $(LANE_ECO)/differences

$(LANE_ECO)/reports/differences.txt: $(LANE_ECO_STAMPS)/differences
	rm -rf $(ECO_DIFFERENCES)
	mkdir -p $(ECO_DIFFERENCES)/in/lib $(LANE_ECO)/reports
	scripts/eco_stand_ins --base $(LANE)/cmp_lane.v --new $(LANE_ECO)/cmp_lane.v --output $(ECO_DIFFERENCES)/in/base.v
	cp $(LANE_ECO)/cmp_lane.v $(ECO_DIFFERENCES)/in/new.v
	for name in $(ECO_DIFFERENCES_LIB_NAMES); do \
	  if [ -f $(KIT_LIB)/$$name ]; then cp $(KIT_LIB)/$$name $(ECO_DIFFERENCES)/in/lib/; \
	  else gunzip -c $(KIT_LIB)/$$name.gz > $(ECO_DIFFERENCES)/in/lib/$$name; fi || exit 1; \
	done
	$(call eco_differences,$$(realpath $(ECO_DIFFERENCES)),run.log,$(abspath $@))

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
$(LANE_ECO)/patch.tcl $(LANE_ECO)/reports/patch.txt $(LANE_ECO)/reports/patch_cells.txt &: $(LANE_ECO_STAMPS)/patch
	scripts/eco_patch --base $(LANE)/cmp_lane.v --routed $(LANE)/final.v --new $(LANE_ECO)/cmp_lane.v \
	  --liberty $(ECO_LIBERTY) --differing $(LANE_ECO)/reports/differences.txt --tie scan_en=0 \
	  --tcl $(LANE_ECO)/patch.tcl --cells $(LANE_ECO)/reports/patch_cells.txt \
	  --report $(LANE_ECO)/reports/patch.txt --apply-verilog $(LANE_ECO)/patched_synth.v \
	  > $(LANE_ECO)/logs/patch.log 2>&1 || (tail -n 30 $(LANE_ECO)/logs/patch.log; false)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
$(LANE_ECO)/14_base.odb: $(LANE_ECO_STAMPS)/14_base
	cp $(LANE)/14_final.odb $@
$(LANE_ECO)/15_eco_place.odb $(LANE_ECO)/reports/eco_touched_nets.txt &: $(LANE_ECO_STAMPS)/15_eco_place
	$(call layout_stage,flow/eco/patch.tcl,$(LANE_ECO)/logs/15_eco_place.log)
$(LANE_ECO)/16_eco_route.odb: $(LANE_ECO_STAMPS)/16_eco_route
	$(call layout_stage,flow/eco/route.tcl,$(LANE_ECO)/logs/16_eco_route.log)
$(LANE_ECO)/17_eco_fill.odb: $(LANE_ECO_STAMPS)/17_eco_fill
	$(call layout_stage,flow/eco/fill.tcl,$(LANE_ECO)/logs/17_eco_fill.log)
$(LANE_ECO)/18_eco_final.odb $(LANE_ECO)/final.def $(LANE_ECO)/final.v &: $(LANE_ECO_STAMPS)/18_eco_final
	$(call layout_stage,flow/eco/final.tcl,$(LANE_ECO)/logs/18_eco_final.log)

$(LANE_ECO)/final.gds: $(LANE_ECO_STAMPS)/gds
	GDS_DEF=$(LANE_ECO)/final.def GDS_OUT=$@ GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	GDS_LEFS="$(LANE_CELL_LEFS) $(SRAM_LEFS)" GDS_FILES="$(LANE_CELL_GDS)" GDS_ALLOW_EMPTY='fake.*' \
	  $(PYTHON_EXE) flow/gds_merge.py > $(LANE_ECO)/logs/19_gds.log 2>&1 \
	  || (tail -n 40 $(LANE_ECO)/logs/19_gds.log; false)

# One corner a session, as for the base
$(LANE_ECO)/views/cmp_lane.lef $(LANE_ECO)/views/cmp_lane_slow.lib &: $(LANE_ECO_STAMPS)/views_slow
	FLOW_CORNERS=slow VIEW_STAGE=18_eco_final \
	  $(call layout_stage,flow/views.tcl,$(LANE_ECO)/logs/views_slow.log)
$(LANE_ECO)/views/cmp_lane_typical.lib: $(LANE_ECO_STAMPS)/views_typical
	FLOW_CORNERS=typical VIEW_STAGE=18_eco_final \
	  $(call layout_stage,flow/views.tcl,$(LANE_ECO)/logs/views_typical.log)
$(LANE_ECO)/views/cmp_lane_fast.lib: $(LANE_ECO_STAMPS)/views_fast
	FLOW_CORNERS=fast VIEW_STAGE=18_eco_final \
	  $(call layout_stage,flow/views.tcl,$(LANE_ECO)/logs/views_fast.log)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Slack through the touched nets before and after, and the cells and wires
# that changed against the base layout.
$(LANE_ECO)/reports/eco_touched_14_base.txt: $(LANE_ECO_STAMPS)/touched_base
	TOUCHED_STAGE=14_base TOUCHED_NETS=$(LANE_ECO)/reports/eco_touched_nets.txt FLOW_CORNERS="slow fast" \
	  $(call layout_stage,flow/eco/touched.tcl,$(LANE_ECO)/logs/touched_base.log)
$(LANE_ECO)/reports/eco_touched_18_eco_final.txt: $(LANE_ECO_STAMPS)/touched_eco $(LANE_ECO)/reports/eco_touched_14_base.txt
	TOUCHED_STAGE=18_eco_final TOUCHED_NETS=$(LANE_ECO)/reports/eco_touched_nets.txt FLOW_CORNERS="slow fast" \
	  $(call layout_stage,flow/eco/touched.tcl,$(LANE_ECO)/logs/touched_eco.log)

$(LANE_ECO)/reports/eco_changes.txt: $(LANE)/final.def $(LANE_ECO)/final.def scripts/eco_changes
	scripts/eco_changes --base $(LANE)/final.def --eco $(LANE_ECO)/final.def > $@.new && mv $@.new $@
	cat $@

# ------------------------------------------------------------------------------
# Top of release 1.1
# ------------------------------------------------------------------------------
# The top keeps the base's layout. It is timed on the lane's new views, which
# must leave every path met, and its GDS takes the lane after the ECO.
TOP_ECO_STAMPS        = $(TOP_ECO)/stamps
TOP_ECO_LIBS_SLOW     = views/cmp_pll_ss.lib $(LANE_ECO)/views/cmp_lane_slow.lib
TOP_ECO_LIBS_FAST     = views/cmp_pll_ff.lib $(LANE_ECO)/views/cmp_lane_fast.lib

$(TOP_ECO)/%: export DESIGN_NAME          = surabaya_cmp
$(TOP_ECO)/%: export RESULTS_DIR          = $(TOP_ECO)
$(TOP_ECO)/%: export REPORTS_DIR          = $(TOP_ECO)/reports
$(TOP_ECO)/%: export SDC_FILE             = constraints/surabaya_cmp_flow.sdc
$(TOP_ECO)/%: export MACRO_LEFS           = views/cmp_pll.lef $(LANE_ECO)/views/cmp_lane.lef
$(TOP_ECO)/%: export MACRO_LIBS_SLOW      = $(TOP_ECO_LIBS_SLOW)
$(TOP_ECO)/%: export MACRO_LIBS_FAST      = $(TOP_ECO_LIBS_FAST)
$(TOP_ECO)/%: export FLOW_CORNERS         = slow fast

$(eval $(call stage_stamp,$(TOP_ECO_STAMPS)/14_base,$(TOP)/14_final.odb $(ECO)/base_check.txt,))
$(eval $(call stage_stamp,$(TOP_ECO_STAMPS)/18_eco_final,$(TOP_ECO)/14_base.odb flow/setup.tcl $(TOP_SDC) $(TOP_ECO_LIBS_SLOW) $(TOP_ECO_LIBS_FAST) $(LANE_ECO)/views/cmp_lane.lef flow/eco/top.tcl,DESIGN_NAME SDC_FILE MACRO_LEFS MACRO_LIBS_SLOW MACRO_LIBS_FAST FLOW_CORNERS))
$(eval $(call stage_stamp,$(TOP_ECO_STAMPS)/gds,$(TOP_ECO)/final.def $(LANE_ECO)/final.gds flow/gds_merge.py,))

$(TOP_ECO)/14_base.odb: $(TOP_ECO_STAMPS)/14_base
	mkdir -p $(TOP_ECO)/logs $(TOP_ECO)/reports
	cp $(TOP)/14_final.odb $@
$(TOP_ECO)/18_eco_final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.v &: $(TOP_ECO_STAMPS)/18_eco_final
	$(call layout_stage,flow/eco/top.tcl,$(TOP_ECO)/logs/18_eco_final.log)

$(TOP_ECO)/final.gds: $(TOP_ECO)/stamps/gds
	mkdir -p $(TOP_ECO)/logs
	GDS_DEF=$(TOP_ECO)/final.def GDS_OUT=$@ GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	GDS_LEFS="$(TOP_CELL_LEFS) $(MACRO_LEFS)" GDS_FILES="$(TOP_CELL_GDS) $(LANE_ECO)/final.gds" \
	GDS_ALLOW_EMPTY='cmp_pll|fake.*' \
	  $(PYTHON_EXE) flow/gds_merge.py > $(TOP_ECO)/logs/19_gds.log 2>&1 \
	  || (tail -n 40 $(TOP_ECO)/logs/19_gds.log; false)
