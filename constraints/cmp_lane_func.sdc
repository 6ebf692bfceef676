# ==============================================================================
# cmp_lane_func.sdc                 Lane constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
# The core period is 909 ps unless a grade's file has set it first.
if {![info exists core_period]} {
    set core_period 909.0
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The scan multiplexers stay on their data inputs: functional capture never shifts.
set_case_analysis 0 [get_ports scan_en]

set lane_clock core_clk
source constraints/cmp_lane_ports.sdc
