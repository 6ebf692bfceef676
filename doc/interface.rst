.. ============================================================================
.. interface.rst                     Ports and behaviour at the ports
.. ============================================================================

=====================================
surabaya-cmp Interface
=====================================

1 Top Ports
===========

All data ports of ``surabaya_cmp`` are synchronous to the core clock at their
port registers. The supplies ``VDD``, ``VSS`` and ``VDD_PLL`` are not RTL
ports. Release 1.4 adds clock gates inside both levels and changes nothing
at the ports of ``surabaya_cmp`` or ``cmp_lane``.

.. table:: South stream port

   ====================  =====  =====  ============================================================
   Port                  Dir    Width  Meaning
   ====================  =====  =====  ============================================================
   ``s_axis_tvalid``     in     1      a beat is offered
   ``s_axis_tready``     out    1      the engine takes the beat, 0 during any engine reset
   ``s_axis_tdata``      in     128    record bytes, or one configuration command
   ``s_axis_tlast``      in     1      last beat of a data packet, no meaning on configuration
   ``s_axis_tuser``      in     1      1 on every configuration beat
   ====================  =====  =====  ============================================================

.. table:: North stream port

   ====================  =====  =====  ============================================================
   Port                  Dir    Width  Meaning
   ====================  =====  =====  ============================================================
   ``m_axis_tvalid``     out    1      a beat is offered, 0 during any engine reset
   ``m_axis_tready``     in     1      the sink takes the beat
   ``m_axis_tdata``      out    128    one word in 63:0, or two words (first in 63:0), rest 0
   ``m_axis_tkeep``      out    16     0x00FF for one word, 0xFFFF for two
   ``m_axis_tlast``      out    1      the beat holds the chunk's count word
   ``m_axis_tid``        out    2      lane of the words
   ``m_axis_tuser``      out    1      first beat of a chunk
   ====================  =====  =====  ============================================================

.. table:: Clock, reset, test and status ports

   ====================  =====  =====  ============================================================
   Port                  Dir    Width  Meaning
   ====================  =====  =====  ============================================================
   ``ref_clk``           in     1      reference clock, 100 MHz
   ``por_n``             in     1      power-on reset, asynchronous, active low, 30 ns minimum
   ``rst_n``             in     1      engine reset, active low, 30 ns minimum
   ``pll_strap``         in     16     static PLL straps from the fuse block
   ``scan_clk``          in     1      scan clock, 100 MHz
   ``test_mode``         in     1      1 selects ``scan_clk`` and bypasses the synchronizers
   ``scan_en``           in     1      scan shift enable
   ``scan_in``           in     20     chains, bits 4L+3 to 4L to lane L, 19 to 16 to the top
   ``scan_out``          out    20     chains, same order, 0 until the chains are stitched
   ``stat_pll_locked``   out    1      PLL lock after a two-flop synchronizer on the reference clock,
                                            0 while ``por_n`` is low
   ``stat_on_pll``       out    1      the core clock comes from the PLL
   ``stat_cfg_error``    out    1      configuration error, sticky until an engine reset or ``por_n``
   ====================  =====  =====  ============================================================

2 Lane Ports
============

The ports of ``cmp_lane`` lie on its spine-facing edge in this order from south
to north, in both orientations. The lane has one parameter, ``BYPASS_BINS``
(default 16), and the top instantiates every lane without an override.

.. table:: Lane ports, south to north

   ====================  =====  =====  ============================================================
   Port                  Dir    Width  Meaning
   ====================  =====  =====  ============================================================
   ``tok_valid``         in     1      a token this cycle, only with a token credit in hand
   ``tok_kind``          in     3      0 field, 1 dictionary, 2 context, 3 seed, 4 flush
   ``tok_slot``          in     2      column slot
   ``tok_width``         in     3      field width - 1 in bytes
   ``tok_addr``          in     8      dictionary address, or context SRAM (7) and word (6:0)
   ``tok_data``          in     64     value or configuration data
   ``tok_credit``        out    1      one token FIFO slot freed, 8 pulses after reset
   ``rst_n``             in     1      synchronous reset, active low, from top stage 1
   ``clk``               in     1      core clock, middle of the edge
   ``scan_en``           in     1      scan shift enable
   ``scan_in``           in     4      scan chains
   ``scan_out``          out    4      scan chains, 0 until stitched
   ``out_credit``        in     1      one merger buffer slot freed, 8 pulses after reset
   ``out_valid``         out    1      a word this cycle, only with an output credit in hand
   ``out_data``          out    64     code word or count word
   ``out_last``          out    1      count word, closes the chunk: bits 63:32 fields with a hit,
                                            bits 31:0 fields
   ====================  =====  =====  ============================================================

3 Registers
===========

The engine holds the following state that is seen through the ports. None of
it can be read by the host. The specification gives the formats.

.. table:: Engine state

   ==================  ===========  ==============================  ===================================
   State               Where        Engine reset value              Written by
   ==================  ===========  ==============================  ===================================
   LEN                 parser       128                             ``SET_LENGTH``
   field descriptor    parser       all fields disabled             ``SET_FIELD``
   column map          parser       column c to lane c / 4,         ``SET_MAP``
                                    slot c % 4
   discard flag        parser       1 (discarding)                  first configuration beat clears it
   ``stat_cfg_error``  parser       0                               unknown opcode sets it, and from
                                                                    release 1.3 a discarded data beat
   seed, per slot      lane         0                               ``SET_SEED``
   ``prev_hit``        lane         0                               every field of the slot
   dictionary          lane SRAM    not changed                     ``DICT_WRITE``
   context states      lane SRAM    not changed                     ``CTX_WRITE``, every context bin
   token credits       steering     0                               ``tok_credit`` pulses
   output credits      lane         0                               ``out_credit`` pulses
   PLL request         reference    0 after ``por_n`` only          filter counter, sticky
   clock switch        both         reference after ``por_n`` only  PLL request
   ==================  ===========  ==============================  ===================================

4 Requests That Meet
====================

The table gives the outcome wherever two requests meet on one address or
resource. Stream order means the order of the beats at the south port.

.. table:: Outcomes of requests that meet

   ===================================  =========================================================
   Requests                             Outcome
   ===================================  =========================================================
   dictionary write and a lookup of     In stream order. A lookup of a field behind the write
   the same entry                       sees the new entry, a lookup ahead of it the old entry.
   seed write and a field of the slot   In stream order, in the lane front end.
   context write and bins in flight     In stream order. The write takes one coder bin slot and
                                        writes its whole word in C3. Bins ahead of it update the
                                        word before it is replaced, and bins behind it read the
                                        written word, through forwarding where needed.
   two bins on one context word         Each bin sees every earlier bin's update. The SRAM's
   within 3 cycles                      read-during-write result is never used.
   descriptor or map write and fields   The parser takes the configuration beat only after every
   in flight                            field of the earlier records is cut and launched. Fields
                                        of earlier records use the old descriptor and map,
                                        including fields that wait for credits.
   several fields of one beat for one   Cut in field order and launched one per cycle from the
   lane                                 lane's launch register. Their token order is field order.
   fields of one beat for different     Launched in the same cycle from their own launch
   lanes                                registers. Their relative order is free.
   lanes contending at the merger       Round-robin at beat granularity. The interleave is free,
                                        and each lane's words keep their order.
   backpressure at the north port       The beat is held unchanged until ``m_axis_tready``.
                                        Buffers fill, output credits stop, lanes stall, token
                                        credits stop and ``s_axis_tready`` falls. No word is lost
                                        or reordered.
   credits across a reset               Both ends of every channel enter and leave reset on the
                                        same edge. Counters restart at 0 and the grants of 8
                                        follow the release. No credit from before the reset is
                                        counted after it.
   data beats after a reset, before     Accepted with ``s_axis_tready`` high and discarded. They
   the first configuration beat         make no token, field or chunk. From release 1.3 each one
                                        sets ``stat_cfg_error`` (section 5.3).
   unknown opcode                       Consumed. Sets ``stat_cfg_error`` and, like every
                                        configuration beat, ends the discarding after a reset.
                                        No other effect.
   configuration beat inside an open    Outside the format. The outcome is undefined.
   data packet
   ===================================  =========================================================

5 Observable Behaviour
======================

5.1 South port
--------------

A beat is taken on an edge where ``s_axis_tvalid`` and ``s_axis_tready`` are
both 1. ``s_axis_tready`` comes from a register. A beat offered while the port
register cannot take it is taken into a skid register of one beat, and
``s_axis_tready`` is 0 from the next edge until the skid register is free. The
port register cannot take a beat while the beat in it waits for one of four
reasons.

* A lane's launch register holds a field without a credit.
* A configuration beat waits for earlier fields.
* The beat carries k tokens for one lane, which are several fields, or a field
  and the flush of a packet's last beat. The launch register sends them one a
  cycle (specification, section 13), so the beat stays in the port register
  k - 1 cycles longer than a beat with one token.
* A ``SET_LENGTH`` or ``SET_FIELD`` beat sits in the port register. The next
  beat waits one cycle, because its field positions are formed from the
  descriptor as it enters the port register.

A descriptor write taken on an idle port, as the first beat after a reset or
after a pause, leaves ``s_axis_tready`` at 1. The next beat is then taken into
the skid register, and ``s_axis_tready`` is 0 for one cycle after that.

``s_axis_tready`` is 0 from the first core edge after a synchronized reset
request until the reset pipeline has released (specification, section 12.3).
A ``por_n`` assertion forces it to 0 at once.

5.2 North port
--------------

Each data packet gives one chunk per lane, and a lane's chunks leave in packet
order. The first beat of a chunk has ``m_axis_tuser`` = 1, the beat with the
count word has ``m_axis_tlast`` = 1, and a beat never holds words of two
chunks. From release 1.1 the count word holds the chunk's field tokens with a
hit flag of 1 in bits 63:32 and its field tokens in bits 31:0. Dictionary,
context and seed writes are never counted, an empty chunk's count word is 0,
and both counts restart with every chunk and at every engine reset. The
testbench compares each lane's word stream with the reference model, both
halves of every count word included, and checks the framing rules. It does
not check the interleave.

A reset cuts every open chunk without ``m_axis_tlast``. After a reset the
words seen on a lane are a prefix of its expected stream for the interrupted
segment, and the first beat of each lane after the reset has
``m_axis_tuser`` = 1. The sink drops a chunk that is open when the next first
beat of its lane arrives.

5.3 Status
----------

``stat_cfg_error`` is set by a beat with an unknown opcode and, from release
1.3 in the 1.3 GHz grade, by a data beat that the engine discards because no
configuration beat has been taken since the last engine reset. It stays 1
until an engine reset or ``por_n``. Configuration beats and the beats of a
configured engine never set it. This includes the data beat directly behind
the first configuration beat after a reset, even when that beat (a
``SET_MAP`` or a seed write) does not hold the next beat.

The flag is 1 after the first core clock edge that follows the beat's
handshake edge, when the beat enters a free port register on its handshake
edge. This is always the case for the first beat after a reset and for every
discarded beat. A beat that waits in the skid register or behind a held beat
sets the flag one edge after it enters the port register. The release 1.1
engine of the 1.1 GHz grade keeps the unknown opcode as the only cause.

``stat_pll_locked`` follows ``lock`` two reference cycles late, and is 0 while
``por_n`` is low.
``stat_on_pll`` rises when the switch has moved to the PLL and falls only
with ``por_n``.

6 Latency
=========

The latencies hold on an idle engine. Edge 0 is the edge that takes the
completing beat into the ingress port register, or the edge that loads the
lane output register.

.. table:: Latency limits

   ===================================================  ========  =======
   Path                                                 Edges     Limit
   ===================================================  ========  =======
   fourth field of one beat to a north lane input       6         7
   lane output word to the north port, south pair       3         6
   lane output word to the north port, north pair       2         6
   ===================================================  ========  =======

7 Test Cases
============

The generated cases in ``tests/cases/`` drive the ports above. The table gives
what each case exercises and its approximate length in core cycles at full
rate without north backpressure. The figure is an estimate from a queue model,
not a cycle-accurate count.

.. table:: Top-level cases

   ==================  ====================================================================  =============
   Case                Contents                                                              Cycles
   ==================  ====================================================================  =============
   ``workload``        permuted balanced map, 16 fields of 8 bytes, 8 packets of 16          9,750
                       records, 60% hits (1,221 of 2,048 fields in release 1.1's case)
   ``one_record``      64 packets of one record each                                         7,300
   ``config_order``    context write behind a hit in its word, field behind a context        2,650
                       write, dictionary write then lookup, map swap behind stalled fields
   ``latency``         north lanes only, fields of 1, 2, 4 and 8 bytes                       2,550
   ``backpressure``    mixed widths, permuted map, last record cut by ``tlast``              6,100
   ``reset_mid``       segment a, then reset and segment b from the reset state              3,000 + 3,000
   ``reset_discard``   segment b opens with 18 leftover data beats before configuration      2,650 + 2,700
   ``bad_opcode``      unknown opcodes between packets, random unused bits                   1,500
   ``cfg_error``       release 1.3: segment a opens with ``SET_MAP`` and segment b with      1,250 + 1,200
                       ``SET_SEED``, each with a one-beat packet right behind it
   ==================  ====================================================================  =============

The lane cases drive ``cmp_lane`` alone from ``tokens.hex``.

.. table:: Lane cases

   =========================  =========================================================
   Case                       Contents
   =========================  =========================================================
   ``lane_hits``              48 consecutive hits in one slot, repeated values
   ``lane_misses``            misses in all four slots, widths 8, 4, 2 and 1
   ``lane_mixed``             hits and misses in all slots, three chunks
   ``lane_ctx_behind_hit``    context write right behind a hit in the same word, and
                              a field right behind the write
   ``lane_flush``             empty chunks, back-to-back flushes, count words
   ``lane_reset``             four lane resets with 0 to 3 hits open in the cut chunk, at
                              random points, and the first chunk after each (release 1.1)
   =========================  =========================================================
