# ==============================================================================
# vt_image.tcl                      Picture of a level with its SLVT cells
# ==============================================================================

set platform $::env(PLATFORM_DIR)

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

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SLVT cells
# ------------------------------------------------------------------------------
set slvt_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        lappend slvt_cells [$inst getName]
    }
}
puts "image: [llength $slvt_cells] SLVT cells"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Other cells keep their outline and SLVT logic cells are filled yellow; SLVT
# fill and decap are left out.
set die        [$block getDieArea]
set resolution [expr {[$die dy] / double($dbu) / $::env(IMAGE_HEIGHT)}]

gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false

    foreach name $slvt_cells {
        gui::highlight_inst $name 1
    }
    save_image -resolution $resolution $::env(IMAGE_FILE)
} false
