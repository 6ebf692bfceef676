.. ============================================================================
.. 012_grade_1300_trial.rst          Trial of the 1.3 GHz grade to GDS
.. ============================================================================

==================================
Run 012 Trial of the 1.3 GHz Grade
==================================

The 1.3 GHz grade is the function of release 1.1 laid out again inside the
outlines of release 1.0, with the core clock at 0.769 ns (specification,
section 21). This run took the grade through a trial synthesis and a trial
placement of both levels, then on to GDS and a first sign-off of the lane. It
used the flow of commit 2174cb9, which builds the grade beside release 1.1, on
top of the synthesis thresholds of commit afec545.

1 Trial Synthesis
=================

The release 1.1 RTL (the RTL with ``eco/release_1.1.patch`` applied) was
synthesized at 0.769 ns at SS (0.63 V, 100 C) with
``constraints/cmp_lane_1300_flow.sdc``, and each result was judged by the
synthesis estimate of the layout. The table gives the lane's variants, with
release 1.1 at 0.909 ns for reference.

.. table:: Lane variants of the trial synthesis

   =======  ============  ============  ======  =====  =====  ============================================
   Variant  Logic         Flops         Cells   LVT    SLVT   Worst path in the estimate
   =======  ============  ============  ======  =====  =====  ============================================
   1.1      RVT LVT       RVT           12,803  9.5%   0%     met with 4 ps to spare at 0.909 ns
   A        RVT LVT       RVT           13,420  18.0%  0%     -20.9 ps, ``c3_term`` to the skid head
                                                              register
   B        RVT LVT SLVT  RVT           12,911  15.6%  6.4%   met with 0 ps to spare, -39.8 ps ideal
   C        RVT LVT SLVT  RVT LVT SLVT  12,878  15.6%  5.7%   met with 0 ps to spare, -42.7 ps ideal
   =======  ============  ============  ======  =====  =====  ============================================

Variant C was taken. Without SLVT the lane misses, and C meets with fewer
cells and a smaller SLVT share than B. It puts 110 of its 3,497 flops in LVT
and 26 in SLVT. Its worst estimated paths are the coder's recurrence from
``range[0]`` to ``c3_term`` and the packer's path from ``fill`` to
``p2_word``.

The top with all three thresholds came out at 16,730 cells, 29.3% of them
SLVT and 75% of ``u_steering``. The estimate misreads the hierarchical top,
because it also reports the 909 ps base as missed by 787 ps, where release
1.1's top closes with +54.0 ps. The top is therefore synthesized with RVT and
LVT logic and RVT flops, as before, which gave 17,553 cells with 36.6% LVT
and no SLVT (release 1.1 has 17,578 cells at 909 ps). The layout may still use
SLVT at both levels where repair needs it.

2 Placement
===========

Both levels were placed on the release floorplan in build folders of their
own, ``build/cmp_lane_1300`` and ``build/surabaya_cmp_1300``, with the lane
grid of release 1.1 (M5 straps of 0.120 um). The base of release 1.0 and the
1.1 ECO were left untouched, and ``make eco`` afterwards still passed both
base digests:

.. code-block:: text

   PASS cmp_lane: d17cb609bf5ff0ca3d0b5d82e6436e6dc1d1cbbe87a023805ce45d20caeebdbd
   PASS surabaya_cmp: d6772c49fcf350076e92e094e4b4c90c9540d49272f7ffab64ee98effb257fac

Placed timing is taken at SS after detailed placement, with ideal clocks,
scan flops and clock gates in the netlist, a 5% late and early derate and
27 ps of setup uncertainty. The table compares it with the placed base of
release 1.1 at 909 ps.

.. table:: Placed figures of the base and the grade trial

   ====================  ==============  ==============  ==============  ==============
   Figure                Lane, 909 ps    Lane, 769 ps    Top, 909 ps     Top, 769 ps
   ====================  ==============  ==============  ==============  ==============
   setup WNS at SS       +50.8 ps        +17.8 ps        +38.6 ps        -16.4 ps
   placed cells          13,903          13,961          21,922          21,846
   utilization           57.0%           57.5%           69.8%           69.8%
   ====================  ==============  ==============  ==============  ==============

The lane's setup TNS is 0 and the top's -19.6 ps. Hold with ideal clocks is
-3.7 ps in the lane, at the write enable of a context SRAM at FF, and +7.8 ps
at the top. Hold is repaired after the clock tree. The trial's target was
placed setup within 5% of the period, which is 38 ps. Both levels meet it,
the lane with +17.8 ps and the top with -16.4 ps.

3 Worst Placed Paths
====================

The lane's worst path starts at ``u_lookup.hash_token[75]``, an SLVT scan
flop (``SDFHx1``) with 77.2 ps from clock to QN. It runs through the XOR and
XNOR gates of the hash compare and a full adder to
``u_lookup.read_token[65]``, an RVT scan flop, and arrives at 683.8 ps
against 742.0 ps (769 ps less 27 ps of uncertainty) less the library setup.

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        4    8.2   79.1   77.2   77.2 v u_lookup.hash_token[75]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                   13.8    0.0  683.8 ^ u_lookup.read_token[65]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                         -27.0  742.0   clock uncertainty
                         -40.5  701.5   library setup time
                                 17.8   slack (MET)

The next paths are the packer's skid head register to ``u_packer.acc[49]``
at +25.5 ps and ``scan_en`` to the entries of the token FIFO at +27.3 ps. The
coder's recurrence from ``u_coder.range`` to ``c3_term``, which limits
release 1.1, is not among the worst five, now that variant C gives it SLVT
launch flops and SLVT logic.

The top's worst path ends at the AXI output ``m_axis_tvalid``. It starts at
``u_egress.offer``, an RVT scan flop with 83.6 ps from clock to QN, and runs
through an SLVT inverter, a load buffer (``BUFx12f``), an ``AND2x4``, two
long-wire buffers and the SLVT output buffer. It arrives at 303.4 ps against
287.0 ps, which is 769 ps less 27 ps of uncertainty and the 455 ps output
delay. At 909 ps the same budget leaves 427 ps.

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        2    1.8   44.0   83.6   83.6 ^ u_egress.offer$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1    4.0   12.6   24.0  303.3 v output4890/Y (BUFx6f_ASAP7_75t_SL)
                   12.6    0.1  303.4 v m_axis_tvalid (out)
                         -27.0  742.0   clock uncertainty
                        -455.0  287.0   output external delay
                                -16.4   slack (VIOLATED)

The next is a lane's scan output to ``scan_out[15]`` at -3.1 ps. Both paths
close after the clock tree. The top's final flow report gives +2.6 ps of setup
after routing, where the worst path is ``s_axis_tdata[47]`` to
``u_ingress.beat_data[47]`` through two hold buffers that the 15 ps hold
margin of the AXI ports asks for.

4 Congestion and Thresholds
===========================

After repair the lane's global route left an overflow of 22 to the detailed
router, with no antenna violation, and the top's global route left none. The
detailed router ended both levels with no violations, and both final DRC
reports are empty. The closure stage's congestion report of the lane still
names one vertical tile with a usage of 22 against a capacity of 21.

``scripts/check_vt_mix`` counted the thresholds of the logic cells in the
placed DEFs, with fill, taps and decaps apart. The table compares them with
the placed base of release 1.1. The flat figures are four lanes and the top.

.. table:: Thresholds of the placed logic cells

   ========================  ======  ======  ======  =====  ==========
   Level, build              Cells   RVT     LVT     SLVT   SLVT share
   ========================  ======  ======  ======  =====  ==========
   lane, release 1.1 base    13,903  11,938  1,965   0      0%
   lane, grade trial         13,961  10,921  1,551   1,489  10.67%
   top, release 1.1 base     21,922  20,215  1,707   0      0%
   top, grade trial          21,846  16,719  3,836   1,291  5.91%
   flat, release 1.1 base    77,534  67,967  9,567   0      0%
   flat, grade trial         77,690  60,403  10,040  7,247  9.33%
   ========================  ======  ======  ======  =====  ==========

The limit is 32% at each level and over the block, and the plan is 25% or
fewer. Repair swaps thresholds as well as sizes, so the lane's SLVT share rose
from the 5.7% of synthesis to 10.67%. At the lane's global route repair
resized 1,587 instances, 1,039 of them by threshold.

5 Placement to GDS
==================

After the trial both levels went on to GDS. The table gives the flow's own
figures at the end, from its extraction, with setup at SS and hold at FF.
The lane's clock tree has 178.4 ps of insertion and 17.0 ps of skew at SS,
inside its budgets of 200 ps and 40 ps.

.. table:: Final flow figures of the grade

   ===============================  ==============  ==============
   Figure                           Lane            Top
   ===============================  ==============  ==============
   setup at SS                      +27.6 ps        +2.6 ps
   hold at FF                       +15.0 ps        +14.9 ps
   placed cells                     15,640          25,668
   utilization                      58.9%           70.2%
   cells changed in closure stage   9               25
   ===============================  ==============  ==============

The closure stage repairs real misses on the routed database. Its first run
repaired hold against the flow's margin of 15 ps and resized or added 540
cells on a lane that had no miss. The stage now repairs against 5 ps
(``CLOSURE_HOLD_MARGIN``). The table compares the two runs on the lane.

.. table:: Closure stage on the lane by hold margin

   ===============================  ==============  ==============
   Figure                           Margin 15 ps    Margin 5 ps
   ===============================  ==============  ==============
   hold at FF before the stage      +15.0 ps        +15.0 ps
   cells resized or added           540             9
   ===============================  ==============  ==============

With 5 ps the lane took eight hold buffers and one resized, and the top 16
added cells and 9 resized.

6 First Sign-off of the Lane
============================

``signoff run`` on ``signoff/cmp_lane_1300.toml`` with that layout passed
every check but power, which failed with this line:

.. code-block:: text

   the workload test=hits runs clk at 0.91 ns, and the mode func signs it off at 0.769 ns; pass the bench that period in power.workload

The lane bench reads its period from ``+period_ns``, so the configuration's
[power] workload is now ``test=hits +period_ns=0.769``. The power and IR
checks then passed with 62.6 mW and a drop of 0.289% (2.02 mV) against the
lane's share of 0.3%. The worst drop is at the two context SRAMs
(``u_coder.g_ctx[0/1].u_ctx.u_ram``), which the M5 straps feed to their M4
pins. The specification's estimate of about 63 mW and 0.29% agrees with the
measured figures.

7 Lane Grid
===========

A drop of 0.289% leaves the lane too little of its 0.3% share, and the grid
is meant to keep it below 0.25% at 1.3 GHz (specification, section 21.6). Two
stronger grids were built in scratch folders and judged by
``signoff --only power,ir``. The table gives the three grids.

.. table:: Lane grids at 1.3 GHz

   ======================================  ==========  ================  ===========
   Grid                                    Lane power  IR drop           Setup, flow
   ======================================  ==========  ================  ===========
   release 1.1 (M5 0.120 um, M6 0.288 um)  62.6 mW     0.289% (2.02 mV)  +27.5 ps
   M5 0.216 um                             62.7 mW     0.178% (1.25 mV)  +26.4 ps
   M5 0.216 um, M6 0.416 um                62.8 mW     0.190% (1.33 mV)  +24.0 ps
   ======================================  ==========  ================  ===========

M5 straps of 0.216 um, the next legal width above 0.120 um, are taken with
M6 unchanged. The wider M6 straps gave a larger drop and 2.4 ps less setup.
Because M6 stays, the lane's supply pins stay those of release 1.1.
``scripts/compare_lef_pins`` finds the 160 signal pins equal, and 297 shapes
each for VDD and VSS, also equal.

8 Not Run or Not Checked
========================

The top was not signed off in this run, and the flat timing of the grade was
not run. The lane with the chosen grid was judged by the power and IR checks
alone, not by a whole sign-off. Placed timing uses ideal clocks, and the
setup and hold figures after routing, those of the grids included, come from
the flow's own extraction and are not sign-off figures. The SRAM power is an
estimate from typical-only views. The PLL's 1.3 GHz strap, its jitter within
27 ps and its 3.55 mW are an assumption of the specification that the analog
team must confirm.
