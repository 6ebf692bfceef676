# ==============================================================================
# fill.tcl                          Filler cells in every row
# ==============================================================================

source flow/setup.tcl
# The routed stage is 12_detail_route unless a closure stage follows it.
if {[info exists ::env(FILL_SOURCE)] && $::env(FILL_SOURCE) ne ""} {
    read_stage $::env(FILL_SOURCE)
} else {
    read_stage 12_detail_route
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_stage 13_fill
