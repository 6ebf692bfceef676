# ==============================================================================
# surabaya_cmp_1300_lp.toml         Clock-gated top of the 1.3 GHz grade
# ==============================================================================

include = ["signoff/surabaya_cmp_1300_lp.limits.toml", "signoff/surabaya_cmp_sources.toml"]
design  = "build/eco_1.4/source/design.json"
patience = 3

# Release 1.4's top, laid out again from the clock-gated RTL on the
# clock-gated lane
[files]
synth = "build/surabaya_cmp_1300_lp/surabaya_cmp.v"
def   = "build/surabaya_cmp_1300_lp/final.def"
gds   = "build/surabaya_cmp_1300_lp/final.gds"

# ------------------------------------------------------------------------------
# Macros and hardened lanes
# ------------------------------------------------------------------------------
# The lane is simulated as its release 1.1 RTL, and its report ties this run to
# the lane's own whole run on the same GDS. Naming its netlist here would
# take the lane off the levels check.
[[macro]]
name    = "cmp_lane"
lef     = "build/cmp_lane_1300_lp/views/cmp_lane.lef"
gds     = "build/cmp_lane_1300_lp/final.gds"
lib     = { slow = "build/cmp_lane_1300_lp/views/cmp_lane_slow.lib", typical = "build/cmp_lane_1300_lp/views/cmp_lane_typical.lib", fast = "build/cmp_lane_1300_lp/views/cmp_lane_fast.lib" }
report  = "build/signoff/cmp_lane_1300_lp/report.json"

[[macro]]
name  = "cmp_pll"
lef   = "views/cmp_pll.lef"
lib   = { slow = "views/cmp_pll_1300_ss.lib", typical = "views/cmp_pll_1300_tt.lib", fast = "views/cmp_pll_1300_ff.lib" }
model = ["sim/cmp_pll_1300_model.sv"]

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
sdc  = ["constraints/surabaya_cmp_1300_func.sdc"]

[[mode]]
name = "bringup"
sdc  = ["constraints/surabaya_cmp_1300_bringup.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/surabaya_cmp_1300_shift.sdc"]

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
# grid. The grid stage writes their source points, which the included list
# holds, and VDD_PLL has one bump of its own above the PLL.
#
# The grade's PLL model runs at 769 ps when the straps select 1.3 GHz, which
# the workload sets.
[power]
mode     = "func"
workload = "test=workload +strap=000D"

[[rebuilt]]
committed = "signoff/surabaya_cmp_sources.toml"
built     = "build/surabaya_cmp_1300_lp/surabaya_cmp_sources.toml"

# A list left behind by a moved bump must fail the comparison.
[[fault]]
patch = "tests/faults/stale_sources.patch"
fails = "rebuilt"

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

# ------------------------------------------------------------------------------
# Release 1.3's abstract
# ------------------------------------------------------------------------------
# The top is laid out afresh in release 1.3's outline, with its signal pins
# in the same places and order.
[frozen]
start  = "build/surabaya_cmp_1300_metal/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 lays the top out again inside release 1.3's abstract"
