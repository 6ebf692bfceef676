# ==============================================================================
# check_handoff_sdc.tcl             Hand-off constraints read on their own
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set level    $::env(CHECK_LEVEL)
set sdc      $::env(CHECK_SDC)
set here     [file normalize [pwd]]
set failures {}

proc fail {message} {
    puts "FAIL $message"
    lappend ::failures $message
}

proc finish {} {
    if {[llength $::failures]} {
        puts "FAIL $::sdc: [llength $::failures] faults"
        exit 1
    }
    puts "PASS $::sdc reads alone in $::here"
    exit 0
}

foreach file [list $sdc $level.v] {
    if {![file readable $file]} {
        fail "missing $file in $here"
        finish
    }
}

# ------------------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------------------
# The kit's cells and SRAMs come from the platform; the lane and PLL views are
# those handed over beside the constraints.
set nldm $platform/lib/NLDM
set views {SS {cmp_pll_ss.lib cmp_lane_slow.lib} FF {cmp_pll_ff.lib cmp_lane_fast.lib}}
define_corners SS FF
foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
    }
    if {$level eq "cmp_lane"} {
        read_liberty -corner $corner $nldm/fakeram_256x64.lib
        read_liberty -corner $corner $nldm/fakeregfile_128x64.lib
    } else {
        foreach view [dict get $views $corner] {
            read_liberty -corner $corner $view
        }
    }
}
read_verilog $level.v
if {![link_design -no_black_boxes $level]} {
    fail "$level.v does not link"
    finish
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# While the file is read, every source, open and exec is watched: a hand-off
# file sources nothing and opens nothing outside this folder. The refusals
# are kept aside, since the reader's output is captured.
set refused {}

proc watch_source {command operation} {
    lappend ::refused "$::sdc sources [lindex $command end]"
    error "source refused"
}

proc watch_open {command operation} {
    set path [file normalize [lindex $command 1]]
    if {[string first "$::here/" $path] != 0} {
        lappend ::refused "$::sdc opens $path outside $::here"
        error "open refused"
    }
}

proc watch_exec {command operation} {
    lappend ::refused "$::sdc runs [lrange $command 0 1]"
    error "exec refused"
}

trace add execution source enter watch_source
trace add execution open   enter watch_open
trace add execution exec   enter watch_exec
set status [catch {with_output_to_variable messages {read_sdc $sdc}} message]
trace remove execution source enter watch_source
trace remove execution open   enter watch_open
trace remove execution exec   enter watch_exec

foreach refusal $refused {
    fail $refusal
}
if {$status} {
    fail "$sdc not read: $message"
}
foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "$sdc: $line"
    }
}
if {[llength $failures]} {
    finish
}

# ------------------------------------------------------------------------------
# Content
# ------------------------------------------------------------------------------
set clocks [all_clocks]
if {![llength $clocks]} {
    fail "$sdc defines no clock"
}
foreach clock $clocks {
    if {![get_property $clock is_propagated]} {
        fail "$sdc leaves [get_name $clock] ideal"
    }
}
set channel [open $sdc]
set text [read $channel]
close $channel
set budgets [regexp -all -line {^set_(input|output)_delay .* -reference_pin } $text]
if {!$budgets} {
    fail "$sdc has no port budget from a register clock pin"
}
puts [format "%-10s %d clocks, %d port budgets from a register clock pin" $sdc [llength $clocks] $budgets]

foreach kind {max min} {
    if {[catch {sta::worst_slack -$kind} worst]} {
        fail "$sdc does not time: $worst"
    }
}

finish
