.. ============================================================================
.. 028_token_rates.rst               Lane cycles of empty chunks and writes
.. ============================================================================

==================================================
Run 028 Lane Cycles of Empty Chunks and Writes
==================================================

The token-rate table of specification section 4 gave 2 cycles for the flush
of an empty chunk and none for dictionary and seed writes on a busy lane. The
first figure holds only behind a chunk whose code fits in one word, and a run
of dictionary or seed writes does add cycles. Both follow from the RTL:

- ``cmp_packer`` holds P1 and P2 while ``p2_valid && may_settle &&
  emitter_busy``, so an empty chunk's close waits for the last close word of
  the chunk ahead, and the coder waits once the skid FIFO is full.
- ``cmp_lookup`` admits every token only while ``entry_count + in_flight <
  ENTRY_DEPTH``, and ``in_flight`` counts the writes for their three cycles
  in the lookup stages although they never enter the queue.

The run was a lane-level RTL simulation of release 1.4's lane (the source that
the flow patches from commit 1b1d6b6) with a scratch bench that is not kept in
the repository. The bench loads every dictionary entry and context word, sends
packets of fields with the flush at their end, returns output credits at once,
and times each chunk's count word. A packet's cycles were compared with its
coder cycles (9 a hit, 5 a miss), so the figures below are the cycles added.
A probe of ``entry_count``, ``in_flight`` and ``token_pop`` showed writes
admitted at one in four cycles beside three queue entries, two in four beside
two, and one a cycle into an empty queue.

.. table:: First empty chunk behind a chunk, 864 random packets of 2 to 8 fields

   ===================================  ==========  ============  ==================
   Close words of the chunk ahead       Packets     First empty   Second empty
                                                    chunk adds    chunk adds
   ===================================  ==========  ============  ==================
   2                                    67          2             2
   3                                    479         3             2
   4                                    318         4             2
   ===================================  ==========  ============  ==================

No chunk in these packets held a run of all-ones words, so that case was not
run; its cycle per word is read from the emitter. Two close words were seen
only behind chunks of two words (one code word and the count word).

.. table:: Dictionary writes between packets of four fields, cycles added

   =====================  ====  ====  ====  ====  ====  ====  ====  ====
   Fields of the packet   k=3   k=4   k=5   k=6   k=7   k=8   k=10  k=16
   =====================  ====  ====  ====  ====  ====  ====  ====  ====
   hit, hit, hit, hit     0     0     0     2     3     4     6     12
   miss x 3, hit          0     0     2     3     4     5     7     13
   hit x 3, miss          0     2     3     4     5     6     8     14
   miss x 4               2     3     4     5     6     7     9     15
   =====================  ====  ====  ====  ====  ====  ====  ====  ====

Seed writes, and runs that alternate dictionary and seed writes, gave the
same figures. Packets of three and eight fields gave the figures of their
last two fields. Runs inside a packet (beats between records) were run behind
three, four and eight fields of the packet for every order of hits and misses
among the last three, with k up to 20. They gave N = 11 less 1, 2 and 3 for a
miss in the third-last, second-last and last field, and k - N cycles for
k > N, or k + 1 - N with exactly three fields of the packet ahead. Packets of
one and two fields gave the exceptions that section 4 lists.

Sections 4 and 7.3 of the specification state these rules, except the rule
for runs inside a packet: section 2 puts configuration beats inside an open
data packet outside the format, so section 4 gives no cycle counts for them,
and the figures above for such runs describe release 1.4's RTL only. No RTL
changed. A simple cycle model of the admission rule, written to derive N,
did not reproduce the measured values and was dropped, so N rests on the
simulation alone. Writes to other lanes, and a lane short of output credits,
were not run.
