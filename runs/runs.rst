.. ============================================================================
.. runs.rst                          Table of the runs that decided something
.. ============================================================================

=========
Run Table
=========

Each row is one run that decided something, and the last column names its
record in this folder. WNS is setup at SS, hold is the worst of SS and FF, and
area is the synthesized or placed cell area without macros. A commit names
the flow and RTL that the run used, and "release" the commit that carries
run 021's record; "pre-ECO" is commit 6ed4800's flow without the ECO stage's
removal of hold buffers, and "scratch" a trial of stage variants that the
project does not keep. Ideal means before the clock tree.

===============  =======  =====  ===========================  ================  ============  =============  ========  ======  ==============  ======
Run              Commit   Level  Stage reached                WNS               TNS           Hold           Overflow  DRC     Area (um2)      Record
===============  =======  =====  ===========================  ================  ============  =============  ========  ======  ==============  ======
trial synthesis  4f90b6e  lane   synthesis, 3 widths          +1 to +5 ps est.  0             not timed      none      none    5,225 to 5,322  001
first placement  d1de062  lane   detailed placement           +25.9 ps          0             +1.7 ps ideal  none      none    5,382 synth     none
first placement  d1de062  top    detailed placement           -25.4 ps          -25.4 ps      -414 ps ideal  none      none    not recorded    none
sign-off 1       f1b3a81  lane   sign-off, FAIL               +50.1 ps          0             -32.6 ps       0         0       2,494 cells     002
sign-off 3       9a530e3  lane   SIGNOFF PASS                 +40.2 ps          0             +13.1 ps       0         0       2,495 cells     002
R1               ff2b07b  top    clock tree                   +2.1 ps           not recorded  -96.4 ps       none      none    not recorded    003
R2               ff2b07b  top    detailed routing             not timed         not timed     not timed      0         19      not recorded    003
R7 sign-off      ff2b07b  top    sign-off, FAIL               +27.1 ps          0             +20.9 ps       0         23,212  3,503 cells     003
R9 sign-off      98757ee  top    SIGNOFF PASS                 +47.2 ps          0             +5.5 ps        0         0       3,609 cells     003
flat timing      98757ee  both   flat, FAIL                   +39.3 ps          0             +0.9 ps        none      none    none            004
lane feeds       88b5f4b  top    SIGNOFF PASS                 +43.9 ps          0             +12.4 ps       0         0       3,695 cells     005
flat timing      88b5f4b  both   flat, PASS                   +39.3 ps          0             +6.2 ps        none      none    none            005
make signoff     f92249c  both   SIGNOFF PASS, both           +32.9 ps flat     0             +10.1 ps flat  0         0       as run 005      006
extraction       6e79ecb  both   flat, both sets              +32.9, +39.3 ps   0             not compared   none      none    none            007
record           d29761b  lane   SIGNOFF PASS                 +42.8 ps          0             +13.1 ps       0         0       2,494           none
record           d29761b  top    SIGNOFF PASS                 +78.7 ps          0             +6.0 ps        0         0       3,599           none
release cand.    d090d49  both   SIGNOFF PASS, both           +34.4 ps flat     0             +5.9 ps flat   0         0       as above        none
port hold        d2388d5  top    SIGNOFF PASS                 +54.0 ps          0             +8.0 ps        0         0       3,392           008
release 1.0      320270a  both   SIGNOFF PASS, both           +34.4 ps flat     0             +7.9 ps flat   0         0       as run 008      009
ECO 1.1          77086ca  lane   SIGNOFF PASS                 +42.9 ps          0             +13.4 ps       0         0       2,545 cells     010
ECO 1.1          77086ca  top    SIGNOFF PASS                 +54.0 ps          0             +8.0 ps        0         0       as run 008      010
release 1.1      177f732  both   SIGNOFF PASS, both           +34.5 ps flat     0             +7.9 ps flat   0         0       as run 010      011
grade trial      2174cb9  lane   detailed placement           +17.8 ps          0             -3.7 ps ideal  22 at GR  none    13,961 cells    012
grade trial      2174cb9  top    detailed placement           -16.4 ps          -19.6 ps      +7.8 ps ideal  none      none    21,846 cells    012
lane grid        2174cb9  lane   sign-off power, IR 0.178%    +26.4 ps (flow)   0             not timed      none      none    not recorded    012
grade round 1    416f052  top    sign-off, FAIL (drc M4.W.3)  +5.6 ps           0             +11.7 ps       0         3,878   not recorded    013
grade round 2    984fd7f  lane   sign-off, FAIL (slew)        not recorded      0             not recorded   0         0       not recorded    013
grade round 2    984fd7f  lane   SIGNOFF PASS                 +30.4 ps          0             +13.8 ps       0         0       15,421 cells    013
grade round 2    984fd7f  top    sign-off, FAIL (drc M4.S.2)  not recorded      0             not recorded   0         6       not recorded    013
grade final      886586e  lane   SIGNOFF PASS                 +30.4 ps          0             +13.8 ps       0         0       15,421 cells    013
grade final      886586e  top    SIGNOFF PASS                 +15.4 ps          0             +2.5 ps        0         0       23,797 cells    013
flat timing      886586e  both   flat, PASS                   +17.8 ps          0             +4.4 ps        none      none    none            013
release 1.2      8a00ef0  both   SIGNOFF PASS, all four       +17.8 ps flat     0             +4.4 ps flat   0         0       as run 013      014
spares, step A   5ddcc77  lane   SIGNOFF PASS                 +30.4 ps          0             +13.8 ps       0         0       15,649 cells    015
spares, step A   5ddcc77  top    SIGNOFF PASS                 +15.5 ps          0             +3.1 ps        0         0       24,445 cells    015
metal, step B    bb19bf7  top    SIGNOFF PASS                 +15.5 ps          0             +3.1 ps        0         0       24,445 cells    016
flat timing 1.3  bb19bf7  both   flat, PASS                   +17.7 ps          0             +4.4 ps        none      none    none            016
release 1.3      165796f  both   SIGNOFF PASS, all seven      +17.7 ps flat     0             +4.4 ps flat   0         0       as run 015      017
lp trial         5ddbde1  lane   detailed placement           +32.3 ps          0             +0.4 ps ideal  none      none    14,362 cells    018
lp trial         5ddbde1  top    detailed placement           -68.7 ps          not recorded  +5.2 ps ideal  none      none    22,985 cells    018
lp sign-off      5ddbde1  lane   SIGNOFF PASS                 +35.9 ps          0             +12.9 ps       0         0       15,962 cells    019
lp slack         5ddbde1  top    sign-off slack, FAIL         -2.9 ps           -5.5 ps       +14.1 ps       0         none    25,433 cells    019
lp sign-off      80667b5  top    SIGNOFF PASS                 +4.4 ps           0             +14.1 ps       0         0       25,439 cells    019
lp flat timing   80667b5  both   flat, PASS                   +5.2 ps           0             +14.3 ps       none      none    none            019
DRC windows      165796f  top    DRC seeds 1607 and 7267      not timed         not timed     not timed      none      0       as run 016      020
lp bank gates    0954cd4  lane   SIGNOFF PASS                 +34.9 ps          0             +14.6 ps       0         0       17,163 cells    021
bank trial 1     0954cd4  top    timing ECO                   -51.1 ps          not recorded  +15.3 ps       0         none    not recorded    021
bank trial 2     0954cd4  top    timing ECO                   -22.9 ps          not recorded  +15.1 ps       0         none    not recorded    021
lp bank gates    release  top    SIGNOFF PASS                 +4.9 ps           0             +4.7 ps        0         0       27,481 cells    021
lp flat timing   release  both   flat, PASS                   +7.7 ps           0             +6.0 ps        none      none    none            021
release runs     release  all    --release, SIGNOFF PASS      see record        0             see record     0         0       as above        021
make signoff     2930dae  all    stopped in release 1.4       as recorded       0             as recorded    0         0       as above        022
lane trees       scratch  lane   clock tree, 9 trials         see record        not recorded  not timed      none      none    none            023
gate trees       6ed4800  lane   SIGNOFF PASS                 +30.6 ps          0             +13.9 ps       0         0       16,784 cells    023
gate places      pre-ECO  top    sign-off, FAIL (slack)       -3.1 ps           -7.0 ps       +14.2 ps       0         0       26,922 cells    023
gate places      6ed4800  top    SIGNOFF PASS                 +7.1 ps           0             +14.2 ps       0         0       26,870 cells    023
lp flat timing   6ed4800  both   flat, PASS                   +12.0 ps          0             +13.8 ps       none      none    none            023
release runs     6ed4800  both   --release, SIGNOFF PASS      see record        0             see record     0         0       as above        023
make signoff     8742be4  all    stopped in release 1.4       as recorded       0             as recorded    0         0       as run 022      024
gate clocks      e3a1b0a  both   gate-clock probe, PASS       not timed         not timed     not timed      none      none    none            025
make signoff     40b92c0  all    SIGNOFF PASS, all nine       as recorded       0             as recorded    0         0       as run 023      026
1.4 place chk    f02545a  both   place checks, FAIL           not timed         not timed     not timed      none      none    none            027
CI with fault    3b0ed99  all    CI, PASS (fault unseen)      not timed         not timed     not timed      none      none    none            027
CI with fault    501e1c3  all    CI, FAIL (fault found)       not timed         not timed     not timed      none      none    none            027
CI               501e1c3  all    CI, PASS in 804 s            not timed         not timed     not timed      none      none    none            027
make signoff     501e1c3  all    SIGNOFF PASS, all nine       as recorded       0             as recorded    0         0       as run 023      027
token rates      1b1d6b6  lane   RTL simulation, no layout    not timed         not timed     not timed      none      none    none            028
===============  =======  =====  ===========================  ================  ============  =============  ========  ======  ==============  ======

The sign-off command's own figures of the last passing runs stand in
``signoff.csv``, which it writes with ``--record``, and its verdict lines in
``excerpts/``.
