# ==============================================================================
# macros.tcl                        Lane memory placement
# ==============================================================================

source flow/setup.tcl
read_stage 1_floorplan

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# ------------------------------------------------------------------------------
# Dictionaries
# ------------------------------------------------------------------------------
# One column flush with the west edge, slot 0 to the south. MY turns the pins
# east, towards the comparators and the token path.
set dictionaries [macros_of fakeram_256x64]
set dict_height  42.000
set dict_width   16.720
set dict_bottom  [snap [expr {($height - [llength $dictionaries] * $dict_height) / 2}] 0.270]

set y $dict_bottom
foreach name $dictionaries {
    place_macro -macro_name $name -location [list 0 $y] -orientation MY -exact
    set y [expr {$y + $dict_height}]
}

# ------------------------------------------------------------------------------
# Context memories
# ------------------------------------------------------------------------------
# Stacked around the middle of the lane with their pins facing east, so that
# the coder sits between them and the packer. The channel west of them keeps
# the comparators and is wide enough for its rows to take taps.
set contexts     [macros_of fakeregfile_128x64]
set ctx_height   33.600
set ctx_left     [snap [expr {$dict_width + 0.36 * ($width - $dict_width)}] 0.432]
set ctx_bottom   [snap [expr {$height / 2 - [llength $contexts] * $ctx_height / 2}] 0.270]

set y $ctx_bottom
foreach name $contexts {
    place_macro -macro_name $name -location [list $ctx_left $y] -orientation MY -exact
    set y [expr {$y + $ctx_height}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        puts [format "%-40s %-6s %s" [$inst getName] [$inst getOrient] [lmap v [$inst getLocation] {expr {double($v) / $dbu}}]]
    }
}

write_stage 2_macros
