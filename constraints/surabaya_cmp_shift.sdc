# ==============================================================================
# surabaya_cmp_shift.sdc            Top constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The PLL keeps its reference while the chains shift; ref_clk reaches nothing
# else, since the test muxes pass scan_clk.
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
create_clock -name ref_clk  -period 10000.0 [get_ports ref_clk]
set_clock_uncertainty -setup 27.0 [get_clocks {scan_clk ref_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {scan_clk ref_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The test muxes pass scan_clk to the engine and to both controller domains.
set_case_analysis 1 [get_ports test_mode]

# The test mux leaves the clock switch's output out, so the switch has no
# gating check in this mode.
set_disable_inferred_clock_gating [get_cells u_clock_control.u_switch.u_combine]

# Every scan multiplexer selects its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

set core_clock scan_clk
source constraints/surabaya_cmp_ports.sdc
