# ==============================================================================
# views.tcl                         Abstract and timing views of a block
# ==============================================================================

source flow/setup.tcl
read_stage $::env(VIEW_STAGE)

set views  $results/views
set corner [lindex $corners 0]
file mkdir $views

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Ideal drivers at the inputs: write_timing_model would count a driving cell
# into every arc of the view. Each corner is written in a session of its own,
# since with several loaded the fast view takes the slow clock-to-output.
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
