.. ============================================================================
.. 027_release_1.4_ci.rst            Release 1.4 in CI, four-state check
.. ============================================================================

==================================================
Run 027 Release 1.4 in CI and Its Four-State Check
==================================================

Before commit 47a1ef9, CI ran only the sign-off command's lock, design,
bench, coverage and mutant checks on release 1.4's RTL. No CI run
synthesized the clock-gated RTL, ran release 1.4's own stages, checked its
constraints, macros and supplies, ran the early sign-off on its levels,
held them to the floorplan and scan targets or proved its placed netlist
equal to its RTL. ``checks-1.4`` held no four-state simulation, which
releases 1.0, 1.1 and 1.3 have. The 1.3 GHz grade's CI step did not hold
its placed levels to the floorplan and scan targets either.

Commits f02545a and 47a1ef9 add release 1.4's two levels to CI with the
steps below, add the four-state check of its RTL and its self-test to
``checks-1.4``, and add scan shift through the final netlists of both
levels, as release 1.3 checks its final netlists. No RTL, constraint or
layout stage changed. The release 1.4 DEFs rebuilt in this run are
byte-equal to run 023's (SHA-256 ``78de630b...`` lane, ``e37b9179...``
top).

.. table:: Release 1.4 steps of CI after commit 47a1ef9

   ===============================  ==============================================================
   Step                             Input
   ===============================  ==============================================================
   lock, design, bench, coverage,   the release 1.4 RTL at both levels, from its patched sources
   mutants
   four-state run                   the release 1.4 top RTL, the grade's PLL model at strap 000D
   place checks, three modes        both levels after scan stitching; macros and supplies on the
                                    detailed placement
   ``signoff run --early``          both placed DEFs
   floorplan check                  both placed DEFs, with each level's spare list
   scan shift, 4 and 20 chains      the placed netlists
   equivalence                      the placed lane against the release 1.4 RTL
   ===============================  ==============================================================

1 First Run on the Placed Levels
================================

The place checks of release 1.4, first run from commit f02545a's tree with
the new CI steps and without the spare list, failed on both levels in all
three modes:

.. code-block:: text

   FAIL endpoints of cmp_lane_1300_func: 22 report lines in .../setup_cmp_lane_1300_func.txt
        {Warning: There are 21 unclocked register/latch pins.} {  spare_g00_flop/CLK} ...
   FAIL endpoints of surabaya_cmp_1300_func: 58 report lines in .../setup_surabaya_cmp_1300_func.txt
        {Warning: There are 57 unclocked register/latch pins.} {  spare_g00_flop/CLK} ...

Release 1.4 fixes its spare groups before global placement, so the spare
flops, whose clock pins are tied low until a metal change uses them, stand
in the placed levels. The check now takes the level's spare list
(``spares.csv``) and leaves a listed spare flop's ``CLK`` out of the
unclocked pins. Every other line of the report still fails it. With a list
short of one flop, the lane's check failed with that flop's pin alone
(``spare_g00_flop/CLK``), and with the full lists all checks passed.

The early sign-off passed on both placed DEFs. The placed lane's netlist is
equivalent to the release 1.4 RTL. Its job adds the SLVT libraries, since
the grade's layout may use SLVT cells. The same job run once on a copy of
that netlist with one bank gate's ``ENA`` tied low
(``u_binarizer.u_queue.g_group[0].u_clock_gate.g_x5.u_gate``) ended not
equivalent, with exit status 1.

2 A Constraint Fault Seen Only by Release 1.4
=============================================

The fault changes one query of ``constraints/surabaya_cmp_func.sdc``, which
the top's func mode of every release reads. The case analysis that holds
the switch's reference branch low moves from
``u_clock_control.u_switch.u_combine/A1`` to the reference gate's output,
``u_clock_control.u_ref_gate.u_gate/GCLK``, which is the same net in
releases 1.0 to 1.3. Release 1.4's gate has a drive parameter and sits one
level deeper (``u_clock_control.u_ref_gate.g_x1.u_gate``), so the query
matches nothing in release 1.4 alone. The fault was applied to the clones
only and never committed.

.. table:: ``.ci/run`` with the fault, clean clones, empty ``HOME``

   ==================  ======  ======  ==================================================================
   Commit              Exit    Time    Result
   ==================  ======  ======  ==================================================================
   3b0ed99 (before)    0       1141 s  passed; the place checks of releases 1.0 and 1.2 pass the query
   501e1c3 (after)     2       1273 s  ``FAIL queries of surabaya_cmp_1300_func: 1 match nothing
                                       {get_pins u_clock_control.u_ref_gate.u_gate/GCLK}`` in the place
                                       check of release 1.4's top, and its early sign-off fails its
                                       ``sdc`` and ``exceptions`` checks
   ==================  ======  ======  ==================================================================

Both runs shared the machine with each other, so their times are long. The
first run of the "before" clone failed for another reason. The sign-off
command's mutant step of ``surabaya_cmp_1300_metal`` could not start its
bench (``prlimit: failed to execute .../test=workload.sh: Text file busy``),
and the same clone passed on the next run. The fault itself passed there too.

3 Four-State Check of Release 1.4
=================================

``make release-1.4-check-xprop-1.4`` runs the top testbench's
``bad_opcode`` test on the release 1.4 RTL with the kit's cell models, the
SRAM models and the grade's PLL model at strap 000D, in four states. It
fails when a control output is unknown after reset.

.. code-block:: text

   case bad_opcode: 1258 beats, words 23 26 24 23, 120 fields, 71 hits
   test bad_opcode case bad_opcode: 61 north beats, 1258 south beats, 0 chunks cut by resets
   BENCH PASS

Its self-test gives the clock switch's reference gate an unknown enable in a
copy of ``cmp_clock_control.sv``, so the core clock is unknown from
power-up, and the run must fail:

.. code-block:: text

   ERROR at 115.100 ns: control output unknown after reset
   ERROR at 125.100 ns: control output unknown after reset
   BENCH FAIL
   selftest: four-state simulation fails on a clock gate with an unknown enable

Two other bad inputs were tried first and passed the four-state run: the
parser's table gate and the column map's gate, each without the reset term
in its enable. So the four-state run does not find a register bank whose
gate has lost its reset term. The likely cause is that such a gate's enable
is unknown before the reset reaches it, and the simulator's unknown clock
edges then load the reset values. This was not traced further. The
equivalence proofs, which start from a reset, do catch a dropped reset term
(specification, section 23.4).

4 Scan Shift Through the Final Netlists
=======================================

``check-scan-1.4`` shifts through the lane's final netlist alone (4 chains)
and through the top's with four lanes (20 chains), after the clock trees,
closure and fill: ``SCAN PASS 4 chains`` and ``SCAN PASS 20 chains``.

5 CI and make signoff
=====================

``.ci/run`` passed from a clean clone of commit 501e1c3 with an empty
``HOME`` in 804 s, alone on the machine, within CI's aim of 20 minutes. Its
longest steps were the sign-off command's function checks of the tops (214
to 266 s each). Release 1.4's early sign-off took 65 s (lane) and 94 s
(top), and the placed lane's proof 4 s.

``make signoff`` ran on a clean clone of commit 501e1c3, with an empty build
folder, an empty ``HOME`` and 8 threads a step, from 16:44 to 18:54 UTC:
130 minutes, exit status 0. All nine configurations gave SIGNOFF PASS, with
the record, frozen, levels and goals checks passing where they apply.
Release 1.4's final DEFs are byte-equal to run 023's again. ``checks-1.4``
passed, with scan shift through the placed and the final netlists, the
four-state check and every earlier check of run 026, and every self-test
failed on its bad input. The excerpts are in
``runs/excerpts/release_1.4_ci.txt``.

6 Document Figures
==================

The figures that commit 501e1c3 writes into sections 1, 4 and 7.3 of the
specification were checked with a lane-level RTL simulation of token
streams, which is not committed. Each packet held four one-byte fields, one
in each slot and every one a hit, and a flush. Output credits were returned
at once. The release 1.0, 1.1 and 1.4 lanes gave the same counts.

.. table:: Cycles a record on one lane, steady state of 16 packets

   ====================================  =========================================
   Tokens between packets                Cycles a record
   ====================================  =========================================
   none                                  36
   k context writes                      37 (k = 1), 40 to 43 (k = 2 to 5), 45, 46,
                                         47 (k = 6 to 8), 52 (k = 12), 57 (k = 16),
                                         62 (k = 20)
   k flushes, each an empty chunk        36 + 2k (k = 1 to 8)
   ====================================  =========================================

A stream of flushes alone gave one count word every 2 cycles, and 256
context writes took about five cycles for every four. The reset and clock
switch edges of sections 11.1 and 12.3 were counted through
``cmp_reset_control`` and ``cmp_clock_control`` and not simulated.

7 Not Done and Open
===================

* CI proves the placed lane equal to its RTL, as for release 1.0, and not
  the placed top.
* ``check-xprop-1.3`` reads the 1.1 GHz grade's PLL model, which ignores
  the straps, and was left as it is.
* The four-state run misses a bank gate without its reset term (section 3).
* The sign-off command's mutant step failed once to start its bench with
  "Text file busy" while another CI shared the machine (section 2).
