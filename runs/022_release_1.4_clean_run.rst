.. ============================================================================
.. 022_release_1.4_clean_run.rst     make signoff from a clean checkout, stopped
.. ============================================================================

==================================================
Run 022 make signoff on Release 1.4, Stopped
==================================================

``make signoff`` ran on a clean clone of commit 2930dae, with an empty build
folder, an empty ``HOME`` and 8 threads a step, from 20:40 UTC. Commit
2930dae holds release 1.4's flow, RTL and records; the commits after it add a
report (``make release-1.4-gate-places``), records and documents, and change
no build. The run was stopped at 00:19 UTC, 219 minutes in, at the start of
release 1.4's own checks (``checks-spares-1.4``), so that the session could
end between runs. It is not a complete release run, and
``make signoff`` from a clean checkout with release 1.4 in it stays open.

.. table:: Steps reached

   ========================================  ==============================================================
   Step                                      Result
   ========================================  ==============================================================
   release 1.0 base, 1.1 ECO                 built, both DEF digests equal release 1.0's
   ``cmp_lane_eco``, ``surabaya_cmp_eco``    SIGNOFF PASS, 30 and 33 checks, record and frozen included
   1.3 GHz grade, release 1.2                ``cmp_lane_1300``, ``surabaya_cmp_1300`` SIGNOFF PASS, 30 and
                                             33 checks, record included
   release 1.3, steps A and B                ``cmp_lane_1300_spare``, ``surabaya_cmp_1300_spare``,
                                             ``surabaya_cmp_1300_metal`` SIGNOFF PASS, 30, 33 and 33
                                             checks, frozen, levels and record included
   own checks of releases 1.1 to 1.3         scan shift at 4 and 20 chains, floorplan, four-state, base
                                             check, LEF pins, routed top, Vt mix, hand-off SDC, spare
                                             distance, tied spares, metal-only stage, probe of finding 18:
                                             all pass, each self-test fails on its bad input
   flat timing and hand-off of 1.1 to 1.3    FLAT PASS in every mode at SS and FF
   release 1.4, both levels                  built; each final DEF is byte-equal to the one of run 021
                                             that gave SIGNOFF PASS with ``--record`` and ``--release``
                                             (SHA-256 ``5d9c0899...`` lane, ``19d36294...`` top)
   ``cmp_lane_1300_lp``                      SIGNOFF PASS, 30 checks, record and frozen included
   ``surabaya_cmp_1300_lp``                  SIGNOFF PASS, 33 checks, levels, frozen and record included
   checks-1.4, flat timing and hand-off      stopped at the first of them, not judged
   of 1.4
   ========================================  ==============================================================

The figures of releases 1.1 to 1.3 equal their records: the record check
passed at all seven configurations against ``signoff.csv`` (setup and hold
at sign-off: ``cmp_lane_eco`` +42.9 and +13.4 ps, ``surabaya_cmp_eco``
+54.0 and +8.0 ps, ``cmp_lane_1300`` +30.4 and +13.8 ps,
``surabaya_cmp_1300`` +15.4 and +2.5 ps, ``cmp_lane_1300_spare`` +30.4 and
+13.8 ps, ``surabaya_cmp_1300_spare`` and ``surabaya_cmp_1300_metal`` +15.5
and +3.1 ps). The flat func setup at SS was +34.5, +17.8 and +17.7 ps for
release 1.1, the grade and release 1.3, as in runs 011, 013 and 017.

Release 1.4's remaining steps were each run in the working build on the same
flow and RTL in run 021 and passed there: ``checks-1.4`` with the
equivalence, the hand-off and flat timing. That is not a run from a clean
checkout.
