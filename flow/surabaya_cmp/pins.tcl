# ==============================================================================
# pins.tcl                          Top ports on the spine's south and north edges
# ==============================================================================

source flow/setup.tcl
read_stage 2_macros

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set lane_width [expr {double([[[ord::get_db] findMaster cmp_lane] getWidth]) / $dbu}]

proc bits {name first last} {
    set step [expr {$first <= $last ? 1 : -1}]
    set found {}
    for {set i $first} {$i != $last + $step} {incr i $step} {
        lappend found "$name\[$i\]"
    }
    return $found
}

proc pairs {first second} {
    set found {}
    foreach a $first b $second {
        lappend found $a $b
    }
    return $found
}

# ------------------------------------------------------------------------------
# Order from west to east
# ------------------------------------------------------------------------------
# Only the spine's stretch of each edge takes pins, since the lanes below M7
# are closed to the top's wires. The scan ports of the west lanes stand west,
# those of the east lanes east, and the AXI4-Stream buses in the middle, above
# the ingress and below the egress.
set south_pins [concat \
    [pairs [bits scan_in 0 7] [bits scan_out 0 7]] \
    por_n rst_n test_mode scan_clk scan_en \
    [pairs [bits scan_in 16 19] [bits scan_out 16 19]] \
    s_axis_tvalid s_axis_tready {s_axis_tuser[0]} s_axis_tlast [bits s_axis_tdata 0 127] \
    stat_pll_locked stat_on_pll stat_cfg_error ref_clk [bits pll_strap 0 15] \
    [pairs [bits scan_in 8 15] [bits scan_out 8 15]]]

set north_pins [concat \
    m_axis_tvalid m_axis_tready {m_axis_tuser[0]} m_axis_tlast [bits m_axis_tid 0 1] \
    [bits m_axis_tkeep 0 15] [bits m_axis_tdata 0 127]]

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------
# Pins alternate between M5 and M7, 0.288 um apart, so each layer keeps six
# tracks between its own pins.
set margin 1.0
set step   0.288

proc place_row {names y} {
    set count [llength $names]
    set span  [expr {($count - 1) * $::step}]
    set x     [expr {$::width / 2 - $span / 2}]
    set i 0
    foreach name $names {
        set layer [expr {$i % 2 ? "M7" : "M5"}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $::step}]
        incr i
    }
    puts [format "%d pins from x %.2f to %.2f" $count [expr {$::width / 2 - $span / 2}] [expr {$::width / 2 + $span / 2}]]
}

set spine [expr {$width - 2 * $lane_width - 2 * $margin}]
foreach {edge names} [list south $south_pins north $north_pins] {
    if {([llength $names] - 1) * $step > $spine} {
        error "$edge edge: [llength $names] pins do not fit the spine"
    }
}
place_row $south_pins 0.0
place_row $north_pins $height

write_stage 3_pins
