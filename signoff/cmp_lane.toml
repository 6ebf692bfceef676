# ==============================================================================
# cmp_lane.toml                     Sign-off configuration of the lane
# ==============================================================================

include = "signoff/cmp_lane.limits.toml"
design  = "designs/cmp_lane.json"

[files]
synth = "build/cmp_lane/cmp_lane.v"
def   = "build/cmp_lane/final.def"
gds   = "build/cmp_lane/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cmp_lane_func.sdc"]

[[mode]]
name = "bringup"
sdc  = ["constraints/cmp_lane_bringup.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmp_lane_shift.sdc"]

# ------------------------------------------------------------------------------
# Lane port budgets, the same in both orientations
# ------------------------------------------------------------------------------
# Spine registers and transport buffers drive every input, clk too, and each
# output sees the load of a spine input a few microns away.
[[timing.port]]
name      = "*"
input_ns  = [0.020, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name     = ["tok_*", "out_credit", "rst_n"]
input_ns = [0.020, 0.500]

[[timing.port]]
name      = ["out_valid", "out_data*", "out_last", "tok_credit"]
output_ns = [0.0, 0.500]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"
