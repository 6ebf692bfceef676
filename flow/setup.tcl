# ==============================================================================
# setup.tcl                         Libraries and settings for every stage
# ==============================================================================

set design    $::env(DESIGN_NAME)
set platform  $::env(PLATFORM_DIR)
set results   $::env(RESULTS_DIR)
set reports   $::env(REPORTS_DIR)
file mkdir $reports

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Setup is judged at SS (0.63 V, 100 C) and hold at FF. Clock buffers are
# RVT; logic takes the thresholds of FLOW_VTS (RVT and LVT unless set), and
# flops keep the threshold that synthesis gave them.
# FLOW_CORNERS names the corners of a session; views take one at a time.
set corners   $::env(FLOW_CORNERS)
set kit_tags  {slow SS typical TT fast FF}
set flow_vts  {RVT LVT}
if {[info exists ::env(FLOW_VTS)] && $::env(FLOW_VTS) ne ""} {
    set flow_vts $::env(FLOW_VTS)
}
define_corners {*}$corners
set nldm $platform/lib/NLDM
foreach corner $corners {
    set tag [dict get $kit_tags $corner]
    foreach vt $flow_vts {
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
    }
    foreach view $::env(MACRO_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $view
    }
}

# ------------------------------------------------------------------------------
# Cells barred from repair
# ------------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and scan flops are placed only by the swap.
set barred_cells {
    *x1p*_ASAP7_75t_*  *xp*_ASAP7_75t_*
    SDF*  DFF*  ICG*  DHL*  DLL*
}

# ------------------------------------------------------------------------------
# Stage database
# ------------------------------------------------------------------------------
# Stages from 10_cts on carry a clock tree. Their sessions read the
# constraints with the tree flagged, so that the port budgets count from the
# registers' mean clock arrival and the clocks are propagated.
set tree_stage 10

proc read_stage {stage {constraints ""}} {
    if {$constraints eq ""} {
        set constraints $::env(SDC_FILE)
    }
    read_db $::results/$stage.odb
    set ::clock_tree_built [expr {[scan $stage %d] >= $::tree_stage}]
    read_sdc $constraints
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
    # The platform prices clock wires at 51 ohm/um. The tree is routed on M4
    # to M6 and priced as M5, which has 19.
    set_wire_rc -clock -layer M5
    set_dont_use $::barred_cells
}

proc write_stage {stage} {
    write_db $::results/$stage.odb
}

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------
# Register clock arrival of one clock at one corner, midway between early and
# late: {mean earliest latest}. Macros and clock gates are left out, as signoff
# leaves them out of insertion and skew.
proc register_arrival {clock corner} {
    set head  "([get_name [get_clocks $clock]] ^) r "
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} {
        return {}
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Insertion (the latest register arrival) and skew (the spread of register
# arrivals) of every clock at every corner, held to CLOCK_LATENCY_BUDGET and
# CLOCK_SKEW_BUDGET where these are set.
proc clock_budget_lines {} {
    set lines {}
    foreach clock [all_clocks] {
        if {[$clock is_virtual] || ![$clock is_propagated]} {
            continue
        }
        set name [get_name $clock]
        foreach corner $::corners {
            lassign [register_arrival $name $corner] mean earliest latest
            if {$mean eq ""} {
                continue
            }
            set skew [expr {$latest - $earliest}]
            set line [format "%-8s %-8s insertion %6.1f ps, mean %6.1f ps, skew %5.1f ps" \
                          $name $corner $latest $mean $skew]
            foreach {budget value} [list CLOCK_LATENCY_BUDGET $latest CLOCK_SKEW_BUDGET $skew] {
                if {[info exists ::env($budget)] && $::env($budget) ne "" && $value > $::env($budget)} {
                    append line [format ", over %s of %s ps" [string tolower $budget] $::env($budget)]
                }
            }
            lappend lines $line
        }
    }
    return $lines
}

proc report_stage_clock {name} {
    set file [open $::reports/${name}_clock.txt w]
    foreach corner $::corners {
        puts $file "corner $corner"
        with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
        with_output_to_variable skew    {report_clock_skew -corner $corner -digits 1}
        puts $file $latency
        puts $file $skew
    }
    close $file
}

proc report_stage {name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set used  0.0
    set area  0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set used [expr {$used + $size}]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            incr cells
            set area [expr {$area + $size}]
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    report_checks -corner slow -path_delay max -group_path_count 5 \
        -fields {slew cap input_pins fanout} -digits 1 > $::reports/${name}_setup.txt
    report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $::reports/${name}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${name}_electrical.txt
    report_stage_clock $name

    set summary [open $::reports/${name}_summary.txt w]
    puts $summary [format "setup slack slow  %8.1f ps" [sta::worst_slack -max -corner slow]]
    puts $summary [format "setup tns slow    %8.1f ps" [sta::total_negative_slack -max -corner slow]]
    puts $summary [format "hold slack fast   %8.1f ps" [sta::worst_slack -min -corner fast]]
    puts $summary [format "hold tns fast     %8.1f ps" [sta::total_negative_slack -min -corner fast]]
    foreach line [clock_budget_lines] {
        puts $summary "clock $line"
    }
    puts $summary [format "placed cells      %8d"        $cells]
    puts $summary [format "cell area         %8.1f um2"  $area]
    puts $summary [format "utilization       %8.1f %%"   [expr {100 * $used / $core_area}]]
    close $summary
    puts [exec cat $::reports/${name}_summary.txt]
}
