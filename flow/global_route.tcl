# ==============================================================================
# global_route.tcl                  Global routes and repair on them
# ==============================================================================

source flow/setup.tcl
read_stage 10_cts

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------
global_route -congestion_report_file $reports/congestion.rpt

# ------------------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design -case_ports

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit may have no antenna rules at all; then the check finds nothing and
# no repair runs.
set antennas [check_antennas -report_file $reports/global_route_antennas.txt]
if {$antennas > 0} {
    repair_antennas {*}$::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route

write_stage 11_global_route
