# ==============================================================================
# image.tcl                         Picture of the lane with its ECO cells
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
# ECO cells
# ------------------------------------------------------------------------------
# The stage's list names the cells as the router stores them; the DEF reader
# escapes brackets, so both spellings are looked up.
set eco_cells {}
set file [open $::env(ECO_CELLS)]
foreach line [split [read $file] "\n"] {
    if {[scan $line "%s" name] != 1} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "image: no ECO cell $name in the layout"
    }
    lappend eco_cells [$inst getName]
}
close $file
puts "image: [llength $eco_cells] ECO cells"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Base cells keep their outline and ECO cells are filled yellow.
set die        [$block getDieArea]
set resolution [expr {[$die dy] / double($dbu) / $::env(IMAGE_HEIGHT)}]

gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false

    foreach name $eco_cells {
        gui::highlight_inst $name 1
    }
    save_image -resolution $resolution $::env(IMAGE_FILE)
} false
