.. ============================================================================
.. 020_release_1.3_drc_windows.rst  DRC windows of the metal-only change
.. ============================================================================

==========================================================
Run 020 DRC Windows of Release 1.3's Metal-Only Change
==========================================================

1. Design and Draw
==================

``surabaya_cmp_1300_metal`` is step A's top (``surabaya_cmp_1300_spare``)
with change request 1.3 bound to spare cells in metal only. Step B changed
16 nets on M1 to M4 and left every cell, fill shape and mask from V4 up in
place. Its DEF is the one the release run (run 017) judged, and its GDS
equals the release run's record for record apart from the library and
structure dates.

On ASAP7 the sign-off DRC cuts the GDS outline of the top (0 to 175.392 um by
-0.038 to 368.318 um) into 18 columns and 37 rows of 9.744 um by 9.956 um, so
the die has 666 windows. A run judges 134 of them, a fifth rounded up. Each
window is weighted by the number of signal wire and via shapes whose lower
left corner lies in it, and the seed enters a fixed hash of the top's name,
the seed and the window's index. The draw of any seed can therefore be
computed before a run.

The draw was computed with a scratch script, which reads
the DEF with the sign-off tool's own reader so that the weights are the
check's. Every window file of the three runs below was held to the computed
window through the extent of its V1 to V8 cuts. All 134 files of each run
matched exactly one window, the computed one.

2. Windows Holding the Change
=============================

The wires and vias of the 16 touched nets were expanded to shapes in both
DEFs and compared. A window holds a change when an added or removed shape
touches its box, edges included. A comparison of the merged metal of each
net and layer gives the same 11 windows. Columns and rows count from the
lower left corner, from 0.

The table lists the 11 windows, with their boxes in um, the nets changed in
them and the seeds whose draw judged them.

.. list-table:: Windows that hold a changed shape
   :header-rows: 1
   :widths: 10 34 40 16

   * - Window
     - Box (x0, y0, x1, y1)
     - Nets changed
     - Judged by seed
   * - (6, 2)
     - 58.464, 19.873, 68.208, 29.829
     - ``_4998_``, ``eco_net_3``, ``spare_g02_low``
     - 1607
   * - (6, 3)
     - 58.464, 29.829, 68.208, 39.784
     - ``_4998_``, ``eco_net_3``
     - 7267
   * - (6, 4)
     - 58.464, 39.784, 68.208, 49.740
     - ``_4998_``, ``eco_net_3``
     - 0, 1607, 7267
   * - (7, 2)
     - 68.208, 19.873, 77.952, 29.829
     - ``eco_net_1``, ``eco_net_4``
     - 0, 1607, 7267
   * - (7, 3)
     - 68.208, 29.829, 77.952, 39.784
     - ``eco_net_1``, ``eco_net_2``, ``eco_net_4``
     - 1607, 7267
   * - (7, 4)
     - 68.208, 39.784, 77.952, 49.740
     - ``_4922_``, ``_4924_``, ``_4998_``, ``u_parser._0055_``,
       ``eco_net_1`` to ``eco_net_4``, ``spare_g05_low``
     - 0, 1607, 7267
   * - (8, 2)
     - 77.952, 19.873, 87.696, 29.829
     - ``net1973``, ``eco_net_1``, ``eco_net_4``, ``eco_net_6`` to
       ``eco_net_8``, ``spare_g03_low``
     - 1607, 7267
   * - (8, 3)
     - 77.952, 29.829, 87.696, 39.784
     - ``net1973``, ``eco_net_2``, ``eco_net_8``
     - 1607, 7267
   * - (9, 2)
     - 87.696, 19.873, 97.440, 29.829
     - ``net1973``, ``eco_net_2``, ``eco_net_4`` to ``eco_net_6``,
       ``spare_g03_low``
     - 1607, 7267
   * - (9, 3)
     - 87.696, 29.829, 97.440, 39.784
     - ``eco_net_2``
     - 0, 1607, 7267
   * - (10, 2)
     - 97.440, 19.873, 107.184, 29.829
     - ``net1973``
     - 1607, 7267

Seed 0 judged 4 of the 11. The 7 it missed lie in rows 2 and 3, around
groups g02 (x 59.6 to 61.2 um, y 27.5 um) and g03 (x 87.0 to 88.4 um,
y 27.5 um). Four of them
carry low weights, from 67 shapes in window (6, 3) to 320 in window (6, 2),
against 10,063 in window (7, 4).

3. Seeds and Runs
=================

Seeds 1 to 30,000 were computed. None of them draws all 7 windows that seed 0
missed, and the best draw 6. Seeds 1607 and 7267 each draw 10 of the 11
windows, and together they draw all of them, so these two were run. Both ran
at once from the project's root with ``--only drc`` and an output folder of
their own outside the build folder. Seed 0 was not run again.

The table gives the three draws.

=====  ======================  ================  ====  ==============
Seed   Run                     Changed windows   DRC   DRC time (s)
=====  ======================  ================  ====  ==============
0      release run, run 017    4 of 11           PASS  2222
1607   ``seed1607``            10 of 11          PASS  4008
7267   ``seed7267``            10 of 11          PASS  3967
=====  ======================  ================  ====  ==============

Both new runs took 66 minutes, over twice the expected time, because the
machine's load average read between 37 and 85 while they ran. Each ended
with ``SIGNOFF PARTIAL`` and exit 0, as ``--only`` gives. The release run's
folder was that run's own build folder. The scripts that computed the draws,
the windows and the verdicts were scratch scripts of this run and are not
part of the project.

The DRC lines of each run follow.

.. code-block:: text

   seed 0 (release run)
   PASS  drc          3 of 3 items passed, 2222 s
           note: black boxes with no layout, taken as their LEF pins: cmp_pll
           note: the deck ran on 134 of the die's 666 windows; --seed draws others
           note: 192544 markers lie in 17 rules that stock blocks break too, and are not judged

   seed 1607
   PASS  drc          3 of 3 items passed, 4008 s
           note: black boxes with no layout, taken as their LEF pins: cmp_pll
           note: the deck ran on 134 of the die's 666 windows; --seed draws others
           note: 187889 markers lie in 17 rules that stock blocks break too, and are not judged

   seed 7267
   PASS  drc          3 of 3 items passed, 3967 s
           note: black boxes with no layout, taken as their LEF pins: cmp_pll
           note: the deck ran on 134 of the die's 666 windows; --seed draws others
           note: 185914 markers lie in 17 rules that stock blocks break too, and are not judged

In all three runs the items ``gds/wires`` and ``gds/cells`` passed, and
``drc_violations`` is 0.

4. Verdicts
===========

A window passes when no marker outside the stock rules touches its box in
the run's counted markers. The table names the window file of
each run that judged a window, and the window's verdict, which was the same
in every run that judged it.

=========  ==============  ==============  ==============  =======
Window     Seed 0          Seed 1607       Seed 7267       Verdict
=========  ==============  ==============  ==============  =======
(6, 2)     not drawn       window98        not drawn       pass
(6, 3)     not drawn       not drawn       window101       pass
(6, 4)     window80        window86        window81        pass
(7, 2)     window70        window72        window69        pass
(7, 3)     not drawn       window80        window75        pass
(7, 4)     window47        window48        window47        pass
(8, 2)     not drawn       window99        window94        pass
(8, 3)     not drawn       window58        window57        pass
(9, 2)     not drawn       window103       window97        pass
(9, 3)     window62        window65        window62        pass
(10, 2)    not drawn       window79        window74        pass
=========  ==============  ==============  ==============  =======

Every window that holds a changed shape has now been judged at least once,
and none holds a marker outside the stock rules. Windows (6, 2) and (6, 3)
were judged once each, and the other 9 at least twice. A window judged by
more than one seed gave the same count of stock markers in each.

5. Limits and What Was Not Run
==============================

The check does not judge the rules that stock ASAP7 blocks break (48 rule
names, 17 of which have markers here). Ten of them lie on masks that step B
changed: M1.S.2, M1.S.4-5, M1.S.6, M4.S.3, M4.S.4, M4.S.5, V1.S.4,
V1.M2.AUX.2, V2.M3.AUX.2 and V3.M4.AUX.2. No marker of these ten touches an
added or a removed shape in any of the three runs.

Markers were matched to shapes by box alone, whatever their layer. The 15
stock markers that touch an added shape are on LIG, V0 and V7, which the
change did not alter. Three of them, in window (7, 4), are also in step A's
release run. The other 12 lie in windows (6, 2), (8, 2) and (9, 2), which
step A's own draw did not judge, so they cannot be compared with step A.
Of the 10 that touch a removed shape, on the same layers, 8 are in step A's
release run too. The other two are LIG.S.4-5 markers in windows (6, 2) and
(9, 2), which step A's draw did not judge.

Not run: DRC over all 666 windows, any check other than DRC on these seeds,
and seed 0 again (its verdicts are those of the release run). The PLL is a
black box taken as its LEF pins, and it lies far from the changed windows.
The draws were computed by a script that reads the DEF with the sign-off
tool's reader, so a change of that reader or of the draw in a later version
of the tool would need the window files checked again.
