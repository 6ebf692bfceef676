.. ============================================================================
.. 004_flat_timing.rst               First flat timing across both levels
.. ============================================================================

========================================
Run 004 First Flat Timing of Both Levels
========================================

The project's flat timing linked the top's routed netlist with the four
lanes' routed netlists and read the sign-off command's SPEF of each level,
each lane's at its instance path. It ran every mode at SS and FF, one corner
a session, on the layouts that passed sign-off at commit 98757ee. The command
was ``make flat-timing``, and every loaded net was annotated.

1 Results
=========

The table gives the figures per mode and corner. Insertion counts from the
PLL output pin to every engine register of both levels, with the SDC's 5%
late derate.

=======  ======  ==========  ========  ===========  ===========
Mode     Corner  Setup WNS   Hold WNS  Insertion    Skew
=======  ======  ==========  ========  ===========  ===========
func     SS      +39.3 ps    +37.8 ps  605.6 ps     41.8 ps
func     FF      not judged  +12.2 ps  327.6 ps     35.5 ps
bringup  SS      +671.1 ps   +17.5 ps  no core_clk  no core_clk
bringup  FF      not judged  +0.9 ps   no core_clk  no core_clk
shift    SS      +785.3 ps   +25.9 ps  no core_clk  no core_clk
shift    FF      not judged  +6.4 ps   no core_clk  no core_clk
=======  ======  ==========  ========  ===========  ===========

Every slack is met. Skew is within the 100 ps limit, but insertion misses the
specification's 595 ps by 10.6 ps. Without the derates it is 576.8 ps.

2 Diagnosis
===========

The table splits the late arrivals at SS by group.

=====================================  =====  ==================
Group                                  Pins   Late arrival at SS
=====================================  =====  ==================
clock controller, ahead of the switch  2      34 to 42 ps
top registers                          3,769  598 to 606 ps
u_lane0 and u_lane2 registers          6,844  564 to 579 ps
u_lane1 and u_lane3 registers          6,844  586 to 602 ps
SRAM clock pins                        24     up to 612 ps
=====================================  =====  ==================

The latest registers are the top's own, which the tree pads to meet the north
lanes, and the north lanes' registers. The lanes' own trees take about 146 to
200 ps at SS, so about 400 ps lie between the PLL pin and the lanes' clock
pins, in the switch cells and the top's tree. The two controller flops sit
ahead of the switch, exchange no data with the engine and are left out of
insertion and skew. The SRAM clock pins are listed apart, as the
specification's limit names registers.

3 Next Step
===========

The top's path from the switch to the lane clock pins is to be shortened,
with stronger and fewer buffers and clock wires on the upper layers, and the
lane's own tree made shallower. The miss stands in ``signoff/pending`` until
a run meets the limit.
