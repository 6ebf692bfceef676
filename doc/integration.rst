.. ============================================================================
.. integration.rst                   Notes for chip integration
.. ============================================================================

==================================
surabaya-cmp Integration Notes
==================================

1 Hand-off
==========

surabaya-cmp is handed over as one hard block with four hardened lanes and the
PLL in place. ``make handoff`` builds every view from a clean checkout into
``build/handoff/``. The table lists the views.

.. table:: Hand-off views

   ======================  =====================================================
   View                    Contents
   ======================  =====================================================
   ``surabaya_cmp.gds``    top layout, lanes merged, PLL abstract in place
   ``surabaya_cmp.v``      routed top netlist, lanes and PLL as instances
   ``surabaya_cmp.spef``   top parasitics, one set, since the kit has one RC set
   ``surabaya_cmp_*.sdc``  constraints of the func, bringup and shift modes
   ``cmp_lane.gds``        lane layout
   ``cmp_lane.lef``        lane abstract, pins on the spine-facing edge
   ``cmp_lane_*.lib``      lane timing model at SS, TT and FF
   ``cmp_lane.v``          routed lane netlist
   ``cmp_lane.spef``       lane parasitics, one set
   ``cmp_lane_*.sdc``      lane constraints with the per-lane budgets
   ``cmp_pll.lef``         PLL abstract written by the project
   ``cmp_pll_*.lib``       PLL timing and power view at SS, TT and FF
   ``flat_timing.rpt``     flat timing of both levels with extracted parasitics
   ======================  =====================================================

The mode SDC files read ``*_ports.sdc`` beside them and the sign-off
command's helper for the mean clock arrival. The SRAM views are the kit's and
are not copied. Figures that rest on their
typical-only Liberty carry a 10% derate and are estimates.

2 Outline and Pins
==================

The top is a rectangle 175.392 um wide and 368.280 um tall. The ``s_axis_``
port, ``ref_clk``, the resets, the straps, the scan ports and the status
outputs lie on the south edge. The ``m_axis_`` port lies on the north edge.
Signals route on M1 to M7. M8 and M9 carry the supplies.

The lanes stand either side of a central spine. ``u_lane0`` (south-west) and
``u_lane1`` (north-west) are placed in R0, ``u_lane2`` (south-east) and
``u_lane3`` (north-east) in MY, so every lane's pins face the spine. The PLL
``u_pll`` sits at mid-spine with a 5 um placement halo and no signal routing
below M7 over its footprint.

3 PLL
=====

The PLL is a black box described by the project's own views. The figures
below are the ones the views assume, and the analog team's PLL must meet them.

.. table:: PLL assumptions

   ====================  ==================================================
   Item                  Value
   ====================  ==================================================
   footprint             30 x 25 um, pins on the south side
   reference             ``ref_clk``, 100 MHz
   output                ``clk_out``, 1.1 GHz (909 ps)
   lock                  asynchronous, falls whenever ``clk_out`` stops
   straps                ``strap[15:0]``, static from the fuse block
   supply                ``VDD_PLL`` at 0.7 V on its own bump, 3 mW
   keep-out              5 um halo free of cells, no signal below M7
   ====================  ==================================================

4 Clocks and Resets
===================

The core starts on ``ref_clk`` after ``por_n`` and moves glitch-free to the
PLL once lock has been stable for 256 reference cycles. ``stat_on_pll`` shows
the move. The core stays on the PLL until the next ``por_n``.

``por_n`` and ``rst_n`` are asynchronous, active low and must be held low for
at least 30 ns. ``rst_n`` resets the engine only, and its assertion is taken
in step with the core clock, so the AXI ports change only on core clock edges.
Dictionaries and context states survive every reset, and the host loads the
configuration again before data.

5 Timing Budgets
================

The AXI budgets count from the mean clock arrival at the port registers. The
lane budgets are the project's and hold in both orientations.

.. table:: Port budgets

   =========================================  ============  ============
   Ports                                      Input delay   Output delay
   =========================================  ============  ============
   ``s_axis_*``, ``m_axis_tready``            0 to 365 ps   none
   ``m_axis_*``, ``s_axis_tready``            none          0 to 455 ps
   lane ``tok_*``, ``out_credit``, ``rst_n``  20 to 500 ps  none
   lane ``out_*``, ``tok_credit``             none          0 to 500 ps
   =========================================  ============  ============

6 Power
=======

``VDD`` and ``VSS`` are fed from bumps 50 um apart on each rail, with the
sources on the M9 straps under each 16 um pad. ``VDD_PLL`` has one bump above
the PLL and its own M9 strap, and it reaches nothing but the PLL. The static
drop limit of 2% per rail is shared as 0.3% inside a lane and 1.7% at the top.
