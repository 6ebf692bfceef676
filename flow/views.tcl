# ==============================================================================
# views.tcl                         Abstract and timing views of a block
# ==============================================================================

source flow/setup.tcl

# VIEW_SDC_FILE sets no driving cells, which write_timing_model would count
# into every arc of the view.
set view_constraints $::env(SDC_FILE)
if {[info exists ::env(VIEW_SDC_FILE)]} {
    set view_constraints $::env(VIEW_SDC_FILE)
}
read_stage $::env(VIEW_STAGE) $view_constraints

set views  $results/views
set corner [lindex $corners 0]
file mkdir $views

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The abstract writer gives the supply pins every layer of the grid and lets
# the obstructions reach past the outline by the cells' overhang. Supply pins
# keep only the layers named in VIEW_SUPPLY_LAYERS, where the top joins them,
# and every obstruction is clipped to the outline.
proc clip_rect {line width height} {
    if {![regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
        return $line
    }
    set x1 [expr {max(0.0, $x1)}]
    set y1 [expr {max(0.0, $y1)}]
    set x2 [expr {min($width, $x2)}]
    set y2 [expr {min($height, $y2)}]
    return [format "%s%.3f %.3f %.3f %.3f%s" $head $x1 $y1 $x2 $y2 $tail]
}

proc tidy_abstract {path supply_layers} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set width  [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set supplies {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend supplies [$net getName]
        }
    }

    set file  [open $path]
    set lines [split [read $file] "\n"]
    close $file

    set kept    {}
    set section ""
    set keep    1
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set section [expr {$pin in $supplies ? "supply" : "pin"}]
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set section obstruction
        } elseif {[regexp {^\s*END(\s|$)} $line]} {
            set keep 1
        }
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $section eq "supply"} {
            set keep [expr {$layer in $supply_layers}]
        }
        if {$section eq "obstruction"} {
            set line [clip_rect $line $width $height]
        }
        if {$keep} {
            lappend kept $line
        }
    }

    set file [open $path w]
    puts -nonewline $file [join $kept "\n"]
    close $file
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    if {[info exists ::env(VIEW_SUPPLY_LAYERS)] && $::env(VIEW_SUPPLY_LAYERS) ne ""} {
        tidy_abstract $views/$design.lef $::env(VIEW_SUPPLY_LAYERS)
    }
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Each corner is written in a session of its own, since with several loaded
# the fast view takes the slow clock-to-output. Routed stages, from
# 12_detail_route on, are extracted.
if {[scan $::env(VIEW_STAGE) %d] >= 12} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
