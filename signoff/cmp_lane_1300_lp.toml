# ==============================================================================
# cmp_lane_1300_lp.toml             Clock-gated lane of the 1.3 GHz grade
# ==============================================================================

include = "signoff/cmp_lane_1300_lp.limits.toml"
design  = "build/eco_1.4/source/designs/cmp_lane.json"

# Release 1.4's lane, laid out again from the clock-gated RTL
[files]
synth = "build/cmp_lane_1300_lp/cmp_lane.v"
def   = "build/cmp_lane_1300_lp/final.def"
gds   = "build/cmp_lane_1300_lp/final.gds"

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
sdc  = ["constraints/cmp_lane_1300_func.sdc"]

[[mode]]
name = "bringup"
sdc  = ["constraints/cmp_lane_1300_bringup.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmp_lane_1300_shift.sdc"]

# ------------------------------------------------------------------------------
# Lane port budgets, the same in both orientations
# ------------------------------------------------------------------------------
# Spine registers and transport buffers drive every input, clk too, and each
# output sees the load of a spine input a few microns away.
[[timing.port]]
name      = "*"
input_ns  = [0.020, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name     = ["tok_*", "out_credit", "rst_n"]
input_ns = [0.020, 0.420]

[[timing.port]]
name      = ["out_valid", "out_data*", "out_last", "tok_credit"]
output_ns = [0.0, 0.420]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The bench takes its clock period from a plusarg, so the workload runs at the
# grade's 769 ps.
[power]
workload = "test=hits +period_ns=0.769"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# ------------------------------------------------------------------------------
# Release 1.3's abstract
# ------------------------------------------------------------------------------
# The lane is laid out afresh in release 1.3's outline, with its signal pins
# in the same places and order.
[frozen]
start  = "build/cmp_lane_1300_spare/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 lays the lane out again inside release 1.3's abstract"
