# ==============================================================================
# image.tcl                         Picture of a level with its clock gates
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
# Clock gates, their memory buffers and the spares
# ------------------------------------------------------------------------------
set gates   {}
set drivers {}
set spares  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $name
    } elseif {[string match clock_macro_* $name]} {
        lappend drivers $name
    } elseif {[string match spare_* $name]} {
        lappend spares $name
    }
}
puts "image: [llength $gates] clock gates, [llength $drivers] memory clock buffers, [llength $spares] spare cells"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Clock gates are filled in the first highlight colour, the buffers that
# drive the memory clock pins in the second and the spares in the third.
set die        [$block getDieArea]
set resolution [expr {[$die dy] / double($dbu) / $::env(IMAGE_HEIGHT)}]

gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false

    foreach name $gates {
        gui::highlight_inst $name 0
    }
    foreach name $drivers {
        gui::highlight_inst $name 1
    }
    foreach name $spares {
        gui::highlight_inst $name 2
    }
    save_image -resolution $resolution $::env(IMAGE_FILE)
} false
