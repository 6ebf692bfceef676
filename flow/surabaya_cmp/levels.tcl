# ==============================================================================
# levels.tcl                        Core clock insertion and skew, both levels
# ==============================================================================

source flow/setup.tcl
read_stage 14_final

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Lane insertion
# ------------------------------------------------------------------------------
# The lane's view gives the tree inside it as clock tree path delays on clk,
# the shortest and the longest; the entry for a sharp edge is taken.
proc lane_insertion {view} {
    set text [read [set file [open $view]]]
    close $file
    set found {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text]
        if {$at >= 0 && [regexp {values\("([^"]+)"} [string range $text $at end] -> values]} {
            dict set found $kind [lindex [split $values ,] 1]
        }
    }
    return $found
}

# Early rising arrival of core_clk at a pin
proc early_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    if {[regexp {\(core_clk \^\) r ([-\d.]+):} $text -> early]} {
        return $early
    }
    return ""
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# The switch's own control flops run before the switch and are left out.
set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_clock_control.* $name] && ![string match u_lane* $name]} {
        lappend registers $name
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# Times count from the PLL's output pin, where core_clk is made. Early
# arrivals are compared for skew, each lane's registers spanning its pin's
# arrival plus its own tree. Insertion is the latest late arrival, lanes'
# trees included.
set report [open $reports/final_levels.txt w]
foreach corner $corners {
    set view   [lindex [lsearch -inline -all $::env(MACRO_LIBS_[string toupper $corner]) *cmp_lane*] 0]
    set inside [lane_insertion $view]

    set top [lmap name $registers {early_arrival $name $corner}]
    set top_min  [tcl::mathfunc::min {*}$top]
    set top_max  [tcl::mathfunc::max {*}$top]
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    set low  $top_min
    set high $top_max

    puts $report "corner $corner"
    puts $report [format "  %-14s %5d registers %7.1f .. %7.1f ps, mean %7.1f ps" top \
        [llength $top] $top_min $top_max $top_mean]
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        set arrival [early_arrival $lane/clk $corner]
        set first   [expr {$arrival + [dict get $inside min]}]
        set last    [expr {$arrival + [dict get $inside max]}]
        set low     [expr {min($low, $first)}]
        set high    [expr {max($high, $last)}]
        puts $report [format "  %-14s clock pin %7.1f ps, registers %7.1f .. %7.1f ps" $lane $arrival $first $last]
    }
    puts $report [format "  %-14s %7.1f ps" "spread" [expr {$high - $low}]]

    with_output_to_variable text [list report_clock_latency -clock core_clk -corner $corner -digits 1 \
        -include_internal_latency]
    puts $report $text
}
close $report
puts [exec cat $reports/final_levels.txt]
