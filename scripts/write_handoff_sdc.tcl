# ==============================================================================
# write_handoff_sdc.tcl             Resolved constraints of one level and mode
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set level    $::env(HANDOFF_LEVEL)
set output   $::env(HANDOFF_SDC_OUT)

# ------------------------------------------------------------------------------
# Libraries at both corners
# ------------------------------------------------------------------------------
# The port budgets name the register nearest the mean clock arrival, so both
# corners are loaded and the register is chosen for SS and FF at once.
set nldm $platform/lib/NLDM
define_corners SS FF
foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
    }
    foreach view $::env(HANDOFF_MACRO_LIBS_$corner) {
        read_liberty -corner $corner $view
    }
}

# ------------------------------------------------------------------------------
# Routed level with its parasitics
# ------------------------------------------------------------------------------
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Constraints with the tree built
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Resolved constraints
# ------------------------------------------------------------------------------
# write_sdc leaves the procs and sourced files behind and keeps the port
# budgets as delays from the chosen register's clock pin, which holds at every
# corner. It names the SS library in each driving cell, which an FF session
# lacks, so the library is taken off and the cell is found at either corner.
write_sdc -digits 4 $output

set channel [open $output]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set channel [open $output w]
puts -nonewline $channel $text
close $channel

# Every line that reads a file must be gone.
set bad 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*(source|read_\w+|include|open|exec)\M} $line]} {
        puts "FAIL $output reads a file: $line"
        set bad 1
    }
}
if {![regexp -- {-reference_pin} $text]} {
    puts "FAIL $output has no port budget from a register clock pin"
    set bad 1
}
if {$bad} {
    exit 1
}

# ------------------------------------------------------------------------------
# Reference registers against the mean arrival
# ------------------------------------------------------------------------------
proc pin_arrival {clock pin corner} {
    set head "($clock ^) r "
    with_output_to_variable report {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $report]
    if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

set references [lsort -unique [regexp -all -inline -line {^set_(?:input|output)_delay .*-clock \[get_clocks \{\S+\}\] .*-reference_pin \[get_pins \{\S+\}\]} $text]]
set pairs {}
foreach line $references {
    regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock
    regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $line -> pin
    dict set pairs "$clock $pin" 1
}
foreach pair [dict keys $pairs] {
    lassign $pair clock pin
    foreach corner {SS FF} {
        set arrival [pin_arrival $clock [get_pins $pin] $corner]
        set mean    [mean_clock_arrival $clock $corner]
        if {$arrival eq ""} {
            puts "FAIL no arrival of $clock at $pin at $corner"
            exit 1
        }
        puts [format "REFERENCE %-8s %-2s %s arrival %6.1f ps, mean %6.1f ps, off by %5.1f ps" \
            $clock $corner $pin $arrival $mean [expr {$arrival - $mean}]]
    }
}
puts "HANDOFF SDC $level [file tail $::env(HANDOFF_SDC)] -> $output"
