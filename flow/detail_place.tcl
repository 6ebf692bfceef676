# ==============================================================================
# detail_place.tcl                  Repair and detailed placement
# ==============================================================================

source flow/setup.tcl
read_stage 8_scan_stitch

set_routing_layers -signal $::env(ROUTING_LAYERS)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Every port that switches gets a buffer of its own. buffer_ports passes over
# inputs under case analysis, so every input that still meets logic, other
# than a clock's, gets PORT_BUFFER here. repair_design -case_ports then builds
# the trees behind them, such as scan_en's to every scan flop.
buffer_ports

set port_buffer BUFx4_ASAP7_75t_R
if {[info exists ::env(PORT_BUFFER)]} {
    set port_buffer $::env(PORT_BUFFER)
}
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set loads    [$net getITerms]
    set buffered [expr {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
    set clocked  0
    foreach load $loads {
        if {[[$load getMTerm] getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {!$buffered && !$clocked && [llength $loads]} {
        set name [$port getName]
        insert_buffer -net [$net getName] -buffer_cell $port_buffer \
                      -buffer_name ${name}_port_buffer -net_name ${name}_port_net
    }
}
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"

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
report_checks -corner slow -path_delay max -group_path_count 5 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set used  0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/place_summary.txt w]
puts $summary [format "setup slack slow  %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup tns slow    %8.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold slack fast   %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $summary [format "placed cells      %8d"       $cells]
puts $summary [format "utilization       %8.1f %%"  [expr {100 * $used / $core_area}]]
close $summary
puts [exec cat $reports/place_summary.txt]

write_def $results/9_detail_place.def
write_stage 9_detail_place
