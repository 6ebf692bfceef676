.. ============================================================================
.. design_review.rst                 Review findings and their tests
.. ============================================================================

=====================================
surabaya-cmp Design Review
=====================================

1 Findings
==========

The architecture was reviewed before design work against the requirements
alone. Each finding below is fixed in the specification. A row says covered
only once its test exists and passes.

.. table:: Review findings

   ==  ===========================================================  ========  ==============================================  ==========================================
   No  Failing case                                                 Severity  Fix                                             Test or run
   ==  ===========================================================  ========  ==============================================  ==========================================
   1   bin 3 of a hit reads the context word on the edge that       high      forwarding by SRAM and word address into C1,    lane bench runs hits and runs with
       bin 0 writes it, and context forwarding never matches                  SRAM model returns X on read during write       the X-on-collision SRAM model, pass
   2   a context write behind a hit overtakes it in the front end   high      context write takes a coder bin slot and        lane bench ctx_behind_hit, top
                                                                              writes its word in C3                           config_order and columns, pass
   3   a map write overtakes a field waiting for credit             high      configuration beat waits until earlier fields   top config_order (map swap behind
                                                                              are launched                                    fields held by credits), pass
   4   reset leaves the spine and the lanes on different edges      high      channel ends on the lanes' stage, stretch of    top resets runs at 30 ns in mid-
                                                                              4 cycles, ports gated by the synchronizer       traffic, credit assertions, pass
   5   four fields of one beat reach a north lane at edge 8         medium    one field per lane per cycle into per-lane      spine latency assertions in the latency
                                                                              launch registers                                and workload runs, pass
   6   a PLL clock stopped high holds the core clock through        medium    PLL branch ANDed after its gate with its        top pll_stop, clk_out stopped high
       ``por_n``                                                              enable flop                                     and low then por_n, pass
   7   chunks do not say where they end                             high      count word with ``out_last`` closes a chunk     decoder on every case, lane flush, pass
   8   a flush costs coder cycles, one-record packets fall to       medium    terminator beside the packer, next chunk in     workload 533 and one_record 526
       0.432 fields per cycle                                                 the next cycle                                  fields per 1000 cycles, pass
   9   a reset leaves an open chunk on the north port               medium    ``m_axis_tuser`` marks the first beat of        top resets and switch_resets check
                                                                              a chunk                                         the first beat's flag, pass
   10  the IR split gives the top 1.5% against a drop of 1.6%       medium    0.3% in a lane, 1.7% at the top                 top IR run with the lanes' power, pass
   ==  ===========================================================  ========  ==============================================  ==========================================

2 Second Review
===============

The pipeline and reset details were reviewed again after the fixes above.

.. table:: Second review findings

   ==  ===========================================================  ========  ==============================================  ==========================================
   No  Failing case                                                 Severity  Fix                                             Test or run
   ==  ===========================================================  ========  ==============================================  ==========================================
   1   every hit reads a context word on the edge that writes it,   high      the word written on the read edge is the base   lane hits and ctx_behind_hit, pass
       and forwarding restores only one byte                                  word, C3 and C2 bytes overlay it
   2   the first bypass product of a miss needs the range after     high      v x R from the registered range in C2, low      lane misses, mixed and runs, pass
       the flag bin                                                           updated in C3
   3   an engine reset changed ``tready`` and ``tvalid``            high      ``rst_n`` assertion synchronized to the core    top resets, ports change only on core
       asynchronously                                                         clock                                           edges, rst_n 10 ps before an edge, pass
   4   after a short reset pulse the ports reopened before their    high      port flops stay low until stage 2 has           top resets at 30 ns, a transfer in the
       flops were reset                                                       released                                        first cycle after release, pass
   5   the rest of an interrupted input packet was coded as a new   high      data beats discarded after any engine reset     top switch_resets and pll_stop
       packet after an engine reset                                           until the first configuration beat              (reset_discard case), pass
   ==  ===========================================================  ========  ==============================================  ==========================================

3 Release 1.1 Review
====================

The plan for release 1.1, change request 1.1 made as an ECO on the routed
lane (specification section 20), was reviewed against the requirements, the
plan and the specification as built. Its findings are numbered on from the
first review.

.. table:: Release 1.1 review findings

   ==  ===========================================================  ========  ==============================================  ==========================================
   No  Failing case                                                 Severity  Fix                                             Test or run
   ==  ===========================================================  ========  ==============================================  ==========================================
   11  new lane views re-lay out the top: its synthesis and every   high      the ECO works on copies in build/cmp_lane_eco,  run 010: the top of release 1.1 has the
       stage stamp the lane's views, so a clean build would lay               the top's flow reads the base lane's views,     base's DEF digest, and [frozen] keeps its
       the base top out against the 1.1 lane                                  the 1.1 configurations and GDS merge name the   netlist, clock tree and ports, pass
                                                                              ECO's files
   12  the patch is larger than planned: copying each changed       medium    differing registers listed by an equivalence    run 010: 256 differing and 75 new
       register's cone gives over 500 added cells across coder,               run, patch at the 32 nets ahead of the FIFO,    registers, 331 cells added by the patch
       packer and FIFO                                                        sized by synthesis before the stage             and 45 by repair, 37 removed
   13  the top's sign-off must see the 1.1 lane: with 1.0 cases     medium    1.1 model, cases and benches in the patch, the  top bench on the 1.1 RTL and cases
       the benches pass without testing the change                            top's 1.1 configuration names the ECO's views,  (workload 1,221 hits in 2,048 fields),
                                                                              netlist and GDS                                 run 010 top sign-off
   14  nothing proves the rebuilt base is release 1.0: the record   medium    digests of a timestamp-free dump of each        base check on the rebuilt base, pass;
       check allows 2% and the GDS holds a date                               level's final DEF from the clean build of       make base-check-selftest: a base with a
                                                                              320270a, checked before the ECO                 changed fill fails it
   15  a top ECO breaks the top's full keep, repair on new cells    medium    written into the ECO stages: repair keeps base  run 010: chains 875/874/874/874, scan
       alone cannot mend chain links and clock leaves, rerouted               cells and nets but frees nets that touch new    shift at 4 and 20 chains, nets rerouted
       nets must be counted, fill removed and listed, new bits at             cells, fill out and in, bits at the high end,   counted by the router's neighbours, fill
       the low end rename registers, the chain report must be                 chain report written again                      listed in the change report
       written again
   ==  ===========================================================  ========  ==============================================  ==========================================

No top path failed on the lane's new views, so the top needed no ECO of its
own and its keep did not narrow for that reason. Its [frozen] table keeps its
netlist, clock tree and ports against the base netlist, because the sign-off
command refuses a start DEF equal to the final one, and the top's DEF digest
covers placement, pins, outline and routing layers.

4 Review of the Release 1.2 Plan
================================

The plan for release 1.2, the 1.3 GHz grade of specification section 21, was
reviewed against the requirements, the plan and the specification. Its
findings are numbered on from the release 1.1 review. Each row names the
check or run that covers the finding.

.. table:: Release 1.2 review findings

   ==  ===========================================================  ========  ==============================================  ==========================================
   No  Failing case                                                 Severity  Fix                                             Test or run
   ==  ===========================================================  ========  ==============================================  ==========================================
   16  the locked SRAM and PLL power figures are the 1.1 GHz        high      the grade's locked limits take 3.55 and         the grade's lane and top IR checks at
       values. The dictionary SRAM's view gives 2.69 pJ a cycle               4.73 mW for the dictionary and context SRAMs    sign-off (``signoff/cmp_lane_1300.toml``
       (2.96 mW at 1.1 GHz, 3.50 mW at 1.3 GHz). With 3 and 4 mW              and 3.55 mW for the PLL                         and ``signoff/surabaya_cmp_1300.toml``),
       the IR check sees 20 mW of SRAM per lane where the grade                                                               and the grade's power figures against
       draws about 23.6 mW, so a lane reading 0.27% really drops                                                              release 1.1's in its run record
       about 0.31%
   17  the lane grid cannot be strengthened if the lane's pins      medium    signal pins and pin order stay release 1.1's,   the grade's lane IR check at sign-off,
       are frozen, because its supply pins are its M6 straps and              the lane's M6 supply straps may move or         the grade lane's LEF signal pins against
       M5 already carries the SRAMs' supply. The lane's 0.245%                widen, the lane grid is sized again before      release 1.1's (make target
       becomes about 0.29% at 1.3 GHz. The plan's power density               layout from the measured drop scaled to         ``grade-1300-check-lef-pins``), and the
       used 0.0128 mm2 for the lane instead of 0.01024 mm2                    1.3 GHz, and specification section 15's         floorplan check on the grade (make target
                                                                              density is corrected                            ``grade-1300-check-floorplan``)
   ==  ===========================================================  ========  ==============================================  ==========================================

Both findings are covered by run 013. The grade's lane passes its IR check at
0.236% and the top at 0.81% (``VDD``), 1.54% (``VSS``) and 1.43%
(``VDD_PLL``), with the locked 3.55, 4.73 and 3.55 mW. The grade lane's 160
signal pins, and its ``VDD`` and ``VSS`` shapes, equal release 1.1's, and the
floorplan check passes on both grade levels.

5 Review of the Release 1.3 Plan
================================

The plan for release 1.3, spare cells and change request 1.3 of specification
section 22, was reviewed against the requirements, the plan and the
specification. Its findings are numbered on from the release 1.2 review. Each
row names the check or run that covers the finding.

.. table:: Release 1.3 review findings

   ==  ===========================================================  ========  ==============================================  ==========================================
   No  Failing case                                                 Severity  Fix                                             Test or run
   ==  ===========================================================  ========  ==============================================  ==========================================
   18  spare flops fail the clock-tree comparison of step A. The    high      the spare flops, named by their common prefix   step A's sign-off of both levels with
       frozen comparison counts every added cell with a clock pin             (``spare_g*_flop``), are the only exceptions,   ``clock_tree`` kept, and a probe run with
       as a clock-tree sink, tied clock or not, so about 18 spare             with their reason. Fill and decap cells need    one spare flop left out of the exceptions
       flops in a lane and 50 at the top fail ``clock_tree``. An              no entry
       exception that matches no change fails too, so listing the
       removed fill and decap cells fails on its own
   19  the change request flagged a configured engine's beat, and   high      the error flop is also set when a data beat     bench cases with ``SET_MAP`` and then a
       its edge was defined twice. After a reset a ``SET_MAP`` as             leaves the port register while ``discard`` is   data beat as the first traffic after each
       the first configuration beat does not hold the next beat,              1, from flop outputs only. The edge is stated   reset, and a discarded beat in the first
       so a data beat enters the port register on the edge that               once, against the handshake, in section 5.3 of  cycle after each reset ends, with the
       takes the map beat while ``discard`` is still 1. A term on             the surabaya-cmp Interface                      flag's edge checked against the model
       the port register's entry would flag that beat, which is
       then cut into fields. Such a term also hangs off
       ``s_axis_tvalid`` on the top's worst path class and rises
       one edge earlier than the unknown opcode's flag
   20  the floorplan check rejects spare scan flops. It wants       high      the check exempts exactly the flops on the      the floorplan check on step A's and step
       every scan flop on a chain and every scan enable from                  spare list and still fails on a non-spare scan  B's DEFs, and its self-test with one
       ``scan_en``, and spare scan flops with tied SI and SE fail             flop left off a chain                           functional flop unstitched
       both rules at both levels
   21  gate-for-gate mapping of a full-library synthesis finds no   high      the patch's logic is synthesized onto the       step B's run record, listing each new gate
       spare. Such a synthesis maps the patch to OA21, OA211 and              spare groups' types only and bound to the       with its spare and distance, and the
       AND3, which no group holds, and the gates that release                 nearest free spares. The stage fails and names  stage's failure on a patch that needs a
       1.1's patch removed were OA22 and OA211                                the type when none is free                      type the groups lack
   22  the distance rule and the spare list break once spares are   medium    the distance rule is judged on step A's DEFs.   the spare distance check on step A, the
       used                                                                   Step B writes the top's spare list again        rewritten list in the hand-off, and the
                                                                              without the used spares, and a check on step    tie check on step B's DEF, which fails
                                                                              B's DEF finds every listed spare with its       once on a list that still names a used
                                                                              inputs tied and no load                         spare
   ==  ===========================================================  ========  ==============================================  ==========================================

Runs 015 and 016 cover all five findings. Step A's sign-off passed at both
levels with ``clock_tree`` kept and the spare flops (19 and 54) as the only
exceptions, and the probe with ``spare_g00_flop`` left out failed on
``clock_tree`` (18). The top bench's test ``cfg_error`` and the flag tracker
of every run pass on the release 1.3 RTL and fail on release 1.1's (19). The
floorplan check passes on step A's and step B's DEFs with the spare flops
exempt and fails on one functional flop off its chain (20). Step B bound 8
gates of the spare types, and the stage stopped on the ordinary synthesis's
patch with ``no spare group holds a AO32`` (21). The spare distance check
passed on step A (19.01 um and 17.96 um at most), and the tie check on step
B's list of 640 spares fails once ``spare_g02_inv0`` is put back (22).

6 Review of the Release 1.4 Plan
================================

The plan for release 1.4, clock gating of specification section 23, was
reviewed against the requirements, the plan and the specification. Its
findings are numbered on from the release 1.3 review. Each row names the
check or run that is to cover the finding, and the paragraphs after the
table say which of them have run.

.. table:: Release 1.4 review findings

   ==  ===========================================================  ========  ==============================================  ==========================================
   No  Failing case                                                 Severity  Fix                                             Test or run
   ==  ===========================================================  ========  ==============================================  ==========================================
   23  gated register banks lose their synchronous reset. The       high      every gated bank with a reset value takes the   to be covered by the locked testbenches'
       engine reset is synchronous and the scan flops have no                 OR of its load condition and its reset as its   reset tests on the 1.4 RTL and gate
       reset pin, so a bank behind a closed gate sees no edge                 gate's enable, the reset from the same          netlist (top ``resets`` with case
       while the reset acts. The field enables, the column map,               pipeline flop as the bank's reset, or stays     ``reset_mid``, ``switch_resets`` and
       the lane seeds and the packer's accumulator would keep                 ungated (specification section 23.4)            ``cfg_error``, lane ``reset`` with case
       their values through an engine reset                                                                                   ``lane_reset``), and the equivalence run
                                                                                                                              of the 1.4 RTL against 1.3's
   24  spare cells placed before global placement are picked up by  high      groups placed as fixed cells after the power    to be covered by scan shift through every
       later stages. Spare scan flops would be stitched into the              grid and before global placement. Scan          chain at 4 and 20 chains, the tied-spare
       chains, their tied clock pins taken as leaf registers by               stitching, the clock-tree stage's leaf search   check on the stitched and final DEFs, and
       the clock-tree stage, and the spares resized or buffered by            and repair skip the ``spare_`` prefix, in       the clock-tree log listing the leaf chosen
       repair                                                                 stages of the release 1.4 build only, so        for each SRAM
                                                                              release 1.0's DEF digests and release 1.3's
                                                                              builds do not change
   25  the flow's SRAM clock hook-up bypasses the SRAM gates.       high      the clock-tree stage takes the SRAM gates'      to be covered by the equivalence and RTL
       Release 1.3's clock-tree stage takes the SRAM clock pins               clock pins off the tree while it is built and   checks of the 1.4 layout, the power
       off their nets and hangs them on the register tree through             hangs each gate on the feed of a free-running   check's figures for each SRAM instance,
       buffers of their own, which would leave each gate without a            leaf, not a gated one, with a buffer of its     and a listing of each SRAM clock pin's
       load and clock every SRAM on every edge                                own to the SRAM pin. ``rclk`` and ``wclk``      driver from the final netlist
                                                                              keep separate gates (specification section
                                                                              23.6)
   26  the ``ICGx1`` wrapper cannot drive an SRAM clock pin. Into   medium    the wrapper takes a drive strength and the      to be covered by the sign-off electrical
       the pin's 25 fF the kit's SS table gives ``ICGx1`` 141 to              layout puts a ``BUFx16f`` between each SRAM     and clocks checks, the flat insertion and
       184 ps of delay and 249 to 357 ps of transition, against               gate and its pin. A gate's clock is taken from  skew, and the specification's insertion
       the limit of 60 ps                                                     high enough in the tree that no free-running    split (section 23.6)
                                                                              sink is delayed to match it, and the 595 ps of
                                                                              insertion is split between the levels again
                                                                              with the gates' delay counted
   ==  ===========================================================  ========  ==============================================  ==========================================

Runs 018 and 019 covered findings 24 to 26 on the layout of release 1.4,
which gates the SRAM clock pins and no register bank. Finding 24: the
stitch left all spare flops out and scan shift passed through the lane's 4
chains and the top's 20; the spare, tie and floorplan checks passed on the
placed and final DEFs; the clock-tree log names the free-running leaf of
every SRAM gate. Finding 25: the sign-off equivalence and RTL checks proved
both levels' layouts equal to the release 1.4 RTL; the power check gives
each SRAM instance's figure (the idle SRAMs' clock pins draw nothing); and
the listing of the final lane gives every SRAM clock pin its own
``BUFx16f`` behind an ``ICGx2``, ``rclk`` and ``wclk`` apart. Finding 26:
the sign-off electrical and clocks checks passed at both levels (lane clock
slew 27.5 ps at most), and flat insertion and skew came to 490.3 ps and
42.4 ps at SS. Run 021 repeated these checks on the layout with the bank
gates, and all passed: the spare, tie, floorplan and scan checks, the SRAM
clock listing, sign-off at both levels (clock slew at most 33.1 ps in the lane and 45.6 ps at the top), and
flat insertion and skew of 514.5 ps and 66.7 ps at SS. Run 023 rebuilt the
lane's tree so that no free-running register is delayed to match a gate: the
bank gates are split into copies beside their flops with a tree of their own,
and the free registers arrive at 150.6 ps at SS in place of 198 ps. The same
checks passed again, sign-off included, with flat insertion and skew of
492.2 ps and 86.9 ps at SS; the gated flops now arrive about 30 ps after the
free ones, which the skew shows. A copy drives its flops itself, and the
lane's clock slew at a register pin rose to 54.3 ps at TT (limit 60 ps,
top 44.7 ps), at a flop behind a copy. ``make signoff`` on a clean checkout of commit
40b92c0 rebuilt these layouts byte for byte and repeated every check named
here, sign-off of both levels included, and all passed (run 026).

Finding 23 is fixed in ``eco/release_1.4.patch``: every gated bank with a
reset value (the parser's field table, the column map, the lane seeds, the
packer's accumulator and hold banks) has its reset in its gate's enable. The
locked benches, with ``reset_mid``, ``cfg_error``, ``switch_resets`` and
``lane_reset`` and the reset tests, passed on that RTL in the sign-off runs
of both levels (run 021). The equivalence proof of release 1.4's RTL against
release 1.3's, register by register from any state with every gate as an
enable, passed at both levels, and it fails when a gate's reset term is
dropped. Of the reset-term mutants, the benches catch the accumulator's, the
hold bank's, the parser table's and the column map's; the seeds' survives
them and stands in ``tb/pending`` (run 021, section 2). The four-state
check of release 1.4's RTL passes, and it does not find the parser table's
or the column map's gate without its reset term (run 027, section 3).
