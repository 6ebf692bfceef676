# ==============================================================================
# scan_stitch.tcl                   Scan chains stitched, spares left out
# ==============================================================================

source flow/setup.tcl
read_stage 7_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# SCAN_CHAINS names the chain numbers of this level, which index scan_in and
# scan_out. The flops are cut into as many bands from south to north, in equal
# numbers, and each band is walked in strips 5.4 um high, east and west in turn.
# The spare flops stay off the chains, with every input tied low.
set chains      $::env(SCAN_CHAINS)
set strip       5.4

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
set flops [lsort -real -index 2 $flops]
set total [llength $flops]
set count [llength $chains]

proc port_net {name} {
    set block [ord::get_db_block]
    set port  [$block findBTerm $name]
    set net   [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# The RTL ties scan_out low through a tie cell and buffers. Once no port or
# pin reads a net, its tie or buffer driver is removed, and so on back to the
# tie cell, so that no dead cell stays in the layout.
proc prune_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        prune_net $input
    }
}

proc release_port {name} {
    set port [[ord::get_db_block] findBTerm $name]
    set net  [$port getNet]
    if {$net eq "NULL"} {
        return
    }
    $port disconnect
    prune_net $net
}

set report [open $reports/scan_chains.txt w]
for {set k 0} {$k < $count} {incr k} {
    set chain [lindex $chains $k]
    set first [expr {$k * $total / $count}]
    set last  [expr {($k + 1) * $total / $count - 1}]
    set band  [lrange $flops $first $last]

    set ordered {}
    foreach flop $band {
        lassign $flop inst x y
        set row [expr {int($y / $strip)}]
        lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set ordered [lsort -integer -index 2 [lsort -real -index 1 $ordered]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach entry $ordered {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        puts $report "$chain [string map {\\ {}} [$inst getName]]"
    }
    release_port "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts "scan chain $chain: [llength $ordered] flops"
}
close $report

write_stage 8_scan_stitch
