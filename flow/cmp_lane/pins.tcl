# ==============================================================================
# pins.tcl                          Lane ports on the spine-facing edge
# ==============================================================================

source flow/setup.tcl
read_stage 2_macros

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Order from south to north
# ------------------------------------------------------------------------------
# Both orientations see this order, since a mirror about the vertical axis
# keeps every pin's height. clk stands at the middle of the edge.
proc bits {name width} {
    set found {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
        lappend found "$name\[$i\]"
    }
    return $found
}

set south_pins [concat tok_valid [bits tok_kind 3] [bits tok_slot 2] [bits tok_width 3] \
                       [bits tok_addr 8] [bits tok_data 64] tok_credit rst_n]
set north_pins [concat scan_en [bits scan_in 4] [bits scan_out 4] out_credit out_valid \
                       [bits out_data 64] out_last]

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------
# Pins sit on M4, 20 tracks (0.96 um) apart, packed towards clk so that the
# token pins face the south half and the word pins the north half.
set layer       M4
set track_start 0.012
set track_pitch 0.048
set pin_step    20
set middle      [expr {round(($height / 2 - $track_start) / $track_pitch)}]

proc place_on_track {name track} {
    set y [expr {$::track_start + $track * $::track_pitch}]
    place_pin -pin_name $name -layer $::layer -location [list $::width $y] -force_to_die_boundary
}

place_on_track clk $middle

set track $middle
foreach name [lreverse $south_pins] {
    incr track -$pin_step
    place_on_track $name $track
}

set track $middle
foreach name $north_pins {
    incr track $pin_step
    place_on_track $name $track
}

write_stage 3_pins
