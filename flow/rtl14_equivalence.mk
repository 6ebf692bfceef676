# ==============================================================================
# rtl14_equivalence.mk              Release 1.4 RTL proved against 1.3
# ==============================================================================
# Included by flow/release_1.4.mk. The tool's jobs, the reference and the run
# itself are in tools/rtl14.mk.

include tools/rtl14.mk

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Both trees are synthesized alike in folders of their own. Release 1.3's lane
# views stand for the lane at the top, since only its pins matter here.
RTL14                          = $(CHECKS)/rtl14
RTL14_LANE_VIEWS               = $(BUILD)/cmp_lane_1300_spare/views
RTL14_LIB_DIRS                 = $(KIT_LIB) views $(RTL14_LANE_VIEWS)
RTL14_SOURCE_1.3               = $(ECO13_SOURCE)
RTL14_SOURCE_1.4               = $(ECO14_SOURCE)

RTL14_JSON_cmp_lane            = designs/cmp_lane.json
RTL14_SDC_cmp_lane             = constraints/cmp_lane_1300_flow.sdc
RTL14_BOXES_cmp_lane           = fakeram_256x64 fakeregfile_128x64
RTL14_MACRO_LIBS_cmp_lane      = $(SRAM_LIBS)
RTL14_MACRO_LEFS_cmp_lane      = $(SRAM_LEFS)
RTL14_HIERARCHICAL_cmp_lane    = 0

RTL14_JSON_surabaya_cmp        = design.json
RTL14_SDC_surabaya_cmp         = constraints/surabaya_cmp_1300_flow.sdc
RTL14_BOXES_surabaya_cmp       = cmp_lane cmp_pll
RTL14_MACRO_LIBS_surabaya_cmp  = views/cmp_pll_1300_ss.lib $(RTL14_LANE_VIEWS)/cmp_lane_slow.lib
RTL14_MACRO_LEFS_surabaya_cmp  = views/cmp_pll.lef $(RTL14_LANE_VIEWS)/cmp_lane.lef
RTL14_HIERARCHICAL_surabaya_cmp = 1

# The reference reads the kit's sequential cells (the clock gates among them)
# and AO22, which the clock switch instantiates.
RTL14_REF_LIBS                 = $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                                 $(KIT_LIB)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz

.PHONY: equivalence-1.4 equivalence-1.4-lane equivalence-1.4-top equivalence-1.4-selftest

equivalence-1.4: equivalence-1.4-lane equivalence-1.4-top

equivalence-1.4-lane: $(RTL14)/cmp_lane/passed
equivalence-1.4-top: $(RTL14)/surabaya_cmp/passed

# ------------------------------------------------------------------------------
# Synthesis and reference of each release
# ------------------------------------------------------------------------------
# $(call rtl14_release,LEVEL,RELEASE)
define rtl14_release
$(RTL14)/$(1)_$(2)/%: export DESIGN_NAME        = $(1)
$(RTL14)/$(1)_$(2)/%: export RESULTS_DIR        = $(RTL14)/$(1)_$(2)
$(RTL14)/$(1)_$(2)/%: export REPORTS_DIR        = $(RTL14)/$(1)_$(2)/reports
$(RTL14)/$(1)_$(2)/%: export VERILOG_FILES      = $$(call design_files,$(RTL14_SOURCE_$(2))/$(RTL14_JSON_$(1)),files)
$(RTL14)/$(1)_$(2)/%: export SDC_FILE           = $(RTL14_SDC_$(1))
$(RTL14)/$(1)_$(2)/%: export BLACK_BOXES        = $(if $(filter surabaya_cmp,$(1)),$(RTL14_BOXES_$(1)))
$(RTL14)/$(1)_$(2)/%: export MACRO_LIBS_SLOW    = $(RTL14_MACRO_LIBS_$(1))
$(RTL14)/$(1)_$(2)/%: export MACRO_LEFS         = $(RTL14_MACRO_LEFS_$(1))
$(RTL14)/$(1)_$(2)/%: export SYNTH_HIERARCHICAL = $(RTL14_HIERARCHICAL_$(1))
$(RTL14)/$(1)_$(2)/%: export SYNTH_VTS          = RVT LVT
$(RTL14)/$(1)_$(2)/%: export SYNTH_FLOP_VTS     = RVT

$(RTL14)/$(1)_$(2)/$(1).v: $(RTL14_SOURCE_$(2))/design.json tools/synth.tcl $(RTL14_SDC_$(1))
	rm -rf $$(@D)
	mkdir -p $$(@D)/reports
	$$(call synthesize,$$(@D)/synth.log)

$(RTL14)/$(1)_$(2)/ref.v: $(RTL14_SOURCE_$(2))/design.json
	mkdir -p $$(@D)
	$$(call rtl14_reference,$(1),$(RTL14_REF_LIBS) $(RTL14_MACRO_LIBS_$(1)),$(RTL14_BOXES_$(1)),$$@,$$(call design_files,$(RTL14_SOURCE_$(2))/$(RTL14_JSON_$(1)),files),$$@.log)
endef

$(foreach level,cmp_lane surabaya_cmp,$(foreach release,1.3 1.4,$(eval $(call rtl14_release,$(level),$(release)))))

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
# $(call rtl14_inputs,LEVEL,FOLDER)
rtl14_inputs                   = rm -rf $(2) && mkdir -p $(2)/in/lib && \
                                 for name in $(call rtl14_lib_names,$(1)); do \
                                   found=; for dir in $(RTL14_LIB_DIRS); do \
                                     if [ -f $$dir/$$name ]; then cp $$dir/$$name $(2)/in/lib/ && found=1 && break; fi; \
                                     if [ -f $$dir/$$name.gz ]; then gunzip -c $$dir/$$name.gz > $(2)/in/lib/$$name && found=1 && break; fi; \
                                   done; test -n "$$found" || { echo "no library $$name"; exit 1; }; \
                                 done

# Each netlist against its own RTL, then release 1.3's netlist against
# release 1.4's with every SRAM clock gate folded into the SRAM's enables.
# $(call rtl14_level,LEVEL)
define rtl14_level
$(RTL14)/$(1)/passed: $(RTL14)/$(1)_1.3/$(1).v $(RTL14)/$(1)_1.3/ref.v $(RTL14)/$(1)_1.4/$(1).v $(RTL14)/$(1)_1.4/ref.v \
                      $(RTL14_RTL_JOB_$(1)) $(RTL14_GATES_JOB_$(1)) scripts/fold_macro_gates
	rm -f $$@
	for release in 1.3 1.4; do \
	  folder=$(RTL14)/$(1)/rtl_$$$$release; \
	  $$(call rtl14_inputs,$(1),$$$$folder) || exit 1; \
	  cp $(RTL14)/$(1)_$$$$release/ref.v $(RTL14)/$(1)_$$$$release/ref.v.boxes $$$$folder/in/; \
	  cp $(RTL14)/$(1)_$$$$release/$(1).v $$$$folder/in/net.v; \
	  cp -r $(RTL14)/$(1)_$$$$release/stages $$$$folder/in/stages; \
	done
	$$(call rtl14_inputs,$(1),$(RTL14)/$(1)/gates)
	cp $(RTL14)/$(1)_1.3/$(1).v $(RTL14)/$(1)/gates/in/net13.v
	scripts/fold_macro_gates $(RTL14)/$(1)_1.4/$(1).v $(RTL14)/$(1)/gates/in/net14.v --report $(RTL14)/$(1)/gates/folded.txt
	@$$(call timed,equivalence $(1) 1.3 RTL,$$(call rtl14_equivalence,$(RTL14_RTL_JOB_$(1)),$$$$(realpath $(RTL14)/$(1)/rtl_1.3),run.log))
	@$$(call timed,equivalence $(1) 1.4 RTL,$$(call rtl14_equivalence,$(RTL14_RTL_JOB_$(1)),$$$$(realpath $(RTL14)/$(1)/rtl_1.4),run.log))
	@$$(call timed,equivalence $(1) 1.3 against 1.4,$$(call rtl14_equivalence,$(RTL14_GATES_JOB_$(1)),$$$$(realpath $(RTL14)/$(1)/gates),run.log))
	touch $$@
endef

$(foreach level,cmp_lane surabaya_cmp,$(eval $(call rtl14_level,$(level))))

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# The lane's first register-bank gate loses its enable, and the comparison
# with release 1.3 has to fail.
RTL14_SELFTEST                 = $(RTL14)/cmp_lane/selftest

equivalence-1.4-selftest: $(RTL14)/cmp_lane/passed
	rm -rf $(RTL14_SELFTEST)
	mkdir -p $(RTL14_SELFTEST)/in
	cp -r $(RTL14)/cmp_lane/gates/in/lib $(RTL14)/cmp_lane/gates/in/net13.v $(RTL14_SELFTEST)/in/
	scripts/tie_gate_enable $(RTL14)/cmp_lane/gates/in/net14.v $(RTL14_SELFTEST)/in/net14.v > $(RTL14_SELFTEST)/tied.txt
	@$(call timed,equivalence self-test,$(call rtl14_equivalence_fails,$(RTL14_GATES_JOB_cmp_lane),$$(realpath $(RTL14_SELFTEST)),run.log))
