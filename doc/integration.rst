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
``build/handoff/``. The table lists the views and the check that each one
passed in the release run.

.. table:: Hand-off views

   ============================  ======================================================  ==========================================================
   View                          Contents                                                Checked by
   ============================  ======================================================  ==========================================================
   ``surabaya_cmp.gds``          top layout, lanes merged, PLL abstract in place         top sign-off, DRC and LVS of this file
   ``surabaya_cmp.v``            routed top netlist, lanes and PLL as instances          flat timing, every instance linked
   ``surabaya_cmp.spef``         top parasitics, one set, since the kit has one RC set   flat timing, every loaded net annotated
   ``surabaya_cmp_<mode>.sdc``   top constraints of the func, bringup and shift modes    read alone in the folder, flat timing of each mode
   ``cmp_lane.gds``              lane layout                                             lane sign-off DRC and LVS, and the top's on the merged GDS
   ``cmp_lane.lef``              lane abstract, pins on the spine-facing edge            top sign-off macro and LVS checks, floorplan check
   ``cmp_lane_<corner>.lib``     lane timing model at slow, typical and fast             top sign-off timing and corners checks
   ``cmp_lane.v``                routed lane netlist                                     flat timing, linked in all four lanes
   ``cmp_lane.spef``             lane parasitics, one set                                flat timing, read at each lane instance
   ``cmp_lane_<mode>.sdc``       lane constraints of each mode with the lane budgets     read alone in the folder
   ``cmp_pll.lef``               PLL abstract written by the project                     top sign-off macro check, routed-top check
   ``cmp_pll_<corner>.lib``      PLL timing and power view at SS, TT and FF              top sign-off timing and power, flat timing
   ``flat_timing.rpt``           flat timing of both levels on exactly these files       written by the flat timing run itself
   ============================  ======================================================  ==========================================================

The netlists are those of the parasitics, so every net of the SPEF has its
instances. Fill, decap and tap cells have no timing view and are left out of
the netlists. They are in the GDS. Both SPEF files come from the project's own
extraction of the routed levels.

Every SDC file stands alone and sources no other file. Each was written from a
timing session on its routed level with these parasitics and the clock tree
in place, and then read by itself in ``build/handoff/`` with no file from
elsewhere. The port budgets are delays from the clock pin of one named
register, the one nearest the mean clock arrival of the level's registers at
SS and FF (within 0.1 ps of the mean at both corners), so they hold at every
corner and need no procedure of the sign-off command. The top's files name top registers only and serve
with either the lane netlist and SPEF or the lane timing model.

The SRAM views are the kit's and are not copied. The lane constraints derate
the SRAMs by 10% either way because their Liberty is typical only, and a flat
session of the top must apply the same derate, since the top's constraints
name no SRAM. Figures that rest on these views are estimates.

The project's extraction counts the M1 and M2 supply rails beside M2 wires
and gives about 8% more wire capacitance than the sign-off extraction, so
figures taken from the hand-off err on the safe side. On these files the
worst setup slack at SS is +34.5 ps in release 1.1 (+34.4 ps in 1.0). On the
layouts of an earlier build the two sets gave +32.9 and +39.3 ps on the same
worst path.

1.1 Views of release 1.1
------------------------

Release 1.1 changes the lane by an ECO on its routed layout and leaves the
top's layout as it was. An integrator who holds release 1.0 takes the views
below again and keeps the others. Each was compared with the hand-off of the
release 1.0 run (run 009).

.. table:: Views of release 1.1 against release 1.0

   ============================  ============  ===============================================================
   View                          Release 1.1   How it was checked
   ============================  ============  ===============================================================
   ``cmp_lane.gds``              take again    new cells and wires; lane sign-off DRC and LVS, top's on the merge
   ``cmp_lane_<corner>.lib``     take again    new timing arcs inside; top sign-off on these views, flat timing
   ``cmp_lane.v``                take again    376 cells added, 37 removed; equiv against the 1.1 synthesis
   ``cmp_lane.spef``             take again    new and rerouted nets; flat timing on it
   ``cmp_lane_<mode>.sdc``       take again    budgets unchanged, reference register of the budgets moved to
                                               ``u_output.u_fifo.entries[2][56]``, the one nearest the new mean
   ``surabaya_cmp.gds``          take again    merged with the new lane; top sign-off DRC and LVS
   ``cmp_lane.lef``              unchanged     equal to release 1.0's byte for byte; lane [frozen] keeps pins
   ``surabaya_cmp.v``            unchanged     equal byte for byte; top [frozen] keeps netlist and clock tree
   ``surabaya_cmp.spef``         unchanged     equal byte for byte
   ``surabaya_cmp_<mode>.sdc``   unchanged     equal byte for byte
   PLL views                     unchanged     equal byte for byte
   ============================  ============  ===============================================================

The top's DEF is the base's byte for byte (``make check-top-unchanged``), and
its timing on the new lane views meets every path.

1.2 Views of the 1.3 GHz grade
------------------------------

Release 1.2 adds a 1.3 GHz grade of the block. It is the function of release
1.1 laid out again inside the same outlines (specification, section 21), so
it takes the same place in the chip floorplan. ``make grade-1300-handoff``
builds its views into ``build/handoff_1300/``, with the same file names as
the views of section 1, and times them flat. An integrator takes every view
of the grade from that folder. Each was compared with release 1.1's hand-off
from the same build, as the table gives.

.. table:: Views of the 1.3 GHz grade against release 1.1

   ============================  ===============  ===============================================================
   View                          Against 1.1      How it was compared
   ============================  ===============  ===============================================================
   ``cmp_lane.lef``              pins equal       ``make grade-1300-check-lef-pins``: size and all 160 signal
                                                  pins equal in direction, use and shape; ``VDD`` and ``VSS``
                                                  equal (297 shapes each); only the SLVT implant obstructions
                                                  are new
   ``cmp_lane.gds``              different        laid out again; lane sign-off DRC and LVS, top's on the merge
   ``cmp_lane_<corner>.lib``     different        timed at 769 ps; top sign-off on these views, flat timing
   ``cmp_lane.v``, SPEF          different        laid out again; equiv and rtl against release 1.1's RTL
   ``cmp_lane_<mode>.sdc``       different        769 ps period and 420 ps lane budgets, read alone
   ``surabaya_cmp.gds``          different        laid out again; top sign-off DRC and LVS, [frozen] keeps the
                                                  ports, pin shapes, pin order and outline of release 1.1
   ``surabaya_cmp.v``, SPEF      different        laid out again; flat timing on them
   ``surabaya_cmp_<mode>.sdc``   different        769 ps period, the same AXI budgets, read alone
   ``cmp_pll.lef``               equal            byte for byte
   ``cmp_pll_<corner>.lib``      different        3.55 mW in place of 3 mW, and the assumption below
   ============================  ===============  ===============================================================

The grade assumes that the PLL gives 1.3 GHz (769 ps) from the same 100 MHz
reference when the fuse block drives ``strap`` to 16'h000D, with jitter
inside the same 27 ps and 8 ps of uncertainty, and draws 3.55 mW from
``VDD_PLL``, the 3 mW of 1.1 GHz scaled with the frequency. The analog team
must confirm this. The grade's PLL views and its behavioural model (section
3) carry the assumption, and the grade's power was signed off with it.

1.3 Views of release 1.3
------------------------

Release 1.3 is the 1.3 GHz grade with spare cells at both levels and change
request 1.3 made at the top in metal only (specification, section 22).
``make release-1.3-handoff`` builds its views into ``build/handoff_1.3/``,
with the file names of section 1 and three more, and times them flat. An
integrator who holds the grade of release 1.2 takes the views below again.
Each was compared with the grade's hand-off from the same build, as the
table gives.

.. table:: Views of release 1.3 against release 1.2

   ============================  ===============  ===============================================================
   View                          Against 1.2      How it was compared
   ============================  ===============  ===============================================================
   ``cmp_lane.lef``              equal            byte for byte, so the top's place and routes stay valid
   ``cmp_lane.gds``              different        228 spare cells and their tie routes; lane sign-off DRC and
                                                  LVS, top's on the merge
   ``cmp_lane_<corner>.lib``     about equal      same arcs, values within 0.11 ps at SS and 0.05 ps at FF
   ``cmp_lane.v``, SPEF          different        spares and tie nets added, 16 nets rerouted around them
   ``cmp_lane_<mode>.sdc``       equal            byte for byte
   ``surabaya_cmp.gds``          different        648 spares and change request 1.3 on eight of them; top
                                                  sign-off DRC and LVS, [frozen] against release 1.2 and step A
   ``surabaya_cmp.v``, SPEF      different        spares, tie nets and the eight rewired spares
   ``surabaya_cmp_<mode>.sdc``   equal            byte for byte
   PLL views                     equal            byte for byte
   ``cmp_lane_spares.csv``       new              the lane's 228 spares: instance, cell, group, place
   ``surabaya_cmp_spares.csv``   new              the top's 640 free spares, the eight used ones left out
   ``changed_masks.txt``         new              layers changed by the metal-only change: M1 to M4 and V1
                                                  to V3; V4 and M5 to M9 with their vias unchanged
   ============================  ===============  ===============================================================

The spare lists give each spare's lower left corner in um and its
orientation, in the coordinates of its own level. Spares are named
``spare_gNN_FUNCTION``, and each group of 12 holds two inverters, a buffer,
NAND2, NOR2, AOI21, OAI21, AO22, XOR2, a scan flop, a TIEHI and a TIELO,
within 5.3 um. Every input of a group hangs on its own TIELO (net
``spare_gNN_low``) and every output is open. Every logic cell of either level
lies within 20 um of a whole group (19.0 um at most in the lane, 18.0 um at
the top). A later fix maps its logic onto these types, moves each gate's
pins to the nearest free spare of its type, takes the spare's inputs off
the tie net and routes the changed nets below M5, as release 1.3 did. The
spare flops are on no scan chain and their clock and scan enable are tied
low, so a fix that uses one must bring a clock to it.

The 1.1 GHz grade of release 1.1 carries neither spares nor change request
1.3. Its ``stat_cfg_error`` is set by an unknown opcode only.

1.4 Views of release 1.4
------------------------

Release 1.4 is the 1.3 GHz grade of release 1.3 laid out again with clock
gates on the SRAM clock pins and on register banks (specification, section
23), with release
1.3's function, outlines, pins, macro places, PLL, layers and bumps.
``make release-1.4-handoff`` builds its views into ``build/handoff_1.4/``
with the file names of section 1 and times them flat. Release 1.4 is commit
40b92c0, from whose clean checkout ``make signoff`` built these views and
signed both levels off (run 026). Each view was compared with release 1.3's
hand-off, as the table gives.

.. table:: Views of release 1.4 against release 1.3

   ============================  ===============  ===============================================================
   View                          Against 1.3      How it was compared
   ============================  ===============  ===============================================================
   ``cmp_lane.lef``              equal            byte for byte, and ``check-lef-pins-1.3`` passes on its 160
                                                  signal pins
   ``cmp_lane.gds``              different        laid out again; lane sign-off DRC and LVS, top's on the merge
   ``cmp_lane_<corner>.lib``     different        laid out again; the top's sign-off and flat timing read them
   ``cmp_lane.v``, SPEF          different        8 SRAM gates with their buffers, 22 bank gates split into 86
                                                  gates and copies with their own tree, laid out again
   ``cmp_lane_<mode>.sdc``       same budgets     only the reference register of the port budgets differs
   ``surabaya_cmp.gds``          different        laid out again; top sign-off DRC and LVS
   ``surabaya_cmp.v``, SPEF      different        10 bank gates beside their flops and their clock feeds, laid
                                                  out again
   ``surabaya_cmp_<mode>.sdc``   same budgets     only the reference register of the port budgets differs
   PLL views                     equal            byte for byte
   ``cmp_lane_spares.csv``       different        21 groups of 15 cells (315 spares)
   ``surabaya_cmp_spares.csv``   different        57 groups of 15 cells (855 spares)
   ============================  ===============  ===============================================================

On the sign-off's workloads the lane draws 35.62 mW at 769 ps (release 1.3:
62.79 mW) and the block 153.54 mW (release 1.3: 264.98 mW), run 023. The SRAM
clock pins draw 5.09 mW in place of 27.95 mW, because a gated SRAM receives
an edge only in a cycle in which it reads or writes; the lane's flops draw
2.74 mW in place of 5.85 mW and its clock tree 1.42 mW in place of 2.64 mW,
and the top's flops 1.70 mW in place of 3.81 mW, most of it the merger's
receive buffers. The figures rest on the SRAM views, which charge a clock
pin's energy on every edge that reaches it. A compiled SRAM with its enable
low may draw less than its view, so the saving on silicon may be smaller,
and the fixed ``power.macro_mw`` figures of 3.55 and 4.73 mW are counted as
before. The workloads are the sign-off's, at TT, without glitch power.

The SDC files differ from release 1.3's only in the register that each port
budget names as its reference, which was checked with that name taken out of
both. Each SRAM gate stands in front of its own ``BUFx16f``. In the lane
each bank gate is split into copies of at most 32 flops that stand beside
them, and the gates have a tree of their own from the lane's ``clk`` pin
beside the registers' tree, so that no free-running register waits for a
gate; the gated flops arrive about 30 ps after the free ones. At the top
each bank gate stands at the centre of its flops and has a clock feed of its
own from the root. Flat timing at SS gives the block's register insertion as
492.2 ps and its skew as 86.9 ps (limits 595 and 100 ps; release 1.3: 490.4
and 46.1 ps), of which the lane's own spread of 62.4 ps is the larger part.
The worst enable path into a gate at SS has 171.9 ps of setup slack (run
023).

Each spare group now holds four inverters and two NOR2 gates beside a
buffer, NAND2, AOI21, OAI21, AO22, XOR2, a scan flop, a TIEHI and a TIELO
(15 cells). The groups were placed fixed before global placement on release
1.3's grid, and every logic cell lies within 20 um of a whole group (19.1 um
at most in the lane, 17.1 um at the top). Ties, names and the way a later
fix uses them are as in release 1.3, except that a gated bank's flop takes
its clock from its gate: a fix that adds a flop to a gated bank puts it on
the net of the gate or copy nearest to it.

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
   output                ``clk_out``, 1.1 GHz (909 ps) at the analog team's
                         fuse setting; 1.3 GHz (769 ps) in the 1.3 GHz
                         grade, by strap 16'h000D
   lock                  asynchronous, falls whenever ``clk_out`` stops
   straps                ``strap[15:0]``, static from the fuse block
   supply                ``VDD_PLL`` at 0.7 V on its own bump, 3 mW;
                         3.55 mW in the 1.3 GHz grade
   keep-out              5 um halo free of cells, no signal below M7
   ====================  ==================================================

The strap value of the 1.1 GHz setting is the analog team's, and the project
does not fix it. The 1.1 GHz grade's behavioural model
(``sim/cmp_pll_model.sv``) ignores the straps and runs 909 ps. The 1.3 GHz
grade's (``sim/cmp_pll_1300_model.sv``) runs 769 ps on 16'h000D and 909 ps on
every other value.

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

The clock figures below count clock-network arrivals only, with the 5% timing
derate of sign-off, over the engine's registers. Macros and the clock
controller's own flops are left out. Insertion is the latest late arrival, and
skew the larger of the spreads of late and of early arrivals. The PLL enable
flop's data arrival passes the switch's AND (pin B2 of
``u_clock_control.u_switch.u_combine``) and reaches every register, but it is
no clock edge, so its arcs are cut for these figures. Where it is counted, the
latest arrival reads 594.8 ps at SS (591.8 ps in release 1.0). In bringup and shift the engine's clock
comes from a port, and the figures count from that port. The table gives the
insertion and skew of each mode in release 1.1. The lane's new flops hang on
the packer's clock leaves, whose latest register arrives 2.6 ps later than in
release 1.0 (463.4 ps insertion and 42.0 ps skew at SS in func then).

.. table:: Clock insertion and skew of the engine registers

   =======  ==================  ============  ============  =======  =======
   Mode     Source              Insertion SS  Insertion FF  Skew SS  Skew FF
   =======  ==================  ============  ============  =======  =======
   func     ``u_pll/clk_out``   466.4 ps      255.9 ps      44.9 ps  34.7 ps
   bringup  ``ref_clk`` port    599.9 ps      330.5 ps      44.9 ps  34.7 ps
   shift    ``scan_clk`` port   572.9 ps      303.0 ps      44.9 ps  34.7 ps
   =======  ==================  ============  ============  =======  =======

Each lane's clock pin is reached from ``u_pll/clk_out`` at the times below,
taken at the input of the lane's first clock buffer. The lanes' own trees add
the rest of the insertion.

.. table:: Lane clock pin latency from the PLL output in func

   ===========  ========  ========  ========  ========
   Lane         SS early  SS late   FF early  FF late
   ===========  ========  ========  ========  ========
   ``u_lane0``  219.5 ps  257.6 ps  113.0 ps  131.1 ps
   ``u_lane1``  236.6 ps  276.7 ps  124.3 ps  144.0 ps
   ``u_lane2``  221.7 ps  260.1 ps  114.6 ps  133.1 ps
   ``u_lane3``  239.4 ps  279.8 ps  126.4 ps  146.5 ps
   ===========  ========  ========  ========  ========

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

The 1.3 GHz grade keeps the AXI budgets and takes lane budgets of 20 to
420 ps at the inputs and 0 to 420 ps at the outputs, against its 769 ps
period (specification, section 21.4).

6 Power
=======

``VDD`` and ``VSS`` are fed from bumps 50 um apart on each rail, with the
sources on the M9 straps under each 16 um pad. ``VDD_PLL`` has one bump above
the PLL and its own M9 strap, and it reaches nothing but the PLL. The static
drop limit of 2% per rail is shared as 0.3% inside a lane and 1.7% at the top.
