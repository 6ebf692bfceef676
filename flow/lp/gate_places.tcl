# ==============================================================================
# gate_places.tcl                   Where each clock gate stands
# ==============================================================================
# A report, not a check: for every clock gate of the final database, the
# registers and SRAM clock pins behind it (through the buffers of its own
# tree), their centroid's distance from the gate, and the farthest of them.

source flow/setup.tcl
read_db $results/14_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The sinks behind a net: registers and macros, through buffers and inverters.
proc sinks_behind {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst   [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[sinks_behind [$out getNet]]
                }
            }
        } else {
            lappend found $inst
        }
    }
    return $found
}

set report [open $reports/gate_places.txt w]
puts $report [format "%-60s %6s %10s %10s" gate sinks "centroid" "farthest"]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_control.* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks [sinks_behind $net]
    if {![llength $sinks]} {
        puts $report [format "%-60s %6d" [$inst getName] 0]
        continue
    }
    lassign [place_of $inst] gx gy
    set sx 0.0
    set sy 0.0
    set far 0.0
    foreach sink $sinks {
        lassign [place_of $sink] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set far [expr {max($far, abs($x - $gx) + abs($y - $gy))}]
    }
    set n [llength $sinks]
    set centroid [expr {abs($sx / $n - $gx) + abs($sy / $n - $gy)}]
    puts $report [format "%-60s %6d %7.1f um %7.1f um" [$inst getName] $n $centroid $far]
}
close $report
