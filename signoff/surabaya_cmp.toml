# ==============================================================================
# surabaya_cmp.toml                 Sign-off configuration of the top level
# ==============================================================================

include = "signoff/surabaya_cmp.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/surabaya_cmp/surabaya_cmp.v"
def   = "build/surabaya_cmp/final.def"
gds   = "build/surabaya_cmp/final.gds"

# ------------------------------------------------------------------------------
# Macros and hardened lanes
# ------------------------------------------------------------------------------
[[macro]]
name  = "cmp_lane"
lef   = "build/cmp_lane/views/cmp_lane.lef"
gds   = "build/cmp_lane/final.gds"
lib   = { slow = "build/cmp_lane/views/cmp_lane_slow.lib", typical = "build/cmp_lane/views/cmp_lane_typical.lib", fast = "build/cmp_lane/views/cmp_lane_fast.lib" }

[[macro]]
name  = "cmp_pll"
lef   = "views/cmp_pll.lef"
lib   = { slow = "views/cmp_pll_ss.lib", typical = "views/cmp_pll_tt.lib", fast = "views/cmp_pll_ff.lib" }
model = ["sim/cmp_pll_model.sv"]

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
sdc  = ["constraints/surabaya_cmp_func.sdc"]

[[mode]]
name = "bringup"
sdc  = ["constraints/surabaya_cmp_bringup.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/surabaya_cmp_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"
