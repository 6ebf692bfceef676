.. ============================================================================
.. 014_release_1.2.rst               Release 1.2 run from a clean checkout
.. ============================================================================

=========================================
Run 014 Release 1.2 from a Clean Checkout
=========================================

``make signoff`` ran on a clean checkout of commit 8a00ef0, with an empty
build folder, an empty ``HOME`` and 8 threads a step. It rebuilt both levels
of release 1.0 from the frozen RTL and held them to their digests, made the
lane's ECO and the top of release 1.1, ran the sign-off command on
``cmp_lane_eco`` and ``surabaya_cmp_eco`` with every own check, the flat
timing and the hand-off of release 1.1, and then laid out the 1.3 GHz grade
and did the same for ``cmp_lane_1300`` and ``surabaya_cmp_1300``. It took
71 minutes. The table gives each step.

.. table:: Steps of the release run

   ========================================  ==============================================================
   Step                                      Result
   ========================================  ==============================================================
   both levels of release 1.0                built from synthesis on, both DEF digests equal release 1.0's
   lane ECO and top of release 1.1           built as in run 011
   sign-off of cmp_lane_eco                  SIGNOFF PASS, 30 checks passed, frozen and record included
   sign-off of surabaya_cmp_eco              SIGNOFF PASS, 33 checks passed, frozen, levels, faults, record
   release 1.1 own checks and self-tests     floorplan, scan shift at 4 and 20 chains, four-state, base
                                             check, flat timing, routed top, Vt, hand-off SDC: all pass,
                                             each self-test fails on its bad input
   both levels of the 1.3 GHz grade          built to GDS with their views
   sign-off of cmp_lane_1300                 SIGNOFF PASS, 30 checks passed, frozen and record included
   sign-off of surabaya_cmp_1300             SIGNOFF PASS, 33 checks passed, frozen, levels, faults, record
   grade own checks and self-tests           floorplan, scan shift at 4 and 20 chains, lane LEF pins, flat
                                             timing, routed top, Vt mix, hand-off SDC: all pass, each
                                             self-test fails on its bad input
   ========================================  ==============================================================

Release 1.1's figures equal those of run 011: flat setup +34.5 ps, hold
+7.9 ps (shift at FF), insertion 466.4 ps and skew 44.9 ps at SS. The
grade's figures equal those of run 013. The table gives the grade's flat
figures of each mode on its hand-off files.

.. table:: Flat timing of the 1.3 GHz grade in the release run

   =======  ==========  =========  =========  ================  ========
   Mode     Setup SS    Hold SS    Hold FF    Insertion SS, FF  Skew SS
   =======  ==========  =========  =========  ================  ========
   func     +17.8 ps    +27.1 ps   +14.7 ps   490.3, 264.3 ps   46.1 ps
   bringup  +518.1 ps   +8.2 ps    +4.4 ps    none judged       46.1 ps
   shift    +784.0 ps   +16.4 ps   +9.4 ps    none judged       46.1 ps
   =======  ==========  =========  =========  ================  ========

The grade's sign-off figures are those of run 013: lane +30.4 ps setup,
+13.8 ps hold, 62.8 mW and 0.236% of drop; top +15.4 ps setup, +2.5 ps hold,
and drops of 0.81%, 1.54% and 1.43% on ``VDD``, ``VSS`` and ``VDD_PLL``. The
record check passed at all four configurations against ``signoff.csv``.
``signoff run --release`` was not run on this build.

``.ci/run`` passed from a clean clone of commit 8a00ef0 with an empty
``HOME`` in 687 s on an otherwise idle machine, just before this run, with
the early sign-off of both grade levels among its steps. The lines of the run
are in ``excerpts/release_1.2.txt``. This run releases the design as 1.2,
with the 1.1 GHz grade of release 1.1 and the 1.3 GHz grade.
