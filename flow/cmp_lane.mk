# ==============================================================================
# cmp_lane.mk                       Build rules of the lane
# ==============================================================================

include flow/stamps.mk

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------
PYTHON_EXE           ?= python3
LANE_RTL_BASE        := $(shell sed -n 's|^ *"\(rtl/[^"]*\)".*|\1|p' designs/cmp_lane.json)
LANE_RTL             ?= $(LANE_RTL_BASE)
LANE_STAMPS           = $(LANE)/stamps
LANE_FLOW_SDC        ?= constraints/cmp_lane_flow.sdc
LANE_VIEWS_SDC       ?= constraints/cmp_lane_views.sdc
LANE_SDC             ?= constraints/cmp_lane_flow.sdc constraints/cmp_lane_ports.sdc
LANE_VIEW_SDC         = $(LANE_VIEWS_SDC) $(LANE_SDC)
LANE_ROUTED_STAGE    ?= 12_detail_route
LANE_ROUTED           = $(LANE)/$(LANE_ROUTED_STAGE).odb
LANE_CELL_LEFS        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(GRADE_CELL_LEFS)
LANE_CELL_GDS         = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                        $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(GRADE_CELL_GDS)
LANE_SWAPPED         ?= 6_scan_swap
LANE_LP_SETTINGS     ?=
LANE_PLACE_SCRIPT    ?= flow/global_place.tcl
LANE_STITCH_SCRIPT   ?= flow/scan_stitch.tcl
LANE_CTS_SCRIPT      ?= flow/cts.tcl
LANE_VIEWS            = $(LANE)/views/cmp_lane.lef $(LANE)/views/cmp_lane_slow.lib \
                        $(LANE)/views/cmp_lane_typical.lib $(LANE)/views/cmp_lane_fast.lib

synth-lane: $(LANE)/cmp_lane.v
place-lane: $(LANE)/9_detail_place.odb $(PICTURES)/cmp_lane_placed.png
route-lane: $(LANE)/12_detail_route.odb
final-lane: $(LANE)/final.def $(LANE)/final.gds $(PICTURES)/cmp_lane_routed.png
views-lane: $(LANE_VIEWS)
lane: final-lane views-lane

.PHONY: synth-lane place-lane route-lane final-lane views-lane lane

# Every setting but the folders and sources holds for the lane's ECO too.
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export DESIGN_NAME          = cmp_lane
$(LANE)/%             : export RESULTS_DIR          = $(LANE)
$(LANE)/%             : export REPORTS_DIR          = $(LANE)/reports
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export SDC_FILE             = $(LANE_FLOW_SDC)
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export VIEW_SDC_FILE        = $(LANE_VIEWS_SDC)
$(LANE)/%             : export VERILOG_FILES        = $(LANE_RTL)
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export BLACK_BOXES          =
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export MACRO_LEFS           = $(SRAM_LEFS)
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export MACRO_LIBS_SLOW      = $(SRAM_LIBS)
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export MACRO_LIBS_FAST      = $(SRAM_LIBS)
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export MACRO_LIBS_TYPICAL   = $(SRAM_LIBS)
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export FLOW_CORNERS         = slow fast
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export ROUTING_LAYERS       = M2-M6
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export CLOCK_ROUTING_LAYERS = M4-M6
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export ROUTING_ADJUSTMENT   = 0.25
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export PLACE_DENSITY        = 0.55
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export SCAN_CHAINS          = 0 1 2 3
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export SCAN_EXCLUDE         =
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export PORT_BUFFER          = BUFx4_ASAP7_75t_R
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export SYNTH_HIERARCHICAL   = 0
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export SYNTH_VTS            = $(LANE_SYNTH_VTS)
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export SYNTH_FLOP_VTS       = $(LANE_SYNTH_FLOP_VTS)
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export FLOW_VTS             = $(GRADE_VTS)
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export LANE_GRID            = $(LANE_GRID_SETTINGS)
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export CTS_BUFFERS          = BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export CTS_ROOT_BUFFER      = BUFx24_ASAP7_75t_R
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export CTS_MAX_SKEW         = 40
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export CLOCK_LATENCY_BUDGET = 200
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export CLOCK_SKEW_BUDGET    = 40
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export CTS_HUNG_PINS        = fakeram_256x64/clk fakeregfile_128x64/rclk fakeregfile_128x64/wclk
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export SETUP_MARGIN         = 10
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export HOLD_MARGIN          = 15
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export ANTENNA_DIODE        =
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export ANTENNA_MARGIN       = 10
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export VIEW_SUPPLY_LAYERS   = M6
$(LANE)/%             : export FILL_SOURCE          = $(LANE_ROUTED_STAGE)
$(LANE)/%             : export CLOSURE_HOLD_MARGIN  = 5
$(LANE)/% $(LANE_ECO)/% $(LANE_SPARE)/%: export FILL_CELLS           = $(foreach vt,R L $(GRADE_FILL_VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                                           DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                                           DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# Each stage depends on the stamp of its inputs and settings (flow/stamps.mk),
# so that it is redone when their content changes, not their dates.
# $(call lane_stamp,STAGE,INPUTS,SETTINGS)
lane_stamp            = $(call stage_stamp,$(LANE_STAMPS)/$(1),$(2),$(3))

LANE_LAYOUT_INPUTS    = flow/setup.tcl $(LANE_SDC)
LANE_LAYOUT_SETTINGS  = DESIGN_NAME SDC_FILE MACRO_LEFS MACRO_LIBS_SLOW MACRO_LIBS_FAST FLOW_CORNERS \
                        CLOCK_LATENCY_BUDGET CLOCK_SKEW_BUDGET FLOW_VTS
LANE_ROUTE_SETTINGS   = $(LANE_LAYOUT_SETTINGS) ROUTING_LAYERS CLOCK_ROUTING_LAYERS ROUTING_ADJUSTMENT \
                        SETUP_MARGIN HOLD_MARGIN ANTENNA_DIODE ANTENNA_MARGIN

$(eval $(call lane_stamp,synth,$(LANE_RTL) tools/synth.tcl $(LANE_SDC),VERILOG_FILES MACRO_LIBS_SLOW SYNTH_HIERARCHICAL SYNTH_VTS SYNTH_FLOP_VTS))
$(eval $(call lane_stamp,1_floorplan,$(LANE)/cmp_lane.v $(LANE_LAYOUT_INPUTS) flow/cmp_lane/floorplan.tcl,$(LANE_LAYOUT_SETTINGS)))
$(eval $(call lane_stamp,2_macros,$(LANE)/1_floorplan.odb $(LANE_LAYOUT_INPUTS) flow/cmp_lane/macros.tcl,$(LANE_LAYOUT_SETTINGS)))
$(eval $(call lane_stamp,3_pins,$(LANE)/2_macros.odb $(LANE_LAYOUT_INPUTS) flow/cmp_lane/pins.tcl,$(LANE_LAYOUT_SETTINGS)))
$(eval $(call lane_stamp,4_taps,$(LANE)/3_pins.odb $(LANE_LAYOUT_INPUTS) flow/taps.tcl,$(LANE_LAYOUT_SETTINGS)))
$(eval $(call lane_stamp,5_pdn,$(LANE)/4_taps.odb $(LANE_LAYOUT_INPUTS) flow/cmp_lane/pdn.tcl,$(LANE_LAYOUT_SETTINGS) LANE_GRID))
$(eval $(call lane_stamp,6_scan_swap,$(LANE)/5_pdn.odb $(LANE_LAYOUT_INPUTS) flow/scan_swap.tcl,$(LANE_LAYOUT_SETTINGS) SCAN_EXCLUDE))
$(eval $(call lane_stamp,7_global_place,$(LANE)/$(LANE_SWAPPED).odb $(LANE_LAYOUT_INPUTS) $(LANE_PLACE_SCRIPT),$(LANE_LAYOUT_SETTINGS) ROUTING_LAYERS PLACE_DENSITY))
$(eval $(call lane_stamp,8_scan_stitch,$(LANE)/7_global_place.odb $(LANE_LAYOUT_INPUTS) $(LANE_STITCH_SCRIPT),$(LANE_LAYOUT_SETTINGS) SCAN_CHAINS))
$(eval $(call lane_stamp,9_detail_place,$(LANE)/8_scan_stitch.odb $(LANE_LAYOUT_INPUTS) flow/detail_place.tcl,$(LANE_LAYOUT_SETTINGS) ROUTING_LAYERS PORT_BUFFER))
$(eval $(call lane_stamp,10_cts,$(LANE)/9_detail_place.odb $(LANE_LAYOUT_INPUTS) $(LANE_CTS_SCRIPT),$(LANE_ROUTE_SETTINGS) CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_HUNG_PINS $(LANE_LP_SETTINGS)))
$(eval $(call lane_stamp,11_global_route,$(LANE)/10_cts.odb $(LANE_LAYOUT_INPUTS) flow/global_route.tcl,$(LANE_ROUTE_SETTINGS)))
$(eval $(call lane_stamp,12_detail_route,$(LANE)/11_global_route.odb $(LANE_LAYOUT_INPUTS) flow/detail_route.tcl,$(LANE_ROUTE_SETTINGS)))
$(eval $(call lane_stamp,12_closure,$(LANE)/12_detail_route.odb $(LANE_LAYOUT_INPUTS) flow/closure.tcl,$(LANE_ROUTE_SETTINGS) CLOSURE_HOLD_MARGIN))
$(eval $(call lane_stamp,13_fill,$(LANE_ROUTED) $(LANE_LAYOUT_INPUTS) flow/fill.tcl,$(LANE_LAYOUT_SETTINGS) FILL_CELLS FILL_SOURCE))
$(eval $(call lane_stamp,14_final,$(LANE)/13_fill.odb $(LANE_LAYOUT_INPUTS) flow/final.tcl,$(LANE_ROUTE_SETTINGS)))
$(eval $(call lane_stamp,gds,$(LANE)/final.def flow/gds_merge.py,MACRO_LEFS))
$(eval $(call lane_stamp,views_slow,$(LANE)/14_final.odb $(LANE_LAYOUT_INPUTS) flow/views.tcl $(LANE_VIEW_SDC),$(LANE_LAYOUT_SETTINGS) VIEW_SUPPLY_LAYERS))
$(eval $(call lane_stamp,views_typical,$(LANE)/14_final.odb $(LANE_LAYOUT_INPUTS) flow/views.tcl $(LANE_VIEW_SDC),$(LANE_LAYOUT_SETTINGS)))
$(eval $(call lane_stamp,views_fast,$(LANE)/14_final.odb $(LANE_LAYOUT_INPUTS) flow/views.tcl $(LANE_VIEW_SDC),$(LANE_LAYOUT_SETTINGS)))
$(eval $(call lane_stamp,placed_image,$(LANE)/9_detail_place.def flow/image.tcl,MACRO_LEFS))
$(eval $(call lane_stamp,routed_image,$(LANE)/final.def flow/image.tcl,MACRO_LEFS))

# ------------------------------------------------------------------------------
# Synthesis and placement
# ------------------------------------------------------------------------------
$(LANE)/cmp_lane.v: $(LANE_STAMPS)/synth
	mkdir -p $(LANE)/reports $(LANE)/logs
	$(call synthesize,$(LANE)/logs/0_synth.log)

$(LANE)/1_floorplan.odb: $(LANE_STAMPS)/1_floorplan
	$(call layout_stage,flow/cmp_lane/floorplan.tcl,$(LANE)/logs/1_floorplan.log)
$(LANE)/2_macros.odb: $(LANE_STAMPS)/2_macros
	$(call layout_stage,flow/cmp_lane/macros.tcl,$(LANE)/logs/2_macros.log)
$(LANE)/3_pins.odb: $(LANE_STAMPS)/3_pins
	$(call layout_stage,flow/cmp_lane/pins.tcl,$(LANE)/logs/3_pins.log)
$(LANE)/4_taps.odb: $(LANE_STAMPS)/4_taps
	$(call layout_stage,flow/taps.tcl,$(LANE)/logs/4_taps.log)
$(LANE)/5_pdn.odb: $(LANE_STAMPS)/5_pdn
	$(call layout_stage,flow/cmp_lane/pdn.tcl,$(LANE)/logs/5_pdn.log)
$(LANE)/6_scan_swap.odb: $(LANE_STAMPS)/6_scan_swap
	$(call layout_stage,flow/scan_swap.tcl,$(LANE)/logs/6_scan_swap.log)
$(LANE)/7_global_place.odb: $(LANE_STAMPS)/7_global_place
	$(call layout_stage,$(LANE_PLACE_SCRIPT),$(LANE)/logs/7_global_place.log)
$(LANE)/8_scan_stitch.odb: $(LANE_STAMPS)/8_scan_stitch
	$(call layout_stage,$(LANE_STITCH_SCRIPT),$(LANE)/logs/8_scan_stitch.log)
$(LANE)/9_detail_place.odb $(LANE)/9_detail_place.def &: $(LANE_STAMPS)/9_detail_place
	$(call layout_stage,flow/detail_place.tcl,$(LANE)/logs/9_detail_place.log)

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------
$(LANE)/10_cts.odb: $(LANE_STAMPS)/10_cts
	$(call layout_stage,$(LANE_CTS_SCRIPT),$(LANE)/logs/10_cts.log)
$(LANE)/11_global_route.odb: $(LANE_STAMPS)/11_global_route
	$(call layout_stage,flow/global_route.tcl,$(LANE)/logs/11_global_route.log)
$(LANE)/12_detail_route.odb: $(LANE_STAMPS)/12_detail_route
	$(call layout_stage,flow/detail_route.tcl,$(LANE)/logs/12_detail_route.log)
$(LANE)/12_closure.odb: $(LANE_STAMPS)/12_closure
	$(call layout_stage,flow/closure.tcl,$(LANE)/logs/12_closure.log)
$(LANE)/13_fill.odb: $(LANE_STAMPS)/13_fill
	$(call layout_stage,flow/fill.tcl,$(LANE)/logs/13_fill.log)

# ------------------------------------------------------------------------------
# Final database and layout
# ------------------------------------------------------------------------------
$(LANE)/14_final.odb $(LANE)/final.def $(LANE)/final.v &: $(LANE_STAMPS)/14_final
	$(call layout_stage,flow/final.tcl,$(LANE)/logs/14_final.log)

# The memories have no layout of their own and stay empty cells in the GDS.
$(LANE)/final.gds: $(LANE_STAMPS)/gds
	GDS_DEF=$(LANE)/final.def GDS_OUT=$@ GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	GDS_LEFS="$(LANE_CELL_LEFS) $(SRAM_LEFS)" GDS_FILES="$(LANE_CELL_GDS)" GDS_ALLOW_EMPTY='fake.*' \
	  $(PYTHON_EXE) flow/gds_merge.py > $(LANE)/logs/15_gds.log 2>&1 \
	  || (tail -n 40 $(LANE)/logs/15_gds.log; false)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
$(PICTURES)/cmp_lane_placed.png: $(LANE_STAMPS)/placed_image
	mkdir -p $(PICTURES)
	DESIGN_NAME=cmp_lane RESULTS_DIR=$(LANE) MACRO_LEFS="$(SRAM_LEFS)" IMAGE_FILE=$@ \
	IMAGE_DEF=$(LANE)/9_detail_place.def \
	  $(call layout_image,flow/image.tcl,$(LANE)/logs/placed_image.log)
$(PICTURES)/cmp_lane_routed.png: $(LANE_STAMPS)/routed_image
	mkdir -p $(PICTURES)
	DESIGN_NAME=cmp_lane RESULTS_DIR=$(LANE) MACRO_LEFS="$(SRAM_LEFS)" IMAGE_FILE=$@ \
	IMAGE_DEF=$(LANE)/final.def IMAGE_LAYERS="M1 M2 M3 M4 M5 M6" IMAGE_NETS="Signal Clock Power Ground" \
	  $(call layout_image,flow/image.tcl,$(LANE)/logs/routed_image.log)

# ------------------------------------------------------------------------------
# Views for the top
# ------------------------------------------------------------------------------
# One corner a session: with several loaded, the fast view would take the slow
# clock-to-output.
$(LANE)/views/cmp_lane.lef $(LANE)/views/cmp_lane_slow.lib &: $(LANE_STAMPS)/views_slow
	FLOW_CORNERS=slow VIEW_STAGE=14_final \
	  $(call layout_stage,flow/views.tcl,$(LANE)/logs/views_slow.log)
$(LANE)/views/cmp_lane_typical.lib: $(LANE_STAMPS)/views_typical
	FLOW_CORNERS=typical VIEW_STAGE=14_final \
	  $(call layout_stage,flow/views.tcl,$(LANE)/logs/views_typical.log)
$(LANE)/views/cmp_lane_fast.lib: $(LANE_STAMPS)/views_fast
	FLOW_CORNERS=fast VIEW_STAGE=14_final \
	  $(call layout_stage,flow/views.tcl,$(LANE)/logs/views_fast.log)
