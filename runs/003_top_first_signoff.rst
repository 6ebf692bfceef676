.. ============================================================================
.. 003_top_first_signoff.rst         Top level from placement to sign-off
.. ============================================================================

============================================
Run 003 Top Level from Placement to Sign-off
============================================

The top was taken from detailed placement through clock tree, grid, routing,
fill and GDS in nine layout runs, on the lane's routed views. The last whole
sign-off run of this series used the flow of commit ff2b07b.

1 Runs
======

The table gives the runs that decided something. Figures are the flow's own
reports, at SS for setup and FF for hold.

===  ==========================================  ================  ========  ====  ========================
Run  Change                                      Setup / hold      Overflow  DRC   Clock, PLL pin to flops
===  ==========================================  ================  ========  ====  ========================
R1   shared clock tree script, early lane views  +2.1 / -96.4 ps   none      none  299 to 557 ps, 16 levels
R2   first routing                               not timed         0         19    not timed
R3   PLL pins 0.024 um wide                      +68.9 / +13.4 ps  0         0     476 ps, spread 54 ps
R6   layout SDC with ``scan_en`` free            +45.7 / +11.7 ps  0         0     not recorded
R7   denser power grid, hold margin 25 ps        +27.1 / +20.9 ps  0         0     not recorded
R9   VDD_PLL strap over its pin, wider V6 pitch  +38.2 / +21.1 ps  0         0     479 ps, spread 50 ps
===  ==========================================  ================  ========  ====  ========================

2 Diagnosis and Fixes
=====================

R1 missed hold by 96.4 ps on the clock-gating check of the switch's AND gate.
The enable of that gate changes only while its gated PLL clock is held low,
so the inferred gating check is disabled on that cell with its reason in the
SDC. The tree also padded the top's registers to meet the lanes' insertion,
which gave 16 levels. The top's own tree now starts at the switch output and
hangs each lane's clock pin on the root through two buffers.

R2 left 19 router markers, all on the PLL's M5 pins. The abstract had pins
0.072 um wide, which is no legal M5 width, and 0.024 um pins routed clean.

The first whole sign-off run on R7 failed four checks. The table gives each.

===========  ==========================================  ===============================================
Check        Report                                      Fix
===========  ==========================================  ===============================================
crossings    lock, straps and resets not listed          ``[[crossing]]`` entries for each
ir           VDD_PLL drop 3.14%, limit 1.7%              the VDD_PLL strap placed right over its pin
drc          23,212 V6 spacing markers in stacked vias   a wider cut pitch between M6 and M7
gatesim      a design assertion at the first edge from   the benches hold assertions off until the
             a random start state                        first reset has reached the registers
===========  ==========================================  ===============================================

The next whole run passed every check but ``record``, with setup +47.2 ps,
hold +5.5 ps (bringup at FF), 0 DRC and IR drops of 0.64% on VDD, 1.30% on
VSS and 1.21% on VDD_PLL against the top's share of 1.7%. The lanes counted
with their own measured 52.9 mW each, so this is the first top-level IR run
with the lanes' power. The SRAM power rests on the assumed 3 and 4 mW per
macro and is an estimate.

3 Clock Figures
===============

The sign-off command's ``clock_latency_ns`` of 0.562 is the reference clock
from its port in bringup mode, and its ``clock_skew_ns`` of 0.410 includes
the switch's own enable flops, which sit ahead of the switch at about 35 ps.
Neither binds a limit of the command. Insertion and skew across both levels
are judged by the project's flat timing (run 004).
