.. ============================================================================
.. 006_make_signoff.rst              Full sign-off from a clean checkout
.. ============================================================================

===========================================
Run 006 Full Sign-off from a Clean Checkout
===========================================

``make signoff`` ran on a clean checkout of commit f92249c, with an empty
build folder, an empty ``HOME`` and 8 threads a step. It rebuilt both levels
from the RTL to GDS, ran the sign-off command on the lane and then on the
top, and ran every check of the project's own. It took about 15 minutes. The
table gives each step.

========================================  ====================================================================
Step                                      Result
========================================  ====================================================================
lane to GDS and views                     built from synthesis on
sign-off of cmp_lane                      SIGNOFF PASS, 28 checks passed, record within 2%
top to GDS                                built from synthesis on, lanes and PLL in place
sign-off of surabaya_cmp                  SIGNOFF PASS, 30 checks passed, levels and record included
floorplan, scan shift, four-state checks  pass, each self-test fails on its broken input
flat timing, own extraction               setup +32.9 ps, hold +6 ps or more, insertion 574.5 ps, skew 41.3 ps
routed top and Vt checks                  pass, SLVT 0%
hand-off views                            written to build/handoff
========================================  ====================================================================

The sign-off figures equal those of the runs recorded in ``signoff.csv``, so
the flow rebuilds its layouts exactly from committed files. The flat timing
of this run used the project's own extraction, since the sign-off command's
copies of the layouts carry other headers, and it agrees with the sign-off
parasitics of run 005 within 7 ps. The lines of the run are in
``excerpts/make_signoff.txt``.

This is the run that signs the design off. Both levels give SIGNOFF PASS, and
every own check passes.
