.. ============================================================================
.. 024_clean_run_stopped.rst         make signoff from a clean checkout, stopped
.. ============================================================================

==================================================
Run 024 make signoff on Commit 8742be4, Stopped
==================================================

``make signoff`` ran on a clean clone of commit 8742be4, with an empty build
folder, an empty ``HOME`` and 8 threads a step, from 00:41 UTC, beside the
work of run 023, which shared the machine. Commit 8742be4 holds release
1.4's flow of run 021; run 023 changed release 1.4's clock-tree and timing
ECO stages afterwards (commit 6ed4800), so this run does not build the
signed-off release 1.4 layouts. It was stopped at 05:00 UTC, 259 minutes in,
while it laid out run 021's release 1.4 lane, so that the session could end
between runs: release 1.4's steps would not have ended in time, and they
would have built layouts that run 023 replaced.

.. table:: Steps reached

   ========================================  ==============================================================
   Step                                      Result
   ========================================  ==============================================================
   release 1.0 base, 1.1 ECO                 built, both DEF digests equal release 1.0's
   ``cmp_lane_eco``, ``surabaya_cmp_eco``    SIGNOFF PASS, 30 and 33 checks
   1.3 GHz grade, release 1.2                ``cmp_lane_1300``, ``surabaya_cmp_1300`` SIGNOFF PASS, 30 and
                                             33 checks
   release 1.3, steps A and B                ``cmp_lane_1300_spare``, ``surabaya_cmp_1300_spare``,
                                             ``surabaya_cmp_1300_metal`` SIGNOFF PASS, 30, 33 and 33
                                             checks
   own checks of releases 1.1 to 1.3         scan shift at 4 and 20 chains, floorplan, four-state, base
                                             check, LEF pins, routed top, Vt mix, hand-off SDC, spare
                                             distance, tied spares, metal-only stage, probe of finding 18:
                                             all pass, each self-test fails on its bad input
   flat timing and hand-off of 1.1 to 1.3    FLAT PASS in every mode at SS and FF
   release 1.4                               stopped in the lane's layout; not judged
   ========================================  ==============================================================

The record check passed on the seven configurations of releases 1.1 to 1.3,
so their figures equal ``signoff.csv`` again, as in run 022. Release 1.4's
steps from a clean checkout stay open: ``make signoff`` has not run to its
end on a commit with run 023's flow.
