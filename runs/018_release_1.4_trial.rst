.. ============================================================================
.. 018_release_1.4_trial.rst         Trial of release 1.4 at placement
.. ============================================================================

===============================
Run 018 Trial of Release 1.4
===============================

Release 1.4 lays both levels of the 1.3 GHz grade out again from the
clock-gated RTL (specification, section 23). This run took the revision to
detailed placement and judged it there, before the tree and routing. It used
the flow of commit 5ddbde1 with ``eco/release_1.4.patch`` holding the SRAM
gates only (eight gates a lane: one on each dictionary's ``clk``, one on each
context SRAM's ``rclk`` and one on its ``wclk``). The register-bank gates of
section 23.3 were not in this patch and were not tried.

1 Spare Groups Before Placement
===============================

The spare stage placed release 1.4's group mix (15 cells) on release 1.3's
grid as fixed cells after the power grid and the scan swap, and global
placement worked round them. The plan's reports give the figures below.

.. table:: Spare groups planned before placement

   ======  ======  =====  ===========  ============  ========================
   Level   Groups  Cells  Logic cells  Share         Largest planned distance
   ======  ======  =====  ===========  ============  ========================
   lane    21      315    12,950       2.43%         19.14 um
   top     57      855    17,796       4.80%         17.09 um
   ======  ======  =====  ===========  ============  ========================

The lane has two more groups than release 1.3 (19) and the top three more
(54), because the plan now covers every free site of the region, not only
the cells that a placement left there. The stitch left the spare flops out:
the lane's chains hold 874, 874, 874 and 875 flops, as in release 1.3.

2 Placement
===========

Setup at SS and hold at FF come from the detailed-placement reports, with
ideal clocks. Release 1.2's placement of the same grade is given for
comparison.

.. table:: Detailed placement against release 1.2's

   ======  ============  ============  ==========  ==========  ============  ===========
   Level   Setup, 1.2    Setup, 1.4    Hold, 1.2   Hold, 1.4   Cells, 1.4    Utilization
   ======  ============  ============  ==========  ==========  ============  ===========
   lane    +11.9 ps      +32.3 ps      -3.8 ps     +0.4 ps     14,362        57.9%
   top     -93.1 ps      -68.7 ps      +5.1 ps     +5.2 ps     22,985        70.0%
   ======  ============  ============  ==========  ==========  ============  ===========

The lane's worst path at placement runs from ``u_lookup.hash_token[76]`` to
``u_lookup.read_token[65]`` (+32.3 ps). The top's runs from
``u_merger.buffer[3][58]`` to ``scan_out[17]`` (-68.7 ps), an output path
whose budget counts from the tree's mean arrival, which placement does not
have yet. It closes after the tree as it did in release 1.2.

3 Power at Placement
====================

``scripts/place_power.tcl`` estimated the placed lanes' power at TT with the
activity of release 1.3's sign-off workload, taken pin by pin by name, and
with each gated SRAM clock pin set to toggle in the share of cycles in which
its enable is high on that workload (dictionary 0 37%, context SRAM 0 52%
read and 57% write, the other SRAMs 0). The fixed SRAM figures (23.66 mW) and
the tree, which placement does not have, are left out of both columns.

.. table:: Placed lane power, TT, workload activity

   ==============  ===============  ===============
   Group           Release 1.2      Release 1.4
   ==============  ===============  ===============
   sequential      6.08 mW          6.10 mW
   combinational   1.68 mW          1.85 mW
   SRAM views      28.77 mW         5.88 mW
   total           36.53 mW         13.90 mW
   ==============  ===============  ===============

With the fixed figures and release 1.3's 2.64 mW of tree, the estimate is
about 40.2 mW a lane against the goal of 45.0 mW, and about
4 x 40.2 + 13.8 = 174.6 mW at the top against 195.0 mW. The SRAM column rests
on the views, which charge their clock-pin energy on every edge that reaches
them, and on the workload's enable shares.

4 Decision
==========

Both levels were routed and closed from this placement (run 019). The
register-bank gates were left for a later revision of the patch, since the
SRAM gates alone reach the estimate above.
