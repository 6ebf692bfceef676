.. ============================================================================
.. 021_release_1.4_bank_gates.rst    Release 1.4 with the register-bank gates
.. ============================================================================

==========================================
Run 021 Release 1.4 with Bank Gates
==========================================

Run 019 signed off release 1.4 with the SRAM gates alone. This run lays both
levels out again from the full ``eco/release_1.4.patch`` of commit 0954cd4,
which adds 22 register-bank gates to each lane and 10 to the top beside the
eight SRAM gates of a lane (specification, section 23.3), and signs them
off. The lane used the flow of commit 0954cd4; the top's clock-tree stage
(``flow/lp/top_cts.tcl``) was changed twice in this run, and its final form
is that of the commit that carries this record.

1 Equivalence with Release 1.3
==============================

``make release-1.4-equivalence-1.4 release-1.4-equivalence-1.4-selftest``
synthesized the RTL of both releases at both levels and ran three proofs a
level (``flow/rtl14_equivalence.mk``, ``tools/rtl14.mk``). The last proof
compares release 1.3's netlist with release 1.4's register by register from
any state, with each library clock gate taken as the enable of its flops.
The SRAMs are boxes compared at their pins, so ``scripts/fold_macro_gates``
first moves each gated SRAM clock pin to its gate's clock and ANDs the gate's
``ENA | SE`` into the SRAM's enable pin for that clock (``ce_in``,
``ren_in``, ``wen_in``); an edge with that enable low changes no SRAM state
in the simulation models.

.. table:: Equivalence runs

   ============  ====================  =================  ==============  ======
   Level         Proof                 Compare points     Result          Exit
   ============  ====================  =================  ==============  ======
   lane          1.3 netlist vs RTL    663                equivalent      0
   lane          1.4 netlist vs RTL    753                equivalent      0
   lane          1.3 vs 1.4, strict    7,657              equivalent      0
   top           1.3 netlist vs RTL    608                equivalent      0
   top           1.4 netlist vs RTL    638                equivalent      0
   top           1.3 vs 1.4, strict    8,154              equivalent      0
   lane          self-test             7,657              not equivalent  1
   ============  ====================  =================  ==============  ======

The fold moved 8 SRAM clock pins among the lane's 30 gates and none at the
top. The self-test ties ``ENA`` of ``u_output.u_data_gate`` to 0
(``scripts/tie_gate_enable``) and passes only because the proof then fails.
The proofs hold ``scan_en`` at 0, and at the top ``test_mode`` too: shift,
where every gate is open through ``SE``, is not proved here. Glitch freedom
and the enable's setup at the gate are timing questions (section 4).
Compare-point counts are those of the scratch runs of the same jobs; the
make run printed the verdicts and exit codes above.

2 Enable Mutants
================

A study in scratch runs, whose scripts are not part of the project, mutated
the enable of each gate: stuck at 0, stuck at 1, and each OR term dropped,
45 mutants in all. Each was synthesized and put through the strict proof of
section 1, and, where that did not pass, through a proof from reset and the
locked benches (the lane's 9 runs, the top's 12).

* The 13 stuck-at-1 mutants pass the strict proof: they open a gate on every
  edge, and every gated register keeps its own enable and reset, so they
  change no function and only cost power. No bench can catch them, and they
  survive by design. Five were run through the benches as a sample and
  passed.
* Of the 32 mutants that change function, the benches catch 31.
* ``u_lookup.u_seed_gate`` with its reset term dropped changes function and
  survives both benches: the lane seeds then keep a value written before an
  engine reset until the next seed write. The proof from reset finds it at a
  dictionary address pin after 16 frames. The benches most likely miss it
  because the simulator starts the seeds at their reset value and no run
  writes a seed, resets the engine and hashes with the default seed; that
  cause was not checked by a run. Since the benches are locked, it stands in
  ``tb/pending`` as ``release-1.4:enable-mutant:u_lookup.u_seed_gate``.
  The equivalence proofs of section 1 fail on it.

The sign-off's own mutant draws passed at both levels (section 5).

3 Clock Trees with the Bank Gates
=================================

3.1 Lane
--------

The lane's tree builder takes the 22 bank gates as sinks and balances the
flops behind them; the eight SRAM gates stay off the tree and are hung on
free-running leaf feeds as in run 019. The stage log gives latencies of
215.7 to 228.1 ps at the registers as built (12.4 ps of skew) and notes
that the clock reaches a gate 123.2 ps before its last register. Each SRAM
gate hangs on a ``clknet_3_*`` net, with the nearest free-running register
1.3 to 13.6 um from the SRAM's pin, and 57.8 um for dictionary 3, whose
neighbours are now behind bank gates. The flow's final report gives the
lane's insertion at SS as 254.0 ps, against the budget of 255 ps, and its
skew over registers and SRAM pins as 53.8 ps (budget 40 ps; run 019's lane
read 42.0 ps). Sign-off's port skew at SS is 12.5 ps (limit 38.5 ps).

The lane's tree does not meet the plan's rule that no free-running sink is
delayed to match the gated ones. As built, run 019's lane reached its
registers by 197.0 to 200.5 ps and this one by 215.7 to 228.1 ps, so the
builder delayed the free-running registers by about 20 ps to balance them
with the flops behind the bank gates, whose clock pins it reaches 123.2 ps
before its last register. The lane stays within its insertion budget, and
this stays open.

3.2 Top, three attempts
-----------------------

At the top the tree is built from listed roots, and a gated net gets a tree
only as a root of its own, which is not balanced against the core tree.

.. table:: Top clock-tree attempts (flow figures, SS setup, FF hold)

   =======  ============================================  ===========  ===========  ===========
   Attempt  Bank gates' clock                             Tree         Global rte.  Closure
   =======  ============================================  ===========  ===========  ===========
   1        on the core root, as in run 019's stage       -71.4 ps     -61.6 ps     -51.1 ps
   2        feeds from the hold-back stage's nets         not kept     -42.1 ps     -22.9 ps
   3        feeds from a trunk of their own at the root   -48.6 ps     +0.8 ps      +9.5 ps
   =======  ============================================  ===========  ===========  ===========

1. With the gates on the core root, the gated flops arrived about 120 ps
   before the core registers, and the core tree, now without the merger's
   2,080 flops, reached its registers by 333 ps before the hold-back stage
   against 389 ps in run 019. The stage choices then ended 31 ps short of
   the lanes' mean, and the worst paths ran from ``scan_in[4]`` to a lane's
   ``scan_in[0]`` and from ``m_axis_tready`` into the egress. Cause: the
   gated flops and the top registers were not levelled with the lanes.
2. Each gate got two buffers of its own (beside the root and halfway to the
   gate) fed from the hold-back net after which its flops arrived nearest
   the core registers' mean, and longer hold-back stages (four and five
   buffers) were allowed. The gated flops then arrived within 17 ps of the
   core mean, but the ten feed buffers on the stage's nets moved the core
   registers' mean from 445.8 to 465.0 ps, 17 ps past the lanes' 447.5 ps,
   and the top's ports and lane pins lost that time. (A first form of this
   attempt measured each gate while taking the others' feeds away, and chose
   wrongly; it was stopped at the tree.)
3. The feeds hang on a trunk of six ``BUFx8`` of their own at the root, and
   the trunk's unused end is removed. The core mean stayed at 449.6 ps
   against the lanes' 447.5 ps, and each gate's flops arrived between
   430.5 and 477.7 ps. The trunk depth chosen for each gate is in the tree
   log: merger halves on trunk nets 0 to 2, the parser table and the column
   map on net 3.

The tree stage's -48.6 ps (``u_lane3/clk`` to ``scan_out[14]``) is before
repair; global routing reached +0.8 ps and the timing ECO +9.5 ps with hold
+14.6 ps.

4 Placement Figures
===================

The make flow took both levels from synthesis to the final files without a
stop, so the revision was judged at placement after the fact, from the
stage logs: lane setup +21.2 ps and hold +0.1 ps after detailed placement,
top -1.7 ps and +10.5 ps. No placed power estimate was made for the bank
gates; the sign-off power of section 5 stands for it.

5 Sign-off
==========

``signoff run signoff/cmp_lane_1300_lp.toml --record`` gave SIGNOFF PASS
(29 checks, record not applicable on the recording run): setup +34.9 ps,
hold +14.6 ps, IR 0.173% (VDD) and 0.166% (VSS), 35.62 mW against the goal of
45.0 mW, lines 100% and branches 98.9% covered (the ``else`` branches of
``cmp_lookup.sv`` line 74 and ``cmp_output_queue.sv`` line 94 are not
reached), mutants 93.3% (28 of 30; survivors in the emitter's
``items_left == 1`` constant and the coder's ``own_bytes`` shift) and 100%
of the control draw. The worst setup path runs from context SRAM 1's
``rdata_out[58]`` to ``u_coder.c2_ranges[10]`` (func SS, +34.9 ps), and the
worst hold from ``u_packer.hold[56]`` to the scan input of
``u_packer.hold_out[56]`` (FF, +14.6 ps), two banks behind gates.

``signoff run signoff/surabaya_cmp_1300_lp.toml --record`` gave SIGNOFF PASS
(32 checks, record not applicable on the recording run), with the levels
check on the low-power lane's report of this run: setup +4.9 ps, hold
+4.7 ps (bring-up, FF, ``scan_in[16]`` to the scan input of
``u_steering.tok_addr[21]``; func at FF +14.4 ps), port skew 25.5 ps at SS
(limit 38.5 ps), IR 0.63% (VDD), 1.54% (VSS) and 1.43% (VDD_PLL),
153.49 mW against the goal of 195.0 mW, bench 12 of 12 runs at 533 fields per
1000 cycles as in release 1.3, mutants 96.7% and 95%, DRC and LVS clean,
[frozen] ports, pins, pin order and outline against release 1.3's top after
step B. The worst setup path runs from ``s_axis_tdata[73]`` to
``u_ingress.beat_data[73]`` (func SS), the worst func hold from
``u_egress.m_axis_tdata[28]`` to the scan input of
``u_egress.m_axis_tdata[10]`` (FF, +14.4 ps).

.. table:: Top power by class (mW), ``scripts/power_table``

   =======================================  ===========  ===========
   Class                                    release 1.3  release 1.4
   =======================================  ===========  ===========
   ``cmp_lane``, own sign-off               251.15       142.49
   ``cmp_pll``, fixed (``power.macro_mw``)  3.55         3.55
   ``cmp_pll``, view                        3.55         3.55
   flops                                    3.81         1.71
   clock tree                               1.85         1.13
   other logic                              1.07         1.07
   total                                    264.98       153.49
   =======================================  ===========  ===========

.. table:: Top flops by unit, ``scripts/power_table``

   =====================  =====  ===============  ===============
   Unit                   Flops  mW, release 1.3  mW, release 1.4
   =====================  =====  ===============  ===============
   ``u_merger``           2,146  2.07             0.10
   ``u_ingress``          392    0.48             0.48
   ``u_steering``         404    0.42             0.36
   ``u_egress``           301    0.31             0.31
   ``u_parser``           220    0.22             0.13
   ``u_token_transport``  164    0.17             0.17
   ``u_word_transport``   134    0.13             0.13
   =====================  =====  ===============  ===============

The lanes' row is four times the lane's own sign-off power (4 x 35.62 mW).
Release 1.3's figures are those of
``surabaya_cmp_1300_metal`` and ``cmp_lane_1300_spare``.

.. table:: Lane power by class (mW), ``scripts/power_table``

   ==================================================  ===========  ===========
   Class                                               release 1.3  release 1.4
   ==================================================  ===========  ===========
   ``fakeram_256x64``, fixed (``power.macro_mw``)      14.20        14.20
   ``fakeregfile_128x64``, fixed (``power.macro_mw``)  9.46         9.46
   SRAM clock pins                                     27.95        5.09
   SRAM leakage                                        0.77         0.77
   flops                                               5.85         2.74
   clock tree                                          2.64         1.31
   other logic                                         1.92         2.05
   total                                               62.79        35.62
   ==================================================  ===========  ===========

.. table:: Lane flops by unit, ``scripts/power_table``

   ===============  =====  ===============  ===============
   Unit             Flops  mW, release 1.3  mW, release 1.4
   ===============  =====  ===============  ===============
   ``u_packer``     927    1.45             0.53
   ``u_tokens``     736    1.22             0.40
   ``u_coder``      551    1.08             1.08
   ``u_output``     601    0.91             0.03
   ``u_binarizer``  412    0.64             0.20
   ``u_lookup``     269    0.54             0.49
   ===============  =====  ===============  ===============

The SRAMs by instance are those of run 019 within 0.002 mW: context SRAM 0
3.804 mW on its clock pins, dictionary 0 1.288 mW, the other four 0. The
coder, whose stage registers load on every edge, is the one unit whose
flops draw what they drew in release 1.3.

6 Checks and Flat Timing
========================

``make -k release-1.4-checks-1.4 release-1.4-handoff
release-1.4-flat-checks`` passed every step, each self-test failing on its
bad input: spare distance (lane 19.09 um, top 17.17 um) and tied spares
(315 and 855), the floorplan check with the spare exemption, scan shift at 4
and 20 chains, the lane's LEF (byte-equal to release 1.3's), the SRAM clock
listing, the equivalence of section 1, the routed top, and the Vt mix (lane
SLVT 11.04%, top 6.74%).

.. table:: Flat timing of the release 1.4 block with bank gates

   ========  ===========  ============  ===========  ===============  ===============
   Mode      Setup, SS    Hold, SS      Hold, FF     Insertion, SS    Skew, SS / FF
   ========  ===========  ============  ===========  ===============  ===============
   func      +7.7 ps      +33.3 ps      +14.6 ps     514.5 ps         66.7 / 39.0 ps
   bringup   +549.3 ps    +8.3 ps       +6.0 ps      640.1 ps         66.7 / 39.0 ps
   shift     +699.2 ps    +21.9 ps      +11.7 ps     624.1 ps         66.7 / 39.0 ps
   ========  ===========  ============  ===========  ===============  ===============

The insertion limit of 595 ps applies to func; bring-up and shift reach the
engine from ``ref_clk`` and ``scan_clk`` and carry no limit. The block's
skew at SS rose from 42.4 ps (run 019) to 66.7 ps, within the limit of
100 ps; the lane's own 53.8 ps is the larger share.

Flat timing now names the worst path into any clock gate's ``ENA`` (132
gates in the block: 30 in each lane, 10 bank gates and the switch's two at
the top), from ``make release-1.4-flat-timing`` after the line was added:

.. code-block:: text

   func     setup SS  +109.5 ps  u_lane3/u_lookup.compare_token[78] to
                                 u_lane3/u_binarizer.u_queue.g_group[0].u_clock_gate ENA
   func     hold  FF   +56.2 ps  u_clock_control.u_pll_enable_sync.u_second to
                                 u_clock_control.u_pll_gate ENA
   bringup  setup SS  +549.3 ps, hold FF +56.2 ps, the switch's PLL gate
   shift    hold  FF   +51.1 ps, the switch's reference gate

The worst enable path of a new gate at SS is the binarizer queue's, through
the entry-push decode (depth 5 in the specification's table). Sign-off's
setup and hold checks time every gate's ``ENA`` against its ``CLK`` and
passed in every mode at both levels. In shift mode ``SE`` is held at 1,
and OpenSTA passes no edge through such a gate, so the flops and SRAM pins
behind the gates are untimed in the project's shift run; sign-off times
them.

Correction (run 025): this was inferred, not run. The gate-clock probe
found every gate passing the clock in shift, and the registers and SRAM
pins behind them timed by the flat checks.

7 Release Runs of Releases 1.3 and 1.4
======================================

``signoff run CONFIG --release --out build/release_runs/CONFIG`` was run on
release 1.3's three configurations and on release 1.4's two, each with its
own folder, on the builds of this work (release 1.3's folders rebuilt
unchanged by ``make release-1.3-release-1.3`` first).

.. table:: Release runs

   ============================  ============  =======  ===========  ===========  ==========
   Configuration                 Verdict       Checks   Setup        Hold         Power
   ============================  ============  =======  ===========  ===========  ==========
   ``cmp_lane_1300_spare``       SIGNOFF PASS  30       +30.4 ps     +13.8 ps     62.79 mW
   ``surabaya_cmp_1300_spare``   SIGNOFF PASS  33       +15.5 ps     +3.1 ps      264.98 mW
   ``surabaya_cmp_1300_metal``   SIGNOFF PASS  33       +15.5 ps     +3.1 ps      264.98 mW
   ``cmp_lane_1300_lp``          SIGNOFF PASS  30       +34.9 ps     +14.6 ps     35.62 mW
   ``surabaya_cmp_1300_lp``      SIGNOFF PASS  33       +4.9 ps      +4.7 ps      153.49 mW
   ============================  ============  =======  ===========  ===========  ==========

Each report holds ``release: true``. The release runs' DRC judged the same
share of windows as an ordinary run (134 of 666 at a top, 36 of 108 at a
lane). The release 1.4 lane's run passed with the ``tb/pending`` row of
section 2 in place, and so did the top's.

8 Gate Places
=============

``make release-1.4-gate-places`` (``flow/lp/gate_places.tcl``, a report and
not a check, added after the layouts were signed off) lists each clock gate
of the final databases with the registers and SRAMs behind it, through the
buffers of its own tree. In the lane each bank gate stands 0.7 to 8.8 um
from the centroid of its flops (the farthest flop 6.9 to 36.7 um away). An
SRAM gate is listed 25.6 to 36.0 um from its SRAM's centre, which is not its
clock pin; the tree stage puts it two clearances (6 um) out from the pin.
At the top the gates do not stand beside their flops: the merger's eight
gates are 19.9 to 51.1 um from the centroid of their 260 flops, which spread
up to 103.5 um from the gate, and the parser's table gate 29.0 um; the
column map's is 4.8 um. Global placement put them between their enables,
which come from the lanes' ports, and their flops. The top's tree stage
does not move them, and this stays open.
