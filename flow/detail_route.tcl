# ==============================================================================
# detail_route.tcl                  Detailed routes and antenna repair
# ==============================================================================

source flow/setup.tcl
read_stage 11_global_route

lassign [split $::env(ROUTING_LAYERS) -] bottom top
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------
# Global routes are not kept in the database, so the guides are made again
# from the same placement.
global_route
detailed_route -output_drc $reports/detail_route_drc.rpt \
               -bottom_routing_layer $bottom \
               -top_routing_layer $top \
               -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/detail_route_antennas.txt]
if {$antennas > 0} {
    repair_antennas {*}$::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $reports/detail_route_drc.rpt \
                   -bottom_routing_layer $bottom \
                   -top_routing_layer $top \
                   -verbose 1
    check_antennas -report_file $reports/detail_route_antennas.txt
}

write_stage 12_detail_route
