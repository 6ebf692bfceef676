# ==============================================================================
# cmp_lane_flow.sdc                 Lane constraints for layout and views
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
# scan_en is left free at the core clock's rate, so that layout repairs the
# scan enable tree and the shift paths as well as the functional ones, and
# the views keep the scan pins' arcs for the top's modes.

set lane_clock core_clk
source constraints/cmp_lane_ports.sdc
