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
# Bank gates split and off the tree
# ------------------------------------------------------------------------------
# The plan's rule: a gate's clock is taken from high enough in the tree that
# no free-running register is delayed to match the flops behind it. Left on
# the register tree, the 22 bank gates of up to 257 flops each got trees of
# their own below them, and the tree builder balanced these with the free
# registers by making the whole tree later: the free registers' mean arrival
# at SS went from 150 ps, with the tree built for them alone, to 198 ps
# (run 023, section 2). No net of the free registers' tree, the root
# buffer's output included, lies high enough for a whole gate and its own
# tree, which are two stages more than the free registers' path.
#
# So each bank gate is split into copies of itself that each drive a leaf's
# worth of its flops, at most bank_gate_fanout of them, grouped by place; a
# copy takes the gate's enable and test enable and stands at its group's
# centre. The gates leave the clock net while the tree builder builds the
# free registers' tree, and get a tree of their own afterwards.
set bank_gate_fanout 32

proc pin_place {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set box [[$pin getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc group_place {pins} {
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
        lassign [pin_place $pin] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {round($sx / [llength $pins])}] [expr {round($sy / [llength $pins])}]
}

# Splits pins into count groups of near-equal size by halving along the
# longer side of their box.
proc split_pins {pins count} {
    if {$count <= 1} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex [pin_place $pin] 0}]
    set ys [lmap pin $pins {lindex [pin_place $pin] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lsort -real -index 0 [lmap pin $pins {list [lindex [pin_place $pin] $axis] $pin}]]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $pins] * double($first) / $count)}]
    set low  [lmap item [lrange $keyed 0 [expr {$cut - 1}]] {lindex $item 1}]
    set high [lmap item [lrange $keyed $cut end] {lindex $item 1}]
    concat [split_pins $low $first] [split_pins $high [expr {$count - $first}]]
}

set bank_gates {}
set copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $hung [$inst getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set flops {}
    foreach pin [$gated getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        if {[[$pin getMTerm] getSigType] ne "CLOCK" && ![string match *DF* [[[$pin getInst] getMaster] getName]]} {
            error "the bank gate [$inst getName] drives [[$pin getInst] getName], not a flop"
        }
        lappend flops $pin
    }
    set count [expr {([llength $flops] + $bank_gate_fanout - 1) / $bank_gate_fanout}]
    set groups [split_pins $flops $count]
    $clock disconnect
    $inst setLocation {*}[group_place [lindex $groups 0]]
    lappend bank_gates $inst
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$inst getMaster] "clock_bank_gate_$copies"]
        set net  [odb::dbNet_create $block "clock_bank_gate_${copies}_net"]
        $net setSigType CLOCK
        foreach pin [$inst getITerms] {
            set name [[$pin getMTerm] getName]
            if {[$pin isInputSignal] && $name ne "CLK" && [$pin getNet] ne "NULL"} {
                [$copy findITerm $name] connect [$pin getNet]
            }
        }
        foreach pin $group {
            $pin disconnect
            $pin connect $net
        }
        [$copy findITerm GCLK] connect $net
        $copy setLocation {*}[group_place $group]
        $copy setPlacementStatus PLACED
        lappend bank_gates $copy
        incr copies
    }
    puts [format "bank gate %s: %d flops in %d groups" [$inst getName] [llength $flops] $count]
}
puts "bank gates off the tree: [llength $bank_gates], $copies of them copies"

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

# ------------------------------------------------------------------------------
# Bank gates on a tree of their own
# ------------------------------------------------------------------------------
# The gates and copies get a tree of their own beside the registers', as
# deep as theirs: root buffers on the clock port beside the registers' root
# buffer, each driving up to gate_root_fanout group buffers, each of which
# drives up to gate_group_fanout gates around it, so that a gate stands where
# a leaf buffer stands in the registers' tree. Neither tree waits for the
# other. A gate is slower than a leaf buffer, so the gated flops come about
# 30 ps after the free registers (run 023, section 2). Two root buffers of
# BUFx12f load the port no more than the registers' tree can take unchanged:
# three BUFx24 there made the free registers 6 ps later.
set gate_group_fanout 8
set gate_root_fanout  6
set gate_root_buffer  BUFx12f_ASAP7_75t_R
set gate_group_buffer [lindex $::env(CTS_BUFFERS) 1]
set port_net [[$block findBTerm clk] getNet]
foreach pin [$port_net getITerms] {
    if {[$pin isInputSignal]} {
        lassign [pin_place $pin] root_x root_y
    }
}

proc add_clock_buffer {master name input x y} {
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
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

set clock_pins [lmap gate $bank_gates {$gate findITerm CLK}]
set groups [split_pins $clock_pins [expr {([llength $clock_pins] + $gate_group_fanout - 1) / $gate_group_fanout}]]
set group_places [lmap group $groups {group_place $group}]
# The groups are shared among the roots by the place of each group's first
# gate.
set firsts [lmap group $groups {lindex $group 0}]
set root_count [expr {([llength $groups] + $gate_root_fanout - 1) / $gate_root_fanout}]
set root_sets [split_pins $firsts $root_count]
set index 0
set group_index 0
foreach root_set $root_sets {
    set root_net [add_clock_buffer $gate_root_buffer clock_gate_root_$index $port_net $root_x $root_y]
    foreach first $root_set {
        set at [lsearch -exact $firsts $first]
        lassign [lindex $group_places $at] gx gy
        set group_net [add_clock_buffer $gate_group_buffer clock_gate_group_$group_index $root_net $gx $gy]
        foreach pin [lindex $groups $at] {
            $pin connect $group_net
        }
        incr group_index
    }
    incr index
}
puts "bank gates on a tree of their own: $index roots, $group_index groups"
global_connect
detailed_placement

# Arrivals of the gated flops against the free registers', early at the
# slow corner, for the log and the run record.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin} {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    with_output_to_variable text [list report_arrival -scene slow -digits 2 $name]
    if {[regexp {\(core_clk \^\) r ([-\d.]+):} $text -> early]} {
        return $early
    }
    error "no arrival of core_clk at $name"
}

proc arrival_range {pins} {
    set times [lmap pin $pins {clock_arrival $pin}]
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times]
}

set free_pins {}
set gated_pins {}
foreach pin [register_clock_pins] {
    if {[free_running [$pin getNet]]} {
        lappend free_pins $pin
    } else {
        lappend gated_pins $pin
    }
}
puts [format "free registers: %d, arrival mean %.1f ps, %.1f to %.1f ps" [llength $free_pins] {*}[arrival_range $free_pins]]
puts [format "gated flops:    %d, arrival mean %.1f ps, %.1f to %.1f ps" [llength $gated_pins] {*}[arrival_range $gated_pins]]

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
