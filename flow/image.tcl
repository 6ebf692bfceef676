# ==============================================================================
# image.tcl                         Picture of a placed layout
# ==============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach abstract $::env(MACRO_LEFS) {
    read_lef $abstract
}
read_def $::env(RESULTS_DIR)/9_detail_place.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
# About 1600 pixels along the longer side
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / 1600.0}] $::env(IMAGE_FILE)
