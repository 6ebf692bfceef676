.. ============================================================================
.. 008_port_hold_margin.rst          Hold margin of the top's ports alone
.. ============================================================================

======================================
Run 008 Hold Margin of the Top's Ports
======================================

The cell budget of the rebuilt top showed 3,581 scan cells in its final
layout, nearly all of them hold buffers on scan chain wires, or 13% of the
top's cells. The top's flow repaired hold at a margin of 30 ps everywhere,
because bring-up port hold needs it (run 005), while the lane repairs at
15 ps. Adjacent chain flops, whose shift paths are a single wire, then each
took a buffer.

The flow's constraints now ask 15 ps more hold of the AXI ports alone, by a
minimum input and output delay of -15 ps, and the top is repaired at the
lane's margin of 15 ps. The port registers keep the 30 ps that they had.
The top was rebuilt from its synthesis at commit d2388d5 and signed off with
``--record``. The table compares the two builds.

.. table:: Top before and after the port hold margin

   ==================================  ===================  ===================
   Figure                              Margin 30 ps         Ports only
   ==================================  ===================  ===================
   top cells, final layout             26,497               23,768
   scan cells, final layout            3,581                699
   cell area                           3,599.1 um2          3,391.7 um2
   sign-off setup, worst mode          +78.7 ps             +54.0 ps
   sign-off hold, worst mode           +6.0 ps              +8.0 ps
   flat setup at SS                    +34.4 ps             +34.4 ps
   flat hold, worst mode               +5.9 ps, bringup FF  +7.9 ps, shift FF
   flat insertion, clock network       437.3 ps             463.4 ps
   top VDD drop                        0.59%                0.65%
   ==================================  ===================  ===================

Both builds give SIGNOFF PASS. Hold improved at the ports, where bring-up
binds, and the clock tree of the smaller netlist came out 26 ps longer, well
inside the 595 ps limit. The record check failed once on the 6% smaller cell
area, as it should, before the new figures were recorded.
