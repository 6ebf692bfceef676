.. ============================================================================
.. 019_release_1.4_closure.rst       Closure and sign-off of release 1.4
.. ============================================================================

=====================================
Run 019 Closure of Release 1.4
=====================================

Both levels of the trial (run 018) were taken through the tree, routing, the
timing ECO, fill and the final stage, and signed off. The RTL is
``eco/release_1.4.patch`` of commit 5ddbde1, which gates the eight SRAM clock
pins of each lane and no register bank. The lane used the flow of commit
5ddbde1 and the top that of commit 80667b5, which differs only in the top's
timing ECO.

1 Clock Tree with the SRAM Gates
================================

The tree stage took the eight SRAM gates' ``CLK`` pins off the tree, built it
for the registers, and hung each gate on the feed of the nearest
free-running leaf buffer, with a ``BUFx16f`` of its own between the gate and
the SRAM pin. The stage's log names the leaf of each gate:

.. code-block:: text

   u_coder.g_ctx[0].u_ctx.u_write_gate   on the leaf of clkbuf_leaf_18_clk, 1.7 um away, wclk through clock_macro_0
   u_coder.g_ctx[0].u_ctx.u_read_gate    on the leaf of clkbuf_leaf_18_clk, 1.8 um away, rclk through clock_macro_1
   u_lookup.g_dict[3].u_dict.u_clock_gate on the leaf of clkbuf_leaf_47_clk, 17.9 um away, clk through clock_macro_7

``make release-1.4-check-sram-clocks-1.4`` lists every SRAM clock pin of the
final lane with its driver (``clock_macro_0`` to ``clock_macro_7``, each a
``BUFx16f``) and the ``ICGx2`` in front of it; ``rclk`` and ``wclk`` of each
context SRAM have separate gates and buffers. On release 1.2's lane the
listing fails on all eight pins, where ``rclk`` and ``wclk`` share one
buffer on the tree.

The gate sits one level above the leaf it replaces, so the SRAM pins see the
gate's delay on top of release 1.3's path. In flat timing at SS the SRAM
clock pins arrive at 413.8 to 520.0 ps and the registers at 379.1 to
490.3 ps, which leaves the block's insertion to the registers at 490.3 ps
(limit 595 ps) and its skew at 42.4 ps (limit 100 ps); release 1.3 gave
490.4 and 46.1 ps. The lane's mean register arrival at SS rose from 181.2 ps
to 188.7 ps and its register skew fell from 14.4 to 9.8 ps (sign-off clocks
figures).

2 Stages
========

The table gives setup at SS and hold at FF from the flow's stage reports.

.. table:: Stage figures

   ===================  ================  ================  ================  ================
   Stage                Lane setup        Lane hold         Top setup         Top hold
   ===================  ================  ================  ================  ================
   clock tree           +27.4 ps          +14.5 ps          -39.1 ps          +1.3 ps
   global route         +24.2 ps          +15.0 ps          -27.5 ps          +15.0 ps
   timing ECO           +29.9 ps          +14.4 ps          0.0 ps, then      +14.6 ps
                                                            +5.9 ps
   ===================  ================  ================  ================  ================

Detailed routing left no DRC marker at either level.

3 Top Setup
===========

The top's first timing ECO repaired setup against no margin and stopped at
0.0 ps on the flow's extraction. A sign-off slack run on it
(``--only slack,electrical``) found 5 endpoints short, the worst
``s_axis_tdata[116]`` to ``u_ingress.beat_data[116]`` at -2.9 ps, an input
path under the 365 ps AXI budget. Release 1.4's top ECO now repairs setup
against a 10 ps margin (``flow/lp/closure.tcl``, commit 80667b5), which
reached +5.9 ps in the flow, and the sign-off slack run then passed with
+4.4 ps setup and +14.1 ps hold.

4 Sign-off
==========

``signoff run signoff/cmp_lane_1300_lp.toml --record`` gave SIGNOFF PASS
(29 checks, record not applicable on the recording run): setup +35.9 ps,
hold +12.9 ps, IR 0.172% (VDD), 39.84 mW against the goal of 45.0 mW,
[frozen] ports, pins, pin order and outline against release 1.3's lane.
The top's whole run is given in section 5.

The lane's power by class and its SRAMs, from the sign-off power reports of
release 1.3 (``cmp_lane_1300_spare``) and release 1.4, made by
``scripts/power_table``:

.. table:: Lane power by class (mW)

   ==================================================  ===========  ===========
   Class                                               release 1.3  release 1.4
   ==================================================  ===========  ===========
   ``fakeram_256x64``, fixed (``power.macro_mw``)      14.20        14.20
   ``fakeregfile_128x64``, fixed (``power.macro_mw``)  9.46         9.46
   SRAM clock pins                                     27.95        5.09
   SRAM leakage                                        0.77         0.77
   flops                                               5.85         5.87
   clock tree                                          2.64         2.50
   other logic                                         1.92         1.94
   total                                               62.79        39.84
   ==================================================  ===========  ===========

.. table:: Lane SRAMs by instance (mW)

   ===================================  ===================  ===================  ===================  ===================
   Instance                             Clock pins, 1.3      Total, 1.3           Clock pins, 1.4      Total, 1.4
   ===================================  ===================  ===================  ===================  ===================
   ``u_coder.g_ctx[0].u_ctx.u_ram``     6.986                11.853               3.804                8.670
   ``u_coder.g_ctx[1].u_ctx.u_ram``     6.986                11.845               0.000                4.859
   ``u_lookup.g_dict[0].u_dict.u_ram``  3.495                7.176                1.288                4.969
   ``u_lookup.g_dict[1].u_dict.u_ram``  3.493                7.172                0.000                3.679
   ``u_lookup.g_dict[2].u_dict.u_ram``  3.493                7.172                0.000                3.679
   ``u_lookup.g_dict[3].u_dict.u_ram``  3.493                7.172                0.000                3.679
   ===================================  ===================  ===================  ===================  ===================

The flops by unit are release 1.3's within 0.01 mW, since no register bank is
gated. The saving rests on the SRAM views, which charge their clock-pin
energy on every edge that reaches them; a compiled SRAM with its enable low
may draw less than its view, so the gain on silicon may be smaller.

5 Top Sign-off
==============

``signoff run signoff/surabaya_cmp_1300_lp.toml --record`` gave SIGNOFF PASS
(32 checks, record not applicable on the recording run), with the levels
check on the low-power lane's report: setup +4.4 ps, hold +14.1 ps, port
skew 17.8 ps, IR 0.90% (VDD), 1.54% (VSS) and 1.43% (VDD_PLL), 173.16 mW
against the goal of 195.0 mW, DRC and LVS clean, [frozen] ports, pins, pin
order and outline against release 1.3's top after step B. The top bench
gave 533 fields per 1000 cycles, as in release 1.3.

.. table:: Top power by class (mW)

   =======================================  ===========  ===========
   Class                                    release 1.3  release 1.4
   =======================================  ===========  ===========
   ``cmp_lane``, own sign-off               251.15       159.35
   ``cmp_pll``, fixed (``power.macro_mw``)  3.55         3.55
   ``cmp_pll``, view                        3.55         3.55
   flops                                    3.81         3.81
   clock tree                               1.85         1.86
   other logic                              1.07         1.03
   total                                    264.98       173.16
   =======================================  ===========  ===========

The merger's 2,146 flops draw 2.07 mW in both releases, since the top gates
no register bank.

The final worst paths of release 1.4 at sign-off are: lane setup
``u_coder.range[4]`` to ``u_coder.c3_term[23]`` at +35.9 ps (func SS), lane
hold ``tok_data[7]`` to ``u_tokens.input_token[7]`` at +12.9 ps (FF), top
setup ``s_axis_tdata[35]`` to ``u_ingress.beat_data[35]`` at +4.4 ps (func
SS) and top hold ``u_egress.skid_data[74]`` to ``u_merger.buffer[3][338]``
at +14.1 ps (func FF). The worst enable path at a gate, timed by the flow on
the final lane with placement parasitics at both corners, is setup from
``u_lookup.read_valid`` to the ``ENA`` of dictionary 2's gate at +147.1 ps
and hold into the ``ENA`` of context SRAM 0's read gate at +88.4 ps. The
sign-off's setup and hold checks time every gate's ``ENA`` against its
``CLK`` and passed in every mode.

6 Checks and Flat Timing
========================

``make GRADE=1300 RELEASE=1.4 handoff flat-checks`` wrote
``build/handoff_1.4`` and timed it flat; every step passed and each
self-test failed on its bad input. The spare, floorplan, scan and LEF checks
ran as ``checks-spares-1.4``, ``checks-spares-1.4-selftest``,
``check-floorplan-1.4``, ``check-floorplan-selftest``, ``check-scan``,
``check-scan-selftest`` and ``check-lef-pins-1.3``, all passing.

.. table:: Flat timing of the release 1.4 block

   ========  ===========  ============  ===========  ===============  ===============
   Mode      Setup, SS    Hold, SS      Hold, FF     Insertion, SS    Skew, SS / FF
   ========  ===========  ============  ===========  ===============  ===============
   func      +5.2 ps      +37.0 ps      +14.4 ps     490.3 ps         42.4 / 30.3 ps
   bringup   +515.4 ps    +26.5 ps      +14.3 ps     614.2 ps         42.4 / 30.3 ps
   shift     +783.9 ps    +33.7 ps      +14.4 ps     602.3 ps         42.4 / 30.3 ps
   ========  ===========  ============  ===========  ===============  ===============

Spare distance: every logic cell lies within 19.12 um of a whole group in
the lane and 17.12 um at the top; every listed spare is tied and unloaded.
Scan shift passed through the lane's 4 chains and the top's 20. The lane's
LEF equals release 1.3's byte for byte.

7 Not Run or Open
=================

- The register-bank gates of specification section 23.3 are not in this
  layout. A patch with 22 bank gates in the lane and 10 at the top passed the
  benches, coverage and mutants in scratch runs but was not laid out.
- Flat timing in shift mode holds ``scan_en`` at 1, and OpenSTA passes no
  rising edge through an ICG whose ``SE`` is held at 1, so the SRAM pins
  behind the gates are untimed in the project's own shift-mode run. The
  sign-off command times them.
  Correction (run 025): this was inferred, not run. The gate-clock probe
  found every gate passing the clock in shift, and the registers and
  SRAM pins behind them timed by the flat checks.
- Equivalence of the release 1.4 RTL against release 1.3's, register by
  register with the gates as enables, is not settled. In scratch runs the
  equivalence tool proved the synthesized lane with the bank gates equal to
  the SRAM-gated RTL, and the merger, steering and parser with their bank
  gates equal to their release 1.3 RTL. Against the release 1.3 lane RTL it
  reports the SRAM clock pins as different, because the SRAMs are black
  boxes whose clock pins are now gated; the gates close only in cycles in
  which the SRAM's enables are low, which the SRAM models ignore. A proof
  that each gate's enable covers its SRAM's enables, or a run that takes
  the gates as enables, was not finished this session, so the locked
  benches, which pass at both levels, are the evidence for the SRAM gates.
  A later scratch run, outside the project's files and not committed,
  proved the RTL with the bank gates equal to release 1.3's at both levels,
  register by register with the gates as enables. It folded each SRAM gate
  into the SRAM's own enable and compared the synthesized netlists, and it
  failed as it should on a gate enable tied to 0. Its enable mutant study
  found one survivor that changes function: the lane seed gate without its
  reset term keeps stale seeds across an engine reset, and no locked test
  writes a seed, resets and then hashes. It is to be listed in
  ``tb/pending`` when the bank gates are laid out.
- ``signoff run --release`` was not run on release 1.4's configurations or
  on release 1.3's, and ``make signoff`` was not run from a clean checkout.
