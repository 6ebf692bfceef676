# ==============================================================================
# surabaya_cmp_flow.sdc             Top constraints for layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Functional mode, scan enable free
# ------------------------------------------------------------------------------
# Layout repairs against the functional constraints with scan_en left free
# at the core clock's rate, so that the scan enable tree and the shift paths
# get setup and hold repair along with the functional ones.
source constraints/surabaya_cmp_func.sdc
unset_case_analysis [get_ports scan_en]

# scan_en switches at the scan clock's rate, a tenth of the core clock's, so
# its setup is given two core periods here. Bring-up times it at ref_clk.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold  -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port hold margin
# ------------------------------------------------------------------------------
# Bring-up reaches the port registers through the reference clock's own tree,
# whose derated length takes 10 to 20 ps more from port hold than the
# functional mode that layout repairs in, and flat timing costs the ingress
# registers a few ps more. Layout therefore repairs the AXI ports' hold 15 ps
# beyond the budget, and the rest of the design at the flow's own margin.
set_input_delay  {*}$outside -min -15.0 $axi_inputs
set_output_delay {*}$outside -min -15.0 $axi_outputs
