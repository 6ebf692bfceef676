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

# Macro bottoms go to whole steps of 2.16 um, where the rows (0.270) and the
# M4 tracks (0.048) meet, so that every memory pin lies on an M4 track. One
# such step between stacked memories keeps the wires from a memory's lowest
# pins clear of the M4 obstruction of the one below.
set bottom_step 2.160
set macro_gap   2.160

# ------------------------------------------------------------------------------
# Dictionaries
# ------------------------------------------------------------------------------
# One column flush with the west edge, slot 0 to the south. MY turns the pins
# east, towards the comparators and the token path.
set dictionaries [macros_of fakeram_256x64]
set dict_height  42.000
set dict_width   16.720
set dict_count   [llength $dictionaries]
set dict_bottom  [snap [expr {($height - $dict_count * $dict_height - ($dict_count - 1) * $macro_gap) / 2}] $bottom_step]

set y $dict_bottom
foreach name $dictionaries {
    place_macro -macro_name $name -location [list 0 $y] -orientation MY -exact
    set y [expr {$y + $dict_height + $macro_gap}]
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
set ctx_count    [llength $contexts]
set ctx_bottom   [snap [expr {($height - $ctx_count * $ctx_height - ($ctx_count - 1) * $macro_gap) / 2}] $bottom_step]

set y $ctx_bottom
foreach name $contexts {
    place_macro -macro_name $name -location [list $ctx_left $y] -orientation MY -exact
    set y [expr {$y + $ctx_height + $macro_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        puts [format "%-40s %-6s %s" [$inst getName] [$inst getOrient] [lmap v [$inst getLocation] {expr {double($v) / $dbu}}]]
    }
}

write_stage 2_macros
