# ==============================================================================
# cmp_lane_bringup.sdc              Lane constraints, bring-up mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Reference clock
# ------------------------------------------------------------------------------
create_clock -name ref_clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks ref_clk]
set_clock_uncertainty -hold   8.0 [get_clocks ref_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_en is left free here, so that its buffer tree is timed at the test clock's
# rate and the scan paths get hold checks in a mode with both enables.

set lane_clock ref_clk
source constraints/cmp_lane_ports.sdc
