# ==============================================================================
# gate_clocks.tcl                   Clocks through the clock gates, one mode
# ==============================================================================
# Reads the block's hand-off netlists and one mode's constraints, and counts
# the clock gates' outputs and the registers' clock pins that carry a clock.
# It answers whether the timer passes edges through a gate whose test enable
# is held by the mode (scan_en at 1 in shift), so that the flops and SRAM
# pins behind the gates are timed there. Spare flops, whose clock pins are
# tied, are counted apart. Any gate output or register clock pin without a
# clock fails the run.

set platform $::env(PLATFORM_DIR)
set mode     $::env(PROBE_MODE)
set corner   $::env(PROBE_CORNER)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

foreach file [concat $::env(PROBE_MACRO_LIBS) [list $::env(PROBE_LANE_NETLIST) $::env(PROBE_TOP_NETLIST) \
        $::env(PROBE_SDC)]] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {$failures} {
    exit 1
}

set nldm $platform/lib/NLDM
define_corners $corner
foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
}
foreach lib $::env(PROBE_MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PROBE_LANE_NETLIST)
read_verilog $::env(PROBE_TOP_NETLIST)
if {![link_design -no_black_boxes surabaya_cmp]} {
    puts "FAIL unlinked instances"
    exit 1
}
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]

# Gate outputs, with the value that the mode holds on each test enable
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set clocked 0
set held {}
foreach gate $gates {
    set name [get_full_name $gate]
    dict incr held [sta::pin_sim_logic_value [get_pins $name/SE]]
    if {[llength [get_property [get_pins $name/GCLK] clocks]]} {
        incr clocked
    } else {
        fail "gate $name passes no clock in $mode"
    }
}
set values [lsort [dict keys $held]]
puts [format "PROBE %-8s %d clock gates, %d with a clock on GCLK, test enable %s" $mode [llength $gates] \
    $clocked [join [lmap value $values {format "%s on %d" $value [dict get $held $value]}] ", "]]
if {![llength $gates]} {
    fail "no clock gate in the netlists"
}

# Register and SRAM clock pins, and those driven by a gate or by a buffer
# after one
proc behind_gate {pin} {
    set net [get_nets -quiet -of_objects $pin]
    for {set depth 0} {$depth < 3 && [llength $net]} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return 0
        }
        set cell [get_cells -of_objects [lindex $driver 0]]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return 0
}

set pins 0
set gated 0
set gated_clocked 0
set spares 0
set unclocked 0
foreach cell [get_cells -hierarchical -filter "is_sequential == true"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == true"] {
        set name [get_full_name $pin]
        set has_clock [llength [get_property $pin clocks]]
        if {[regexp {(^|/)spare_g\d+_} $name]} {
            incr spares
            continue
        }
        incr pins
        set is_gated [behind_gate $pin]
        incr gated $is_gated
        if {$has_clock} {
            incr gated_clocked $is_gated
        } else {
            incr unclocked
            if {$unclocked <= 10} {
                fail "clock pin $name has no clock in $mode"
            }
        }
    }
}
puts [format "PROBE %-8s %d clock pins, %d behind a gate of which %d with a clock, %d without a clock, %d spare pins apart" \
    $mode $pins $gated $gated_clocked $unclocked $spares]
if {$unclocked > 10} {
    fail "[expr {$unclocked - 10}] more clock pins without a clock in $mode"
}
if {!$gated} {
    fail "no clock pin behind a gate in $mode"
}

if {$failures} {
    puts "PROBE FAIL $failures misses"
    exit 1
}
puts "PROBE PASS"
exit 0
