.. ============================================================================
.. 005_clock_insertion.rst           Clock insertion from the PLL pin
.. ============================================================================

====================================
Run 005 Clock Insertion from the PLL
====================================

Run 004 measured 605.6 ps of late insertion at SS from ``u_pll/clk_out``
against the specification's 595 ps. This run found where the time went and
shortened the top's clock path. The flow was that of commit 88b5f4b, and the
lane was left as it was.

1 Diagnosis
===========

The clock paths at SS gave 170.6 ps from the PLL pin to the test mux output,
272 to 286 ps to the lane clock pins, 166 to 180 ps inside a lane, and 310 ps
through the top's tree from the mux. The test mux, the kit's strongest AO22,
drove the top's tree and four BUFx24 lane feeds, 11.5 fF in all. Its edge was
92 ps and its delay 71.7 ps.

The flat check takes each register's latest arrival, and that includes a data
arrival from the switch's PLL enable flop, which enters the clock network at
the AND pin of the switch and reaches the mux output 125 ps after the real
clock edge. No setup or hold check uses that arrival, because the gating check
on that cell is disabled with its reason in the SDC. With that pin held at
its functional value in a scratch session, the real insertion was 480.5 ps
before the change and 448.1 ps after it. The project's figure keeps the
arrival in, so it overstates insertion by that amount and errs on the safe
side.

2 Change
========

Each lane's clock feed now takes a BUFx8 at the root and a BUFx12f halfway to
the lane's pin, in place of two BUFx24. Seven buffer pairs and three root
buffers were compared at the clock tree stage before routing. The mux's load
fell to 5.8 fF, its edge to 50.5 ps and its delay to 52.4 ps, and every lane
pin's clock arrived 33 to 36 ps earlier. The top's registers moved with them,
so the balance held. The first routed layout then missed bring-up hold at FF
by 1.3 ps on the AXI inputs into the ingress skid register in flat timing, and
the hold margin of the top's repair went from 25 to 30 ps.

3 Figures
=========

The table gives the flat figures before and after, from sign-off parasitics.

==========================  ================  ==================  ========================
Figure                      Before (run 004)  Smaller lane feeds  Final, hold margin 30 ps
==========================  ================  ==================  ========================
insertion at SS, derated    605.6 ps          572.9 ps            573.3 ps
insertion at SS, no derate  576.8 ps          545.6 ps            546.0 ps
skew at SS                  41.8 ps           44.6 ps             44.0 ps
setup at SS                 +39.3 ps          +39.3 ps            +39.3 ps
hold, func SS and FF        +37.8, +12.2 ps   +33.9, +9.9 ps      +43.7, +13.0 ps
hold, bringup SS and FF     +17.5, +0.9 ps    +0.0, -1.3 ps       +10.7, +6.2 ps
hold, shift SS and FF       +25.9, +6.4 ps    +23.3, +4.2 ps      +38.0, +11.9 ps
top cell area               3,608.5 um2       3,576 um2           3,694.7 um2
==========================  ================  ==================  ========================

The top's whole sign-off run on the final layout passed every check but
``record``, since the cell area rose 2.4% with the hold margin. The insertion
miss is closed, with 21.7 ps to spare on the project's conservative figure.
