# ==============================================================================
# cts.tcl                           Clock tree, repair and legal places
# ==============================================================================

source flow/setup.tcl
read_stage 9_detail_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(ROUTING_LAYERS)

# ------------------------------------------------------------------------------
# Memory clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# before the registers. The pins named in CTS_HUNG_PINS (MASTER/PIN) leave
# their net while the tree is built and are hung on the register tree after.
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
        dict lappend hung [$inst getName] $pin
        $pin disconnect
    }
}
puts "clock pins off the tree: [llength [concat {*}[dict values $hung]]] on [dict size $hung] macros"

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
        if {[[$inst getMaster] isBlock]} {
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

set sinks [lmap pin [register_clock_pins] { list $pin {*}[pin_place $pin] }]
set macro_count 0
dict for {name pins} $hung {
    lassign [pin_place [lindex $pins 0]] x y

    set nearest ""
    set best    Inf
    foreach sink $sinks {
        lassign $sink pin sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best && [driver_of [$pin getNet]] ne ""} {
            set best    $distance
            set nearest $pin
        }
    }
    set leaf   [driver_of [$nearest getNet]]
    set buffer [$leaf getInst]
    set feed   ""
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            set feed [$pin getNet]
        }
    }

    set master       [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
    set macro_buffer [odb::dbInst_create $block $master "clock_macro_$macro_count"]
    set net          [odb::dbNet_create $block "clock_macro_${macro_count}_net"]
    $net setSigType CLOCK
    foreach pin [$macro_buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $feed
        } elseif {[$pin isOutputSignal]} {
            $pin connect $net
        }
    }
    foreach pin $pins {
        $pin connect $net
    }
    $macro_buffer setLocation {*}[away_from_macro [lindex $pins 0] $x $y $clearance]
    $macro_buffer setPlacementStatus PLACED
    puts [format "%-40s on the leaf of %s, %.1f um away" $name [$buffer getName] [expr {$best / double($dbu)}]]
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
