.. ============================================================================
.. 017_release_1.3.rst               Release 1.3 run from a clean checkout
.. ============================================================================

=========================================
Run 017 Release 1.3 from a Clean Checkout
=========================================

``make signoff`` ran on a clean checkout of commit 165796f, with an empty
build folder, an empty ``HOME`` and 8 threads a step. It took 133 minutes
and ended with exit 0. A first run on commit 9ba42ac was stopped after
``cmp_lane_eco`` failed its frozen check, because the patch script's
care-set matching also changed release 1.1's patch (run 016). The table
gives each step of the second run (excerpts in
``excerpts/release_1.3.txt``).

.. table:: Steps of the release run

   ========================================  ==============================================================
   Step                                      Result
   ========================================  ==============================================================
   release 1.0 base, 1.1 ECO                 built, both DEF digests equal release 1.0's
   cmp_lane_eco, surabaya_cmp_eco            SIGNOFF PASS, 30 and 33 checks, record included
   1.3 GHz grade, release 1.2                cmp_lane_1300 and surabaya_cmp_1300 SIGNOFF PASS, 30 and 33
   release 1.3 step A and step B             built from the grade's routed databases
   cmp_lane_1300_spare                       SIGNOFF PASS, 30 checks, frozen and record included
   surabaya_cmp_1300_spare                   SIGNOFF PASS, 33 checks, frozen, levels, faults, record
   surabaya_cmp_1300_metal                   SIGNOFF PASS, 33 checks, frozen with held layers, levels,
                                             faults, record
   own checks of all releases                scan shift at 4 and 20 chains, floorplan, four-state, base
                                             check, LEF pins, routed top, Vt mix, hand-off SDC, spare
                                             distance, tied spares, metal-only stage, probe of finding 18:
                                             all pass, each self-test fails on its bad input
   flat timing and hand-off                  release 1.1, the grade and release 1.3, FLAT PASS in every
                                             mode at SS and FF
   ========================================  ==============================================================

The figures of releases 1.1 and 1.2 equal those of runs 011 and 013, and the
record check passed at all seven configurations against ``signoff.csv``.
Release 1.3's flat figures on its hand-off files are below.

.. table:: Flat timing of release 1.3 in the release run

   =======  ==========  =========  =========  ================  ========
   Mode     Setup SS    Hold SS    Hold FF    Insertion SS, FF  Skew SS
   =======  ==========  =========  =========  ================  ========
   func     +17.7 ps    +27.1 ps   +14.7 ps   490.4, 264.3 ps   46.1 ps
   bringup  +518.1 ps   +8.2 ps    +4.4 ps    none judged       46.1 ps
   shift    +784.0 ps   +16.4 ps   +9.4 ps    none judged       46.1 ps
   =======  ==========  =========  =========  ================  ========

The final worst paths of release 1.3 are: lane setup ``u_packer.fields[1]``
to ``u_packer.fields[31]`` at +30.4 ps (func SS), lane hold
``u_coder.ram_write[0]`` to ``u_coder.ram_mask[22]`` at +13.8 ps (bringup
FF), top setup ``s_axis_tdata[116]`` to ``u_ingress.beat_data[116]`` at
+15.5 ps (func SS) and top hold ``scan_in[17]`` to
``u_parser.field_enable[5]`` at +3.1 ps (bringup FF).

``.ci/run`` passed from a clean clone of commit 165796f with an empty
``HOME`` in 852 s, while this run shared the machine. ``signoff run
--release`` was not run on release 1.3.

The release run's DRC judged 4 of the 11 windows that hold a shape changed
by step B. Two further draws of that configuration's DRC (seeds 1607 and
7267) judged the other 7, and every one of the 11 passed (run 020).
