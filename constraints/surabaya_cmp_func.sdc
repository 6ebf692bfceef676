# ==============================================================================
# surabaya_cmp_func.sdc             Top constraints, functional mode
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
create_clock -name core_clk -period $core_period [get_pins u_pll/clk_out]
create_clock -name ref_clk  -period 10000.0 [get_ports ref_clk]
set_clock_uncertainty -setup 27.0 [get_clocks {core_clk ref_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {core_clk ref_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The test muxes pass the functional clocks, and scan_clk stands still.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_clk]

# The switch stays on the PLL once it has moved there, so its reference branch
# is held low and only core_clk reaches the engine.
set_case_analysis 0 [get_pins u_clock_control.u_switch.u_combine/A1]

# The PLL branch's AND takes the same enable as the clock gate before it. The
# enable rises in a cycle whose pulse the gate already holds low, and falls
# only with por_n, so the gating check inferred on the AND is removed.
set_disable_inferred_clock_gating [get_cells u_clock_control.u_switch.u_combine]

# The scan multiplexers stay on their data inputs: functional capture never shifts.
set_case_analysis 0 [get_ports scan_en]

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

set core_clock core_clk
source constraints/surabaya_cmp_ports.sdc
