.. ============================================================================
.. 026_release_1.4_release_run.rst   make signoff from a clean checkout, release 1.4
.. ============================================================================

==================================================
Run 026 make signoff on Release 1.4
==================================================

``make signoff`` ran on a clean clone of commit 40b92c0, with an empty build
folder, an empty ``HOME`` and 8 threads a step, from 05:19 to 08:52 UTC:
212 minutes, exit status 0. Commit 40b92c0 holds run 023's flow and RTL of
release 1.4 and its records. Only the work of run 025, a probe of a few
single-thread timer sessions, shared the machine. The commits after it add
the gate-clock probe (run 025), records, documents and a tools log excerpt,
and change no step that ``make signoff`` runs. Excerpts are in
``runs/excerpts/release_1.4_release_run.txt``.

.. table:: Steps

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
   release 1.4, both levels                  built; each final DEF is byte-equal to run 023's, which gave
                                             SIGNOFF PASS with ``--record`` and ``--release`` (SHA-256
                                             ``78de630b...`` lane, ``e37b9179...`` top)
   ``cmp_lane_1300_lp``                      SIGNOFF PASS, 30 checks, frozen, goals and record included
   ``surabaya_cmp_1300_lp``                  SIGNOFF PASS, 33 checks, levels, frozen, goals and record
                                             included
   ``checks-1.4``                            spare distance and tied spares at both levels, new mix with
                                             its self-test, floorplan on the placed and final DEFs, scan
                                             shift at 4 and 20 chains, LEF pins against release 1.3's,
                                             SRAM clock listing: all pass, each self-test fails on its bad
                                             input
   equivalence of release 1.4's RTL          release 1.3's and 1.4's netlists each equal to their RTL, and
                                             1.4 equal to 1.3 register by register with the gates as
                                             enables, at both levels; the self-test with one gate's enable
                                             tied is not equal, as it must be
   flat timing and hand-off of 1.4           FLAT PASS in func, bring-up and shift at SS and FF; routed
                                             top, Vt mix and hand-off SDC checks pass with their self-tests
   ========================================  ==============================================================

The record check passed at all nine configurations, so every figure equals
``signoff.csv`` again, release 1.4's included.

1 Final Paths of Release 1.4
============================

From the sign-off reports of this run, which equal run 023's:

.. table:: Worst paths

   ========  ===========  ========  ======================================================================
   Level     Check        Slack     Path
   ========  ===========  ========  ======================================================================
   lane      setup, SS    +30.6 ps  ``u_coder.range[3]`` to ``u_coder.c3_term[22]`` ``D``
   lane      hold, FF     +13.9 ps  ``u_packer.hold[1]`` to ``u_packer.hold_out[0]`` ``SI``
   top       setup, SS    +7.1 ps   ``s_axis_tdata[122]`` to ``u_ingress.beat_data[122]`` ``D``
   top       hold, FF     +14.2 ps  ``u_clock_control.u_ref_enable_sync.u_first`` to ``u_second``
   flat      gate enable  +171.9 ps ``u_lane3/u_packer.p2_carry`` to ``u_lane3/clock_bank_gate_33``
             setup, SS              ``ENA``, func
   flat      gate enable  +50.8 ps  ``u_clock_control.u_pll_enable_sync.u_second`` to the switch's PLL
             hold, FF               gate ``ENA``, func and bring-up
   ========  ===========  ========  ======================================================================

The lane draws 35.62 mW (goal 45.0 mW) and the top 153.54 mW (goal
195.0 mW). Flat timing: func setup +12.0 ps at SS, hold +13.8 ps at FF,
insertion 492.2 ps (limit 595 ps) and skew 86.9 ps at SS (limit 100 ps),
as in run 023. The Vt mix is 12.05% SLVT in the lane, 13.74% at the top
and 12.53% over the block (limit 32%).

2 What Stays Open
=================

This run closes the last step of issue 19's section 6 and the clean run of
section 7. The weaknesses that run 023 listed stand unchanged, since the
layouts are the same: the lane's gated flops arrive about 30 ps after its
free-running registers (lane flow skew 62.4 ps against the specification's
lane budget of 40 ps), the top's merger gates all take the first trunk net,
the lane's clock slew at a register pin is 54.3 ps at TT (limit 60 ps), the
seed-gate enable mutant survives the locked benches (``tb/pending``), and
the power saving rests on the SRAM views. Run 025 closed the item on
untimed pins behind the gates in shift mode.
