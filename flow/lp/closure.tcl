# ==============================================================================
# closure.tcl                       Timing ECO with a setup margin
# ==============================================================================

source flow/setup.tcl
read_stage 12_detail_route

set block [ord::get_db_block]

lassign [split $::env(ROUTING_LAYERS) -] bottom top
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage closure_before

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Repair and routes of the changed cells
# ------------------------------------------------------------------------------
# Every cell that repair neither adds nor resizes keeps its place and wires.
# The cells that a round changes are legalized with the others locked, and
# the nets on their pins are routed again.
set changes [open $reports/closure_changes.txt w]

proc reroute_changes {round} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $::masters $name]} {
            puts $::changes "$round added   $name $master"
            dict set changed $name 1
        } elseif {[dict get $::masters $name] ne $master} {
            puts $::changes "$round resized $name [dict get $::masters $name] $master"
            dict set changed $name 1
        }
        dict set ::masters $name $master
    }
    foreach name $::touched {
        if {[$block findInst $name] ne "NULL"} {
            dict set changed $name 1
        }
    }
    set ::touched {}
    puts "closure $round: [dict size $changed] cells added, resized or joined to a removed buffer's nets"
    if {![dict size $changed]} {
        return 0
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    check_placement -verbose

    set rerouted 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach pin [$net getITerms] {
            if {[dict exists $changed [[$pin getInst] getName]]} {
                odb::dbWire_destroy $wire
                incr rerouted
                break
            }
        }
    }
    puts "closure $round: $rerouted nets rerouted"

    global_route -congestion_report_file $::reports/closure_congestion.rpt
    detailed_route -output_drc $::reports/closure_route_drc.rpt \
                   -bottom_routing_layer $::bottom \
                   -top_routing_layer $::top \
                   -verbose 1
    set antennas [check_antennas -report_file $::reports/closure_antennas.txt]
    if {$antennas > 0} {
        repair_antennas {*}$::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
        detailed_route -output_drc $::reports/closure_route_drc.rpt \
                       -bottom_routing_layer $::bottom \
                       -top_routing_layer $::top \
                       -verbose 1
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
    return [dict size $changed]
}

# ------------------------------------------------------------------------------
# Hold buffers that setup pays for
# ------------------------------------------------------------------------------
# Layout repairs the AXI inputs' hold 15 ps beyond their budget, and the hold
# buffers that this put on a path stay there when setup repair later runs
# short on it: it takes out no hold buffer. In run 023 the paths from
# s_axis_tdata into the ingress kept five hold buffers each and 23 to 33 ps
# of hold at FF here, and missed setup in sign-off by 3.1 ps. So on every
# path from an input port with less than unhold_setup of setup, one hold
# buffer comes out where the worst hold through it keeps unhold_guard beyond
# the hold margin, which covers a buffer's delay at FF (11 to 16 ps) and its
# wire; the 15 ps beyond the budget stay. Each round takes at most one buffer
# a path, and the hold repair below puts back what hold misses.
set unhold_setup  25.0
set unhold_guard  15.0
set unhold_rounds 3
set ::touched {}

proc hold_through {pin} {
    with_output_to_variable text [list report_checks -path_delay min -through [get_pins $pin] \
        -scene fast -digits 3 -format end]
    if {[regexp {(-?[\d.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
        return $slack
    }
    return ""
}

proc remove_buffer {inst} {
    set input  ""
    set output ""
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            set input $pin
        } elseif {[$pin isOutputSignal]} {
            set output $pin
        }
    }
    set feed [$input getNet]
    set net  [$output getNet]
    if {$feed eq "NULL" || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads {}
    foreach pin [$net getITerms] {
        if {$pin ne $output} {
            lappend loads $pin
        }
    }
    foreach pin [$feed getITerms] {
        if {$pin ne $input} {
            lappend ::touched [[$pin getInst] getName]
        }
    }
    $input disconnect
    $output disconnect
    foreach pin $loads {
        lappend ::touched [[$pin getInst] getName]
        $pin disconnect
        $pin connect $feed
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return 1
}

set block [ord::get_db_block]
for {set round 1} {$round <= $unhold_rounds} {incr round} {
    # Names first: the timer's paths do not outlive a removed cell.
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $unhold_setup -scene slow] {
        set pins [[$path_end path] pins]
        if {[string first / [get_full_name [lindex $pins end]]] >= 0} {
            continue
        }
        set buffers {}
        foreach pin $pins {
            if {[regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> buffer]} {
                lappend buffers $buffer
            }
        }
        if {[llength $buffers]} {
            lappend candidates [list [get_full_name [$path_end pin]] $buffers]
        }
    }
    set removed 0
    foreach candidate $candidates {
        lassign $candidate end buffers
        foreach buffer $buffers {
            set inst [$block findInst $buffer]
            if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set hold [hold_through $buffer/Y]
            if {$hold eq "" || $hold < $::env(CLOSURE_HOLD_MARGIN) + $unhold_guard} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[remove_buffer $inst]} {
                puts $changes [format "unhold $round removed %s %s on the way to %s, hold through it %.1f ps" \
                    $buffer $master $end $hold]
                dict unset ::masters $buffer
                incr removed
                break
            }
        }
    }
    puts "closure unhold round $round: [llength $candidates] paths from input ports with hold buffers under $unhold_setup ps, $removed hold buffers taken out"
    if {!$removed} {
        break
    }
}

# Setup is repaired against CLOSURE_SETUP_MARGIN, since the extraction here
# read the top's input paths 3 ps better than the sign-off's did, and hold
# against a small margin for the flat timing of the block.
repair_timing -setup -setup_margin $::env(CLOSURE_SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(CLOSURE_HOLD_MARGIN)
reroute_changes timing

# A buffer that hold repair adds far from its driver can slow the slew on
# the routed wire, so slew and load are repaired on the new wires once more.
repair_design
reroute_changes electrical
close $changes

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage closure_after

write_stage 12_closure
