# ==============================================================================
# surabaya_cmp_bringup.sdc          Top constraints, bring-up mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Core period
# ------------------------------------------------------------------------------
# The core period is 909 ps unless a grade's file has set it first.
if {![info exists core_period]} {
    set core_period 909.0
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The PLL runs while the core is on the reference clock: its own enable chain
# is clocked by clk_out before the switch moves.
create_clock -name ref_clk  -period 10000.0 [get_ports ref_clk]
create_clock -name core_clk -period $core_period [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 27.0 [get_clocks {core_clk ref_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {core_clk ref_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The test muxes pass the functional clocks, and scan_clk stands still.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_clk]

# The switch is on the reference clock, so its PLL branch is held low and only
# ref_clk reaches the engine.
set_case_analysis 0 [get_pins u_clock_control.u_switch.u_combine/B1]

# scan_en is left free here, so that its buffer tree is timed at the test clock's
# rate and the scan paths get hold checks in a mode with both enables.

# ------------------------------------------------------------------------------
# Clock switch crossings
# ------------------------------------------------------------------------------
# The cross-coupled enable chains read each other's enable through their own
# two-flop synchronizers, bounded to one core period.
set pll_chain_input [get_pins u_clock_control.u_pll_enable_sync.u_first/D]
set ref_chain_input [get_pins u_clock_control.u_ref_enable_sync.u_first/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ref_clk] -to $pll_chain_input
set_false_path -hold -from [get_clocks ref_clk] -to $pll_chain_input
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $ref_chain_input
set_false_path -hold -from [get_clocks core_clk] -to $ref_chain_input

set core_clock ref_clk
source constraints/surabaya_cmp_ports.sdc
