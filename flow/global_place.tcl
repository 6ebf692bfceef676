# ==============================================================================
# global_place.tcl                  First global placement
# ==============================================================================

source flow/setup.tcl
read_stage 6_scan_swap

set_routing_layers -signal $::env(ROUTING_LAYERS)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The scan inputs are still open here; the chains are stitched from these
# places in the next stage.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_stage 7_global_place
