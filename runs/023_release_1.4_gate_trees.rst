.. ============================================================================
.. 023_release_1.4_gate_trees.rst    Release 1.4: gate trees and gate places
.. ============================================================================

=============================================
Run 023 Release 1.4: Gate Trees and Places
=============================================

Run 021 left two layout rules of release 1.4 open (specification, section
23.6): the lane's tree builder delayed the free-running registers to match
the flops behind the bank gates, and the top's bank gates stood 19.9 to
51.1 um from the centre of their flops. This run changes the clock-tree
stages of both levels (``flow/lp/cts.tcl``, ``flow/lp/top_cts.tcl``) and the
top's timing ECO (``flow/lp/closure.tcl``), lays both levels out again, and
signs them off. RTL, patches, constraints and every other stage are those of
run 021. The flow is that of commit 6ed4800.

1 Changes
=========

* ``flow/lp/cts.tcl``: the lane's bank gates are split into copies beside
  their flops and get a tree of their own beside the registers' (section 2).
* ``flow/lp/top_cts.tcl``: each top bank gate moves to the centre of its
  flops before the trees are built (section 3).
* ``flow/lp/closure.tcl``: the top's timing ECO takes hold buffers off
  input-port paths that lack setup where hold has room (section 4).
* ``scripts/place_power.tcl``, a report: skips and counts a workload pin
  that the placed netlist lacks (section 5).

2 Lane Clock Tree
=================

2.1 Cause
---------

Trials on run 021's placed lane database (``9_detail_place``), each a
variant of the clock-tree stage run by hand in a scratch folder, measured
the early clock arrival at SS of the free-running registers (1,077) and of
the flops behind the 22 bank gates (2,420), with placement parasitics,
after the tree and before repair. The variants were scratch scripts and are
not kept; the chosen one is the committed stage.

* Run 021's stage, with the bank gates as sinks of the register tree: free
  registers 198.2 ps (192.7 to 211.4 ps), gated flops 194.6 ps (189.1 to
  202.0 ps). The tree builder's own figures: latency 215.7 to 228.1 ps,
  and the clock reaches a gate 123.2 ps before its last register.
* The same with the bank gates taken off the clock net while the tree is
  built: the builder's latency to the free registers is 151.3 to 162.9 ps,
  and their mean 148 to 150 ps.

So run 021's builder delayed the free-running registers by about 48 ps (not
the 20 ps that run 021 estimated against run 019's lane) to balance them
with the gated flops. A bank gate of run 021 drives 32 to 257 flops through
a tree of its own with one or two levels of buffers; the gate and that tree
take two stages more than the free registers' path below the root buffer.

2.2 Attempts
------------

.. table:: Lane clock-tree trials (early arrival at SS, ps)

   ====  ===========================================================  =======================  =======================
   No.   Bank gates                                                   Free registers, mean     Gated flops
   ====  ===========================================================  =======================  =======================
   1     off the tree, each gate's net a tree root of its own, fed    160.5                    11 to 68 after the free
         by one buffer of its own from the root buffer's output                                mean (gate means)
   2     as 1, fed from the clock port's own net                      240.5                    87 to 8 before it
   3     as 1, from a trunk buffer at the port, the gates' own root   146.3                    4 to 72 after it
         buffers removed
   4     split into copies of at most 32 flops (86 gates), each on    157.0 (133.3 to 252.3)   237.1 (163.8 to 310.1)
         the feed of the nearest free leaf
   5     copies left on the tree, the builder balancing               203.3 (195.9 to 229.6)   200.6 (197.5 to 205.5)
   6     copies on a tree of their own from the tree builder, its     149.9 (144.1 to 167.0)   206.9 (198.4 to 220.1)
         root buffer moved onto the port
   7     run 021's stage with the builder's ``-clone_clock_gates``    as run 021               as run 021
   8     copies as sinks with their flops off, then each moved up     156.0 (143.8 to 200.5)   204.6 (163.6 to 233.6)
         to its leaf's feed
   9     copies on a tree built by the stage: root buffers on the     150.6 (144.8 to 167.7)   180.9 (163.3 to 197.7)
         port, group buffers, the gates as leaves (kept)
   ====  ===========================================================  =======================  =======================

Trials 1 to 3 tried each feed for all 22 gates at once; two buffers in a
feed, or feeds from nets further down the tree, came later still.

1. From the root buffer's output a gate and its own tree came 11 to 68 ps
   after the free registers, and the 22 feed buffers on that net made the
   free registers 12 ps later by their load (148 to 160.5 ps).
2. On the port's net the 22 feeds loaded the port itself, and the free
   registers came about 90 ps later. Rejected.
3. A trunk buffer at the port kept the free registers at 146.3 ps, but the
   gated flops still came up to 72 ps after them. A gate driving its leaf
   buffers itself slowed its edge to 95 ps.
4. The nearest free leaves are few where the banks stand: one feed carried
   32 copies, 63 pins and 177 fF, with a 259 ps edge.
5. The builder delayed the free registers by 53 ps, as in run 021.
6. The copies' tree was as deep as the registers' (root, one level, leaf),
   so the copies' delay, 55 to 75 ps into 26 to 32 flops at SS, came on
   top.
7. The builder made no copy of a gate; the result equalled run 021's.
8. The leaf feeds that took the copies carried up to 43 pins (118 fF).
9. Variants of the stage's tree for the copies (at most 20, 24 or 32 flops a
   copy; 6 or 8 gates a group buffer; one to five root buffers of
   ``BUFx12f``, ``BUFx16f`` or ``BUFx24``) gave gated means of 176.1 to
   193.5 ps. Three root buffers or more on the port made the free registers
   5 to 19 ps later by their load; with two ``BUFx12f`` the free registers
   kept 150.6 ps, the same as with the gates off the port. Kept: copies of
   at most 32 flops, 8 gates to a group buffer, two roots.

2.3 Result
----------

The stage now splits each bank gate into copies that drive at most 32 of its
flops, grouped by place, each at its group's centre with the gate's enable
and test enable (86 gates and copies a lane). The tree builder builds the
free registers' tree with the gates off the clock net; the stage then builds
the gates' own tree: two ``BUFx12f`` on the clock port beside the register
tree's root buffer, 11 ``BUFx12f`` group buffers, each driving up to 8 gates
around it. A gate stands where a leaf buffer stands, and no free-running
register waits for a gate: the free registers arrive as with the gates off
the port (150.6 ps). The gated flops come about 30 ps after them (180.9 ps
mean), since a gate is slower than a leaf buffer; that is skew, not delay of
the free registers. The SRAM gates hang on free-running leaf feeds as in
run 021.

.. table:: Lane flow figures, final stage (SS setup, FF hold)

   =======================  ============  ============
   Figure                   run 021       run 023
   =======================  ============  ============
   setup                    +29.8 ps      +22.1 ps
   hold                     +14.9 ps      +14.2 ps
   insertion at SS          254.0 ps      215.7 ps
   skew at SS               53.8 ps       62.4 ps
   placed cells             17,163        16,784
   =======================  ============  ============

The lane's insertion is 38 ps shorter and within the specification's budget
of 255 ps with room; its skew grows by 8.6 ps, further over the lane budget
of 40 ps. ``make release-1.4-gate-places`` gives each of the 86 gates within
1.5 um of its flops' centre, the farthest flop 20.5 um away (run 021: 22
gates within 8.8 um, farthest 36.7 um). The lane's LEF is byte-equal to run
021's and to release 1.3's.

3 Top Gate Places
=================

The top's clock-tree stage now moves each bank gate to the centre of the
flops it drives before their tree is built, and places it legally. The
moves were 17.2 to 183.5 um. ``make release-1.4-gate-places`` gives the ten
gates within 0.5 um of their flops' centre (run 021: 19.9 to 51.1 um for the
merger's, 29.0 um for the parser's); the farthest flop of a merger half
stands 45.2 to 50.9 um away, since its 260 flops spread along the lane's
side.

With the lane's shorter tree (157.5 ps by the lane view, 213.8 ps in run
021) the core tree is held back by two buffers instead of four: the top's
registers arrive at 416.0 ps and the lanes' at 415.4 ps (run 021: 445.8 and
447.5 ps). Every merger gate now takes the first net of its trunk, and the
gated flops arrive 416.8 to 441.4 ps against the core registers' 420.7 ps.
Flow figures: tree -69.4 ps (``u_lane3/clk`` to a scan output, before
repair), global route +10.1 ps, timing ECO +14.0 ps with hold +14.7 ps.

4 Top Timing ECO
================

The first sign-off of the top (``--record``) failed on slack alone: setup
-3.1 ps at SS from ``s_axis_tdata[100]`` to ``u_ingress.beat_data[100]``,
6 of 7,910 endpoints, -7.0 ps in all, everything else passing. The path
carried five hold buffers, put there by hold repair before routing, since
layout repairs the AXI ports' hold 15 ps beyond the budget. The sign-off
took the port budgets from a merger flop behind a gate at 472.1 ps, where
the flow's timing takes them from ``u_steering.tok_addr[24]`` at 452.9 ps,
so the flow read the path 17 ps better. The flow's extraction gave it
+14.0 ps of setup and 33 ps of hold at FF.

* A timing ECO with 25 ps of setup margin in place of 10 ps gained
  nothing: setup repair took no hold buffer out, and the worst path stayed
  at +14.0 ps. It was not kept.
* The ECO stage now takes hold buffers off paths from input ports with
  less than 25 ps of setup, one a path and round, where the worst hold
  through the buffer keeps 15 ps beyond the hold margin of 5 ps, and
  routes the joined nets again. Three rounds took out 79 hold buffers
  (66, 11 and 2), each listed in ``reports/closure_changes.txt``. The flow
  then read setup +22.7 ps and hold +12.1 ps (the AXI inputs, against the
  15 ps beyond the budget).

5 Placement and Placed Power
============================

The lane's placement is run 021's, since the change starts at the clock-tree
stage: setup +21.2 ps at SS and hold +0.1 ps at FF after detailed placement,
with ideal clocks. The top was placed again on the new lane views: setup
-9.7 ps and hold +11.2 ps, its port budgets not yet counted from the tree's
mean arrival. The revision went on to routing in one make run each, as in
run 021, and was not stopped at placement first.

After the fact, ``scripts/place_power.tcl`` estimated the placed lane's power
at TT (``POWER_STAGE=9_detail_place``, ``FLOW_CORNERS=typical``), with the
activity of this run's lane sign-off workload taken pin by pin by name
(``POWER_ACTIVITY`` naming that run's ``activity/activity.tcl``; every pin of
it was found). The script now skips and counts a workload pin that the
placed netlist lacks. No placed estimate was made for the top.

.. table:: Placed lane power at TT, bank gates, no tree (mW)

   ==============  =========
   Group           Estimate
   ==============  =========
   sequential      2.84
   combinational   1.67
   clock gates     0.15
   SRAM views      5.88
   total           10.54
   ==============  =========

With the fixed SRAM figures (23.66 mW) and the sign-off's 1.42 mW of tree,
the estimate comes to about 35.6 mW, as the lane's sign-off measured. It
rests on the same workload as the sign-off, so it confirms the placed
netlist's share and is no independent prediction.

6 Sign-off
==========

``signoff run signoff/cmp_lane_1300_lp.toml --record`` gave SIGNOFF PASS (29
checks): setup +30.6 ps (func SS, ``u_coder.range[3]`` to
``u_coder.c3_term[22]``), hold +13.9 ps (FF, ``u_packer.hold[1]`` to the scan
input of ``u_packer.hold_out[0]``), port skew 26.3 ps at SS (limit 38.45 ps),
IR 0.172% (VDD) and 0.166% (VSS), 35.62 mW against the goal of 45.0 mW,
lines 100% and branches 98.9% covered, mutants 93.3% and 100%.

``signoff run signoff/surabaya_cmp_1300_lp.toml --record``, after the ECO of
section 4, gave SIGNOFF PASS (32 checks), with the levels check on the lane
report above: setup +7.1 ps (func SS, ``s_axis_tdata[122]`` to
``u_ingress.beat_data[122]``), hold +14.2 ps (FF, in every mode,
``u_clock_control.u_ref_enable_sync.u_first`` to ``u_second``; bring-up at
SS +40.2 ps on ``scan_in[0]``), port skew 20.5 ps at SS (limit 38.45 ps), IR
0.70% (VDD), 1.54% (VSS) and 1.43% (VDD_PLL), 153.54 mW against the goal of
195.0 mW, bench 16 of 16 at 533 fields per 1000 cycles, mutants 96.7% and
95%, DRC and LVS clean, [frozen] against release 1.3's top. The lane's LEF
is unchanged, so the top's [frozen] and levels checks read the same pins.

.. table:: Power by class (mW), ``scripts/power_table``

   ==================================================  =======  =======
   Class                                               run 021  run 023
   ==================================================  =======  =======
   lane: SRAMs, fixed (``power.macro_mw``)             23.66    23.66
   lane: SRAM clock pins                               5.09     5.09
   lane: SRAM leakage                                  0.77     0.77
   lane: flops                                         2.74     2.74
   lane: clock tree                                    1.31     1.42
   lane: other logic                                   2.05     1.94
   lane total                                          35.62    35.62
   top: four lanes, their own sign-off                 142.48   142.48
   top: ``cmp_pll``, fixed and view                    7.10     7.10
   top: flops                                          1.71     1.70
   top: clock tree                                     1.13     1.08
   top: other logic                                    1.07     1.18
   top total                                           153.49   153.54
   ==================================================  =======  =======

The gates' own tree and the 64 copies in each lane draw 0.11 mW more in its
clock tree, and the lane's total stays at 35.62 mW. Release 1.3's figures
are in run 021.

7 Flat Timing and Own Checks
============================

``make release-1.4-flat-checks`` on the hand-off files of the signed-off
layouts: FLAT PASS in func, bring-up and shift at SS and FF. Func setup
+12.0 ps at SS (run 021: +7.7 ps; before the ECO of section 4, +3.4 ps),
worst hold +13.8 ps at FF (run 021: +6.0 ps), bring-up setup +562.4 ps,
shift +781.7 ps; insertion 492.2 ps at SS (run 021: 514.5 ps, limit 595 ps);
skew 86.9 ps at SS and 61.3 ps at FF (run 021: 66.7 and 39.0 ps, limit
100 ps). The skew grows with the lane's gated flops, which come about 30 ps
after its free registers. Every self-test failed on its bad input. The Vt
mix: lane 12.05% SLVT, top 13.74%, block 12.53% (limit 32%; run 021: 11.0%,
6.7% and 9.8%). The routed-top checks passed.

``make release-1.4-flat-timing`` timed 388 gate enables (94 in each lane,
12 at the top): the worst enable setup at SS is +171.9 ps, from
``u_lane3/u_packer.p2_carry`` to ``u_lane3/clock_bank_gate_33/ENA``, and the
worst enable hold +50.8 ps at FF, at the clock switch's PLL gate.

``make release-1.4-checks-1.4`` passed on the signed-off layouts: spare
distance 19.09 um (lane) and 17.01 um (top), 315 and 855 spares tied, the
floorplan checks, scan shift through 4 and 20 chains, the lane's LEF pins
against release 1.3, and the SRAM clock listing, each self-test failing on
its bad input. The equivalence proofs of release 1.4's RTL stood from run
021, since neither RTL nor synthesis changed; their self-test ran again and
failed as it should.

8 Release Runs
==============

``signoff run signoff/cmp_lane_1300_lp.toml --release --out
build/release_runs/cmp_lane_1300_lp`` gave SIGNOFF PASS (30 checks), and
``signoff run signoff/surabaya_cmp_1300_lp.toml --release --out
build/release_runs/surabaya_cmp_1300_lp``, run after the top's recording
run, SIGNOFF PASS (33 checks), both on the layouts of section 6. Release
1.3's three configurations are unchanged since their release runs of run
021, section 7.

``.ci/run`` passed from a clean clone of commit 6ed4800 with an empty
``HOME`` in 2,633 s, measured while other runs shared the machine.

9 Open
======

* The lane's gated flops arrive about 30 ps after its free-running
  registers at SS, because a gate is slower than the leaf buffer whose
  place it takes. The lane's skew in the flow is 62.4 ps (budget 40 ps),
  and the block's flat skew 86.9 ps at SS (limit 100 ps).
* The top's merger gates take the first net of their trunk, and their flops
  arrive up to 21 ps after the core registers; no earlier net was tried.
* A copy drives up to 32 flops itself, and the lane's clock slew at a
  register pin is 54.3 ps at TT (sign-off limit 60 ps; run 021: 33.1 ps).
* ``make signoff`` from a clean checkout has not run on commit 6ed4800.
