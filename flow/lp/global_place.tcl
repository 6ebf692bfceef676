# ==============================================================================
# global_place.tcl                  First placement round the spare groups
# ==============================================================================

source flow/setup.tcl
read_stage 6_spares

set_routing_layers -signal $::env(ROUTING_LAYERS)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_stage 7_global_place
