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
    puts "closure $round: [dict size $changed] cells added or resized"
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
