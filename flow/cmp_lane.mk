# ==============================================================================
# cmp_lane.mk                       Build rules of the lane
# ==============================================================================

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------
synth-lane: $(LANE)/cmp_lane.v
place-lane: $(LANE)/9_detail_place.odb $(BUILD)/flow/cmp_lane_placed.png

$(LANE)/%: export DESIGN_NAME        = cmp_lane
$(LANE)/%: export RESULTS_DIR        = $(LANE)
$(LANE)/%: export REPORTS_DIR        = $(LANE)/reports
$(LANE)/%: export SDC_FILE           = constraints/cmp_lane_func.sdc
$(LANE)/%: export VERILOG_FILES      = $(RTL)
$(LANE)/%: export BLACK_BOXES        =
$(LANE)/%: export MACRO_LEFS         = $(SRAM_LEFS)
$(LANE)/%: export MACRO_LIBS_SLOW    = $(SRAM_LIBS)
$(LANE)/%: export MACRO_LIBS_FAST    = $(SRAM_LIBS)
$(LANE)/%: export MACRO_LIBS_TYPICAL = $(SRAM_LIBS)
$(LANE)/%: export FLOW_CORNERS       = slow fast
$(LANE)/%: export ROUTING_LAYERS     = M2-M6
$(LANE)/%: export PLACE_DENSITY      = 0.55
$(LANE)/%: export SCAN_CHAINS        = 0 1 2 3
$(LANE)/%: export SCAN_EXCLUDE       =
$(LANE)/%: export SYNTH_HIERARCHICAL = 0

$(LANE)/cmp_lane.v: $(RTL) tools/synth.tcl constraints/cmp_lane_func.sdc constraints/cmp_lane_ports.sdc
	mkdir -p $(LANE)/reports $(LANE)/logs
	$(call synthesize,$(LANE)/logs/0_synth.log)

$(LANE)/1_floorplan.odb: $(LANE)/cmp_lane.v flow/setup.tcl flow/cmp_lane/floorplan.tcl
	$(call layout_stage,flow/cmp_lane/floorplan.tcl,$(LANE)/logs/1_floorplan.log)
$(LANE)/2_macros.odb: $(LANE)/1_floorplan.odb flow/cmp_lane/macros.tcl
	$(call layout_stage,flow/cmp_lane/macros.tcl,$(LANE)/logs/2_macros.log)
$(LANE)/3_pins.odb: $(LANE)/2_macros.odb flow/cmp_lane/pins.tcl
	$(call layout_stage,flow/cmp_lane/pins.tcl,$(LANE)/logs/3_pins.log)
$(LANE)/4_taps.odb: $(LANE)/3_pins.odb flow/taps.tcl
	$(call layout_stage,flow/taps.tcl,$(LANE)/logs/4_taps.log)
$(LANE)/5_pdn.odb: $(LANE)/4_taps.odb flow/cmp_lane/pdn.tcl
	$(call layout_stage,flow/cmp_lane/pdn.tcl,$(LANE)/logs/5_pdn.log)
$(LANE)/6_scan_swap.odb: $(LANE)/5_pdn.odb flow/scan_swap.tcl
	$(call layout_stage,flow/scan_swap.tcl,$(LANE)/logs/6_scan_swap.log)
$(LANE)/7_global_place.odb: $(LANE)/6_scan_swap.odb flow/global_place.tcl
	$(call layout_stage,flow/global_place.tcl,$(LANE)/logs/7_global_place.log)
$(LANE)/8_scan_stitch.odb: $(LANE)/7_global_place.odb flow/scan_stitch.tcl
	$(call layout_stage,flow/scan_stitch.tcl,$(LANE)/logs/8_scan_stitch.log)
$(LANE)/9_detail_place.odb: $(LANE)/8_scan_stitch.odb flow/detail_place.tcl
	$(call layout_stage,flow/detail_place.tcl,$(LANE)/logs/9_detail_place.log)
$(BUILD)/flow/cmp_lane_placed.png: $(LANE)/9_detail_place.odb flow/image.tcl
	mkdir -p $(BUILD)/flow
	DESIGN_NAME=cmp_lane RESULTS_DIR=$(LANE) MACRO_LEFS="$(SRAM_LEFS)" IMAGE_FILE=$@ \
	  $(call layout_image,flow/image.tcl,$(LANE)/logs/placed_image.log)

# Early views of the lane for the top, from its placed database
$(LANE)/views/cmp_lane.lef $(LANE)/views/cmp_lane_slow.lib &: $(LANE)/9_detail_place.odb flow/views.tcl
	FLOW_CORNERS=slow VIEW_STAGE=9_detail_place \
	  $(call layout_stage,flow/views.tcl,$(LANE)/logs/views_slow.log)
$(LANE)/views/cmp_lane_typical.lib: $(LANE)/9_detail_place.odb flow/views.tcl
	FLOW_CORNERS=typical VIEW_STAGE=9_detail_place \
	  $(call layout_stage,flow/views.tcl,$(LANE)/logs/views_typical.log)
$(LANE)/views/cmp_lane_fast.lib: $(LANE)/9_detail_place.odb flow/views.tcl
	FLOW_CORNERS=fast VIEW_STAGE=9_detail_place \
	  $(call layout_stage,flow/views.tcl,$(LANE)/logs/views_fast.log)
