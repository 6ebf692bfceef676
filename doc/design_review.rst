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
   1   bin 3 of a hit reads the context word on the edge that       high      forwarding by SRAM and word address into C1,    planned: lane bench hit traffic,
       bin 0 writes it, and context forwarding never matches                  SRAM model returns X on read during write       lane_hits
   2   a context write behind a hit overtakes it in the front end   high      context write takes a coder bin slot and        planned: lane_ctx_behind_hit,
                                                                              writes its word in C3                           config_order
   3   a map write overtakes a field waiting for credit             high      configuration beat waits until earlier fields   planned: config_order
                                                                              are launched
   4   reset leaves the spine and the lanes on different edges      high      channel ends on the lanes' stage, stretch of    planned: reset_mid with the shortest
                                                                              4 cycles, ports gated by the synchronizer       pulse, credit counter assertions
   5   four fields of one beat reach a north lane at edge 8         medium    one field per lane per cycle into per-lane      planned: latency
                                                                              launch registers
   6   a PLL clock stopped high holds the core clock through        medium    PLL branch ANDed after its gate with its        planned: bring-up run with the PLL model
       ``por_n``                                                              enable flop                                     stopped high and low
   7   chunks do not say where they end                             high      count word with ``out_last`` closes a chunk     planned: decoder on every case, lane_flush
   8   a flush costs coder cycles, one-record packets fall to       medium    terminator beside the packer, next chunk in     planned: workload, one_record rates
       0.432 fields per cycle                                                 the next cycle
   9   a reset leaves an open chunk on the north port               medium    ``m_axis_tuser`` marks the first beat of        planned: reset_mid, reset_discard
                                                                              a chunk
   10  the IR split gives the top 1.5% against a drop of 1.6%       medium    0.3% in a lane, 1.7% at the top                 planned: first top-level IR run
   ==  ===========================================================  ========  ==============================================  ==========================================

2 Second Review
===============

The pipeline and reset details were reviewed again after the fixes above.

.. table:: Second review findings

   ==  ===========================================================  ========  ==============================================  ==========================================
   No  Failing case                                                 Severity  Fix                                             Test or run
   ==  ===========================================================  ========  ==============================================  ==========================================
   1   every hit reads a context word on the edge that writes it,   high      the word written on the read edge is the base   planned: lane_hits, lane_ctx_behind_hit
       and forwarding restores only one byte                                  word, C3 and C2 bytes overlay it
   2   the first bypass product of a miss needs the range after     high      v x R from the registered range in C2, low      planned: lane_misses, lane_mixed
       the flag bin                                                           updated in C3
   3   an engine reset changed ``tready`` and ``tvalid``            high      ``rst_n`` assertion synchronized to the core    planned: reset_mid, reset_discard
       asynchronously                                                         clock
   4   after a short reset pulse the ports reopened before their    high      port flops stay low until stage 2 has           planned: reset_mid at 30 ns, access in
       flops were reset                                                       released                                        the first cycle after release
   5   the rest of an interrupted input packet was coded as a new   high      data beats discarded after any engine reset     planned: reset_discard
       packet after an engine reset                                           until the first configuration beat
   ==  ===========================================================  ========  ==============================================  ==========================================
