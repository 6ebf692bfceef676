.. ============================================================================
.. 009_release_1.0.rst               Release run from a clean checkout
.. ============================================================================

=========================================
Run 009 Release 1.0 from a Clean Checkout
=========================================

``make signoff`` ran on a clean checkout of commit 320270a, with an empty
build folder, an empty ``HOME`` and 8 threads a step. It rebuilt both levels
from the RTL to GDS, ran the sign-off command on the lane and then on the top,
ran every check of the project's own with its self-test, and built the
hand-off views, on which it ran the flat timing. It took 15.5 minutes. The
table gives each step.

.. table:: Steps of the release run

   ========================================  ==============================================================
   Step                                      Result
   ========================================  ==============================================================
   lane to GDS and views                     built from synthesis on
   sign-off of cmp_lane                      SIGNOFF PASS, 29 checks passed, record included
   top to GDS                                built from synthesis on, lanes and PLL in place
   sign-off of surabaya_cmp                  SIGNOFF PASS, 32 checks passed, record, rebuilt, faults, levels
   floorplan, scan shift, four-state checks  pass, each self-test fails on its broken input
   hand-off views                            written, each SDC read alone, its self-test fails as it should
   flat timing on the hand-off files         setup +34.4 ps, hold +7.9 ps or more, insertion 463.4 ps
   routed top and Vt checks                  pass, SLVT 0%, each self-test fails as it should
   ========================================  ==============================================================

The sign-off figures lie within 2% of ``signoff.csv`` at both levels, as the
record check shows. Both levels were then run again with ``--record`` on the
same build, and the file came out equal to the committed one, and
``signoff run --release`` gave SIGNOFF PASS at both levels on it. ``make
cell-budget`` on the same build wrote the committed cell budget again
unchanged, and ``make pictures`` wrote the four layout pictures now committed,
since the committed ones still showed the layouts of run 006. The flat figures rest on the flow's
own extraction, which the hand-off SPEF is (run 007). The table gives the flat
figures of each mode.

.. table:: Flat timing of the release run on the hand-off files

   =======  ==========  =========  =========  ================  ========
   Mode     Setup SS    Hold SS    Hold FF    Insertion SS, FF  Skew SS
   =======  ==========  =========  =========  ================  ========
   func     +34.4 ps    +44.1 ps   +13.9 ps   463.4, 255.4 ps   42.0 ps
   bringup  +667.8 ps   +13.3 ps   +13.6 ps   596.9, 330.0 ps   42.0 ps
   shift    +784.9 ps   +28.3 ps   +7.9 ps    569.9, 302.4 ps   42.0 ps
   =======  ==========  =========  =========  ================  ========

Insertion counts clock-network arrivals from the PLL pin in func and from the
ports in bringup and shift, where no limit applies. The lines of the run are
in ``excerpts/release_1.0.txt``. This run releases the design as 1.0.
