# ==============================================================================
# cmp_lane_ports.sdc                Lane derates, loads and port budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories come with a typical view only, so their delays take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
set token_inputs  [get_ports {tok_valid tok_kind* tok_slot* tok_width* tok_addr* tok_data*}]
set word_inputs   [get_ports {out_credit rst_n}]
set scan_inputs   [get_ports {scan_en scan_in*}]
set lane_outputs  [get_ports {tok_credit out_valid out_data* out_last}]
set scan_outputs  [get_ports {scan_out*}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# Spine registers and transport buffers drive the lane from a few microns away.
# The lane's timing views are written with lane_drivers set to 0, since a
# driving cell would be counted into every arc of the view.
if {![info exists lane_drivers] || $lane_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $token_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $word_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
}
set_load 4.0 $lane_outputs
set_load 4.0 $scan_outputs

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Both orientations share these figures, counted from the mean clock arrival at
# the lane's registers. The late budgets are 500 ps unless a grade's file has
# set them first.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $lane_clock]
if {![info exists lane_input_max]} {
    set lane_input_max 500.0
}
if {![info exists lane_output_max]} {
    set lane_output_max 500.0
}

set_input_delay  {*}$outside -max $lane_input_max  $token_inputs
set_input_delay  {*}$outside -min  20.0 $token_inputs
set_input_delay  {*}$outside -max $lane_input_max  $word_inputs
set_input_delay  {*}$outside -min  20.0 $word_inputs
set_input_delay  {*}$outside -max $lane_input_max  $scan_inputs
set_input_delay  {*}$outside -min  20.0 $scan_inputs

set_output_delay {*}$outside -max $lane_output_max $lane_outputs
set_output_delay {*}$outside -min   0.0 $lane_outputs
set_output_delay {*}$outside -max $lane_output_max $scan_outputs
set_output_delay {*}$outside -min   0.0 $scan_outputs
