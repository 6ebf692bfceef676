# ==============================================================================
# image.tcl                         Picture of a placed or routed layout
# ==============================================================================

set platform $::env(PLATFORM_DIR)

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# IMAGE_DEF, IMAGE_LAYERS and IMAGE_NETS choose the layout and what is shown.
set defaults [dict create IMAGE_DEF    $::env(RESULTS_DIR)/9_detail_place.def \
                          IMAGE_LAYERS {M1 M5 M6} \
                          IMAGE_NETS   {Power Ground}]
dict for {name value} $defaults {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        set ::env($name) $value
    }
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach abstract $::env(MACRO_LEFS) {
    read_lef $abstract
}
read_def $::env(IMAGE_DEF)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
gui::set_display_controls "Layers/*" visible false
foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible false
foreach kind $::env(IMAGE_NETS) {
    gui::set_display_controls "Nets/$kind" visible true
}

# About 1600 pixels along the longer side
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / 1600.0}] $::env(IMAGE_FILE)
