# ==============================================================================
# cmp_lane_shift.sdc                Lane constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------------------
create_clock -name scan_clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks scan_clk]
set_clock_uncertainty -hold   8.0 [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Every scan multiplexer selects its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

set lane_clock scan_clk
source constraints/cmp_lane_ports.sdc
