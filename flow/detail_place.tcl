# ==============================================================================
# detail_place.tcl                  Repair and detailed placement
# ==============================================================================

source flow/setup.tcl
read_stage 8_scan_stitch

set_routing_layers -signal $::env(ROUTING_LAYERS)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Every port that switches gets a buffer of its own. scan_en is held by case
# analysis in the functional constraints, so its net is buffered with
# -case_ports; it fans out to every scan flop.
buffer_ports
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
