# ==============================================================================
# power.tcl                         Static drop of each top supply at its bumps
# ==============================================================================

source flow/setup.tcl
read_stage 14_final

set block  [ord::get_db_block]
set corner [lindex $corners 0]
set supply [dict get {slow 0.63 typical 0.70 fast 0.77} $corner]

# ------------------------------------------------------------------------------
# Layer resistance
# ------------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, and the analysis stops on them.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# ------------------------------------------------------------------------------
# Macro power
# ------------------------------------------------------------------------------
# The lanes' timing views carry no power. Each lane counts with the power of
# its own sign-off run where there is one, as sign-off takes it, else with
# the planned figure. The PLL takes its own.
set lane_mw $::env(LANE_POWER_MW)
set lane_report $::env(LANE_SIGNOFF_REPORT)
if {[file exists $lane_report]} {
    set file [open $lane_report]
    regexp {"power_mw": ([-+.e\d]+)} [read $file] -> lane_mw
    close $file
}
set macro_mw [dict create cmp_lane $lane_mw cmp_pll $::env(PLL_POWER_MW)]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    }
}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# Each bump feeds the M9 straps under its pad at the points that the grid
# stage lists, as in sign-off.
set sources [dict create]
set bumps   [dict create]
set file [open $results/sources.csv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line ,] net layer x y
    dict lappend sources $net [list $x $y]
}
close $file
set file [open $results/bumps.csv]
gets $file
while {[gets $file line] >= 0} {
    dict incr bumps [lindex [split $line ,] 0]
}
close $file

# ------------------------------------------------------------------------------
# Drop per rail
# ------------------------------------------------------------------------------
set report [open $reports/final_ir.txt w]
puts $report [format "corner %s, supply %.3f V, lane %.1f mW" $corner $supply $lane_mw]
puts $report [format "%-8s %6s %9s %7s" net bumps drop_mV drop_%]
foreach net {VDD VSS VDD_PLL} {
    set vsrc $results/sources_$net.txt
    set file [open $vsrc w]
    foreach point [dict get $sources $net] {
        lassign $point x y
        puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y 0.5 [expr {$net eq "VSS" ? 0.0 : $supply}]]
    }
    close $file

    set voltages $reports/final_ir_$net.csv
    analyze_power_grid -net $net -corner $corner -vsrc $vsrc -voltage_file $voltages

    set worst 0.0
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $file
    puts $report [format "%-8s %6d %9.2f %7.2f" $net [dict get $bumps $net] \
        [expr {$worst * 1e3}] [expr {100 * $worst / $supply}]]
}
close $report
puts [exec cat $reports/final_ir.txt]
