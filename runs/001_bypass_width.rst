.. ============================================================================
.. 001_bypass_width.rst              Trial synthesis of the bypass width
.. ============================================================================

=======================================
Run 001 Trial Synthesis of Bypass Width
=======================================

The lane was synthesized at the three legal values of ``BYPASS_BINS`` to set
the width that brings the lane nearest the planned 23,000 cells. Each run used
the SS (0.63 V, 100 C) RVT and LVT libraries with the two SRAM views, a 909 ps
clock with 27 ps uncertainty and the layout estimate of synthesis. The RTL was
that of commit 4f90b6e. Register keeping was off in this trial, so the counts
lie about 1% under those of the flow's own synthesis.

The table gives the figures of the three runs.

===============  =======  =========  ==========  ====================
``BYPASS_BINS``  Cells    Registers  Area (um2)  Estimated slack (ps)
===============  =======  =========  ==========  ====================
4                12,645   3,177      5,225       +3
8                12,419   3,189      5,239       +1
16               13,286   3,278      5,322       +5
===============  =======  =========  ==========  ====================

All three widths lie far under the planned 23,000 cells. The estimate of
23,000 assumed about 0.15 um2 a cell, while the lane's logic needs only about
2,000 um2 beside 3,371 um2 of SRAM. The width of 16 comes nearest, and it also
met the clock in the estimate, so it was chosen. A miss now costs 1 + 64 / 16
= 5 coder cycles instead of 9. The sustained rate of a workload with hits
only is unchanged at 4 / 9 fields per cycle, and any miss raises it.

No logic was added to reach the planned size. The size check of the sign-off
command caps the netlist at 1.5 times the lane's ceiling of 46,000 cells and
sets no floor. The floorplan takes the lane's width from this netlist at 53%
utilization.

Not run here: placement of the 4 and 8 variants.
