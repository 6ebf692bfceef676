# ==============================================================================
# place_power.tcl                   Power estimate of a placed lane
# ==============================================================================

source flow/setup.tcl
read_stage $::env(POWER_STAGE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
# The pins take the activity that a signed-off workload gave them, by name.
# The SRAM clock pins of a gated lane toggle only in the cycles in which
# their enable is high, given as POWER_SRAM_DUTY {pin share ...}.
# The workload's file sets rates in transitions a second. Here they go in as
# transitions a clock period of 769 ps.
# Pins that the placed netlist does not have yet, such as those of cells that
# the clock-tree stage adds, are counted and left out.
set period 0.769e-9
set absent 0
namespace eval ::so {}
proc sta::set_power_pin_activity {pin rate duty} {
    if {[llength [get_pins -quiet $pin]] == 0} {
        incr ::absent
        return
    }
    set_power_activity -pins $pin -activity [expr {$rate * $::period}] -duty $duty
}
proc sta::set_power_input_port_activity {port rate duty} {
    set_power_activity -input_ports $port -activity [expr {$rate * $::period}] -duty $duty
}
source $::env(POWER_ACTIVITY)
set clock_rate [lindex $::so::activity(clk) 0]
if {[info exists ::env(POWER_SRAM_DUTY)]} {
    foreach {pattern share} $::env(POWER_SRAM_DUTY) {
        foreach pin [get_pins -quiet $pattern] {
            sta::set_power_pin_activity $pin [expr {$clock_rate * $share}] [expr {$share / 2.0}]
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
puts "activity: $absent pins of the workload are not in this netlist"
report_power -digits 5
