# ==============================================================================
# cts.tcl                           Clock tree through the SRAM gates
# ==============================================================================

source flow/setup.tcl
read_stage 9_detail_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(ROUTING_LAYERS)

# ------------------------------------------------------------------------------
# Memory gates off the tree
# ------------------------------------------------------------------------------
# Each memory clock pin named in CTS_HUNG_PINS (MASTER/PIN) is driven by a
# clock gate of its own. The gate's clock pin leaves its net while the tree is
# built, so that the tree builder gives neither the gate nor the memory a
# tree of their own, and the gate is hung on the register tree after.
set hung {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {"[$master getName]/[[$pin getMTerm] getName]" ni $::env(CTS_HUNG_PINS)} {
            continue
        }
        set gate ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set gate [$other getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "[$inst getName]/[[$pin getMTerm] getName] is driven by no clock gate"
        }
        if {[llength [$net getITerms]] != 2} {
            error "the gate [$gate getName] drives more than [$inst getName]/[[$pin getMTerm] getName]"
        }
        dict set hung [$gate getName] [list $gate $pin]
        [$gate findITerm CLK] disconnect
    }
}
puts "memory gates off the tree: [dict size $hung]"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) \
                     -root_buf $::env(CTS_ROOT_BUFFER) \
                     -max_skew $::env(CTS_MAX_SKEW)

# ------------------------------------------------------------------------------
# Memory clock pins on the register tree
# ------------------------------------------------------------------------------
# Each macro gets a buffer of its own beside the leaf buffer whose register
# stands nearest to its clock pin, fed from the same net, so that it is
# clocked with the registers around it. A macro's clock pins load like a
# whole leaf of registers, so that buffer is the tree's largest.
proc register_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
            continue
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] eq "CLOCK" && [$pin getNet] ne "NULL"} {
                lappend found $pin
            }
        }
    }
    return $found
}

proc pin_place {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set box [[$pin getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# A leaf is free-running when no clock gate stands between it and the root.
proc free_running {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 1
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        set feed ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set feed [$pin getNet]
            }
        }
        if {$feed eq ""} {
            return 0
        }
        set net $feed
    }
}

# The buffer stands 3 um out from the macro's edge, off the row ends beside
# it, whose rails reach the grid's vias on one side only: a buffer of this
# size at a row end dropped its rail by 0.5 %.
set clearance [expr {round(3.0 * $dbu)}]

proc away_from_macro {pin x y distance} {
    set box [[$pin getInst] getBBox]
    set dx  [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
    set dy  [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
    set across [expr {[$box dx] / 2.0 - abs($dx)}]
    set along  [expr {[$box dy] / 2.0 - abs($dy)}]
    if {$across <= $along} {
        set x [expr {$x + ($dx < 0 ? -$distance : $distance)}]
    } else {
        set y [expr {$y + ($dy < 0 ? -$distance : $distance)}]
    }
    return [list $x $y]
}

# Each gate goes on the net that feeds the leaf buffer whose register stands
# nearest to the memory's clock pin, so that it takes the leaf buffer's place
# in the tree, and a buffer of the tree's largest size drives the memory pin
# from the gate's output.
set sinks [lmap pin [register_clock_pins] { list $pin {*}[pin_place $pin] }]
set macro_count 0
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
dict for {name entry} $hung {
    lassign $entry gate pin
    lassign [pin_place $pin] x y

    set nearest ""
    set best    Inf
    foreach sink $sinks {
        lassign $sink sink_pin sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best && [driver_of [$sink_pin getNet]] ne "" && [free_running [$sink_pin getNet]]} {
            set best    $distance
            set nearest $sink_pin
        }
    }
    if {$nearest eq ""} {
        error "no free-running leaf for $name"
    }
    set leaf   [driver_of [$nearest getNet]]
    set buffer [$leaf getInst]
    set feed   ""
    foreach input [$buffer getITerms] {
        if {[$input isInputSignal]} {
            set feed [$input getNet]
        }
    }
    [$gate findITerm CLK] connect $feed

    set gated        [$pin getNet]
    set macro_buffer [odb::dbInst_create $block $master "clock_macro_$macro_count"]
    set net          [odb::dbNet_create $block "clock_macro_${macro_count}_net"]
    $net   setSigType CLOCK
    $gated setSigType CLOCK
    $pin disconnect
    foreach buffer_pin [$macro_buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $gated
        } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $net
        }
    }
    $pin connect $net
    $macro_buffer setLocation {*}[away_from_macro $pin $x $y $clearance]
    $macro_buffer setPlacementStatus PLACED
    $gate setLocation {*}[away_from_macro $pin $x $y [expr {2 * $clearance}]]
    $gate setPlacementStatus PLACED
    puts [format "%-50s on the leaf of %s (%s), %.1f um away, driving %s/%s through %s" $name [$buffer getName] \
        [[$nearest getInst] getName] [expr {$best / double($dbu)}] [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [$macro_buffer getName]]
    incr macro_count
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Port budgets with the tree
# ------------------------------------------------------------------------------
# The constraints are read again with the tree in place, so that the port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_clock cts_tree

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Both corners are loaded, so hold is repaired at each of them.
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_stage cts

write_stage 10_cts
