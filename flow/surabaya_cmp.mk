# ==============================================================================
# surabaya_cmp.mk                   Build rules of the top
# ==============================================================================

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
LANE_VIEWS            = $(LANE)/views/cmp_lane.lef $(LANE)/views/cmp_lane_slow.lib \
                        $(LANE)/views/cmp_lane_typical.lib $(LANE)/views/cmp_lane_fast.lib

synth-top: $(TOP)/surabaya_cmp.v
place-top: $(TOP)/9_detail_place.odb $(BUILD)/flow/surabaya_cmp_placed.png

$(TOP)/%: export DESIGN_NAME        = surabaya_cmp
$(TOP)/%: export RESULTS_DIR        = $(TOP)
$(TOP)/%: export REPORTS_DIR        = $(TOP)/reports
$(TOP)/%: export SDC_FILE           = constraints/surabaya_cmp_func.sdc
$(TOP)/%: export VERILOG_FILES      = $(RTL)
$(TOP)/%: export BLACK_BOXES        = cmp_lane cmp_pll
$(TOP)/%: export MACRO_LEFS         = views/cmp_pll.lef $(LANE)/views/cmp_lane.lef
$(TOP)/%: export MACRO_LIBS_SLOW    = views/cmp_pll_ss.lib $(LANE)/views/cmp_lane_slow.lib
$(TOP)/%: export MACRO_LIBS_FAST    = views/cmp_pll_ff.lib $(LANE)/views/cmp_lane_fast.lib
$(TOP)/%: export MACRO_LIBS_TYPICAL = views/cmp_pll_tt.lib $(LANE)/views/cmp_lane_typical.lib
$(TOP)/%: export FLOW_CORNERS       = slow fast
$(TOP)/%: export ROUTING_LAYERS     = M2-M7
$(TOP)/%: export PLACE_DENSITY      = 0.50
$(TOP)/%: export SCAN_CHAINS        = 16 17 18 19
# The clock controller runs on ref_clk and clk_out in functional mode, so its
# flops stay off the chains, which run on the core clock.
$(TOP)/%: export SCAN_EXCLUDE       = u_clock_control.*
$(TOP)/%: export SYNTH_HIERARCHICAL = 1

$(TOP)/surabaya_cmp.v: $(RTL) $(LANE_VIEWS) tools/synth.tcl views/cmp_pll_ss.lib \
                       constraints/surabaya_cmp_func.sdc constraints/surabaya_cmp_ports.sdc
	mkdir -p $(TOP)/reports $(TOP)/logs
	$(call synthesize,$(TOP)/logs/0_synth.log)

$(TOP)/1_floorplan.odb: $(TOP)/surabaya_cmp.v flow/setup.tcl flow/surabaya_cmp/floorplan.tcl
	$(call layout_stage,flow/surabaya_cmp/floorplan.tcl,$(TOP)/logs/1_floorplan.log)
$(TOP)/2_macros.odb: $(TOP)/1_floorplan.odb flow/surabaya_cmp/macros.tcl
	$(call layout_stage,flow/surabaya_cmp/macros.tcl,$(TOP)/logs/2_macros.log)
$(TOP)/3_pins.odb: $(TOP)/2_macros.odb flow/surabaya_cmp/pins.tcl
	$(call layout_stage,flow/surabaya_cmp/pins.tcl,$(TOP)/logs/3_pins.log)
$(TOP)/4_taps.odb: $(TOP)/3_pins.odb flow/taps.tcl
	$(call layout_stage,flow/taps.tcl,$(TOP)/logs/4_taps.log)
$(TOP)/5_pdn.odb: $(TOP)/4_taps.odb flow/surabaya_cmp/pdn.tcl
	$(call layout_stage,flow/surabaya_cmp/pdn.tcl,$(TOP)/logs/5_pdn.log)
$(TOP)/6_scan_swap.odb: $(TOP)/5_pdn.odb flow/scan_swap.tcl
	$(call layout_stage,flow/scan_swap.tcl,$(TOP)/logs/6_scan_swap.log)
$(TOP)/7_global_place.odb: $(TOP)/6_scan_swap.odb flow/global_place.tcl
	$(call layout_stage,flow/global_place.tcl,$(TOP)/logs/7_global_place.log)
$(TOP)/8_scan_stitch.odb: $(TOP)/7_global_place.odb flow/scan_stitch.tcl
	$(call layout_stage,flow/scan_stitch.tcl,$(TOP)/logs/8_scan_stitch.log)
$(TOP)/9_detail_place.odb: $(TOP)/8_scan_stitch.odb flow/detail_place.tcl
	$(call layout_stage,flow/detail_place.tcl,$(TOP)/logs/9_detail_place.log)
$(BUILD)/flow/surabaya_cmp_placed.png: $(TOP)/9_detail_place.odb flow/image.tcl
	mkdir -p $(BUILD)/flow
	DESIGN_NAME=surabaya_cmp RESULTS_DIR=$(TOP) MACRO_LEFS="views/cmp_pll.lef $(LANE)/views/cmp_lane.lef" IMAGE_FILE=$@ \
	  $(call layout_image,flow/image.tcl,$(TOP)/logs/placed_image.log)
