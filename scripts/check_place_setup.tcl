# ==============================================================================
# check_place_setup.tcl             Constraints, macros and supplies of a placement
# ==============================================================================

source flow/setup.tcl

set stage    $::env(CHECK_STAGE)
set sdc      $::env(SDC_FILE)
set layout   [expr {![info exists ::env(CHECK_LAYOUT)] || $::env(CHECK_LAYOUT)}]
set failures 0
file mkdir $reports

proc verdict {name ok detail} {
    if {!$ok} {
        incr ::failures
    }
    puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

read_db $results/$stage.odb
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Object queries that match nothing
# ------------------------------------------------------------------------------
# Every object query of the constraints is counted while they are read. A query
# with -quiet is the author's choice and is left alone.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}

read_sdc $sdc
set mode [file rootname [file tail $sdc]]
verdict "queries of $mode" [expr {[llength $empty_queries] == 0}] \
    "[llength $empty_queries] match nothing [lrange $empty_queries 0 2]"

# ------------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ------------------------------------------------------------------------------
set report $reports/setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set handle [open $report]
set lines  [split [string trim [read $handle]] "\n"]
close $handle

# The lanes' timing models see scan_en held by case analysis, which the timer
# reports as STA-3793. The lanes are timed through in their own sign-off and
# in the flat timing, so this line is dropped when it names lane scan_en pins
# and nothing else.
set kept {}
foreach line $lines {
    if {[regexp {^\[WARNING STA-3793\][^:]*: (.*)\.$} $line -> pins]} {
        set others [lsearch -all -inline -not -regexp [split [string map {", " " "} $pins] " "] {^u_lane[0-3]/scan_en$}]
        if {[llength $others] == 0} {
            continue
        }
    }
    lappend kept $line
}
set lines $kept

# Spare flops keep their clock pins tied low until a metal change takes them
# into use, so with the level's spare list given, a spare flop's CLK leaves
# the list of unclocked pins. Any other unclocked pin still fails.
if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
    set handle [open $::env(CHECK_SPARES)]
    set spare_flops {}
    foreach row [split [read $handle] "\n"] {
        if {[regexp {^(spare_g[0-9]+_flop),} $row -> name]} {
            lappend spare_flops $name
        }
    }
    close $handle
    verdict "spare flops of $mode" [expr {[llength $spare_flops] > 0}] \
        "[llength $spare_flops] in $::env(CHECK_SPARES)"

    set kept {}
    set header {}
    set pins {}
    foreach line [concat $lines [list END]] {
        if {$header ne "" && [regexp {^  (\S+)/CLK$} $line -> instance]} {
            if {[lsearch -exact $spare_flops $instance] < 0} {
                lappend pins $line
            }
            continue
        }
        if {$header ne "" && [llength $pins] > 0} {
            lappend kept $header {*}$pins
        }
        set header {}
        set pins {}
        if {[regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} {
            set header $line
        } elseif {$line ne "END"} {
            lappend kept $line
        }
    }
    set lines $kept
}
verdict "endpoints of $mode" [expr {[llength $lines] == 0}] \
    "[llength $lines] report lines in $report [lrange $lines 0 2]"

if {!$layout} {
    puts "$failures failures"
    exit [expr {$failures ? 1 : 0}]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set grid  [$tech getManufacturingGrid]
set die   [$block getDieArea]
set boxes {}
set wrong {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "$name [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend wrong "$name outside the die"
    }
    if {$x % $grid || $y % $grid} {
        lappend wrong "$name off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend wrong "$name turned [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend wrong "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}
verdict "macros" [expr {[llength $wrong] == 0 && [llength $boxes] > 0}] \
    "[expr {[llength $boxes] / 2}] macros, [llength $wrong] faults [lrange $wrong 0 3]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend open "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
verdict "supply pins" [expr {[llength $open] == 0}] "[llength $open] unconnected [lrange $open 0 3]"

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set ok [expr {![catch {check_power_grid -net $name} message]}]
    verdict "grid $name" $ok [expr {$ok ? "connected" : $message}]
}

puts "$failures failures"
if {$failures} {
    exit 1
}
