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
# Ports
# ------------------------------------------------------------------------------
# Scan ports and the PLL's static straps take budgets of their own at the core
# clock's rate, and the AXI4-Stream budgets hold in shift mode too.
[[timing.port]]
name      = ["scan_in*", "scan_en"]
input_ns  = [0.02, 0.3]

[[timing.port]]
name      = "pll_strap*"
input_ns  = [0.0, 0.3]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.3]

[[timing.port]]
name      = ["s_axis_*", "m_axis_tready"]
modes     = ["shift"]
input_ns  = [0.0, 0.365]

[[timing.port]]
name      = ["m_axis_*", "s_axis_tready"]
modes     = ["shift"]
output_ns = [0.0, 0.455]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Bumps of 16 um, each rail's 50 um apart, over the M9 straps of the top's
# grid. Each bump feeds every strap under its pad at seven points 2.5 um
# apart, as the grid stage lists them (build/surabaya_cmp/sources.csv).
# VDD_PLL has one bump of its own above the PLL.
[power]
mode = "func"
sources.VDD = [
    ["M9", 6.720, 32.970], ["M9", 6.720, 35.470], ["M9", 6.720, 37.970], ["M9", 6.720, 40.470], ["M9", 6.720, 42.970], ["M9", 6.720, 45.470], ["M9", 6.720, 47.970],
    ["M9", 12.720, 32.970], ["M9", 12.720, 35.470], ["M9", 12.720, 37.970], ["M9", 12.720, 40.470], ["M9", 12.720, 42.970], ["M9", 12.720, 45.470], ["M9", 12.720, 47.970],
    ["M9", 18.720, 32.970], ["M9", 18.720, 35.470], ["M9", 18.720, 37.970], ["M9", 18.720, 40.470], ["M9", 18.720, 42.970], ["M9", 18.720, 45.470], ["M9", 18.720, 47.970],
    ["M9", 6.720, 82.970], ["M9", 6.720, 85.470], ["M9", 6.720, 87.970], ["M9", 6.720, 90.470], ["M9", 6.720, 92.970], ["M9", 6.720, 95.470], ["M9", 6.720, 97.970],
    ["M9", 12.720, 82.970], ["M9", 12.720, 85.470], ["M9", 12.720, 87.970], ["M9", 12.720, 90.470], ["M9", 12.720, 92.970], ["M9", 12.720, 95.470], ["M9", 12.720, 97.970],
    ["M9", 18.720, 82.970], ["M9", 18.720, 85.470], ["M9", 18.720, 87.970], ["M9", 18.720, 90.470], ["M9", 18.720, 92.970], ["M9", 18.720, 95.470], ["M9", 18.720, 97.970],
    ["M9", 6.720, 132.970], ["M9", 6.720, 135.470], ["M9", 6.720, 137.970], ["M9", 6.720, 140.470], ["M9", 6.720, 142.970], ["M9", 6.720, 145.470], ["M9", 6.720, 147.970],
    ["M9", 12.720, 132.970], ["M9", 12.720, 135.470], ["M9", 12.720, 137.970], ["M9", 12.720, 140.470], ["M9", 12.720, 142.970], ["M9", 12.720, 145.470], ["M9", 12.720, 147.970],
    ["M9", 18.720, 132.970], ["M9", 18.720, 135.470], ["M9", 18.720, 137.970], ["M9", 18.720, 140.470], ["M9", 18.720, 142.970], ["M9", 18.720, 145.470], ["M9", 18.720, 147.970],
    ["M9", 6.720, 182.970], ["M9", 6.720, 185.470], ["M9", 6.720, 187.970], ["M9", 6.720, 190.470], ["M9", 6.720, 192.970], ["M9", 6.720, 195.470], ["M9", 6.720, 197.970],
    ["M9", 12.720, 182.970], ["M9", 12.720, 185.470], ["M9", 12.720, 187.970], ["M9", 12.720, 190.470], ["M9", 12.720, 192.970], ["M9", 12.720, 195.470], ["M9", 12.720, 197.970],
    ["M9", 18.720, 182.970], ["M9", 18.720, 185.470], ["M9", 18.720, 187.970], ["M9", 18.720, 190.470], ["M9", 18.720, 192.970], ["M9", 18.720, 195.470], ["M9", 18.720, 197.970],
    ["M9", 6.720, 232.970], ["M9", 6.720, 235.470], ["M9", 6.720, 237.970], ["M9", 6.720, 240.470], ["M9", 6.720, 242.970], ["M9", 6.720, 245.470], ["M9", 6.720, 247.970],
    ["M9", 12.720, 232.970], ["M9", 12.720, 235.470], ["M9", 12.720, 237.970], ["M9", 12.720, 240.470], ["M9", 12.720, 242.970], ["M9", 12.720, 245.470], ["M9", 12.720, 247.970],
    ["M9", 18.720, 232.970], ["M9", 18.720, 235.470], ["M9", 18.720, 237.970], ["M9", 18.720, 240.470], ["M9", 18.720, 242.970], ["M9", 18.720, 245.470], ["M9", 18.720, 247.970],
    ["M9", 6.720, 282.970], ["M9", 6.720, 285.470], ["M9", 6.720, 287.970], ["M9", 6.720, 290.470], ["M9", 6.720, 292.970], ["M9", 6.720, 295.470], ["M9", 6.720, 297.970],
    ["M9", 12.720, 282.970], ["M9", 12.720, 285.470], ["M9", 12.720, 287.970], ["M9", 12.720, 290.470], ["M9", 12.720, 292.970], ["M9", 12.720, 295.470], ["M9", 12.720, 297.970],
    ["M9", 18.720, 282.970], ["M9", 18.720, 285.470], ["M9", 18.720, 287.970], ["M9", 18.720, 290.470], ["M9", 18.720, 292.970], ["M9", 18.720, 295.470], ["M9", 18.720, 297.970],
    ["M9", 6.720, 332.970], ["M9", 6.720, 335.470], ["M9", 6.720, 337.970], ["M9", 6.720, 340.470], ["M9", 6.720, 342.970], ["M9", 6.720, 345.470], ["M9", 6.720, 347.970],
    ["M9", 12.720, 332.970], ["M9", 12.720, 335.470], ["M9", 12.720, 337.970], ["M9", 12.720, 340.470], ["M9", 12.720, 342.970], ["M9", 12.720, 345.470], ["M9", 12.720, 347.970],
    ["M9", 18.720, 332.970], ["M9", 18.720, 335.470], ["M9", 18.720, 337.970], ["M9", 18.720, 340.470], ["M9", 18.720, 342.970], ["M9", 18.720, 345.470], ["M9", 18.720, 347.970],
    ["M9", 56.720, 32.970], ["M9", 56.720, 35.470], ["M9", 56.720, 37.970], ["M9", 56.720, 40.470], ["M9", 56.720, 42.970], ["M9", 56.720, 45.470], ["M9", 56.720, 47.970],
    ["M9", 62.720, 32.970], ["M9", 62.720, 35.470], ["M9", 62.720, 37.970], ["M9", 62.720, 40.470], ["M9", 62.720, 42.970], ["M9", 62.720, 45.470], ["M9", 62.720, 47.970],
    ["M9", 68.720, 32.970], ["M9", 68.720, 35.470], ["M9", 68.720, 37.970], ["M9", 68.720, 40.470], ["M9", 68.720, 42.970], ["M9", 68.720, 45.470], ["M9", 68.720, 47.970],
    ["M9", 56.720, 82.970], ["M9", 56.720, 85.470], ["M9", 56.720, 87.970], ["M9", 56.720, 90.470], ["M9", 56.720, 92.970], ["M9", 56.720, 95.470], ["M9", 56.720, 97.970],
    ["M9", 62.720, 82.970], ["M9", 62.720, 85.470], ["M9", 62.720, 87.970], ["M9", 62.720, 90.470], ["M9", 62.720, 92.970], ["M9", 62.720, 95.470], ["M9", 62.720, 97.970],
    ["M9", 68.720, 82.970], ["M9", 68.720, 85.470], ["M9", 68.720, 87.970], ["M9", 68.720, 90.470], ["M9", 68.720, 92.970], ["M9", 68.720, 95.470], ["M9", 68.720, 97.970],
    ["M9", 56.720, 132.970], ["M9", 56.720, 135.470], ["M9", 56.720, 137.970], ["M9", 56.720, 140.470], ["M9", 56.720, 142.970], ["M9", 56.720, 145.470], ["M9", 56.720, 147.970],
    ["M9", 62.720, 132.970], ["M9", 62.720, 135.470], ["M9", 62.720, 137.970], ["M9", 62.720, 140.470], ["M9", 62.720, 142.970], ["M9", 62.720, 145.470], ["M9", 62.720, 147.970],
    ["M9", 68.720, 132.970], ["M9", 68.720, 135.470], ["M9", 68.720, 137.970], ["M9", 68.720, 140.470], ["M9", 68.720, 142.970], ["M9", 68.720, 145.470], ["M9", 68.720, 147.970],
    ["M9", 56.720, 182.970], ["M9", 56.720, 185.470], ["M9", 56.720, 187.970], ["M9", 56.720, 190.470], ["M9", 56.720, 192.970], ["M9", 56.720, 195.470], ["M9", 56.720, 197.970],
    ["M9", 62.720, 182.970], ["M9", 62.720, 185.470], ["M9", 62.720, 187.970], ["M9", 62.720, 190.470], ["M9", 62.720, 192.970], ["M9", 62.720, 195.470], ["M9", 62.720, 197.970],
    ["M9", 68.720, 182.970], ["M9", 68.720, 185.470], ["M9", 68.720, 187.970], ["M9", 68.720, 190.470], ["M9", 68.720, 192.970], ["M9", 68.720, 195.470], ["M9", 68.720, 197.970],
    ["M9", 56.720, 232.970], ["M9", 56.720, 235.470], ["M9", 56.720, 237.970], ["M9", 56.720, 240.470], ["M9", 56.720, 242.970], ["M9", 56.720, 245.470], ["M9", 56.720, 247.970],
    ["M9", 62.720, 232.970], ["M9", 62.720, 235.470], ["M9", 62.720, 237.970], ["M9", 62.720, 240.470], ["M9", 62.720, 242.970], ["M9", 62.720, 245.470], ["M9", 62.720, 247.970],
    ["M9", 68.720, 232.970], ["M9", 68.720, 235.470], ["M9", 68.720, 237.970], ["M9", 68.720, 240.470], ["M9", 68.720, 242.970], ["M9", 68.720, 245.470], ["M9", 68.720, 247.970],
    ["M9", 56.720, 282.970], ["M9", 56.720, 285.470], ["M9", 56.720, 287.970], ["M9", 56.720, 290.470], ["M9", 56.720, 292.970], ["M9", 56.720, 295.470], ["M9", 56.720, 297.970],
    ["M9", 62.720, 282.970], ["M9", 62.720, 285.470], ["M9", 62.720, 287.970], ["M9", 62.720, 290.470], ["M9", 62.720, 292.970], ["M9", 62.720, 295.470], ["M9", 62.720, 297.970],
    ["M9", 68.720, 282.970], ["M9", 68.720, 285.470], ["M9", 68.720, 287.970], ["M9", 68.720, 290.470], ["M9", 68.720, 292.970], ["M9", 68.720, 295.470], ["M9", 68.720, 297.970],
    ["M9", 56.720, 332.970], ["M9", 56.720, 335.470], ["M9", 56.720, 337.970], ["M9", 56.720, 340.470], ["M9", 56.720, 342.970], ["M9", 56.720, 345.470], ["M9", 56.720, 347.970],
    ["M9", 62.720, 332.970], ["M9", 62.720, 335.470], ["M9", 62.720, 337.970], ["M9", 62.720, 340.470], ["M9", 62.720, 342.970], ["M9", 62.720, 345.470], ["M9", 62.720, 347.970],
    ["M9", 68.720, 332.970], ["M9", 68.720, 335.470], ["M9", 68.720, 337.970], ["M9", 68.720, 340.470], ["M9", 68.720, 342.970], ["M9", 68.720, 345.470], ["M9", 68.720, 347.970],
    ["M9", 106.720, 32.970], ["M9", 106.720, 35.470], ["M9", 106.720, 37.970], ["M9", 106.720, 40.470], ["M9", 106.720, 42.970], ["M9", 106.720, 45.470], ["M9", 106.720, 47.970],
    ["M9", 112.720, 32.970], ["M9", 112.720, 35.470], ["M9", 112.720, 37.970], ["M9", 112.720, 40.470], ["M9", 112.720, 42.970], ["M9", 112.720, 45.470], ["M9", 112.720, 47.970],
    ["M9", 118.720, 32.970], ["M9", 118.720, 35.470], ["M9", 118.720, 37.970], ["M9", 118.720, 40.470], ["M9", 118.720, 42.970], ["M9", 118.720, 45.470], ["M9", 118.720, 47.970],
    ["M9", 106.720, 82.970], ["M9", 106.720, 85.470], ["M9", 106.720, 87.970], ["M9", 106.720, 90.470], ["M9", 106.720, 92.970], ["M9", 106.720, 95.470], ["M9", 106.720, 97.970],
    ["M9", 112.720, 82.970], ["M9", 112.720, 85.470], ["M9", 112.720, 87.970], ["M9", 112.720, 90.470], ["M9", 112.720, 92.970], ["M9", 112.720, 95.470], ["M9", 112.720, 97.970],
    ["M9", 118.720, 82.970], ["M9", 118.720, 85.470], ["M9", 118.720, 87.970], ["M9", 118.720, 90.470], ["M9", 118.720, 92.970], ["M9", 118.720, 95.470], ["M9", 118.720, 97.970],
    ["M9", 106.720, 132.970], ["M9", 106.720, 135.470], ["M9", 106.720, 137.970], ["M9", 106.720, 140.470], ["M9", 106.720, 142.970], ["M9", 106.720, 145.470], ["M9", 106.720, 147.970],
    ["M9", 112.720, 132.970], ["M9", 112.720, 135.470], ["M9", 112.720, 137.970], ["M9", 112.720, 140.470], ["M9", 112.720, 142.970], ["M9", 112.720, 145.470], ["M9", 112.720, 147.970],
    ["M9", 118.720, 132.970], ["M9", 118.720, 135.470], ["M9", 118.720, 137.970], ["M9", 118.720, 140.470], ["M9", 118.720, 142.970], ["M9", 118.720, 145.470], ["M9", 118.720, 147.970],
    ["M9", 106.720, 182.970], ["M9", 106.720, 185.470], ["M9", 106.720, 187.970], ["M9", 106.720, 190.470], ["M9", 106.720, 192.970], ["M9", 106.720, 195.470], ["M9", 106.720, 197.970],
    ["M9", 112.720, 182.970], ["M9", 112.720, 185.470], ["M9", 112.720, 187.970], ["M9", 112.720, 190.470], ["M9", 112.720, 192.970], ["M9", 112.720, 195.470], ["M9", 112.720, 197.970],
    ["M9", 118.720, 182.970], ["M9", 118.720, 185.470], ["M9", 118.720, 187.970], ["M9", 118.720, 190.470], ["M9", 118.720, 192.970], ["M9", 118.720, 195.470], ["M9", 118.720, 197.970],
    ["M9", 106.720, 232.970], ["M9", 106.720, 235.470], ["M9", 106.720, 237.970], ["M9", 106.720, 240.470], ["M9", 106.720, 242.970], ["M9", 106.720, 245.470], ["M9", 106.720, 247.970],
    ["M9", 112.720, 232.970], ["M9", 112.720, 235.470], ["M9", 112.720, 237.970], ["M9", 112.720, 240.470], ["M9", 112.720, 242.970], ["M9", 112.720, 245.470], ["M9", 112.720, 247.970],
    ["M9", 118.720, 232.970], ["M9", 118.720, 235.470], ["M9", 118.720, 237.970], ["M9", 118.720, 240.470], ["M9", 118.720, 242.970], ["M9", 118.720, 245.470], ["M9", 118.720, 247.970],
    ["M9", 106.720, 282.970], ["M9", 106.720, 285.470], ["M9", 106.720, 287.970], ["M9", 106.720, 290.470], ["M9", 106.720, 292.970], ["M9", 106.720, 295.470], ["M9", 106.720, 297.970],
    ["M9", 112.720, 282.970], ["M9", 112.720, 285.470], ["M9", 112.720, 287.970], ["M9", 112.720, 290.470], ["M9", 112.720, 292.970], ["M9", 112.720, 295.470], ["M9", 112.720, 297.970],
    ["M9", 118.720, 282.970], ["M9", 118.720, 285.470], ["M9", 118.720, 287.970], ["M9", 118.720, 290.470], ["M9", 118.720, 292.970], ["M9", 118.720, 295.470], ["M9", 118.720, 297.970],
    ["M9", 106.720, 332.970], ["M9", 106.720, 335.470], ["M9", 106.720, 337.970], ["M9", 106.720, 340.470], ["M9", 106.720, 342.970], ["M9", 106.720, 345.470], ["M9", 106.720, 347.970],
    ["M9", 112.720, 332.970], ["M9", 112.720, 335.470], ["M9", 112.720, 337.970], ["M9", 112.720, 340.470], ["M9", 112.720, 342.970], ["M9", 112.720, 345.470], ["M9", 112.720, 347.970],
    ["M9", 118.720, 332.970], ["M9", 118.720, 335.470], ["M9", 118.720, 337.970], ["M9", 118.720, 340.470], ["M9", 118.720, 342.970], ["M9", 118.720, 345.470], ["M9", 118.720, 347.970],
    ["M9", 156.720, 32.970], ["M9", 156.720, 35.470], ["M9", 156.720, 37.970], ["M9", 156.720, 40.470], ["M9", 156.720, 42.970], ["M9", 156.720, 45.470], ["M9", 156.720, 47.970],
    ["M9", 162.720, 32.970], ["M9", 162.720, 35.470], ["M9", 162.720, 37.970], ["M9", 162.720, 40.470], ["M9", 162.720, 42.970], ["M9", 162.720, 45.470], ["M9", 162.720, 47.970],
    ["M9", 168.720, 32.970], ["M9", 168.720, 35.470], ["M9", 168.720, 37.970], ["M9", 168.720, 40.470], ["M9", 168.720, 42.970], ["M9", 168.720, 45.470], ["M9", 168.720, 47.970],
    ["M9", 156.720, 82.970], ["M9", 156.720, 85.470], ["M9", 156.720, 87.970], ["M9", 156.720, 90.470], ["M9", 156.720, 92.970], ["M9", 156.720, 95.470], ["M9", 156.720, 97.970],
    ["M9", 162.720, 82.970], ["M9", 162.720, 85.470], ["M9", 162.720, 87.970], ["M9", 162.720, 90.470], ["M9", 162.720, 92.970], ["M9", 162.720, 95.470], ["M9", 162.720, 97.970],
    ["M9", 168.720, 82.970], ["M9", 168.720, 85.470], ["M9", 168.720, 87.970], ["M9", 168.720, 90.470], ["M9", 168.720, 92.970], ["M9", 168.720, 95.470], ["M9", 168.720, 97.970],
    ["M9", 156.720, 132.970], ["M9", 156.720, 135.470], ["M9", 156.720, 137.970], ["M9", 156.720, 140.470], ["M9", 156.720, 142.970], ["M9", 156.720, 145.470], ["M9", 156.720, 147.970],
    ["M9", 162.720, 132.970], ["M9", 162.720, 135.470], ["M9", 162.720, 137.970], ["M9", 162.720, 140.470], ["M9", 162.720, 142.970], ["M9", 162.720, 145.470], ["M9", 162.720, 147.970],
    ["M9", 168.720, 132.970], ["M9", 168.720, 135.470], ["M9", 168.720, 137.970], ["M9", 168.720, 140.470], ["M9", 168.720, 142.970], ["M9", 168.720, 145.470], ["M9", 168.720, 147.970],
    ["M9", 156.720, 182.970], ["M9", 156.720, 185.470], ["M9", 156.720, 187.970], ["M9", 156.720, 190.470], ["M9", 156.720, 192.970], ["M9", 156.720, 195.470], ["M9", 156.720, 197.970],
    ["M9", 162.720, 182.970], ["M9", 162.720, 185.470], ["M9", 162.720, 187.970], ["M9", 162.720, 190.470], ["M9", 162.720, 192.970], ["M9", 162.720, 195.470], ["M9", 162.720, 197.970],
    ["M9", 168.720, 182.970], ["M9", 168.720, 185.470], ["M9", 168.720, 187.970], ["M9", 168.720, 190.470], ["M9", 168.720, 192.970], ["M9", 168.720, 195.470], ["M9", 168.720, 197.970],
    ["M9", 156.720, 232.970], ["M9", 156.720, 235.470], ["M9", 156.720, 237.970], ["M9", 156.720, 240.470], ["M9", 156.720, 242.970], ["M9", 156.720, 245.470], ["M9", 156.720, 247.970],
    ["M9", 162.720, 232.970], ["M9", 162.720, 235.470], ["M9", 162.720, 237.970], ["M9", 162.720, 240.470], ["M9", 162.720, 242.970], ["M9", 162.720, 245.470], ["M9", 162.720, 247.970],
    ["M9", 168.720, 232.970], ["M9", 168.720, 235.470], ["M9", 168.720, 237.970], ["M9", 168.720, 240.470], ["M9", 168.720, 242.970], ["M9", 168.720, 245.470], ["M9", 168.720, 247.970],
    ["M9", 156.720, 282.970], ["M9", 156.720, 285.470], ["M9", 156.720, 287.970], ["M9", 156.720, 290.470], ["M9", 156.720, 292.970], ["M9", 156.720, 295.470], ["M9", 156.720, 297.970],
    ["M9", 162.720, 282.970], ["M9", 162.720, 285.470], ["M9", 162.720, 287.970], ["M9", 162.720, 290.470], ["M9", 162.720, 292.970], ["M9", 162.720, 295.470], ["M9", 162.720, 297.970],
    ["M9", 168.720, 282.970], ["M9", 168.720, 285.470], ["M9", 168.720, 287.970], ["M9", 168.720, 290.470], ["M9", 168.720, 292.970], ["M9", 168.720, 295.470], ["M9", 168.720, 297.970],
    ["M9", 156.720, 332.970], ["M9", 156.720, 335.470], ["M9", 156.720, 337.970], ["M9", 156.720, 340.470], ["M9", 156.720, 342.970], ["M9", 156.720, 345.470], ["M9", 156.720, 347.970],
    ["M9", 162.720, 332.970], ["M9", 162.720, 335.470], ["M9", 162.720, 337.970], ["M9", 162.720, 340.470], ["M9", 162.720, 342.970], ["M9", 162.720, 345.470], ["M9", 162.720, 347.970],
    ["M9", 168.720, 332.970], ["M9", 168.720, 335.470], ["M9", 168.720, 337.970], ["M9", 168.720, 340.470], ["M9", 168.720, 342.970], ["M9", 168.720, 345.470], ["M9", 168.720, 347.970],
]
sources.VSS = [
    ["M9", 31.720, 1.720], ["M9", 31.720, 4.220], ["M9", 31.720, 6.720], ["M9", 31.720, 9.220], ["M9", 31.720, 11.720], ["M9", 31.720, 14.220], ["M9", 31.720, 16.720],
    ["M9", 37.720, 1.720], ["M9", 37.720, 4.220], ["M9", 37.720, 6.720], ["M9", 37.720, 9.220], ["M9", 37.720, 11.720], ["M9", 37.720, 14.220], ["M9", 37.720, 16.720],
    ["M9", 43.720, 1.720], ["M9", 43.720, 4.220], ["M9", 43.720, 6.720], ["M9", 43.720, 9.220], ["M9", 43.720, 11.720], ["M9", 43.720, 14.220], ["M9", 43.720, 16.720],
    ["M9", 31.720, 51.720], ["M9", 31.720, 54.220], ["M9", 31.720, 56.720], ["M9", 31.720, 59.220], ["M9", 31.720, 61.720], ["M9", 31.720, 64.220], ["M9", 31.720, 66.720],
    ["M9", 37.720, 51.720], ["M9", 37.720, 54.220], ["M9", 37.720, 56.720], ["M9", 37.720, 59.220], ["M9", 37.720, 61.720], ["M9", 37.720, 64.220], ["M9", 37.720, 66.720],
    ["M9", 43.720, 51.720], ["M9", 43.720, 54.220], ["M9", 43.720, 56.720], ["M9", 43.720, 59.220], ["M9", 43.720, 61.720], ["M9", 43.720, 64.220], ["M9", 43.720, 66.720],
    ["M9", 31.720, 101.720], ["M9", 31.720, 104.220], ["M9", 31.720, 106.720], ["M9", 31.720, 109.220], ["M9", 31.720, 111.720], ["M9", 31.720, 114.220], ["M9", 31.720, 116.720],
    ["M9", 37.720, 101.720], ["M9", 37.720, 104.220], ["M9", 37.720, 106.720], ["M9", 37.720, 109.220], ["M9", 37.720, 111.720], ["M9", 37.720, 114.220], ["M9", 37.720, 116.720],
    ["M9", 43.720, 101.720], ["M9", 43.720, 104.220], ["M9", 43.720, 106.720], ["M9", 43.720, 109.220], ["M9", 43.720, 111.720], ["M9", 43.720, 114.220], ["M9", 43.720, 116.720],
    ["M9", 31.720, 151.720], ["M9", 31.720, 154.220], ["M9", 31.720, 156.720], ["M9", 31.720, 159.220], ["M9", 31.720, 161.720], ["M9", 31.720, 164.220], ["M9", 31.720, 166.720],
    ["M9", 37.720, 151.720], ["M9", 37.720, 154.220], ["M9", 37.720, 156.720], ["M9", 37.720, 159.220], ["M9", 37.720, 161.720], ["M9", 37.720, 164.220], ["M9", 37.720, 166.720],
    ["M9", 43.720, 151.720], ["M9", 43.720, 154.220], ["M9", 43.720, 156.720], ["M9", 43.720, 159.220], ["M9", 43.720, 161.720], ["M9", 43.720, 164.220], ["M9", 43.720, 166.720],
    ["M9", 31.720, 201.720], ["M9", 31.720, 204.220], ["M9", 31.720, 206.720], ["M9", 31.720, 209.220], ["M9", 31.720, 211.720], ["M9", 31.720, 214.220], ["M9", 31.720, 216.720],
    ["M9", 37.720, 201.720], ["M9", 37.720, 204.220], ["M9", 37.720, 206.720], ["M9", 37.720, 209.220], ["M9", 37.720, 211.720], ["M9", 37.720, 214.220], ["M9", 37.720, 216.720],
    ["M9", 43.720, 201.720], ["M9", 43.720, 204.220], ["M9", 43.720, 206.720], ["M9", 43.720, 209.220], ["M9", 43.720, 211.720], ["M9", 43.720, 214.220], ["M9", 43.720, 216.720],
    ["M9", 31.720, 251.720], ["M9", 31.720, 254.220], ["M9", 31.720, 256.720], ["M9", 31.720, 259.220], ["M9", 31.720, 261.720], ["M9", 31.720, 264.220], ["M9", 31.720, 266.720],
    ["M9", 37.720, 251.720], ["M9", 37.720, 254.220], ["M9", 37.720, 256.720], ["M9", 37.720, 259.220], ["M9", 37.720, 261.720], ["M9", 37.720, 264.220], ["M9", 37.720, 266.720],
    ["M9", 43.720, 251.720], ["M9", 43.720, 254.220], ["M9", 43.720, 256.720], ["M9", 43.720, 259.220], ["M9", 43.720, 261.720], ["M9", 43.720, 264.220], ["M9", 43.720, 266.720],
    ["M9", 31.720, 301.720], ["M9", 31.720, 304.220], ["M9", 31.720, 306.720], ["M9", 31.720, 309.220], ["M9", 31.720, 311.720], ["M9", 31.720, 314.220], ["M9", 31.720, 316.720],
    ["M9", 37.720, 301.720], ["M9", 37.720, 304.220], ["M9", 37.720, 306.720], ["M9", 37.720, 309.220], ["M9", 37.720, 311.720], ["M9", 37.720, 314.220], ["M9", 37.720, 316.720],
    ["M9", 43.720, 301.720], ["M9", 43.720, 304.220], ["M9", 43.720, 306.720], ["M9", 43.720, 309.220], ["M9", 43.720, 311.720], ["M9", 43.720, 314.220], ["M9", 43.720, 316.720],
    ["M9", 31.720, 351.720], ["M9", 31.720, 354.220], ["M9", 31.720, 356.720], ["M9", 31.720, 359.220], ["M9", 31.720, 361.720], ["M9", 31.720, 364.220], ["M9", 31.720, 366.720],
    ["M9", 37.720, 351.720], ["M9", 37.720, 354.220], ["M9", 37.720, 356.720], ["M9", 37.720, 359.220], ["M9", 37.720, 361.720], ["M9", 37.720, 364.220], ["M9", 37.720, 366.720],
    ["M9", 43.720, 351.720], ["M9", 43.720, 354.220], ["M9", 43.720, 356.720], ["M9", 43.720, 359.220], ["M9", 43.720, 361.720], ["M9", 43.720, 364.220], ["M9", 43.720, 366.720],
    ["M9", 81.720, 1.720], ["M9", 81.720, 4.220], ["M9", 81.720, 6.720], ["M9", 81.720, 9.220], ["M9", 81.720, 11.720], ["M9", 81.720, 14.220], ["M9", 81.720, 16.720],
    ["M9", 93.720, 1.720], ["M9", 93.720, 4.220], ["M9", 93.720, 6.720], ["M9", 93.720, 9.220], ["M9", 93.720, 11.720], ["M9", 93.720, 14.220], ["M9", 93.720, 16.720],
    ["M9", 81.720, 51.720], ["M9", 81.720, 54.220], ["M9", 81.720, 56.720], ["M9", 81.720, 59.220], ["M9", 81.720, 61.720], ["M9", 81.720, 64.220], ["M9", 81.720, 66.720],
    ["M9", 93.720, 51.720], ["M9", 93.720, 54.220], ["M9", 93.720, 56.720], ["M9", 93.720, 59.220], ["M9", 93.720, 61.720], ["M9", 93.720, 64.220], ["M9", 93.720, 66.720],
    ["M9", 81.720, 101.720], ["M9", 81.720, 104.220], ["M9", 81.720, 106.720], ["M9", 81.720, 109.220], ["M9", 81.720, 111.720], ["M9", 81.720, 114.220], ["M9", 81.720, 116.720],
    ["M9", 93.720, 101.720], ["M9", 93.720, 104.220], ["M9", 93.720, 106.720], ["M9", 93.720, 109.220], ["M9", 93.720, 111.720], ["M9", 93.720, 114.220], ["M9", 93.720, 116.720],
    ["M9", 81.720, 151.720], ["M9", 81.720, 154.220], ["M9", 81.720, 156.720], ["M9", 81.720, 159.220], ["M9", 81.720, 161.720], ["M9", 81.720, 164.220], ["M9", 81.720, 166.720],
    ["M9", 93.720, 151.720], ["M9", 93.720, 154.220], ["M9", 93.720, 156.720], ["M9", 93.720, 159.220], ["M9", 93.720, 161.720], ["M9", 93.720, 164.220], ["M9", 93.720, 166.720],
    ["M9", 81.720, 201.720], ["M9", 81.720, 204.220], ["M9", 81.720, 206.720], ["M9", 81.720, 209.220], ["M9", 81.720, 211.720], ["M9", 81.720, 214.220], ["M9", 81.720, 216.720],
    ["M9", 93.720, 201.720], ["M9", 93.720, 204.220], ["M9", 93.720, 206.720], ["M9", 93.720, 209.220], ["M9", 93.720, 211.720], ["M9", 93.720, 214.220], ["M9", 93.720, 216.720],
    ["M9", 81.720, 251.720], ["M9", 81.720, 254.220], ["M9", 81.720, 256.720], ["M9", 81.720, 259.220], ["M9", 81.720, 261.720], ["M9", 81.720, 264.220], ["M9", 81.720, 266.720],
    ["M9", 93.720, 251.720], ["M9", 93.720, 254.220], ["M9", 93.720, 256.720], ["M9", 93.720, 259.220], ["M9", 93.720, 261.720], ["M9", 93.720, 264.220], ["M9", 93.720, 266.720],
    ["M9", 81.720, 301.720], ["M9", 81.720, 304.220], ["M9", 81.720, 306.720], ["M9", 81.720, 309.220], ["M9", 81.720, 311.720], ["M9", 81.720, 314.220], ["M9", 81.720, 316.720],
    ["M9", 93.720, 301.720], ["M9", 93.720, 304.220], ["M9", 93.720, 306.720], ["M9", 93.720, 309.220], ["M9", 93.720, 311.720], ["M9", 93.720, 314.220], ["M9", 93.720, 316.720],
    ["M9", 81.720, 351.720], ["M9", 81.720, 354.220], ["M9", 81.720, 356.720], ["M9", 81.720, 359.220], ["M9", 81.720, 361.720], ["M9", 81.720, 364.220], ["M9", 81.720, 366.720],
    ["M9", 93.720, 351.720], ["M9", 93.720, 354.220], ["M9", 93.720, 356.720], ["M9", 93.720, 359.220], ["M9", 93.720, 361.720], ["M9", 93.720, 364.220], ["M9", 93.720, 366.720],
    ["M9", 131.720, 1.720], ["M9", 131.720, 4.220], ["M9", 131.720, 6.720], ["M9", 131.720, 9.220], ["M9", 131.720, 11.720], ["M9", 131.720, 14.220], ["M9", 131.720, 16.720],
    ["M9", 137.720, 1.720], ["M9", 137.720, 4.220], ["M9", 137.720, 6.720], ["M9", 137.720, 9.220], ["M9", 137.720, 11.720], ["M9", 137.720, 14.220], ["M9", 137.720, 16.720],
    ["M9", 143.720, 1.720], ["M9", 143.720, 4.220], ["M9", 143.720, 6.720], ["M9", 143.720, 9.220], ["M9", 143.720, 11.720], ["M9", 143.720, 14.220], ["M9", 143.720, 16.720],
    ["M9", 131.720, 51.720], ["M9", 131.720, 54.220], ["M9", 131.720, 56.720], ["M9", 131.720, 59.220], ["M9", 131.720, 61.720], ["M9", 131.720, 64.220], ["M9", 131.720, 66.720],
    ["M9", 137.720, 51.720], ["M9", 137.720, 54.220], ["M9", 137.720, 56.720], ["M9", 137.720, 59.220], ["M9", 137.720, 61.720], ["M9", 137.720, 64.220], ["M9", 137.720, 66.720],
    ["M9", 143.720, 51.720], ["M9", 143.720, 54.220], ["M9", 143.720, 56.720], ["M9", 143.720, 59.220], ["M9", 143.720, 61.720], ["M9", 143.720, 64.220], ["M9", 143.720, 66.720],
    ["M9", 131.720, 101.720], ["M9", 131.720, 104.220], ["M9", 131.720, 106.720], ["M9", 131.720, 109.220], ["M9", 131.720, 111.720], ["M9", 131.720, 114.220], ["M9", 131.720, 116.720],
    ["M9", 137.720, 101.720], ["M9", 137.720, 104.220], ["M9", 137.720, 106.720], ["M9", 137.720, 109.220], ["M9", 137.720, 111.720], ["M9", 137.720, 114.220], ["M9", 137.720, 116.720],
    ["M9", 143.720, 101.720], ["M9", 143.720, 104.220], ["M9", 143.720, 106.720], ["M9", 143.720, 109.220], ["M9", 143.720, 111.720], ["M9", 143.720, 114.220], ["M9", 143.720, 116.720],
    ["M9", 131.720, 151.720], ["M9", 131.720, 154.220], ["M9", 131.720, 156.720], ["M9", 131.720, 159.220], ["M9", 131.720, 161.720], ["M9", 131.720, 164.220], ["M9", 131.720, 166.720],
    ["M9", 137.720, 151.720], ["M9", 137.720, 154.220], ["M9", 137.720, 156.720], ["M9", 137.720, 159.220], ["M9", 137.720, 161.720], ["M9", 137.720, 164.220], ["M9", 137.720, 166.720],
    ["M9", 143.720, 151.720], ["M9", 143.720, 154.220], ["M9", 143.720, 156.720], ["M9", 143.720, 159.220], ["M9", 143.720, 161.720], ["M9", 143.720, 164.220], ["M9", 143.720, 166.720],
    ["M9", 131.720, 201.720], ["M9", 131.720, 204.220], ["M9", 131.720, 206.720], ["M9", 131.720, 209.220], ["M9", 131.720, 211.720], ["M9", 131.720, 214.220], ["M9", 131.720, 216.720],
    ["M9", 137.720, 201.720], ["M9", 137.720, 204.220], ["M9", 137.720, 206.720], ["M9", 137.720, 209.220], ["M9", 137.720, 211.720], ["M9", 137.720, 214.220], ["M9", 137.720, 216.720],
    ["M9", 143.720, 201.720], ["M9", 143.720, 204.220], ["M9", 143.720, 206.720], ["M9", 143.720, 209.220], ["M9", 143.720, 211.720], ["M9", 143.720, 214.220], ["M9", 143.720, 216.720],
    ["M9", 131.720, 251.720], ["M9", 131.720, 254.220], ["M9", 131.720, 256.720], ["M9", 131.720, 259.220], ["M9", 131.720, 261.720], ["M9", 131.720, 264.220], ["M9", 131.720, 266.720],
    ["M9", 137.720, 251.720], ["M9", 137.720, 254.220], ["M9", 137.720, 256.720], ["M9", 137.720, 259.220], ["M9", 137.720, 261.720], ["M9", 137.720, 264.220], ["M9", 137.720, 266.720],
    ["M9", 143.720, 251.720], ["M9", 143.720, 254.220], ["M9", 143.720, 256.720], ["M9", 143.720, 259.220], ["M9", 143.720, 261.720], ["M9", 143.720, 264.220], ["M9", 143.720, 266.720],
    ["M9", 131.720, 301.720], ["M9", 131.720, 304.220], ["M9", 131.720, 306.720], ["M9", 131.720, 309.220], ["M9", 131.720, 311.720], ["M9", 131.720, 314.220], ["M9", 131.720, 316.720],
    ["M9", 137.720, 301.720], ["M9", 137.720, 304.220], ["M9", 137.720, 306.720], ["M9", 137.720, 309.220], ["M9", 137.720, 311.720], ["M9", 137.720, 314.220], ["M9", 137.720, 316.720],
    ["M9", 143.720, 301.720], ["M9", 143.720, 304.220], ["M9", 143.720, 306.720], ["M9", 143.720, 309.220], ["M9", 143.720, 311.720], ["M9", 143.720, 314.220], ["M9", 143.720, 316.720],
    ["M9", 131.720, 351.720], ["M9", 131.720, 354.220], ["M9", 131.720, 356.720], ["M9", 131.720, 359.220], ["M9", 131.720, 361.720], ["M9", 131.720, 364.220], ["M9", 131.720, 366.720],
    ["M9", 137.720, 351.720], ["M9", 137.720, 354.220], ["M9", 137.720, 356.720], ["M9", 137.720, 359.220], ["M9", 137.720, 361.720], ["M9", 137.720, 364.220], ["M9", 137.720, 366.720],
    ["M9", 143.720, 351.720], ["M9", 143.720, 354.220], ["M9", 143.720, 356.720], ["M9", 143.720, 359.220], ["M9", 143.720, 361.720], ["M9", 143.720, 364.220], ["M9", 143.720, 366.720],
]
sources.VDD_PLL = [
    ["M9", 87.720, 176.720], ["M9", 87.720, 179.220], ["M9", 87.720, 181.720], ["M9", 87.720, 184.220], ["M9", 87.720, 186.720], ["M9", 87.720, 189.220], ["M9", 87.720, 191.720],
]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# The two resets are asynchronous at the pins and leave reset through each
# domain's own synchronizer.
[[crossing]]
scheme = "reset"
from   = ["por_n"]
reason = "power-on reset, cleared asynchronously and released by each domain's synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_control.u_request_sync.u_first"]
reason = "engine reset request, synchronized to the core clock"

# The clock switch's enable chains read each other through two-flop
# synchronizers.
[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_control.u_pll_enable_sync.u_second"]
to     = ["u_clock_control.u_ref_enable_sync.u_first"]
reason = "the PLL chain's enable, read by the reference chain"

[[crossing]]
scheme = "other"
from   = ["u_clock_control.pll_request", "u_clock_control.ref_enable_seen"]
to     = ["u_clock_control.u_pll_enable_sync.u_first"]
reason = "pll_request and not ref_enable_seen enter the PLL chain's synchronizer, and only one of them changes at a time, since pll_request is sticky and rises while ref_enable_seen is high"

# Status levels that software reads at any time
[[crossing]]
scheme = "other"
from   = ["u_clock_control.u_lock_sync.u_second"]
to     = ["stat_pll_locked"]
reason = "synchronized lock status, a level that software reads at any time"

[[crossing]]
scheme = "other"
from   = ["u_clock_control.u_pll_enable_sync.u_second"]
to     = ["stat_on_pll"]
reason = "clock switch status, a level that software reads at any time"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"
