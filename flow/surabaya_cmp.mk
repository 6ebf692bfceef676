# ==============================================================================
# surabaya_cmp.mk                   Build rules of the top
# ==============================================================================

include flow/stamps.mk

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
PYTHON_EXE           ?= python3
TOP_STAMPS            = $(TOP)/stamps
TOP_RTL              ?= $(RTL)
TOP_FLOW_SDC         ?= constraints/surabaya_cmp_flow.sdc
TOP_SDC              ?= constraints/surabaya_cmp_flow.sdc constraints/surabaya_cmp_func.sdc \
                        constraints/surabaya_cmp_ports.sdc
TOP_ROUTED_STAGE     ?= 12_detail_route
TOP_ROUTED            = $(TOP)/$(TOP_ROUTED_STAGE).odb
PLL_VIEWS            ?= views/cmp_pll
LANE_CONFIG          ?= cmp_lane
PLL_POWER            ?= 3.0
TOP_MACRO_LEFS        = views/cmp_pll.lef $(LANE)/views/cmp_lane.lef
TOP_MACRO_LIBS        = $(PLL_VIEWS)_ss.lib $(PLL_VIEWS)_ff.lib \
                        $(LANE)/views/cmp_lane_slow.lib $(LANE)/views/cmp_lane_fast.lib
TOP_CELL_LEFS         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(GRADE_CELL_LEFS)
TOP_CELL_GDS          = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                        $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(GRADE_CELL_GDS)
TOP_SWAPPED          ?= 6_scan_swap
TOP_PLACE_SCRIPT     ?= flow/global_place.tcl
TOP_STITCH_SCRIPT    ?= flow/scan_stitch.tcl
TOP_CTS_SCRIPT       ?= flow/surabaya_cmp/cts.tcl
TOP_CLOSURE_SCRIPT   ?= flow/closure.tcl
TOP_LP_SETTINGS      ?=
LANE_VIEWS           ?= $(LANE)/views/cmp_lane.lef $(LANE)/views/cmp_lane_slow.lib \
                        $(LANE)/views/cmp_lane_typical.lib $(LANE)/views/cmp_lane_fast.lib

synth-top: $(TOP)/surabaya_cmp.v
place-top: $(TOP)/9_detail_place.odb $(PICTURES)/surabaya_cmp_placed.png
route-top: $(TOP)/12_detail_route.odb
final-top: $(TOP)/final.def $(TOP)/final.gds $(TOP)/reports/final_ir.txt $(TOP)/reports/final_levels.txt \
           $(PICTURES)/surabaya_cmp_routed.png
top: final-top

.PHONY: synth-top place-top route-top final-top top

$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export DESIGN_NAME          = surabaya_cmp
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export RESULTS_DIR          = $(TOP)
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export REPORTS_DIR          = $(TOP)/reports
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export SDC_FILE             = $(TOP_FLOW_SDC)
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export VERILOG_FILES        = $(TOP_RTL)
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export BLACK_BOXES          = cmp_lane cmp_pll
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export MACRO_LEFS           = $(TOP_MACRO_LEFS)
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export MACRO_LIBS_SLOW      = $(PLL_VIEWS)_ss.lib $(LANE)/views/cmp_lane_slow.lib
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export MACRO_LIBS_FAST      = $(PLL_VIEWS)_ff.lib $(LANE)/views/cmp_lane_fast.lib
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export MACRO_LIBS_TYPICAL   = $(PLL_VIEWS)_tt.lib $(LANE)/views/cmp_lane_typical.lib
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export FLOW_CORNERS         = slow fast
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export ROUTING_LAYERS       = M2-M7
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export CLOCK_ROUTING_LAYERS = M4-M7
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export ROUTING_ADJUSTMENT   = 0.25
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export PLACE_DENSITY        = 0.50
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export SCAN_CHAINS          = 16 17 18 19
# The clock controller runs on ref_clk and clk_out in functional mode, so its
# flops stay off the chains, which run on the core clock.
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export SCAN_EXCLUDE         = u_clock_control.*
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export SYNTH_HIERARCHICAL   = 1
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export SYNTH_VTS            = $(TOP_SYNTH_VTS)
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export SYNTH_FLOP_VTS       = $(TOP_SYNTH_FLOP_VTS)
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export FLOW_VTS             = $(GRADE_VTS)
# The lanes' clock pins are hung on the core tree by its own stage script.
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export CTS_BUFFERS          = BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export CTS_ROOT_BUFFER      = BUFx24_ASAP7_75t_R
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export CTS_MAX_SKEW         = 30
# Lane feeds: the buffer beside the test mux, then the one halfway to the lane
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export CTS_LANE_BUFFERS     = BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export SETUP_MARGIN         = 10
# The AXI ports take a hold margin of their own in the flow's constraints.
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export HOLD_MARGIN          = 15
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export ANTENNA_DIODE        =
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export ANTENNA_MARGIN       = 10
# The lanes' views carry no power: the drop analysis takes the lane's own
# sign-off figure, or the planned one before there is any.
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export LANE_POWER_MW        = 25
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export LANE_SIGNOFF_REPORT  = $(BUILD)/signoff/$(LANE_CONFIG)/report.json
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export PLL_POWER_MW         = $(PLL_POWER)
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export FILL_SOURCE          = $(TOP_ROUTED_STAGE)
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export CLOSURE_HOLD_MARGIN  = 5
$(TOP)/% $(TOP_SPARE)/% $(TOP_METAL)/%: export FILL_CELLS           = $(foreach vt,R L $(GRADE_FILL_VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                                          DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                                          DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# Every layout stage reads the constraints and the macros' timing views.
TOP_SESSION           = flow/setup.tcl $(TOP_SDC) $(TOP_MACRO_LIBS)
TOP_LAYOUT_SETTINGS   = DESIGN_NAME SDC_FILE MACRO_LEFS MACRO_LIBS_SLOW MACRO_LIBS_FAST FLOW_CORNERS FLOW_VTS
TOP_ROUTE_SETTINGS    = $(TOP_LAYOUT_SETTINGS) ROUTING_LAYERS CLOCK_ROUTING_LAYERS ROUTING_ADJUSTMENT \
                        SETUP_MARGIN HOLD_MARGIN ANTENNA_DIODE ANTENNA_MARGIN

# $(call top_stamp,STAGE,INPUTS,SETTINGS)
top_stamp             = $(call stage_stamp,$(TOP_STAMPS)/$(1),$(2),$(3))

$(eval $(call top_stamp,synth,$(TOP_RTL) $(LANE_VIEWS) tools/synth.tcl $(PLL_VIEWS)_ss.lib $(TOP_SDC),VERILOG_FILES BLACK_BOXES SDC_FILE MACRO_LIBS_SLOW SYNTH_HIERARCHICAL SYNTH_VTS SYNTH_FLOP_VTS))
$(eval $(call top_stamp,1_floorplan,$(TOP)/surabaya_cmp.v $(TOP_SESSION) $(TOP_MACRO_LEFS) flow/surabaya_cmp/floorplan.tcl,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call top_stamp,2_macros,$(TOP)/1_floorplan.odb $(TOP_SESSION) flow/surabaya_cmp/macros.tcl,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call top_stamp,3_pins,$(TOP)/2_macros.odb $(TOP_SESSION) flow/surabaya_cmp/pins.tcl,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call top_stamp,4_taps,$(TOP)/3_pins.odb $(TOP_SESSION) flow/taps.tcl,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call top_stamp,5_pdn,$(TOP)/4_taps.odb $(TOP_SESSION) flow/surabaya_cmp/pdn.tcl,$(TOP_LAYOUT_SETTINGS)))
$(eval $(call top_stamp,6_scan_swap,$(TOP)/5_pdn.odb $(TOP_SESSION) flow/scan_swap.tcl,$(TOP_LAYOUT_SETTINGS) SCAN_EXCLUDE))
$(eval $(call top_stamp,7_global_place,$(TOP)/$(TOP_SWAPPED).odb $(TOP_SESSION) $(TOP_PLACE_SCRIPT),$(TOP_LAYOUT_SETTINGS) ROUTING_LAYERS PLACE_DENSITY))
$(eval $(call top_stamp,8_scan_stitch,$(TOP)/7_global_place.odb $(TOP_SESSION) $(TOP_STITCH_SCRIPT),$(TOP_LAYOUT_SETTINGS) SCAN_CHAINS))
$(eval $(call top_stamp,9_detail_place,$(TOP)/8_scan_stitch.odb $(TOP_SESSION) flow/detail_place.tcl,$(TOP_LAYOUT_SETTINGS) ROUTING_LAYERS))
$(eval $(call top_stamp,10_cts,$(TOP)/9_detail_place.odb $(TOP_SESSION) $(TOP_CTS_SCRIPT),$(TOP_ROUTE_SETTINGS) CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_LANE_BUFFERS))
$(eval $(call top_stamp,11_global_route,$(TOP)/10_cts.odb $(TOP_SESSION) flow/global_route.tcl,$(TOP_ROUTE_SETTINGS)))
$(eval $(call top_stamp,12_detail_route,$(TOP)/11_global_route.odb $(TOP_SESSION) flow/detail_route.tcl,$(TOP_ROUTE_SETTINGS)))
$(eval $(call top_stamp,12_closure,$(TOP)/12_detail_route.odb $(TOP_SESSION) $(TOP_CLOSURE_SCRIPT),$(TOP_ROUTE_SETTINGS) CLOSURE_HOLD_MARGIN $(TOP_LP_SETTINGS)))
$(eval $(call top_stamp,13_fill,$(TOP_ROUTED) $(TOP_SESSION) flow/fill.tcl,$(TOP_LAYOUT_SETTINGS) FILL_CELLS FILL_SOURCE))
$(eval $(call top_stamp,14_final,$(TOP)/13_fill.odb $(TOP_SESSION) flow/final.tcl,$(TOP_ROUTE_SETTINGS)))
$(eval $(call top_stamp,power,$(TOP)/14_final.odb $(TOP)/bumps.csv $(TOP)/sources.csv $(TOP_SESSION) $(PLL_VIEWS)_tt.lib $(LANE)/views/cmp_lane_typical.lib flow/surabaya_cmp/power.tcl $(wildcard $(BUILD)/signoff/$(LANE_CONFIG)/report.json),$(TOP_LAYOUT_SETTINGS) MACRO_LIBS_TYPICAL LANE_POWER_MW LANE_SIGNOFF_REPORT PLL_POWER_MW))
$(eval $(call top_stamp,levels,$(TOP)/14_final.odb $(TOP_SESSION) $(LANE)/views/cmp_lane_typical.lib flow/surabaya_cmp/levels.tcl,$(TOP_ROUTE_SETTINGS)))
$(eval $(call top_stamp,gds,$(TOP)/final.def $(LANE)/final.gds flow/gds_merge.py,MACRO_LEFS))
$(eval $(call top_stamp,placed_image,$(TOP)/9_detail_place.def flow/image.tcl,MACRO_LEFS))
$(eval $(call top_stamp,routed_image,$(TOP)/final.def flow/image.tcl,MACRO_LEFS))

# ------------------------------------------------------------------------------
# Synthesis and placement
# ------------------------------------------------------------------------------
$(TOP)/surabaya_cmp.v: $(TOP_STAMPS)/synth
	mkdir -p $(TOP)/reports $(TOP)/logs
	$(call synthesize,$(TOP)/logs/0_synth.log)

$(TOP)/1_floorplan.odb: $(TOP_STAMPS)/1_floorplan
	$(call layout_stage,flow/surabaya_cmp/floorplan.tcl,$(TOP)/logs/1_floorplan.log)
$(TOP)/2_macros.odb: $(TOP_STAMPS)/2_macros
	$(call layout_stage,flow/surabaya_cmp/macros.tcl,$(TOP)/logs/2_macros.log)
$(TOP)/3_pins.odb: $(TOP_STAMPS)/3_pins
	$(call layout_stage,flow/surabaya_cmp/pins.tcl,$(TOP)/logs/3_pins.log)
$(TOP)/4_taps.odb: $(TOP_STAMPS)/4_taps
	$(call layout_stage,flow/taps.tcl,$(TOP)/logs/4_taps.log)
$(TOP)/5_pdn.odb $(TOP)/bumps.csv $(TOP)/sources.csv $(TOP)/surabaya_cmp_sources.toml &: $(TOP_STAMPS)/5_pdn
	$(call layout_stage,flow/surabaya_cmp/pdn.tcl,$(TOP)/logs/5_pdn.log)
$(TOP)/6_scan_swap.odb: $(TOP_STAMPS)/6_scan_swap
	$(call layout_stage,flow/scan_swap.tcl,$(TOP)/logs/6_scan_swap.log)
$(TOP)/7_global_place.odb: $(TOP_STAMPS)/7_global_place
	$(call layout_stage,$(TOP_PLACE_SCRIPT),$(TOP)/logs/7_global_place.log)
$(TOP)/8_scan_stitch.odb: $(TOP_STAMPS)/8_scan_stitch
	$(call layout_stage,$(TOP_STITCH_SCRIPT),$(TOP)/logs/8_scan_stitch.log)
$(TOP)/9_detail_place.odb $(TOP)/9_detail_place.def &: $(TOP_STAMPS)/9_detail_place
	$(call layout_stage,flow/detail_place.tcl,$(TOP)/logs/9_detail_place.log)

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------
$(TOP)/10_cts.odb: $(TOP_STAMPS)/10_cts
	$(call layout_stage,$(TOP_CTS_SCRIPT),$(TOP)/logs/10_cts.log)
$(TOP)/11_global_route.odb: $(TOP_STAMPS)/11_global_route
	$(call layout_stage,flow/global_route.tcl,$(TOP)/logs/11_global_route.log)
$(TOP)/12_detail_route.odb: $(TOP_STAMPS)/12_detail_route
	$(call layout_stage,flow/detail_route.tcl,$(TOP)/logs/12_detail_route.log)
$(TOP)/12_closure.odb: $(TOP_STAMPS)/12_closure
	$(call layout_stage,$(TOP_CLOSURE_SCRIPT),$(TOP)/logs/12_closure.log)
$(TOP)/13_fill.odb: $(TOP_STAMPS)/13_fill
	$(call layout_stage,flow/fill.tcl,$(TOP)/logs/13_fill.log)

# ------------------------------------------------------------------------------
# Final database, checks and layout
# ------------------------------------------------------------------------------
$(TOP)/14_final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP_STAMPS)/14_final
	$(call layout_stage,flow/final.tcl,$(TOP)/logs/14_final.log)
# Drop is judged at the typical corner, as in sign-off.
$(TOP)/reports/final_ir.txt: $(TOP_STAMPS)/power
	FLOW_CORNERS=typical $(call layout_stage,flow/surabaya_cmp/power.tcl,$(TOP)/logs/14_power.log)
$(TOP)/reports/final_levels.txt: $(TOP_STAMPS)/levels
	$(call layout_stage,flow/surabaya_cmp/levels.tcl,$(TOP)/logs/14_levels.log)

# The lanes' GDS comes in whole, with their memories as empty cells. The PLL
# has no layout either and stays an empty cell, as its abstract is all that
# the top needs.
$(TOP)/final.gds: $(TOP_STAMPS)/gds
	GDS_DEF=$(TOP)/final.def GDS_OUT=$@ GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	GDS_LEFS="$(TOP_CELL_LEFS) $(TOP_MACRO_LEFS)" GDS_FILES="$(TOP_CELL_GDS) $(LANE)/final.gds" \
	GDS_ALLOW_EMPTY='cmp_pll|fake.*' \
	  $(PYTHON_EXE) flow/gds_merge.py > $(TOP)/logs/15_gds.log 2>&1 \
	  || (tail -n 40 $(TOP)/logs/15_gds.log; false)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
$(PICTURES)/surabaya_cmp_placed.png: $(TOP_STAMPS)/placed_image
	mkdir -p $(PICTURES)
	DESIGN_NAME=surabaya_cmp RESULTS_DIR=$(TOP) MACRO_LEFS="$(TOP_MACRO_LEFS)" IMAGE_FILE=$@ \
	IMAGE_DEF=$(TOP)/9_detail_place.def \
	  $(call layout_image,flow/image.tcl,$(TOP)/logs/placed_image.log)
$(PICTURES)/surabaya_cmp_routed.png: $(TOP_STAMPS)/routed_image
	mkdir -p $(PICTURES)
	DESIGN_NAME=surabaya_cmp RESULTS_DIR=$(TOP) MACRO_LEFS="$(TOP_MACRO_LEFS)" IMAGE_FILE=$@ \
	IMAGE_DEF=$(TOP)/final.def IMAGE_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8 M9" \
	IMAGE_NETS="Signal Clock Power Ground" \
	  $(call layout_image,flow/image.tcl,$(TOP)/logs/routed_image.log)
