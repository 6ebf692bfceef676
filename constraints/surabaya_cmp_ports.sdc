# ==============================================================================
# surabaya_cmp_ports.sdc            Top derates, crossings and port budgets
# ==============================================================================

# The core period is 909 ps unless a grade's file or the mode's file has set it.
if {![info exists core_period]} {
    set core_period 909.0
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
set axi_inputs   [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tuser* m_axis_tready}]
set axi_outputs  [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tid* m_axis_tuser* s_axis_tready}]
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set reset_inputs [get_ports {por_n rst_n}]
set strap_inputs [get_ports {pll_strap*}]
set stat_outputs [get_ports {stat_pll_locked stat_on_pll stat_cfg_error}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $axi_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $strap_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ref_clk scan_clk test_mode}]
set_load 4.0 $axi_outputs
set_load 4.0 $scan_outputs
set_load 4.0 $stat_outputs

# ------------------------------------------------------------------------------
# Reference and PLL domains
# ------------------------------------------------------------------------------
# lock can change at any time and enters a two-flop synchronizer on the
# reference clock. Its view launches it from ref_clk, so the bound names that
# clock pin; it keeps the synchronizer's first stage beside the PLL pins.
# The hold check is dropped because lock is asynchronous to ref_clk in the
# PLL itself. A missed sample only delays the lock filter, which needs 256
# stable reference cycles, and the top bench's lock-filter monitor fails any
# run that moves to the PLL earlier.
set_max_delay 1000.0 -ignore_clock_latency -from [get_pins u_pll/ref_clk]
set_false_path -hold -from [get_pins u_pll/ref_clk]


# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# por_n clears every synchronizer asynchronously, and rst_n enters the core
# reset synchronizer; in test mode both reach the reset logic directly. They
# are bounded to two core periods and get no hold check; the delay of the
# bound replaces that of the port.
set_input_delay 0.0 -clock $core_clock $reset_inputs
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Status outputs
# ------------------------------------------------------------------------------
# Software reads these levels at any time, so they leave on a bound alone,
# which replaces the delay of the port.
set_output_delay 0.0 -clock $core_clock $stat_outputs
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -to $stat_outputs
set_false_path -hold -to $stat_outputs

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# AXI4-Stream budgets come from the specification and count from the mean clock
# arrival at the port registers. Scan ports take a budget of their own.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]

set_input_delay  {*}$outside -max 365.0 $axi_inputs
set_input_delay  {*}$outside -min   0.0 $axi_inputs
set_output_delay {*}$outside -max 455.0 $axi_outputs
set_output_delay {*}$outside -min   0.0 $axi_outputs

set_input_delay  {*}$outside -max 300.0 $scan_inputs
set_input_delay  {*}$outside -min  20.0 $scan_inputs

set_output_delay {*}$outside -max 300.0 $scan_outputs
set_output_delay {*}$outside -min   0.0 $scan_outputs

# The fuse straps are static once the chip is powered and go straight to the
# PLL, whose view has no check on them. Their delay only marks them as
# constrained inputs.
set_input_delay  {*}$outside -max 300.0 $strap_inputs
set_input_delay  {*}$outside -min   0.0 $strap_inputs
