# ==============================================================================
# units_image.tcl                   Picture of a layout coloured by unit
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
# Units
# ------------------------------------------------------------------------------
# IMAGE_UNITS pairs the instance name of each unit with a colour, in the
# order that settles ties. The colours are those of the highlight groups.
set groups [dict create green 0 yellow 1 cyan 2 magenta 3 red 4 dark_green 5 \
                        purple 6 blue 7 orange 8 chartreuse 10 teal 11 pink 12 \
                        brown 13 indigo 14 turquoise 15]
set units  {}
set colour [dict create]
foreach {unit name} $::env(IMAGE_UNITS) {
    lappend units $unit
    dict set colour $unit $name
}

proc named_unit {name} {
    foreach unit $::units {
        if {$name eq $unit || [string match "$unit.*" $name]} {
            return $unit
        }
    }
    return ""
}

# Registers and macros end the walk. Physical cells take no part.
set unit_of   [dict create]
set endpoint  [dict create]
set frontier  [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set ends [$master isBlock]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            set ends 1
        }
    }
    if {$ends} {
        dict set endpoint $name 1
    }
    set unit [named_unit $name]
    if {$unit ne ""} {
        dict set unit_of $name $unit
        dict lappend frontier $unit $inst
    }
}
foreach unit $units {
    if {![dict exists $frontier $unit]} {
        error "units: no instance is named after $unit"
    }
}

# Every other cell takes the unit that owns most of the nearest unit cells in
# its fan-out, counted in cells, and the first unit listed on a tie. The walk
# goes back through data pins only: scan and clock pins would hand the scan
# chains and the clock tree to whichever unit they reach first.
set scan_pins {SI SE}
set walked 0
while {[dict size $frontier] > 0} {
    set votes [dict create]
    foreach unit $units {
        if {![dict exists $frontier $unit]} {
            continue
        }
        foreach inst [dict get $frontier $unit] {
            set ends    [dict exists $endpoint [$inst getName]]
            set sources {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {$ends && [lsearch -exact $scan_pins [[$iterm getMTerm] getName]] >= 0} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set source [$driver getInst]
                    set name   [$source getName]
                    if {[dict exists $unit_of $name] || [dict exists $endpoint $name]} {
                        continue
                    }
                    if {[[$source getMaster] getType] eq "CORE"} {
                        lappend sources $name
                    }
                }
            }
            foreach name [lsort -unique $sources] {
                dict lappend votes $name $unit
            }
        }
    }

    set frontier [dict create]
    dict for {name voters} $votes {
        set best  ""
        set most  0
        foreach unit $units {
            set count [llength [lsearch -all -exact $voters $unit]]
            if {$count > $most} {
                set best $unit
                set most $count
            }
        }
        dict set unit_of $name $best
        dict lappend frontier $best [$block findInst $name]
        incr walked
    }
}
puts "units: [dict size $unit_of] cells and macros in units, $walked of them placed by the walk"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Cells of no unit are pink, placement blockages (the PLL's halo) orange.
# Macros keep their outline and get a label, which for a memory of a
# generate loop is the loop's name and index, in a font narrow enough to fit.
set die        [$block getDieArea]
set resolution [expr {[$die dy] / double($dbu) / $::env(IMAGE_HEIGHT)}]

gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Blockages/Placement" visible false
    gui::set_display_controls "Misc/Regions" visible false

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$inst getName]
        if {[$master isBlock]} {
            set box  [$inst getBBox]
            set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set text [string map {\\ {}} $name]
            regexp {(g_\w+\[\d+\])[^\[]*$} $text -> text
            set size [expr {min(12, round(1.3 * [$box getDX] / $dbu / $resolution / [string length $text]))}]
            add_label -position [list $x $y] -color white -size $size $text
        } elseif {[dict exists $unit_of $name]} {
            gui::highlight_inst $name [dict get $groups [dict get $colour [dict get $unit_of $name]]]
        } elseif {[$master getType] eq "CORE"} {
            gui::highlight_inst $name [dict get $groups pink]
        }
    }
    select -type Blockage -highlight [dict get $groups orange]

    save_image -resolution $resolution $::env(IMAGE_FILE)
} false
