# ==============================================================================
# top_cts.tcl                       Top clock trees with gated roots
# ==============================================================================

source flow/setup.tcl
read_stage 9_detail_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(ROUTING_LAYERS)

proc pin_net {inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    return [[$inst findITerm $pin_name] getNet]
}

proc output_pin {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    error "[$inst getName] has no output"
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

# ------------------------------------------------------------------------------
# Tree roots
# ------------------------------------------------------------------------------
# The core tree starts at the clock switch's output, after the test mux, and
# the reference clock's at its port. The switch's two domain muxes drive its
# clock gates and control flops, which stand together beside them, over nets
# of their own: a tree behind the PLL's mux would come before the core tree
# and lengthen it, and in test mode, where both muxes pass scan_clk, the
# crossings between the two enable chains are timed for hold and need both
# chains clocked alike.
set core_root [pin_net u_clock_control.u_test_mux.u_combine Y]
set roots [list $core_root [[$block findBTerm ref_clk] getNet]]
set bank_gates {}

# Clock gates on the core root drive register banks of the top. Their output
# nets are roots of their own, since the tree builder gives a gated net no
# tree unless it is listed.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne $core_root} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
        lappend roots $gated
        lappend bank_gates $inst
        puts "gated root [$gated getName] from [$inst getName]"
    }
}

# Each bank gate moves to the centre of its flops before its tree is built,
# so that it stands beside them: synthesis and placement left the merger's
# gates 19.9 to 51.1 um from their flops' centre (run 021). Its enable, with
# over 100 ps of slack at the gate in run 021, takes the longer wire.
foreach gate $bank_gates {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        lassign [pin_place $pin] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    set box [$gate getBBox]
    set x [expr {round($sx / $count - [$box dx] / 2.0)}]
    set y [expr {round($sy / $count - [$box dy] / 2.0)}]
    lassign [$gate getLocation] old_x old_y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "bank gate %s moved %.1f um to the centre of its %d flops" [$gate getName] \
        [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] $count]
}
if {[llength $bank_gates] > 0} {
    detailed_placement
}

# The switch's gates are the kit's weakest AO22, which would drive the tree's
# root and the clock gates with slow edges.
set stronger [[ord::get_db] findMaster AO22x2_ASAP7_75t_R]
foreach name {u_pll_domain_mux u_ref_domain_mux u_switch u_test_mux} {
    set inst [$block findInst u_clock_control.$name.u_combine]
    if {[$inst getMaster] ne $stronger} {
        $inst swapMaster $stronger
    }
}

# ------------------------------------------------------------------------------
# Lanes off the tree
# ------------------------------------------------------------------------------
# A lane's registers sit behind its own tree, which its view gives as clock
# tree path delays. The core tree is built for the top's registers alone, and
# the lanes' clock pins are hung on its root afterwards.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cmp_lane"} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $core_root} {
        error "[$inst getName]/clk is not on the core clock root"
    }
    $pin disconnect
    lappend lanes $pin
}
puts "lane clock pins off the tree: [llength $lanes]"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
clock_tree_synthesis -clk_nets [lmap net $roots {$net getName}] \
                     -buf_list $::env(CTS_BUFFERS) \
                     -root_buf $::env(CTS_ROOT_BUFFER) \
                     -max_skew $::env(CTS_MAX_SKEW)

# ------------------------------------------------------------------------------
# Lanes on the core tree
# ------------------------------------------------------------------------------
# Aim: the arrival at a lane's pin plus the mean of its own tree equals the
# mean arrival at the top's registers, judged by early arrivals at the slow
# corner. Each lane gets a buffer of its own at the root of the core tree,
# and its long wire to the lane is repeated. The lanes still come late, so
# the top's registers are held back by a stage of buffers at the root of
# their tree, the one that levels both best.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The early rising arrival: the late one also holds paths through the
# switch's clock gates.
proc clock_arrival {pin_name} {
    with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin_name]
    if {[regexp {\(core_clk \^\) r ([-\d.]+):} $text -> early]} {
        return $early
    }
    return ""
}

proc lane_tree_mean {view} {
    set text [read [set file [open $view]]]
    close $file
    set sum 0.0
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text]
        regexp {values\("([^"]+)"} [string range $text $at end] -> values
        set sum [expr {$sum + [lindex [split $values ,] 1]}]
    }
    return [expr {$sum / 2}]
}

proc add_buffer {master name input x y} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $input
        } elseif {[$pin isOutputSignal]} {
            $pin connect $output
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

set root_name   [$core_root getName]
set root_driver [[$block findInst u_clock_control.u_test_mux.u_combine] findITerm Y]
lassign [pin_place $root_driver] root_x root_y
set lane_view   [lindex [lsearch -inline -all $::env(MACRO_LIBS_SLOW) *cmp_lane*] 0]
set lane_mean   [lane_tree_mean $lane_view]

# Two buffers a lane: one at the root, one halfway to the lane's pin. The
# test mux, the kit's strongest AO22, drives the top's tree and all four lane
# buffers, so the lane buffers are kept small (CTS_LANE_BUFFERS): four BUFx24
# inputs there slowed its edge to 90 ps and every register's clock by 30 ps.
lassign $::env(CTS_LANE_BUFFERS) lane_root_buffer lane_half_buffer
set count 0
foreach pin $lanes {
    lassign [pin_place $pin] pin_x pin_y
    set half_x [expr {($root_x + $pin_x) / 2}]
    set half_y [expr {($root_y + $pin_y) / 2}]
    set net [add_buffer $lane_root_buffer clock_lane_${count}_root $core_root $root_x $root_y]
    $pin connect [add_buffer $lane_half_buffer clock_lane_${count}_half $net $half_x $half_y]
    incr count
}
detailed_placement

# Mean of the top's registers, by its leaf buffers, and of the lanes'.
proc level_means {} {
    estimate_parasitics -placement
    set leaves {}
    foreach inst [$::block getInsts] {
        if {[string match clkbuf_leaf_*$::root_name [$inst getName]]} {
            set out [output_pin $inst]
            lappend leaves [clock_arrival [$inst getName]/[[$out getMTerm] getName]]
        }
    }
    set lanes [lmap pin $::lanes {clock_arrival [[$pin getInst] getName]/clk}]
    list [expr {[tcl::mathop::+ {*}$leaves] / [llength $leaves]}] \
         [expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes] + $::lane_mean}]
}

# Trial stages between the root and the top's tree
set top_tree [[$block findInst clkbuf_0_$root_name] findITerm A]
lassign [pin_place $top_tree] tree_x tree_y
set stages {
    {}
    BUFx2_ASAP7_75t_R
    BUFx4_ASAP7_75t_R
    {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
    {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
    {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
    {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
    {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
    {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
}

proc insert_stage {cells} {
    set net $::core_root
    set index 0
    foreach cell $cells {
        set net [add_buffer $cell clock_hold_back_$index $net $::tree_x $::tree_y]
        incr index
    }
    $::top_tree connect $net
}

proc remove_stage {cells} {
    $::top_tree connect $::core_root
    for {set index 0} {$index < [llength $cells]} {incr index} {
        set inst [$::block findInst clock_hold_back_$index]
        set net  [$::block findNet clock_hold_back_${index}_net]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# A longer stage must level the two at least 5 ps better, since it adds to
# the insertion.
set best {}
set miss Inf
foreach cells $stages {
    insert_stage $cells
    lassign [level_means] top lane
    puts [format "stage {%s}: top registers %.1f ps, lane registers %.1f ps" $cells $top $lane]
    if {abs($lane - $top) < $miss - 5.0} {
        set miss [expr {abs($lane - $top)}]
        set best $cells
    }
    remove_stage $cells
}
insert_stage $best
global_connect
detailed_placement
lassign [level_means] top lane
puts [format "core tree held back by {%s}: top registers %.1f ps, lane registers %.1f ps (lane tree %.1f ps)" \
    $best $top $lane $lane_mean]

# ------------------------------------------------------------------------------
# Bank gates on feeds of their own
# ------------------------------------------------------------------------------
# A bank gate's flops arrive by the gate's delay and their own tree after the
# gate's clock pin, which is longer than the core tree below its first net.
# Each gate therefore gets a feed of its own, like a lane: a buffer beside the
# root of the core tree and one halfway to the gate, taken from the net of a
# trunk of buffers after which its flops arrive nearest to the core
# registers' mean. No free sink is delayed for them, and the core tree
# carries no gate's wire.
proc tree_leaves {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] || ![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            set below [tree_leaves [[output_pin $inst] getNet]]
            if {[lindex $below 0] eq "leaf"} {
                lappend found [output_pin $inst]
            } else {
                lappend found {*}$below
            }
        } elseif {[[$pin getMTerm] getSigType] eq "CLOCK"} {
            return [list leaf]
        }
    }
    return $found
}

proc gate_flops_mean {gate} {
    set pins [tree_leaves [[$gate findITerm GCLK] getNet]]
    if {[llength $pins] == 0 || [lindex $pins 0] eq "leaf"} {
        set pins [list [$gate findITerm GCLK]]
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc feed_gate {index gate source} {
    lassign [pin_place [$gate findITerm CLK]] gate_x gate_y
    set half_x [expr {($::tree_x + $gate_x) / 2}]
    set half_y [expr {($::tree_y + $gate_y) / 2}]
    lassign $::env(CTS_LANE_BUFFERS) root_buffer half_buffer
    set net [add_buffer $root_buffer clock_gate_${index}_root $source $::tree_x $::tree_y]
    [$gate findITerm CLK] connect [add_buffer $half_buffer clock_gate_${index}_half $net $half_x $half_y]
}

proc unfeed_gate {index gate} {
    [$gate findITerm CLK] connect $::core_root
    foreach part {root half} {
        odb::dbInst_destroy [$::block findInst clock_gate_${index}_$part]
        odb::dbNet_destroy  [$::block findNet clock_gate_${index}_${part}_net]
    }
}

# The feeds hang on a trunk of their own from the root, so that their loads
# slow neither the hold-back stage nor the core tree: loaded onto the stage,
# ten feeds moved the core registers' mean by 19 ps away from the lanes'.
if {[llength $bank_gates] > 0} {
    set sources {}
    set net $core_root
    for {set index 0} {$index < 6} {incr index} {
        set net [add_buffer BUFx8_ASAP7_75t_R clock_gate_trunk_$index $net $tree_x $tree_y]
        lappend sources $net
    }
    set choice {}
    foreach source $sources {
        set index 0
        foreach gate $bank_gates {
            feed_gate $index $gate $source
            incr index
        }
        lassign [level_means] core_mean
        set index 0
        foreach gate $bank_gates {
            set mean [gate_flops_mean $gate]
            puts [format "feed from %s: %s flops %.1f ps, core registers %.1f ps" \
                [$source getName] [$gate getName] $mean $core_mean]
            set miss [expr {abs($mean - $core_mean)}]
            if {![dict exists $choice $index] || $miss < [lindex [dict get $choice $index] 1]} {
                dict set choice $index [list $source $miss]
            }
            incr index
        }
        # Every gate is measured before any feed is taken away.
        set index 0
        foreach gate $bank_gates {
            unfeed_gate $index $gate
            incr index
        }
    }
    set index 0
    foreach gate $bank_gates {
        feed_gate $index $gate [lindex [dict get $choice $index] 0]
        incr index
    }
    # The trunk ends at its last net that feeds a gate.
    for {set index 5} {$index >= 0} {incr index -1} {
        set net [$block findNet clock_gate_trunk_${index}_net]
        if {[llength [$net getITerms]] > 1} {
            break
        }
        odb::dbInst_destroy [$block findInst clock_gate_trunk_$index]
        odb::dbNet_destroy $net
    }
    global_connect
    detailed_placement
    lassign [level_means] core_mean
    set index 0
    foreach gate $bank_gates {
        puts [format "bank gate %s fed from %s: flops %.1f ps, core registers %.1f ps" [$gate getName] \
            [[lindex [dict get $choice $index] 0] getName] [gate_flops_mean $gate] $core_mean]
        incr index
    }
}

# ------------------------------------------------------------------------------
# Port budgets with the tree
# ------------------------------------------------------------------------------
# The constraints are read again with the tree in place, so that the port
# delays count from the registers' mean clock arrival.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_clock cts_tree

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Hold is repaired with both corners loaded, so the fast one binds.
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
set file [open $reports/cts_levels.txt w]
foreach corner $corners {
    puts $file "corner $corner"
    with_output_to_variable text [list report_clock_latency -clock core_clk -corner $corner -digits 1 \
        -include_internal_latency]
    puts $file $text
}
close $file

write_stage 10_cts
