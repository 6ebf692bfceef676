.. ============================================================================
.. specification.rst                 Specification of surabaya-cmp
.. ============================================================================

=====================================
surabaya-cmp Specification
=====================================

1 Design
========

surabaya-cmp is a column-aware record compression engine in ASAP7 with a core
clock of 1.1 GHz (909 ps). Records arrive on a 128-bit AXI4-Stream at the south
edge. A parser at the south end of a central spine cuts each record into up to
16 fields, and a steering stage sends each field to the lane that owns its
column. Each of the four lanes hashes the field value with a seeded CRC-8,
looks it up in the column's 256-entry dictionary and codes the result with an
adaptive binary arithmetic coder. A hit is coded as a hit flag and an 8-bit
dictionary index, a miss as the flag and the 64 value bits. Each lane packs
its code into 64-bit words and closes every chunk with a count word. A merger
at the north end of the spine frames the four lanes' chunks onto a 128-bit
AXI4-Stream at the north edge.

Configuration arrives in-band on the same south port and acts in stream order
with the records around it. The engine runs on the reference clock at bring-up
and switches glitch-free to the PLL after lock.

The design has two sign-off levels. The lane is hardened once and placed four
times around the spine. The table gives the standard cells of each level as
synthesized at the default width of 16 bypass bins, and section 1.1 gives
them by unit and in the final layouts.

.. table:: Levels

   =====  ================  ================================================  ==========
   Level  Module            Contents                                          Cells
   =====  ================  ================================================  ==========
   lane   ``cmp_lane``      token FIFO, hash, 4 dictionary SRAMs, binarizer,  12,999
                            coder, 2 context SRAMs, packer, output FIFO
   top    ``surabaya_cmp``  parser, steering, spine transport, merger,        17,681 own
                            clock and reset control, PLL, four lanes
   =====  ================  ================================================  ==========

A lane codes one context bin, or ``BYPASS_BINS`` bypass bins, per cycle. A hit
costs 9 coder cycles and a miss costs 1 + 64 / ``BYPASS_BINS`` cycles, which is
5 at the chosen width of 16. On packets that give every lane a field, four
lanes therefore sustain at least 4 / 9 = 0.444 fields per cycle, or 31 Gb/s
of 64-bit fields at 1.1 GHz, and more wherever fields miss. Configuration
tokens and empty chunks cost a lane the cycles of section 4.

.. table:: Lane parameter

   ===============  =======  ======  ==============================================
   Parameter        Default  Legal   Effect
   ===============  =======  ======  ==============================================
   ``BYPASS_BINS``  16       4 8 16  bypass bins per coder cycle, miss cost only
   ===============  =======  ======  ==============================================

The width was set to 16 after trial synthesis at all three legal values (run
001 of the run records). All three met the clock in the synthesis estimate,
and 16 gives the shortest miss for 5 to 7% more cells than the narrower
widths. The code does not depend on ``BYPASS_BINS``, because a group of k bypass bins
gives the same low and range as k single bypass bins. Only the cycle count of
a miss changes, so the test cases hold for every legal width.

1.1 Cell Budget
---------------

.. include:: cell_budget.rst

2 Record Format
===============

A record starts on a beat boundary and has ``LEN`` bytes (1 to 128), so it
takes ceil(``LEN`` / 16) beats. Byte k of a record is
``s_axis_tdata[8*(k%16)+7 : 8*(k%16)]`` of beat k / 16 of the record. Bytes of
the last beat beyond ``LEN`` are ignored.

A data packet has ``s_axis_tuser[0]`` = 0 on every beat and holds one or more
whole records. ``s_axis_tlast`` on its last beat closes the packet. When
``tlast`` comes before a record is complete, the record ends there. Its fields
that lie wholly inside the received beats are cut, the rest are skipped, and
the packet closes as normal.

Field i (0 to 15) has an enable, a byte offset ``OFF_i`` and a width
``WIDTH_i`` of 1 to 8 bytes. Its value is little endian. Record byte ``OFF_i``
is value bits 7:0, and the value is zero-extended to 64 bits. Enabled fields
lie in increasing offset order with increasing index, without overlap and
inside the record. This is the host's duty, and any other descriptor gives an
undefined result that is not tested.

Field i belongs to column i. The column map gives column c a lane
``MAP_LANE[c]`` and a slot ``MAP_SLOT[c]``. The host keeps exactly four columns
per lane, one in each slot, whenever a data beat is sent.

Configuration beats lie between data packets. A configuration beat inside an
open data packet is outside the format.

3 Configuration Packets
=======================

Every configuration beat carries ``s_axis_tuser[0]`` = 1 and holds one
command. ``s_axis_tlast`` has no meaning on a configuration beat and never
closes a chunk. The opcode is ``tdata[7:0]``. Bits not listed are ignored.

.. table:: Configuration commands

   ======  ==============  ===================  ============================================
   Opcode  Command         Field                Bits of ``tdata``
   ======  ==============  ===================  ============================================
   0x01    ``SET_LENGTH``  LEN - 1              14:8
   0x02    ``SET_FIELD``   field index          11:8
   \                       enable               16
   \                       offset               30:24
   \                       width - 1            34:32
   0x03    ``SET_MAP``     column               11:8
   \                       lane                 17:16
   \                       slot                 25:24
   0x04    ``SET_SEED``    lane                 17:16
   \                       slot                 25:24
   \                       seed                 71:64
   0x05    ``DICT_WRITE``  lane                 17:16
   \                       slot                 25:24
   \                       address              39:32
   \                       entry                127:64
   0x06    ``CTX_WRITE``   lane                 17:16
   \                       context SRAM         32
   \                       word                 46:40
   \                       word data            127:64
   other   none            none                 sets ``stat_cfg_error``
   ======  ==============  ===================  ============================================

A beat with an unknown opcode is consumed. It sets ``stat_cfg_error``, which
stays set until an engine reset, and like every configuration beat it ends
the discarding of data beats after a reset (section 12.4). It has no other
effect.

The engine reset gives the following configuration. Dictionaries and context
states are not cleared by any reset, so the host loads every entry and context
word that its traffic can read after each reset.

.. table:: Configuration after an engine reset

   ==================  ==============================
   Item                Value
   ==================  ==============================
   LEN                 128
   field enables       all 0
   offsets, widths     0, 1 byte
   column map          column c to lane c / 4, slot c % 4
   seeds               0 in every slot of every lane
   ``prev_hit``        0 in every slot of every lane
   ``stat_cfg_error``  0
   dictionaries        not changed
   context states      not changed
   ==================  ==============================

``SET_LENGTH``, ``SET_FIELD`` and ``SET_MAP`` act in the parser on every later
beat. ``SET_SEED``, ``DICT_WRITE`` and ``CTX_WRITE`` become tokens to their
lane on the field path, in stream order. The parser takes a configuration beat
only after every field of the records before it has been cut and launched, so
no configuration beat can change a field already in flight.

4 Lane Tokens
=============

Steering sends the lane one token per cycle at most. Every token carries the
same fields, and unused fields are 0.

.. table:: Token kinds

   ========  ==================  ====================  ===================  =====================  ================
   Kind      Meaning             ``tok_slot``          ``tok_width``        ``tok_addr``           ``tok_data``
   ========  ==================  ====================  ===================  =====================  ================
   0         field               column slot           width - 1            0                      value
   1         dictionary write    slot                  0                    entry address          entry
   2         context write       0                     0                    SRAM (7), word (6:0)   64-bit word
   3         seed write          slot                  0                    0                      seed in 7:0
   4         flush               0                     0                    0                      0
   ========  ==================  ====================  ===================  =====================  ================

Kinds 5 to 7 are never sent. At the last beat of a data packet a flush token
goes to all four lanes, after that packet's fields.

Seed and dictionary writes act in the lane front end in token order. A lookup
behind the write sees the new entry and a lookup ahead of it sees the old one.
A context write passes the binarizer, takes one coder bin slot and writes its
whole word in C3, in order with the bins around it.

The front end admits a token into its three lookup stages only while the
binarizer's entry queue of 4 has room for it and for every token already in
those stages, and the queue counts its head entry until the edge that pops
it. An admitted token reaches the head of the queue four cycles later, so at
most four entries pass the queue in any five cycles. Dictionary and seed
writes end in the lookup and never enter the queue, but they count against the
admission limit for the three cycles that they spend in the lookup stages. The
following table gives the rate at which a lane takes each kind other than a
field, and the cycles that it adds to a lane that is busy coding fields.

.. table:: Token rates

   ========================  ============================  ==========================================
   Kind                      Rate into one lane            Cycles added to a busy lane
   ========================  ============================  ==========================================
   dictionary write          one a cycle                   none for a run of k <= N between two
                                                           fields, at most k + 1 - N for k > N
   seed write                one a cycle                   as a dictionary write, in one run with it
   context write             at most four in five cycles   1 for one write, k + 2 + floor((k - 2) / 4)
                                                           for a run of k >= 2 between two fields
   flush directly behind a   one per chunk                 none (section 7.3)
   field
   flush of an empty chunk   one in two cycles             2 or more (section 7.3)
   ========================  ============================  ==========================================

A context write leaves the queue in one cycle. Behind a run of two or more,
the coder waits 2 cycles for the entries of the next field, which were
admitted only when the field ahead of the run left the queue, and from six
writes on the four-in-five limit adds one cycle for every four more. An empty
chunk sends its two words at one word a cycle.

With q entries in the queue, dictionary and seed writes pass the lookup at
4 - q in every four cycles, and the field behind a run of them is admitted only
behind its last write. A run that outlasts the room left beside the fields
ahead therefore delays the next field. Between two packets, a run of k such
writes adds no cycle for k <= N, and the following table gives N and the
cycles added for k > N. N is set by the last fields ahead of the run, and each
miss among them lowers N, because a miss is 4 cycles shorter than a hit. The
lowering is listed from the earliest of these fields to the last.

.. table:: Writes taken without delay

   ===============  =========  ==========  ======================
   Fields that      N behind   Lowered by  Cycles added for k > N
   set N            hits       a miss
   ===============  =========  ==========  ======================
   last two         5          1, 2        k + 1 - N
   ===============  =========  ==========  ======================

These figures hold where the packet ahead of a run holds three or more
fields. Between packets of two fields they hold as well, except that a run of
N + 1 writes adds 1 cycle instead of 2 behind every other packet. Between
packets of one field, each run still holds back the field ahead of the next
run, so N falls to 3 behind hits and 1 behind misses, and a run of N + 1 or
N + 2 writes adds one cycle less than k + 1 - N behind every other packet.

4.1 SRAM Accesses
-----------------

Each lane holds four dictionary SRAMs, one for each column slot, and the two
context SRAMs of section 6. Every SRAM access serves exactly one token or one
context bin, and the following table lists every access that exists. The
dictionary accesses are made in the lookup stage of the lane front end, which
follows the hash stage, in token order for each SRAM. The context accesses are
made in the coder stages of section 17.1, in bin order.

.. table:: SRAM accesses

   =================================  ======================  ==============================  ============================  =================================
   Request                            SRAM                    Access                          Address                       Stage
   =================================  ======================  ==============================  ============================  =================================
   field token of slot s              dictionary SRAM s       one read                        field hash of section 5       front end, lookup
   dictionary write token of slot s   dictionary SRAM s       one write of ``tok_data``       ``tok_addr``                  front end, lookup
   context bin of a field of slot s   context SRAM            one read, then one write with   word of section 6             read in C1 (address in C0),
   (the flag bin, and the 8 address   ``slot[1]``             the mask of the bin's byte                                    write in C3
   bins of a hit)
   context write token                context SRAM            one write of the whole word     word ``tok_addr[6:0]``        C3
                                      ``tok_addr[7]``
   seed write, flush, bypass bins     none                    none                            none                          none
   =================================  ======================  ==============================  ============================  =================================

An SRAM enable is asserted only in a cycle with an access of this table that
the SRAM serves, and a dictionary SRAM's write enable only together with its
chip enable. Every SRAM is therefore idle while the lane waits for tokens or
output credits and while the coder codes bypass bins. An idle access costs
power and can disturb a write, so it is a fault even where no output
changes. The following table gives the enables at the macro pins.

.. table:: SRAM enables

   ======================  =================  ===========================================
   Macro                   Enable pins        Access
   ======================  =================  ===========================================
   ``fakeram_256x64``      ``ce_in``          read with ``ce_in`` alone,
                           ``we_in``          write with ``ce_in`` and ``we_in``
   ``fakeregfile_128x64``  ``ren_in``         read with ``ren_in``,
                           ``wen_in``         write with ``wen_in`` and ``wmask_in``
   ======================  =================  ===========================================

A reset drops every request in flight. After the second core edge that samples
``rst_n`` low at the lane, no SRAM enable is asserted until the first token
after the release. The cycle of an access inside the front end is not fixed by this
rule, and the front end's latency is the one of section 13.

Both testbenches check this rule in every run at the macro pins. The lane
testbench builds each SRAM's list of requests from the tokens it sends, and
the top-level testbench builds it from the south beats with the parser rules
of sections 2 and 3. The hit flag of each field follows from the dictionary
writes seen at the pins before its lookup. An enable without a waiting
request, an access to another address or with another mask, and a request
left unserved at the end of a run each fail the run. The top-level testbench
does not judge accesses while a reset acts.

5 Hash
======

The dictionary address of a field is a CRC-8 of its value. The register starts
at the slot's seed and takes value bytes 0 to width - 1 in that order (byte 0
is value bits 7:0), each byte MSB first. There is no reflection and no final
XOR.

.. table:: CRC-8 parameters

   ==============  ===========================
   Parameter       Value
   ==============  ===========================
   polynomial      x^8 + x^2 + x + 1 (0x07)
   initial value   seed of the column slot
   input order     byte 0 first, MSB first
   reflection      none
   final XOR       none
   ==============  ===========================

The following check values hold with seed 0 unless stated. The first is the
CRC-8/SMBUS check value of the ASCII string ``123456789``.

.. table:: Hash check values

   ==========================  ======  =====  ======
   Input bytes                 Width   Seed   Hash
   ==========================  ======  =====  ======
   ``123456789`` (ASCII)       9       0x00   0xF4
   0x31                        1       0x00   0x97
   value 0x0102030405060708    8       0x5A   0x0D
   ==========================  ======  =====  ======

The last row feeds bytes 0x08, 0x07 up to 0x01, because byte 0 of the value is
its least significant byte.

6 Binarization and Context Model
================================

A field hits when the dictionary entry at its hash address equals its value
zero-extended to 64 bits, compared in all 64 bits.

Bin 0 of every field is the hit flag, a context bin at node 0. A hit adds 8
context bins, the dictionary address MSB first. The node of address bin j
starts at 1 and becomes 2 x node + bin after each bin, so address bins use
nodes 1 to 255 and one field never uses a node twice. A miss adds 64 bypass
bins, value bits 63 down to 0, in groups of ``BYPASS_BINS``.

The context of a bin is ``{slot[1:0], prev_hit, node[7:0]}``. ``prev_hit`` is
the hit flag of the previous field of the same slot. It is a register per
slot, 0 after reset, updated by every field of the slot at its last bin, and
kept across chunks. All bins of a field use the ``prev_hit`` from before that
field.

The 2,048 contexts of 8 bits fill the two context SRAMs. The addressing is
fixed as follows.

.. table:: Context addressing

   ============  ======================================
   Item          Value
   ============  ======================================
   SRAM          ``slot[1]``
   word          ``{slot[0], prev_hit, node[7:3]}``
   byte          ``node[2:0]``, bits 8 x byte + 7 to 8 x byte
   ============  ======================================

Each context byte holds one probability state. The layout is as follows.

.. table:: Context byte

   =====  ======  ===============================================
   Bit    Name    Meaning
   =====  ======  ===============================================
   7      none    written 0 by the coder, ignored on read
   6      MPS     most probable bin value
   5:0    state   probability state 0 to 62
   =====  ======  ===============================================

A state of 63 is outside the format and is never loaded. Bins 0 to 3 of a
field share one word, and address bins 4 to 8 use nodes 8 to 255 in other
words. A field's last bins use nodes 64 and above.

7 Coder
=======

The coder is an M-coder with a 9-bit range R, a low L that is conceptually an
unbounded integer, and a bit count B. R = 510, L = 0 and B = 0 at the start of
every chunk. The invariant L + R <= 2^(B+9) holds after every bin.

7.1 Context bins
----------------

A context bin b with state s and MPS m is coded in this order.

1. q = R[7:6] and r = ``LPS_TABLE[s][q]``, then R = R - r.
2. If b = m, then s = min(s + 1, 62).
3. Otherwise L = L + R and R = r. If s = 0 then m is inverted. Then
   s = ``LPS_NEXT[s]``.
4. While R < 256, R = 2R, L = 2L and B = B + 1.

``LPS_TABLE`` is rangeTabLPS of ITU-T H.264, clause 9.3.3.2.1.1, Table 9-44.
``LPS_NEXT`` is transIdxLPS of Table 9-45. Both are given below for states 0
to 62, with q as the column of ``LPS_TABLE``.

.. table:: LPS_TABLE (rangeTabLPS)

   =====  ===  ===  ===  ===  =====  ===  ===  ===  ===  =====  ===  ===  ===  ===
   s      q0   q1   q2   q3   s      q0   q1   q2   q3   s      q0   q1   q2   q3
   =====  ===  ===  ===  ===  =====  ===  ===  ===  ===  =====  ===  ===  ===  ===
   0      128  176  208  240  21     48   59   69   80   42     16   20   23   27
   1      128  167  197  227  22     46   56   66   76   43     15   19   22   25
   2      128  158  187  216  23     43   53   63   72   44     14   18   21   24
   3      123  150  178  205  24     41   50   59   69   45     14   17   20   23
   4      116  142  169  195  25     39   48   56   65   46     13   16   19   22
   5      111  135  160  185  26     37   45   54   62   47     12   15   18   21
   6      105  128  152  175  27     35   43   51   59   48     12   14   17   20
   7      100  122  144  166  28     33   41   48   56   49     11   14   16   19
   8      95   116  137  158  29     32   39   46   53   50     11   13   15   18
   9      90   110  130  150  30     30   37   43   50   51     10   12   15   17
   10     85   104  123  142  31     29   35   41   48   52     10   12   14   16
   11     81   99   117  135  32     27   33   39   45   53     9    11   13   15
   12     77   94   111  128  33     26   31   37   43   54     9    11   12   14
   13     73   89   105  122  34     24   30   35   41   55     8    10   12   14
   14     69   85   100  116  35     23   28   33   39   56     8    9    11   13
   15     66   80   95   110  36     22   27   32   37   57     7    9    11   12
   16     62   76   90   104  37     21   26   30   35   58     7    9    10   12
   17     59   72   86   99   38     20   24   29   33   59     7    8    10   11
   18     56   69   81   94   39     19   23   27   31   60     6    8    9    11
   19     53   65   77   89   40     18   22   26   30   61     6    7    9    10
   20     51   62   73   85   41     17   21   25   28   62     6    7    8    9
   =====  ===  ===  ===  ===  =====  ===  ===  ===  ===  =====  ===  ===  ===  ===

.. table:: LPS_NEXT (transIdxLPS), next state after an LPS

   ======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
   s       +0   +1   +2   +3   +4   +5   +6   +7   +8   +9   +10  +11  +12  +13  +14  +15
   ======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
   0       0    0    1    2    2    4    4    5    6    7    8    9    9    11   11   12
   16      13   13   15   15   16   16   18   18   19   19   21   21   22   22   23   24
   32      24   25   26   26   27   27   28   29   29   30   30   30   31   32   32   33
   48      33   33   34   34   35   35   35   36   36   36   37   37   37   38   38
   ======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The MPS transition is min(s + 1, 62).

7.2 Bypass groups
-----------------

A group of k = ``BYPASS_BINS`` bypass bins with value v (k bits, first bin the
MSB) is coded as L = L x 2^k + v x R and B = B + k. R does not change. In the
pipeline the product v x R is formed in C2 from the registered range and added
to low in C3, one stage after the range (section 17.1).

7.3 Termination
---------------

A flush token terminates the chunk. The coder takes
V = ceil(L / 256) x 256, which lies in [L, L + R) because R >= 256. The code of
the chunk is the B + 1 bits of V >> 8, MSB first. Range and low then restart at
510 and 0, and the next chunk's first bin may be coded in the cycle after the
chunk's last bin. A flush that is second in the entry queue when the last bin
of a field or a context write is coded closes the chunk in that slot and
costs no coder cycle. A flush that reaches the head of the queue alone, as the
flush of an empty chunk always does, takes a coder slot of its own. The code
is the exact binary expansion of V, so every carry of low into bits already
formed is resolved before a word leaves the packer.

The close of an empty chunk waits in the packer until the last close word of
the chunk ahead has been sent. The binarizer issues a coder slot only with a
credit for the packer's skid FIFO of 8 entries, so once the credits are used
up the coder waits as long. The close words are the words still held back for a
carry (the last word with a zero bit and any run of all-ones words behind it),
the partial last word and the count word, and they leave at one a cycle. With
output credits at hand, the flush of an empty chunk therefore costs a busy
lane, its own slot included, one cycle for each close word of the chunk ahead.
That is 2 behind an empty chunk or a chunk whose code fits in one word, 3 or 4
behind a longer code, and one more for each word of a held run of all-ones
words.

As a worked example, one context bin 1 with state 0 and MPS 0 from the start of
a chunk gives q = 3, r = 240 and R = 270. The bin is an LPS, so L = 270,
R = 240, the MPS becomes 1 and the state stays 0. One renormalization gives
R = 480, L = 540 and B = 1. Termination gives V = 768 and the 2-bit code 11, so
the chunk's code word is 0xC000000000000000. An empty chunk has B = 0 and
L = 0, so its code is the single bit 0.

8 Packer and Chunk Format
=========================

Code bits are packed MSB first into 64-bit words. The first code bit is bit 63
of the first word, and the last code word is padded with 0. The packer then
appends one count word with ``out_last`` = 1. Its lower half holds the number of
field tokens in the chunk, and its upper half the number of those field tokens
whose hit flag (bin 0) is 1. Context writes, seed writes and dictionary writes
are not field tokens and are never counted. Both counts restart at 0 with every
chunk and at every engine reset.

.. table:: Chunk layout

   ===========  ====================================================  ==========
   Word         Contents                                              ``out_last``
   ===========  ====================================================  ==========
   0 to n - 1   code, n = ceil((B + 1) / 64)                          0
   n            bits 63:32 field tokens with a hit, bits 31:0 field    1
                tokens
   ===========  ====================================================  ==========

An empty chunk is therefore one zero word and a count word of 0. A chunk holds
at most 2^32 - 1 field tokens, and its hit count is never larger than its field
count. Release 1.0 wrote 0 in bits 63:32 of every count word. Context states
persist across chunks, so a chunk decodes only after the earlier chunks of its
lane. Range and low restart for every chunk. The output FIFO holds 8 words.

9 North Framing
===============

The merger has a receive buffer of 8 words per lane and grants credits for
it. A north beat carries one or two words of one lane, as the table shows.

.. table:: North beat fields

   ====================  ================================================
   Signal                Value
   ====================  ================================================
   ``m_axis_tkeep``      0x00FF one word in 63:0, or 0xFFFF two words
   ``m_axis_tdata``      first word in 63:0, second in 127:64, else 0
   ``m_axis_tid``        lane
   ``m_axis_tuser[0]``   1 on the first beat of a chunk
   ``m_axis_tlast``      1 on the beat that holds the count word
   ====================  ================================================

A beat never holds words of two chunks. The merger serves the lanes
round-robin at beat granularity, forwards words as soon as they arrive, and
puts two words in a beat when two words of the chunk are waiting. Each data
packet yields exactly one chunk per lane, empty chunks included, and the
chunks of one lane leave in packet order. Beats of different lanes
interleave. The AXI4-Stream rules hold at both ports, so a beat is held
unchanged from ``tvalid`` until ``tready``.

10 Credits
==========

Both lane channels use credits, so no ready signal crosses the spine in one
cycle.

.. table:: Credit channels

   ============  ==================  ======  ======================  ==========================
   Channel       Credit signal       Depth   Counter start           Grant after reset
   ============  ==================  ======  ======================  ==========================
   tokens        ``tok_credit``      8       0 in steering           lane pulses 8 times
   words         ``out_credit``      8       0 in the lane           merger pulses 8 times
   ============  ==================  ======  ======================  ==========================

A credit is a one-cycle pulse for one freed slot. A credit taken on an edge
may be spent from the next edge on. A lane drives ``out_valid``
only with a credit in hand, and steering sends a token only with a credit in
hand. Both ends of each channel leave reset on the same edge (section 12.4),
so no credit or word from before a reset is counted after it.

11 Clocks and Modes
===================

The clocks and their sources are the same at both levels. At the lane each
mode creates its clock on the ``clk`` port.

.. table:: Clocks

   ============  ===========================  ========  ================
   Clock         Source at the top            Period    Modes
   ============  ===========================  ========  ================
   ``core_clk``  pin ``u_pll/clk_out``        0.909 ns  func
   ``ref_clk``   port ``ref_clk``             10 ns     func, bringup
   ``scan_clk``  port ``scan_clk``            10 ns     shift
   ============  ===========================  ========  ================

The modes differ in the clock of the core registers and in their case
analysis.

.. table:: Modes

   =========  ====================================  ==================================
   Mode       Core registers clocked by             Case analysis
   =========  ====================================  ==================================
   func       ``core_clk`` through the switch       ``test_mode`` 0, switch on the PLL
   bringup    ``ref_clk`` through the switch        ``test_mode`` 0, switch on the reference
   shift      ``scan_clk`` through the test mux     ``test_mode`` 1, ``scan_en`` 1
   =========  ====================================  ==================================

Uncertainty is 27 ps for setup and 8 ps for hold on every clock. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF.

11.1 PLL and clock switch
-------------------------

The PLL ``u_pll`` (module ``cmp_pll``) takes ``ref_clk`` and ``strap[15:0]``
and drives ``clk_out`` and ``lock``. It is a black box in synthesis and a
behavioural model in simulation, where ``clk_out`` runs at 909 ps (454 and
455 ps halves) after lock.

In the reference domain (``ref_clk``, or ``scan_clk`` when ``test_mode`` is 1)
``lock`` passes a two-flop ``cmp_sync`` to ``stat_pll_locked``, which ``por_n``
clears. A filter counter requests the PLL once lock has been seen high for 256
consecutive reference cycles. The request is sticky until ``por_n``.

The switch has an enable chain of two flops in each clock domain,
cross-coupled, and a ``cmp_clock_gate`` on each clock. The reference chain
has a third flop on the falling edge of the reference clock, and the PLL chain
reads that flop. The gate's latch keeps the last reference pulse high for half
a reference cycle after its enable falls, so the PLL chain must start only
once that pulse has ended, or the two branches would overlap at the OR. The PLL branch is ANDed
after its gate with its enable flop, which ``por_n`` clears asynchronously. The
two branches are ORed, and ``cmp_clock_mux`` then selects ``scan_clk`` when
``test_mode`` is 1. The PLL-domain enable flops are clocked by ``clk_out``, or
by ``scan_clk`` in test mode. The switch stays on the PLL until ``por_n``. A
later loss of lock shows only on ``stat_pll_locked``. ``stat_on_pll`` is 1
while the PLL branch is selected. It rises in the 259th reference cycle after
``stat_pll_locked`` rises. The filter and the request take 256 cycles, the
reference chain 2, the falling-edge flop half a cycle and the PLL chain two
PLL cycles.

The PLL is taken to drop ``lock`` whenever ``clk_out`` stops, so the
controller never asks again for a stopped PLL after ``por_n``. The PLL's own
specification must guarantee this.

The AND after the PLL gate is needed because the gate's latch holds while its
clock is high. Without it a ``clk_out`` stopped high would hold the core clock
high through ``por_n``.

12 Resets
=========

12.1 What each reset does
-------------------------

Each reset acts alone as the table gives. Neither reset clears a dictionary
or a context SRAM.

.. table:: Resets

   ==========  ===========================  ===============================================  =========================
   Reset       Assertion                    Clears                                           Does not touch
   ==========  ===========================  ===============================================  =========================
   ``por_n``   asynchronous, active low     reference-domain controller, PLL request,        SRAM contents
                                            clock switch (back to ``ref_clk``), core reset
                                            synchronizer, whole engine
   ``rst_n``   synchronized to the core     engine only (parser, steering, spine, merger,    clock switch, PLL request,
               clock, active low            lanes, ``stat_cfg_error``)                       ``stat_pll_locked``, SRAMs
   ==========  ===========================  ===============================================  =========================

Registers hold unknown values at power-up. The control outputs
(``s_axis_tready``, ``m_axis_tvalid``, ``stat_on_pll``) are defined from the
first assertion of ``por_n`` on, and every control output is known once the
reset pipeline has released.

``rst_n`` is taken by a ``cmp_sync`` on the core clock, whose flops ``por_n``
clears asynchronously. The core clock keeps running on whichever source it
has during ``rst_n``. In test mode both synchronizers are bypassed and the
reset follows the pins.

12.2 Minimum length
-------------------

``rst_n`` and ``por_n`` must be low for at least 30 ns, which is 3 cycles of
``ref_clk``. The slowest clock that a reset must clear is ``ref_clk``, because
the core runs on it at bring-up and the reference-domain controller always
does. The length follows from the ``rst_n`` synchronizer.

.. table:: Minimum reset length

   ====================================================  ==========
   Term                                                  Cycles
   ====================================================  ==========
   synchronizer, two flops                               2
   setup margin, pin may change just after an edge       1
   total, cycles of the slowest clock (10 ns)            3 (30 ns)
   ====================================================  ==========

The same length is required of ``por_n``, although its assertion is
asynchronous, so that the reference-domain synchronizer flops see a settled
low for at least one full cycle of ``ref_clk``. At 1.1 GHz 30 ns is 33 core
cycles, well over the synchronizer. The pipeline below the synchronizer needs
no longer pulse, because the stretch counter holds the reset itself.

12.3 Reset pipeline
-------------------

The synchronized request drives a stretch counter, which holds the engine
reset for at least 4 core cycles after the request ends. Pipeline stage 1 in
the top then drives every lane's ``rst_n``. Stage 2 is a register in each lane
and the spine's own stage-2 register for the channel ends.

.. table:: Reset pipeline, in core cycles after the synchronized request rises (reset asserted)

   =====  ===============================================================
   Edge   Event
   =====  ===============================================================
   0      request seen, ``s_axis_tready`` and ``m_axis_tvalid`` flops go low
   1      stretch counter loaded, stage 1 asserted
   2      stage 2 asserted in every lane and in the spine's channel ends
   3      registers on stage 2 take their reset values, ``stat_cfg_error`` 0
   =====  ===============================================================

Edge 0 is the third core edge after ``rst_n`` falls, since the request passes
the synchronizer first, and the first core edge after ``por_n`` falls, which
clears the synchronizer at once. ``stat_cfg_error`` is therefore 0 from the
sixth core edge after ``rst_n`` falls and from the fourth after ``por_n``
falls.

Release follows the same path. Stage 1 releases on the sixth core edge after
the request ends, stage 2 one edge later, and the port flops rise on the edge
after stage 2 has released. ``s_axis_tready`` is 1 again from the tenth core
edge after ``rst_n`` or ``por_n`` rises, and from the eighth in test mode,
where the synchronizer is bypassed.

12.4 Channel ends and port gating
---------------------------------

Every spine register that ends a lane channel takes its reset from the spine's
stage-2 register. These are the steering credit counters, the transport
registers, the merger buffers and credit grants, and the port registers. Both
ends of each channel therefore enter and leave reset on the same edge.

``s_axis_tready`` and ``m_axis_tvalid`` come from flops that go low on the
first core edge after the synchronized reset request and stay low until stage
2 has released. Each is also ANDed with a two-flop ``por_n`` synchronizer of
its own beside the port, which falls asynchronously with ``por_n``. A local
synchronizer keeps the AND next to its port at both ends of the spine. No port accepts or offers a
transfer while the logic behind it is in reset.

A reset cuts every open chunk without ``m_axis_tlast``. The first north beat of
each lane after a reset carries ``m_axis_tuser[0]``, so the sink drops the cut
chunk.

After any engine reset the parser accepts and discards data beats until the
first configuration beat is accepted. ``s_axis_tready`` stays high while it
discards. No token, field or chunk comes of a discarded beat.

13 Latency
==========

Edge 0 is the edge that takes the completing beat into the ingress port
register. The following table gives the path of a field token on an idle
engine.

.. table:: Ingress latency

   =====  ===================================================  =====================
   Edge   Register                                             Place
   =====  ===================================================  =====================
   0      ingress port register                                south end of spine
   1      per-lane launch register (cut, map, credit taken)    south end of spine
   2      south lane input register, or north transport        lane edge, or south
          register                                             of the PLL halo
   3      north lane input register                            lane edge
   =====  ===================================================  =====================

A beat completes at most four fields of one lane. They leave the launch
register on consecutive edges, so the fourth reaches a north lane at edge 6.
The limit is 7. The lane front end then spends about 4 cycles before the
coder.

The egress path starts at the lane output register. The north pair skips the
transport register.

.. table:: Egress latency

   ====================================  ==========  ==========
   Register                              South pair  North pair
   ====================================  ==========  ==========
   lane output register                  0           0
   north transport register              1           none
   merger receive buffer                 2           1
   egress port register                  3           2
   ====================================  ==========  ==========

The limit is 6. Both latencies hold without contention only. A field that
waits behind earlier fields of its lane, or for a credit, is in contention.

14 Floorplan
============

The top is a rectangle taller than wide, with a spine of about 60 um in the
middle. ``u_lane0`` (south-west) and ``u_lane1`` (north-west) are placed in R0,
and ``u_lane2`` (south-east) and ``u_lane3`` (north-east) in MY, so that every
lane's port edge faces the spine. The PLL sits at the middle of the spine
between the pairs, with its pins on its south side.

The lane outline was fixed at RTL freeze (section 19) from the frozen
netlist. The core starts at 53% utilization of its cell and macro area, 660
rows of 0.27 um high, and the width is rounded up to a whole step of
0.432 um, where the sites and the M5 tracks meet. The floorplan script holds
the resulting 57.456 x 178.2 um as constants, so a later synthesis or ECO
moves neither the lane nor the top's channels and bumps. The table gives the
derivation.

.. table:: Lane outline

   ============================================  ===========================
   Item                                          Value
   ============================================  ===========================
   12,999 standard cells of the frozen netlist   2,053.6 um2
   dictionary SRAMs, 4 x 16.72 x 42.00 um        2,809.0 um2
   context SRAMs, 2 x 8.36 x 33.60 um            561.8 um2
   cell and macro area                           5,424.4 um2
   core area at 53% utilization                  10,234.7 um2
   height, 660 rows of 0.27 um                   178.2 um
   width, core area over height, 133 x 0.432 um  57.456 um
   outline                                       10,238.7 um2
   ============================================  ===========================

Routing, the clock tree and repair raise the lane's utilization from 53%
at the floorplan to 57.9% when routed.

The top outline follows from the lanes. The channel is 44 rows, the largest
whole number of rows within 12 um, which keeps the north lanes' pins on the
track grid.

.. table:: Top size

   ===============================================  ==========
   Item                                             Value
   ===============================================  ==========
   width, 2 x 57.456 um lanes + 60.48 um spine      175.392 um
   height, 2 x 178.2 um lanes + 11.88 um channel    368.28 um
   PLL footprint                                    30 x 25 um
   PLL halo, 5 um each side                         40 x 35 um
   side channels beside the halo, (60.48 - 40) / 2  10.24 um
   ===============================================  ==========

The lanes start at 53% utilization. The PLL has a hard placement blockage 5 um
around it and routing obstructions on M1 to M6 over its footprint, and M7 may
cross it.

The ingress port registers, parser and steering sit at the south end of the
spine next to the ``s_axis_`` pins. The merger and egress port registers sit
at the north end next to the ``m_axis_`` pins. The clock controller, the core
reset synchronizer and the north-bound token transport registers sit just
south of the PLL halo. The north-bound word transport registers sit just north
of it.

Inside a lane in R0 (spine to the east) the four dictionary SRAMs form a
column flush with the west edge, in MY so that their pins face east, each with
its comparator beside its pins. The two context SRAMs stand side by side near
the middle, pins facing the coder. The token input registers and FIFO lie along
the south half of the east edge, and the packer, output FIFO and output
registers along its north half. Lanes route on M1 to M6 and the top adds M7.

The two pictures below show where each unit's cells are placed, in the top
after detail placement and in the lane as routed. Wires, the power grid, taps,
tie cells, decaps and filler cells are hidden, and every macro is drawn as a
labelled outline. A cell whose instance name begins with a unit's instance name
belongs to that unit, and every other standard cell belongs to the unit that
owns most of the nearest unit cells in its fan-out, counted in cells through
data pins only. Clock, scan-in and scan-enable pins are not followed, and a tie
goes to the unit listed first in the figure's table. Cells whose outputs reach
no unit cell in this way are drawn pale pink. Both pictures are made by
``make pictures``.

.. figure:: images/surabaya_cmp_units.png
   :alt: Placed top with the spine's cells coloured by unit

   Placed top coloured by unit. The four lanes are the labelled outlines, and
   the PLL's outline lies inside the dark orange rectangle of its halo.

   The colours of the top are given in the table.

   .. table:: Colours of the top

      ===========  ==================================================================
      Colour       Cells
      ===========  ==================================================================
      yellow       ingress (``u_ingress``) and parser (``u_parser``)
      cyan         steering (``u_steering``)
      red          token transport (``u_token_transport``) and word transport
                   (``u_word_transport``)
      green        merger (``u_merger``) and egress (``u_egress``)
      magenta      clock control (``u_clock_control``) and reset control
                   (``u_reset_control``)
      pale pink    no unit, such as the scan-enable tree, the port buffers and the
                   buffers on nets into the lanes and the PLL
      dark orange  PLL halo of 5 um, a placement blockage, over the PLL (``u_pll``)
      ===========  ==================================================================

The lane was synthesized flat, so only its registers and SRAMs carry a unit
name and the fan-out rule places its logic. By that rule the dictionary
comparators, whose hit bits are first registered in the binarizer's entry
queue, take the binarizer's colour.

.. figure:: images/cmp_lane_units.png
   :alt: Routed lane with its cells coloured by unit

   Routed lane coloured by unit, drawn in R0 with its port edge to the east. The
   dictionary SRAMs ``g_dict[0]`` to ``g_dict[3]`` form the west column and the
   context SRAMs ``g_ctx[0]`` and ``g_ctx[1]`` stand near the middle.

   The colours of the lane are given in the table.

   .. table:: Colours of the lane

      ===========  ==================================================================
      Colour       Cells
      ===========  ==================================================================
      yellow       token queue (``u_tokens``)
      cyan         lookup (``u_lookup``)
      magenta      binarizer (``u_binarizer``)
      green        coder (``u_coder``)
      red          packer (``u_packer``)
      orange       output queue (``u_output``)
      pale pink    no unit, such as the clock tree, the scan-enable tree, the hold
                   buffers on the scan chains and the port buffers
      ===========  ==================================================================

15 Power
========

The lane grid uses M1 and M2 rails with M5 and M6 straps, and the lane's
``VDD`` and ``VSS`` pins are its M6 straps. M5 straps cross every SRAM and drop
onto its M4 supply pins. The top has M8 and M9 straps over the whole die,
joined to the lanes' M6 pins and the spine's grid through M7.

``VDD_PLL`` (0.7 V) is a net of its own with one dedicated bump above the PLL
and its own M9 strap. The core straps leave the PLL footprint to ``VDD_PLL``
and ``VSS``.

The bumps of each core rail lie on a 50 um grid with 16 um pads, and the two
rails' grids are offset by 25 um in x and about 31 um in y. Each bump sits on a
crossing of its rail's M8 and M9 straps, and the M9 straps come in bundles of
three under each pad, because M9 is thin and carries each bump's current 25 um
along. The sign-off sources are on the M9 straps under each pad, seven points
2.5 um apart on each strap. The grid stage writes their list, which the
sign-off configuration includes, and the sign-off run compares the committed
list with the one just built, so that a moved bump cannot leave it stale. The grid is
centred on the PLL, so the ``VDD_PLL`` bump lies right above it. The table
gives the bump map of the implemented grid.

.. table:: Bump map

   ===========  ========================  ========================  =====
   Net          x (um)                    y (um)                    Bumps
   ===========  ========================  ========================  =====
   ``VDD``      12.72 + 50 i, i = 0 to 3  40.47 + 50 j, j = 0 to 6  28
   ``VSS``      37.72 + 50 i, i = 0 to 2  9.22 + 50 j, j = 0 to 7   24
   ``VDD_PLL``  87.72                     184.22                    1
   ===========  ========================  ========================  =====

The static drop limit of 2% per rail is split into 0.3% inside a lane and
1.7% at the top, because the drops of the two levels add. A lane draws at
least 25 mW (20 mW of SRAMs and the logic) on its outline of 57.456 x 178.2 um
(0.01024 mm2), about 2.44 W/mm2.
With bumps 50 um apart per rail the top's drop at that density scales to about
1.6%, and a lane's own drop is about 0.2%.

.. table:: IR drop budget (estimate, SRAM power from typical-only views)

   ======================  =========  ==============  ==============
   Level                   Share      At 0.7 V        Expected
   ======================  =========  ==============  ==============
   lane                    0.3%       2.1 mV          about 0.2%
   top                     1.7%       11.9 mV         about 1.6%
   total                   2.0%       14.0 mV         about 1.8%
   ======================  =========  ==============  ==============

The SRAMs are taken at 3 mW per dictionary macro and 4 mW per context macro,
and the PLL at 3 mW.

16 Budgets
==========

The lane port budgets are the same in both orientations, because the pins,
the clock pin position and the spine are symmetric.

.. table:: Lane and clock budgets

   ==============================================  ===========================================
   Item                                            Budget
   ==============================================  ===========================================
   lane input delay, ``tok_*``, ``out_credit``,    500 ps max, 20 ps min, from the mean clock
   ``rst_n``                                       at the lane's registers
   lane output delay, ``out_*``, ``tok_credit``    500 ps max, 0 ps min
   clock insertion, PLL pin to lane pin            300 ps
   clock insertion inside a lane                   200 ps, skew 40 ps
   clock insertion to any register, both levels    595 ps required, 500 ps planned
   skew between any two registers, both levels     100 ps required, 80 ps planned
   SLVT share of cells                             32% required, 25% planned
   placed setup slack at SS, trial netlist         within 45 ps (5% of the period)
   ==============================================  ===========================================

The AXI4-Stream ports take an input delay of 365 ps and an output delay of
455 ps, both against the clock at the port registers. Flops and clock buffers
are RVT. LVT is used freely and SLVT only where repair needs it.

The coder's C1 stage holds the context SRAM read of 218 ps typical, taken as
240 ps with the 10% derate of the typical-only view. This figure is an
estimate.

17 Coder Pipeline and Hazards
=============================

17.1 Pipeline
-------------

The coder handles one bin slot per cycle in four stages.

.. table:: Coder stages

   =====  =========================================================================
   Stage  Work
   =====  =========================================================================
   C0     context address
   C1     context SRAM read, word forwarding, byte select, four LPS candidates
   C2     candidate select by R[7:6], subtract, renormalize, next state, v x R
   C3     write back (byte mask, or whole word for a context write), low update
   =====  =========================================================================

Each bin carries its full merged word to its write. In C1 the base word is the
word written on the same edge as the read when the SRAM and word address
match, as that full word with its new byte in place. Otherwise it is the SRAM
output. The masked bytes of the pending writes in C3 and then C2 are overlaid
where their addresses match. The design never relies on the SRAM's
read-during-write result.

17.2 Settled cases
------------------

The following cases were settled in the pipeline and the reset path. Each is
covered by a test listed in the design review table.

.. table:: Settled cases

   ==  ====================================================  =================================================
   No  Case                                                  Resolution
   ==  ====================================================  =================================================
   1   every hit reads a context word on the edge that       the write taken on the read edge supplies the
       writes it, and forwarding restored one byte only      whole base word, pending C2 and C3 bytes overlay
   2   the first bypass product of a miss needs the range    v x R uses the registered range in C2 and low
       after the flag bin                                    takes the sum in C3, one stage after range
   3   an engine reset changed ``tready`` and ``tvalid``     ``rst_n`` assertion passes ``cmp_sync`` on the
       asynchronously                                        core clock, and the port flops fall on a clock edge
   4   after a short reset pulse the ports reopened before   stretch counter of 4 cycles, and the port flops
       their flops were reset                                stay low until stage 2 has released
   5   the rest of an interrupted input packet was coded     the parser discards data beats after any engine
       as a new packet after an engine reset                 reset until the first configuration beat
   ==  ====================================================  =================================================

In case 1 a real bin's new byte in C2 is never the byte that the bin in C1
selects, because the nodes of one field are distinct and a field's last bins
use nodes of 64 and above. Only a context write's word can be, and that word
comes from the token rather than from the loop. The C2 overlay of a computed
byte therefore feeds only the carried word, which may be merged one stage
later. The RTL asserts this, and the assertion is ignored by synthesis.

18 Reference Model
==================

The reference model in ``model/`` is bit exact for the whole engine. It
produces each lane's word stream from a south beat stream, and its decoder
recovers every field of every record from the lane streams and the
configuration beats alone. ``model/gen_cases.py`` writes ``tests/cases/`` with
fixed seeds and decodes every case back to its input.

.. table:: Test case files

   ====================  ==================================================================
   File                  Line format
   ====================  ==================================================================
   ``south.hex``         {tuser[0], tlast, tdata[127:0]}, 33 hex digits, one beat a line
   ``lane<L>.hex``       {last, data[63:0]}, 17 hex digits, one word a line
   ``counts.hex``        top: beats, words of lanes 0 to 3, field tokens, fields with a hit;
                         lane: tokens, words, resets, then token index and words before each
                         reset; 32-bit hex each
   ``*_b.hex``           second segment, sent after a reset, modelled from the reset state
   ``tokens.hex``        {kind[2:0], slot[1:0], width[2:0], addr[7:0], data[63:0]}, 20 digits
   ``words.hex``         {last, data[63:0]}, 17 hex digits
   ====================  ==================================================================

Every file starts with a comment line that names the generator. No file holds
an unknown value. The table gives the formats of release 1.1, whose model,
cases and benches are part of its change (section 20). Release 1.0's top
``counts.hex`` ends after the field tokens, and its lane ``counts.hex`` holds
tokens and words only. Release 1.3's top ``counts.hex`` has an eighth line,
the value of ``stat_cfg_error`` that the model gives at the end of the
segment (section 22.4). A case loads every dictionary entry and context word that its
traffic can read, and the model stops with an error on any read of an
unloaded entry.

19 RTL Freeze
=============

The RTL is frozen from the commit that adds this section on, with the lane
outline fixed at 57.456 x 178.2 um. Every later RTL change names, in its
commit message, the report, review finding or failing test that calls for it.
Release 1.0 is commit 320270a.

After release 1.0 the RTL and scripts in the repository stay as they are, so
that the released layouts rebuild from them. A change is made as an ECO on the
routed layout, and its RTL and test changes stand as a patch in ``eco/`` that
make applies to a copy of the sources.

.. table:: Change requests

   =====  =====================================================  ==========================================
   No     Change                                                 Reason
   =====  =====================================================  ==========================================
   1.1    the count word carries the chunk's field tokens with   the host retrains a lane's dictionaries
          a hit in bits 63:32 (section 8)                        when their hit rate falls, and had to
                                                                 decode a whole chunk to learn that rate
   1.3    a data beat that the engine discards because no        software learns that its stream reached
          configuration beat has been taken since the last       an unconfigured engine
          engine reset sets ``stat_cfg_error``, as an unknown
          opcode does (section 22)
   =====  =====================================================  ==========================================

20 Release 1.1
==============

Release 1.1 is the lane of release 1.0 with change request 1.1 made by a
functional ECO on its routed layout. The lane's ports, pins, outline and
abstract are unchanged, and so are the top's netlist, layout and
constraints. The ECO is ``make eco``. Its stages follow.

.. table:: ECO stages

   =========================  ====================================================================
   Stage                      What it does
   =========================  ====================================================================
   sources                    applies ``eco/release_1.1.patch`` to a copy of the RTL, model,
                              cases and benches in ``build/eco/source``
   base check                 rebuilds both levels of release 1.0 and holds each final DEF to
                              the digests in ``eco/release_1.0.sums`` (``scripts/def_digest``)
   synthesis                  synthesizes the release 1.1 RTL with the settings of 1.0
   differences                an equivalence run of the base netlist against the new one
                              lists every register whose next state differs
   patch                      ``scripts/eco_patch`` finds the fewest base nets that explain the
                              difference and writes the edit as router commands
   15_eco_place               on a copy of the routed base: fill out, patch, new flops to scan
                              flops on the nearest clock leaf, placement with every base cell
                              locked, new flops stitched into the chains
   16_eco_route               repair of new cells and the nets that touch them, with every base
                              cell and net kept, and routes of the nets whose pins changed
   17_eco_fill, 18_eco_final  fill, final files, views one corner a session, GDS
   top                        times the base top on the new lane views and writes its files;
                              a failing path would call for an ECO of the top
   =========================  ====================================================================

The change needs new state in three places. The coder carries the hit flag of
a field's first bin beside the bins (``c3_hit``), the packer's skid FIFO takes
it as a new top bit of each record (``entries[*][27]``), and the packer counts
hits as it counts fields (``p2_hit``, ``hits``, ``hits_out``). The new bits sit at
the high end of the existing records, so that no register of release 1.0 is
renamed. In 1.0 the count word's upper half is 0, so the output FIFO's 256
entry bits 63:32 take a new next state; the patch changes them through the 32
data nets ahead of the FIFO, not through their entry multiplexers.

.. table:: Size of the patch

   =============================  ======  ==========================================
   Item                           Count   Where
   =============================  ======  ==========================================
   differing registers            256     ``u_output.u_fifo.entries[*][32:63]``
   new registers                  75      ``hits``, ``hits_out``, skid bit, ``p2_hit``,
                                          ``c3_hit``
   patched base nets              32      ahead of the output FIFO, one a bit
   cells added by the patch       331     packer and ahead of the output FIFO
   cells added by repair          45      buffers on new nets and chain links
   cells removed                  37      gates that lost every load
   =============================  ======  ==========================================

The 75 new flops join the four chains of the lane at the nearest link of the
shortest chain, so that the chains hold 875, 874, 874 and 874 flops. The
sign-off configurations ``signoff/cmp_lane_eco.toml`` and
``signoff/surabaya_cmp_eco.toml`` name the patched sources, the synthesized
release 1.1 netlist and the ECO's files, and hold the layouts to the base with
a [frozen] table.

21 Release 1.2: 1.3 GHz Grade
=============================

Release 1.2 adds a 1.3 GHz grade of the block, with a core clock of 0.769 ns.
The grade is the function of release 1.1 (the RTL with
``eco/release_1.1.patch`` applied) laid out again inside the outlines of
release 1.0. Its RTL, model, cases and benches are those of release 1.1, and
its modules, clocks, modes and ports keep their names. Release 1.1 stays as it
is and is the 1.1 GHz grade. The grade is held to every target of the block,
with the core clock at 1.3 GHz.

21.1 Clocks
-----------

Only the period of ``core_clk`` changes. It is 0.769 ns in func at both
levels, and ``ref_clk`` and ``scan_clk`` stay at 100 MHz. The table gives the
clocks of each mode.

.. table:: Clocks of the 1.3 GHz grade

   =========  ============  ===========================  ========
   Mode       Clock         Source at the top            Period
   =========  ============  ===========================  ========
   func       ``core_clk``  pin ``u_pll/clk_out``        0.769 ns
   \          ``ref_clk``   port ``ref_clk``             10 ns
   bringup    ``ref_clk``   port ``ref_clk``             10 ns
   shift      ``scan_clk``  port ``scan_clk``            10 ns
   =========  ============  ===========================  ========

Uncertainty stays 27 ps for setup and 8 ps for hold on every clock, and the
corners are those of section 11. The AXI4-Stream ports keep their input delay
of 365 ps and output delay of 455 ps, which leave 404 ps and 314 ps of the
period inside the block.

21.2 PLL
--------

The PLL gives 1.3 GHz from the same 100 MHz reference by a strap setting that
the fuse block drives on ``pll_strap``. Its jitter is taken to lie within the
same uncertainty of 27 ps for setup and 8 ps for hold, and its power is the
3 mW of section 15 scaled by 1.3 / 1.1, which is 3.55 mW. These figures are an
assumption that the analog team must confirm. The grade's PLL views
(``views/cmp_pll_1300_ss.lib``, ``_tt.lib`` and ``_ff.lib``) carry 3.55 mW and
state the assumption. The PLL's abstract, place and ``VDD_PLL`` supply do not
change.

21.3 Threshold voltages
-----------------------

The thresholds were set by a trial synthesis of the release 1.1 RTL at
0.769 ns at SS (0.63 V, 100 C), judged by the synthesis estimate of the
layout. The lane was synthesized in four variants, as the table shows, with
release 1.1 at 0.909 ns for reference.

.. table:: Lane variants of the trial synthesis

   =======  ============  ============  ======  =====  =====  ========================================
   Variant  Logic         Flops         Cells   LVT    SLVT   Worst path in the estimate
   =======  ============  ============  ======  =====  =====  ========================================
   1.1      RVT LVT       RVT           12,803  9.5%   0%     met with 4 ps to spare at 0.909 ns
   A        RVT LVT       RVT           13,420  18.0%  0%     -20.9 ps, ``c3_term`` to the packer's
                                                              skid head register
   B        RVT LVT SLVT  RVT           12,911  15.6%  6.4%   met with 0 ps to spare, -39.8 ps with
                                                              ideal clocks
   C        RVT LVT SLVT  RVT LVT SLVT  12,878  15.6%  5.7%   met with 0 ps to spare, -42.7 ps with
                                                              ideal clocks
   =======  ============  ============  ======  =====  =====  ========================================

Variant C is taken. Without SLVT the lane misses, and C meets with fewer
cells and a smaller SLVT share than B. It puts 110 of its 3,497 flops in LVT
and 26 in SLVT. Its worst paths are the coder's recurrence from ``range[0]``
to ``c3_term`` in ``u_coder`` and the packer's path from ``fill`` to
``p2_word``.

The coder's recurrence is the reason flops may leave RVT. In release 1.1 the
path from ``u_coder.range`` to ``c3_term`` is 113 ps of RVT scan flop
clock-to-output and 683 ps of logic that is already LVT, with 28 ps of clock
skew against it. That is 796 ps from the launch clock, more than the 769 ps
period even before setup, uncertainty and skew. With SLVT logic at about 0.84
of LVT delay (about 574 ps) and an SLVT launch flop, the path needs about
650 ps from the launch clock. This leaves about 40 ps after setup, uncertainty
and the 28 ps of skew, and more once the launch and capture clocks are
balanced. Synthesis chooses the threshold of each flop, and the scan swap
keeps it, because ``SDFHx1`` to ``SDFHx3`` exist in LVT and SLVT.

The table gives the thresholds of variant C by unit, which are the plan that
the lane's layout starts from. The unit figures come from a run of the same
variant that keeps the module names.

.. table:: Thresholds of the lane by unit, trial variant C

   ===============================  ======  =====  =====  =====
   Unit                             Cells   RVT    LVT    SLVT
   ===============================  ======  =====  =====  =====
   ``u_tokens``                     1,436   94.8%  4.9%   0.3%
   ``u_lookup``                     1,327   81.4%  14.2%  4.4%
   ``u_binarizer``                  1,528   87.5%  11.4%  1.1%
   ``u_coder``                      2,341   67.7%  21.7%  10.6%
   ``u_packer``                     4,331   71.4%  20.8%  7.7%
   ``u_output``                     1,665   94.4%  4.3%   1.3%
   lane glue (ports, top module)    244     43.0%  36.9%  20.1%
   lane                             12,872  78.7%  15.6%  5.7%
   ===============================  ======  =====  =====  =====

The grade's threshold rules follow. Repair adds SLVT first in the coder's
loop and on the SRAM paths.

.. table:: Threshold rules of the grade

   ==============  ==============================================================
   Cells           Rule
   ==============  ==============================================================
   logic           LVT freely, SLVT where the paths need it
   SLVT share      at most 32% of cells at each level and over the whole block,
                   25% or fewer planned
   lane flops      RVT, or LVT or SLVT on critical paths
   top flops       RVT
   clock buffers   RVT, or LVT where clock insertion needs it
   ==============  ==============================================================

The top is synthesized with RVT and LVT, as before. With all three thresholds
the trial top had 16,730 cells with 29.3% SLVT (``u_steering`` at 75% SLVT),
because the synthesis estimate misreads the hierarchical top. The same
estimate reports the 909 ps base as missed by 787 ps, where release 1.1's top
closes with 54 ps to spare. With RVT and LVT the trial top has 17,553 cells,
36.6% LVT and no SLVT, against 17,578 cells for release 1.1 at 909 ps. SLVT
enters the top only where layout repair needs it.

21.4 Lane port budgets
----------------------

One set of lane port budgets holds in both orientations, for the reasons of
section 16. It is derived from the worst port paths of the routed release 1.1
lane in func at SS, with wires estimated from placement. The worst input runs
from ``rst_n`` through the port buffer (42 ps), an inverter (30 ps) and a hold
buffer (37 ps) to the D pin of a reset flop, whose clock arrives 38 ps before
the mean launch reference. The worst output runs from the clock pin of the
``tok_credit`` flop through its clock-to-output (102 ps), an inverter (66 ps)
and the output buffer (45 ps), and that clock arrives about 30 ps after the
mean. The table gives the time each needs inside the lane.

.. table:: Worst lane port paths of release 1.1

   ==================================  ================  ========================
   Term                                Input, ``rst_n``  Output, ``tok_credit``
   ==================================  ================  ========================
   cells on the path                   112 ps            213 ps
   library setup                       28 ps             none
   uncertainty                         27 ps             27 ps
   clock against the mean reference    38 ps             about 30 ps
   needed inside the lane              205 ps            about 270 ps
   ==================================  ================  ========================

The grade gives the spine 420 ps of the 769 ps period for its register,
transport and wires at each side, so the lane keeps 349 ps. Release 1.1 gave
the spine 500 ps of 909 ps and kept 409 ps in the lane. The delays count from
the mean clock at the lane's registers, as in section 16.

.. table:: Lane port budgets of the grade

   ==============================================  =====  ======  ===============  ============
   Ports                                           Min    Max     Inside the lane  Margin
   ==============================================  =====  ======  ===============  ============
   inputs, ``tok_*``, ``out_credit``, ``rst_n``    20 ps  420 ps  349 ps           144 ps
   outputs, ``out_*``, ``tok_credit``              0 ps   420 ps  349 ps           about 79 ps
   ==============================================  =====  ======  ===============  ============

21.5 Clock insertion and skew
-----------------------------

The block's targets stay 595 ps of insertion from the PLL's ``clk_out`` pin
to any register and 100 ps of skew between any two registers across both
levels. The lane keeps its budgets of 200 ps insertion and 40 ps skew, and the
top takes the rest. The table gives the budgets by level, with the flat
figures of release 1.1 (run 011) for reference.

.. table:: Clock budgets of the grade

   ============================================  =========  =======
   Level                                         Insertion  Skew
   ============================================  =========  =======
   lane, ``clk`` pin to its registers            200 ps     40 ps
   top, PLL pin to the lanes' ``clk`` pins       395 ps     60 ps
   block, PLL pin to any register                595 ps     100 ps
   release 1.1, measured flat at SS              466.4 ps   44.9 ps
   1.3 GHz grade, measured flat at SS            490.3 ps   46.1 ps
   ============================================  =========  =======

Release 1.1 lies 128.6 ps and 55.1 ps inside the targets at SS, and its skew
at FF is 34.7 ps. The trees do not depend on the period, so the grade's are
built to the same figures, 40 ps of skew in the lane and 30 ps at the top.
The grade's lane tree reaches its registers by 205.5 ps at SS (mean
182.8 ps, 27.3 ps of skew), 5.5 ps over the lane's budget. With release
1.1's grid the same lane reached 178.4 ps, and every build with the wider M5
straps gave 205 to 211 ps, so the straps, which take M5 tracks from the
tree, are the likely cause. The block stays 104.7 ps inside its target
(runs 012 and 013).

21.6 Power and IR drop
----------------------

The SRAMs, the PLL and the logic draw a fixed energy per cycle, so their power
grows by 1.3 / 1.1. SLVT adds leakage. An SLVT ``INVx2`` leaks about 40 times
an RVT one at SS and 100 C, which comes to about 0.3 mW a lane at the planned
share. The SRAM and PLL figures are the grade's locked limits. The table gives
the power of a lane and of the PLL.

.. table:: Power at 1.3 GHz (estimate, SRAM power from typical-only views)

   ============================  ================  ============================
   Part                          Release 1.1       1.3 GHz grade
   ============================  ================  ============================
   dictionary SRAMs, 4 a lane    4 x 3 mW          4 x 3.55 mW = 14.2 mW
   context SRAMs, 2 a lane       2 x 4 mW          2 x 4.73 mW = 9.46 mW
   lane logic                    33.0 mW           33.0 x 1.3 / 1.1 = 39.0 mW
   SLVT leakage, a lane          none              about 0.3 mW
   lane                          53.0 mW           about 63 mW
   PLL                           3 mW              3.55 mW
   ============================  ================  ============================

Release 1.1's lane figure is its sign-off power in run 011. At about 63 mW on
0.01024 mm2 a lane draws about 6.2 W/mm2. The static drops scale with the
power, the lane's by 63 / 53, the top's core rails by 1.3 / 1.1 and
``VDD_PLL`` by 3.55 / 3. The table gives the expected drop of each rail
against the shares of section 15.

.. table:: Static IR drop at 1.3 GHz (estimate, SRAM power from typical-only views)

   ===========================  =====  ======================  =============
   Rail                         Share  Release 1.1 (run 011)   1.3 GHz grade
   ===========================  =====  ======================  =============
   lane, ``VDD`` and ``VSS``    0.3%   0.245%                  about 0.29%
   top, ``VDD``                 1.7%   0.65%                   about 0.77%
   top, ``VSS``                 1.7%   1.30%                   about 1.54%
   top, ``VDD_PLL``             1.7%   1.21%                   about 1.43%
   ===========================  =====  ======================  =============

About 0.29% leaves the lane too little of its 0.3% share, so the lane grid is
sized again before layout from that figure. The grid is strengthened within
M5 and M6, and the M6 straps, which are the lane's ``VDD`` and ``VSS`` pins,
may move or widen. The grid is sized so that the lane's drop stays below 0.25%
at 1.3 GHz. The top's M8 and M9 straps are laid out again over the new lanes,
on the same bumps.

The lane's drop is worst at the two context SRAMs, which draw through the M5
straps onto their M4 pins. The grade's lane takes M5 straps of 0.216 um in
place of 0.120 um, with the same 1.8 um pitch, and its M4 to M5 vias keep to
one row of plain cuts. The kit's wide power via would give 0.178%, but its
M4 pads are 96 nm tall, which the deck's M4 width rule forbids. No grid via
lies within 60 nm of an SRAM's signal pins, because the wider straps reach
past the end of the context SRAMs' supply pins, where a via would stand
29 nm from a signal pin. The M6 straps
stay as in release 1.1, because wider ones gave nothing more, so the lane's
supply pins do not change. The table gives the measured drops of the grade's
lane at 1.3 GHz (sign-off power and IR checks, runs 012 and 013).

.. table:: Lane grid of the 1.3 GHz grade

   ===============================================  ==========  ==========
   Grid                                             Lane power  Drop
   ===============================================  ==========  ==========
   release 1.1, M5 0.120 um                         62.6 mW     0.289%
   M5 0.216 um, wide power vias (breaks M4.W.3)     62.7 mW     0.178%
   M5 0.216 um, M6 0.416 um, wide power vias        62.8 mW     0.190%
   M5 0.216 um, one row of plain vias (taken)       62.8 mW     0.236%
   ===============================================  ==========  ==========


21.7 Layout
-----------

The grade drops into the chip floorplan of release 1.1. The table lists what
it keeps and what is laid out again inside the outlines.

.. table:: Layout of the grade

   ==============================  ===============================================  =================
   Item                            Value                                            Grade
   ==============================  ===============================================  =================
   lane outline                    57.456 x 178.2 um                                kept
   top outline                     175.392 x 368.28 um                              kept
   lane signal pins, pin order     those of release 1.1                             kept
   macro places and orientations   those of section 14                              kept
   PLL place and halo              middle of the spine, 5 um halo                   kept
   PLL keep-out                    nothing below M7 over its footprint              kept
   PLL supply                      ``VDD_PLL``, its own bump and M9 strap           kept
   routing layers                  lane M2 to M6, top up to M7, supply M8 and M9    kept
   bumps                           bump map of section 15                           kept
   placement                       both levels                                      laid out again
   clock trees                     both levels                                      laid out again
   grid straps                     lane M5 and M6, top M8 and M9                    laid out again
   lane supply pins                the lane's M6 straps                             may move or widen
   ==============================  ===============================================  =================

21.8 Names
----------

The grade builds beside release 1.1 in folders of its own, so the release 1.0
base, its DEF digests and the 1.1 ECO do not change.
``make grade-1300-TARGET`` runs TARGET of the grade's flow. The table gives
the grade's names.

.. table:: Names of the grade

   =========================  ==================================================
   Item                       Name
   =========================  ==================================================
   lane sign-off              ``signoff/cmp_lane_1300.toml``, including
                              ``signoff/cmp_lane_1300.limits.toml``
   top sign-off               ``signoff/surabaya_cmp_1300.toml``, including
                              ``signoff/surabaya_cmp_1300.limits.toml``
   lane build folder          ``build/cmp_lane_1300``
   top build folder           ``build/surabaya_cmp_1300``
   period and lane budgets    ``constraints/grade_1300.sdc``
   PLL views                  ``views/cmp_pll_1300_ss.lib``, ``_tt.lib``,
                              ``_ff.lib``
   flow target                ``make grade-1300-TARGET``
   =========================  ==================================================

22 Release 1.3: Spare Cells and Change Request 1.3
==================================================

Release 1.3 is the 1.3 GHz grade of release 1.2 with groups of spare cells in
both levels and change request 1.3 made at the top in metal only. Step A
places and ties the groups in the routed lane and top of release 1.2. Step B
binds the logic of the change to spares of step A's top and changes its lower
masks only. Step A builds in ``build/cmp_lane_1300_spare`` and
``build/surabaya_cmp_1300_spare`` and step B in
``build/surabaya_cmp_1300_metal``, so release 1.2 stays as it is.

22.1 Spare groups
-----------------

A group holds 12 cells in 4.86 um of row. The table gives its cells.

.. table:: Cells of a spare group

   ====================  ====================  =====
   Function              Cell                  Count
   ====================  ====================  =====
   ``inv0``, ``inv1``    INVx2_ASAP7_75t_L     2
   ``buf``               BUFx2_ASAP7_75t_L     1
   ``nand2``             NAND2x1_ASAP7_75t_L   1
   ``nor2``              NOR2x1_ASAP7_75t_L    1
   ``aoi21``             AOI21x1_ASAP7_75t_L   1
   ``oai21``             OAI21x1_ASAP7_75t_L   1
   ``ao22``              AO22x1_ASAP7_75t_L    1
   ``xor2``              XOR2xp5_ASAP7_75t_L   1
   ``flop``              SDFHx1_ASAP7_75t_R    1
   ``tiehi``             TIEHIx1_ASAP7_75t_R   1
   ``tielo``             TIELOx1_ASAP7_75t_R   1
   ====================  ====================  =====

The flop is a scan flop. The cells are RVT and LVT only, so the SLVT shares of
release 1.2 (section 21.3) do not change. A spare is named
``spare_gNN_FUNCTION`` after its group and function (``spare_g07_nand2``), and
the flops match ``spare_g*_flop``.

Every input of a group's logic cells, and the D, SI, SE and CLK pins of its
flop, is tied to the group's TIELO on the net ``spare_gNN_low``. Each output
is then static, and the flop's clock and scan enable are held low. The outputs
and the TIEHI output are left open.

22.2 Grid and counts
--------------------

Every standard cell with a logic function must lie within 20 um of the centre
of a whole group, measured Manhattan from the cell's centre. Fill, decap and
tap cells are not counted. A group's centre is the centre of the bounding box
of its cells. No group may stand in the PLL's halo of 5 um, within 1.0 um of
an SRAM or a lane, or in a transport channel. The channel between the lane
pairs holds no rows, and groups sit only on rows.

The groups are planned on a grid laid over the rows that hold logic. In the
lane this runs from the dictionaries' east edge to the lane's east edge, and
at the top it covers the spine's rows. Every odd row of points is shifted by
half a column, so the points form diamonds, which suit a Manhattan radius.
On a straight grid with columns c apart and rows p apart, a cell lies at most
c/2 + p/2 from a point. With the shifted rows, a point of the next row stands
midway between any two columns, and the worst case between columns falls to
c/4 + p/2. The end points of the odd rows stand 2.0 um inside the region.
The table gives both grids.

.. table:: Spare grids

   ================================  ==========================  ================================
   Item                              Lane                        Top
   ================================  ==========================  ================================
   region, x                         16.72 to 57.456 um          58.482 to 116.91 um
   region, y                         0 to 178.2 um               0 to 368.28 um
   rows of points, pitch p           12 at 14.85 um              20 at 18.414 um
   points of an even row             1, at the middle            2, at the quarter points
   points of an odd row              2, at the edges             3, at the edges and the middle
   column pitch c                    36.736 um                   29.214 um
   reach inside the grid             9.18 + 7.43 = 16.6 um       7.30 + 9.21 = 16.5 um
   grid points                       18                          50
   ================================  ==========================  ================================

The plan is held to 19.5 um, which keeps 0.5 um of the rule and leaves about
3 um for groups that cannot stand on their points. A grid point inside a macro
or a halo moves its group to the nearest free sites. A cell that is then more
than 19.5 um from every group gets a group of its own beside it. The lane
needs one, east of the context SRAMs. The top needs four at the south and
north ends of the spine, beyond the first and last rows of points, where the
reach grows to c/2 + p/2. The table gives the plan of run 015
(``scripts/spare_plan``).

.. table:: Spare plan, run 015

   ========================================  ==========  ==========
   Item                                      Lane        Top
   ========================================  ==========  ==========
   groups on the grid                        18          50
   groups added beside cells out of reach    1           4
   groups                                    19          54
   spare cells                               228         648
   logic cells of the level                  15,421      23,797
   spare cells in logic cells                1.48%       2.72%
   largest planned distance                  19.01 um    17.95 um
   fill and decap cells removed              222         511
   ========================================  ==========  ==========

The estimate before layout was about 18 groups (1.4%) in the lane and 50
(2.5%) at the top. The lane matches it, and the top needs four more at the
ends of the spine. The spare check (``scripts/check_spares``) measures the
rule on step A's final DEFs (run 015). The farthest logic cell lies 19.01 um
from a group in the lane and 17.96 um at the top, and the largest group
spans 5.29 x 1.62 um.

22.3 Step A
-----------

Step A is a scripted stage on the routed databases of release 1.2
(``build/cmp_lane_1300`` and ``build/surabaya_cmp_1300``). It writes the plan,
removes only the fill and decap cells under the groups, places the groups,
ties them and routes the tie nets. The router may move neighbouring wires to
make room, which step A allows. Fill then goes back into the free sites and
the GDS is streamed. No signed-off cell moves, changes size or is removed, and
no clock cell or sink changes. The top is built on the spare lane's views. The
table gives the stages.

.. table:: Step A stages

   =========================  ====================================================================
   Stage                      What it does
   =========================  ====================================================================
   plan                       ``scripts/spare_plan`` reads release 1.2's final DEF and writes the
                              groups' places, the fill and decap cells under them and the spare
                              list
   15_spare_place             on a copy of the routed base: fill and decap out under the groups,
                              groups placed, every input tied to the group's TIELO
   16_spare_route             routes of the tie nets, with neighbouring wires moved where the
                              router needs room
   17_spare_fill              fill in the free sites
   18_spare_final             final DEF and netlist
   GDS                        GDS of the level, the top's with the spare lane's GDS
   views                      the lane's abstract and timing views, one corner a session
   =========================  ====================================================================

The sign-off configurations ``signoff/cmp_lane_1300_spare.toml`` and
``signoff/surabaya_cmp_1300_spare.toml`` hold each level to release 1.2's
final DEF with a [frozen] table. It keeps placement, clock tree, ports, pins,
pin order and outline. The spare flops (``spare_g*_flop``) are its only
exceptions, because the comparison counts every added cell with a clock pin as
a clock-tree sink and their clocks are tied low. Fill and decap cells are not
compared by placement and need no entry. The spare list of each level, with
each spare's instance, cell, group and place, is a hand-off view in CSV.

22.4 Change request 1.3
-----------------------

The behaviour at the ports, with the edge on which ``stat_cfg_error`` rises,
is stated in section 5.3 of the surabaya-cmp Interface. In the RTL the
parser's error flop is also set when a data beat leaves the port register
while ``discard`` is 1 (``beat_take && !beat_user && discard``). The term uses
flop outputs only, which keeps it off the ingress input paths from
``s_axis_tvalid``, and it rises on the same edge as the unknown opcode's term.

A term on the port register's entry would flag the wrong beat. After a reset a
``SET_MAP`` as the first configuration beat does not hold the next beat, so a
data beat can enter the port register on the edge that takes the map beat,
while ``discard`` is still 1, and is then cut into fields. Such a term would
flag that beat, and it would also rise one edge earlier.

The change adds no flop and changes no port. Its RTL, model, cases and benches
stand in ``eco/release_1.3.patch``, which is applied on top of release 1.1's
patch to a copy of the sources in ``build/eco_1.3/source``. The 1.1 GHz grade
of release 1.1 does not carry it.

22.5 Metal-only change
----------------------

Step B makes the change at the top only, on step A's routed top. The masks M1
to M4 and the vias V1 to V3 may change. V4, M5 to M9 and the vias above them
are held. The table gives the stages.

.. table:: Step B stages

   =========================  ====================================================================
   Stage                      What it does
   =========================  ====================================================================
   synthesis                  ordinary synthesis of the release 1.3 RTL, the reference that
                              sign-off compares the layout with
   patch synthesis            synthesis of the same RTL onto the spare groups' types only
   patch                      ``scripts/eco_patch``, as in release 1.1, finds the fewest base nets
                              that carry the change against release 1.2's synthesized netlist and
                              step A's routed netlist
   19_metal_patch             on a copy of step A's top: each new gate bound to a spare, the spare
                              list written again, the touched nets listed
   20_metal_route             routes of the touched nets, spliced into the patched DEF by
                              ``scripts/splice_routes``
   20_metal_final             final DEF and netlist
   GDS                        GDS of the top with the spare lane's GDS
   =========================  ====================================================================

The patch synthesis may use INV, BUF, NAND2, NOR2, AOI21, OAI21, AO22 and XOR2
only, and every other logic function is barred. A synthesis with the full
library maps such logic to OA21, OA211 or AND3, which no group holds. The
patch script compares the two netlists by simulation. With ``--care``, which
only this stage gives, a copied gate's input that matters only on some
vectors may take a base net that agrees on those vectors, so that the copy
stops at the base's own decode of the unknown opcode. The sign-off command's equivalence check then proves the
layout equal to the release 1.3 RTL. Each new
gate is bound to the nearest free spare of its type, measured from the middle
of the cells that it connects to. The gate's pins move to the spare, whose
inputs leave the tie net. Cells that lose their loads stay in place. The stage
fails and names the type when no group holds the type or no spare of it is
left.

Every net whose pins changed loses its wires and is routed again on M2 to M4,
with every other net held as fixed special wiring. A touched net with wiring
on M5 or above would lose it, which changes a held mask. If that happens, the
run record states which masks changed and why.

The top's spare list is written again without the used spares. A check on step
B's DEF finds every listed spare with its inputs tied and no load. The
distance rule is judged on step A's DEFs. The sign-off configuration
``signoff/surabaya_cmp_1300_metal.toml`` holds the top to step A's top DEF
with a [frozen] table. It keeps the base layers, clock tree, ports, pins, pin
order and outline, and the held masks.

22.6 What stays
---------------

The outlines, signal pins and pin order, the macro places, the PLL's place,
halo, keep-out and supply, the layers and the bumps stay as in release 1.2.
Every target of the 1.3 GHz grade holds, with its locked limits (section 21).

23 Release 1.4: Clock Gating
============================

Release 1.4 is a base-layer revision of release 1.3 that saves power by
gating clocks. Its function is that of release 1.3, and it keeps every target
of the 1.3 GHz grade with the grade's locked limits (section 21). Two limits
are added, a sign-off power of at most 45.0 mW for a lane and 195.0 mW for the
top on release 1.3's power workloads. The gates are RTL and stand in
``eco/release_1.4.patch``, which is applied on top of the patches of
releases 1.1 and 1.3 (section 19). Both levels are then laid out again inside
release 1.3's outlines, with the lane's signal pins and pin order kept.
Release 1.4 builds in separate folders, so releases 1.0 to 1.3 do not
change.

23.1 Power of release 1.3
-------------------------

The sign-off's power check simulates the final netlist on a workload, charges
every instance with its internal, switching and leakage power at TT, and adds
the locked ``power.macro_mw`` for every copy of an SRAM or of the PLL. The
lane's workload is the lane testbench's test ``hits`` at 769 ps
(``test=hits +period_ns=0.769``, 826 cycles in 636 ns), and the top's is the
top testbench's ``workload`` on the 1.3 GHz strap
(``test=workload +strap=000D``). At the top each lane counts with the power
of the lane's sign-off run.

The tables of this section are written by ``scripts/power_table`` from the
sign-off runs of release 1.3 (``cmp_lane_1300_spare`` and
``surabaya_cmp_1300_metal``), whose power figures are those of runs 015 and
016. The script puts each instance in one class, as the following table
gives.

.. table:: Power classes of ``scripts/power_table``

   ===================  ==========================================================================
   Class                Instances and power
   ===================  ==========================================================================
   own sign-off         each copy of a hardened block, at the ``power_mw`` of the block's run
   fixed                the locked ``power.macro_mw`` of every SRAM and PLL copy
   SRAM clock pins      internal power of the SRAMs, which the views charge on the clock pins
   SRAM leakage         leakage of the SRAMs
   view                 power of another macro's view (the PLL)
   flops                registers in the timer's list, macros left out
   clock tree           every cell on whose output the timer finds a clock, which takes in the
                        tree's buffers, the SRAM clock buffers, the ICGs and the clock switch
   other logic          every other cell, and the switching power of the nets the SRAMs drive
   ===================  ==========================================================================

The clock-tree and flop classes use the lists of clocked cells that the power
check itself writes, so the clock tree equals the report's clock figure. The
classes add up to the sign-off ``power_mw`` at both levels, with a difference
below 0.001 mW. The lane's other logic is 0.011 mW above the report's
combinational figure, because it holds the switching power of the SRAM
outputs. The lane's power by class is given in the table.

.. table:: Power by class, cmp_lane_1300_spare (mW)

   ==================================================  =====
   Class                                               mW
   ==================================================  =====
   ``fakeram_256x64``, fixed (``power.macro_mw``)      14.20
   ``fakeregfile_128x64``, fixed (``power.macro_mw``)  9.46
   SRAM clock pins                                     27.95
   SRAM leakage                                        0.77
   flops                                               5.85
   clock tree                                          2.64
   other logic                                         1.92
   total                                               62.79
   sign-off ``power_mw``                               62.79
   difference                                          0.000
   ==================================================  =====

The SRAM views charge 1.345 pJ on every edge of a clock pin whatever the
enables, which is 2.69 pJ a cycle or 3.49 mW a pin at the workload's clock.
Four dictionary ``clk`` pins and the ``rclk`` and ``wclk`` pins of the two
context SRAMs give 27.95 mW, with 0.003 mW from the data pins. With their
leakage this is 28.72 mW, 46% of the lane, drawn in every cycle whether an
SRAM is enabled or not. The SRAMs are enabled far less often, as the table
of the enables in the lane's workload shows (the share of the workload's
time with the enable high, from the run's activity).

.. table:: SRAM enables in the lane's power workload, release 1.3

   ====================  =========  ===========  ======================
   SRAM                  Pin        Enable       Enabled
   ====================  =========  ===========  ======================
   dictionary 0          ``clk``    ``ce_in``    36.8%, writes 31.0%
   dictionaries 1 to 3   ``clk``    ``ce_in``    0
   context SRAM 0        ``rclk``   ``ren_in``   52.3%
   context SRAM 0        ``wclk``   ``wen_in``   56.6%
   context SRAM 1        ``rclk``   ``ren_in``   0
   context SRAM 1        ``wclk``   ``wen_in``   0
   ====================  =========  ===========  ======================

The table gives the power of each SRAM.

.. table:: SRAMs by instance, cmp_lane_1300_spare (mW)

   ===================================  ======================  ==========  =======  =======  =====  ======
   Instance                             Cell                    Clock pins  Leakage  Outputs  Fixed  Total
   ===================================  ======================  ==========  =======  =======  =====  ======
   ``u_coder.g_ctx[0].u_ctx.u_ram``     ``fakeregfile_128x64``  6.986       0.129    0.008    4.730  11.853
   ``u_coder.g_ctx[1].u_ctx.u_ram``     ``fakeregfile_128x64``  6.986       0.129    0.000    4.730  11.845
   ``u_lookup.g_dict[0].u_dict.u_ram``  ``fakeram_256x64``      3.495       0.129    0.003    3.550  7.176
   ``u_lookup.g_dict[1].u_dict.u_ram``  ``fakeram_256x64``      3.493       0.129    0.000    3.550  7.172
   ``u_lookup.g_dict[2].u_dict.u_ram``  ``fakeram_256x64``      3.493       0.129    0.000    3.550  7.172
   ``u_lookup.g_dict[3].u_dict.u_ram``  ``fakeram_256x64``      3.493       0.129    0.000    3.550  7.172
   ===================================  ======================  ==========  =======  =======  =====  ======

The lane's flops draw 5.85 mW, and the table gives them by unit, largest
first. The single flop of the lane's top module is its stage-2 reset
register.

.. table:: Flops by unit, cmp_lane_1300_spare

   ===============  =====  ====
   Unit             Flops  mW
   ===============  =====  ====
   ``u_packer``     927    1.45
   ``u_tokens``     736    1.22
   ``u_coder``      551    1.08
   ``u_output``     601    0.91
   ``u_binarizer``  412    0.64
   ``u_lookup``     269    0.54
   top level        1      0.00
   spare groups     19     0.00
   all units        3,516  5.85
   ===============  =====  ====

The top's power by class is given in the table. The four lanes take 251.15 mW
of the 264.98 mW, and the top's own cells 13.83 mW. The PLL counts twice, as
its view's leakage of 3.55 mW and as the locked 3.55 mW, so the top's figure
is 3.55 mW above the PLL's assumed draw (section 21.2).

.. table:: Power by class, surabaya_cmp_1300_metal (mW)

   =======================================  ======
   Class                                    mW
   =======================================  ======
   ``cmp_lane``, own sign-off               251.15
   ``cmp_pll``, fixed (``power.macro_mw``)  3.55
   ``cmp_pll``, view                        3.55
   flops                                    3.81
   clock tree                               1.85
   other logic                              1.07
   total                                    264.98
   sign-off ``power_mw``                    264.98
   difference                               0.000
   =======================================  ======

The top's flops are given by unit in the table. The merger's receive buffers
(``u_merger.buffer``, 2,080 flops) hold most of them.

.. table:: Flops by unit, surabaya_cmp_1300_metal

   =====================  =====  ====
   Unit                   Flops  mW
   =====================  =====  ====
   ``u_merger``           2,146  2.07
   ``u_ingress``          392    0.48
   ``u_steering``         404    0.42
   ``u_egress``           301    0.31
   ``u_parser``           220    0.22
   ``u_token_transport``  164    0.17
   ``u_word_transport``   134    0.13
   ``u_reset_control``    8      0.01
   ``u_clock_control``    18     0.00
   spare groups           54     0.00
   all units              3,841  3.81
   =====================  =====  ====

23.2 Clock gates
----------------

Every gate is a ``cmp_clock_gate``, the wrapper of the kit's latch-based
integrated clock gate (``ICGxN_ASAP7_75t_R``, pins ``CLK``, ``ENA``, ``SE``
and ``GCLK``). Release 1.4 gives the wrapper a parameter ``DRIVE`` of 1 to 5
that selects ``ICGx1`` to ``ICGx5``, and its ports do not change. The clock
switch's two gates keep ``DRIVE`` 1. Each new gate's ``SE`` is the level's
``scan_en``, and its ``ENA`` is a flop output or a shallow function of flop
outputs, for the timing of section 23.5.

Each SRAM clock pin gets a separate gate, whose enable is the SRAM's
enable for that pin. The SRAM's ``ce_in``, ``ren_in`` and ``wen_in`` keep
their present signals. By the enable rule of section 4.1 an enable is
asserted only in a cycle with an access that the SRAM serves, so a gated SRAM
receives a clock edge in those cycles only, and the view charges its
2.69 pJ only there. The table gives the SRAM gates of a lane.

.. table:: SRAM gates of a lane

   ======================  ======  ========  ====================  ========================================  =====  ===========
   SRAM                    Copies  Pin       Gate                  Gate enable                               Drive  Pin driver
   ======================  ======  ========  ====================  ========================================  =====  ===========
   ``fakeram_256x64``      4       ``clk``   ``u_clock_gate`` in   chip enable (read or write), the signal   2      ``BUFx16f``
                                             ``cmp_dict_ram``      on ``ce_in``
   ``fakeregfile_128x64``  2       ``rclk``  ``u_read_gate`` in    read, the signal on ``ren_in``            2      ``BUFx16f``
                                             ``cmp_ctx_ram``
   ``fakeregfile_128x64``  2       ``wclk``  ``u_write_gate`` in   write, the signal on ``wen_in``           2      ``BUFx16f``
                                             ``cmp_ctx_ram``
   ======================  ======  ========  ====================  ========================================  =====  ===========

A lane holds 8 SRAM gates, and ``rclk`` and ``wclk`` keep separate gates.
``scan_en`` reaches them through a new input of ``cmp_dict_ram``,
``cmp_ctx_ram`` and the units above them, and the lane's file list gains
``cmp_clock_gate``.

23.3 Register bank gates
------------------------

A register bank that holds its value in most cycles gets a gate when one gate
drives at least 8 of its flops. The kinds are the configuration registers, the
queue and FIFO entries, and the packer and merger buffers. They are chosen
largest first from the power by unit of section 23.1, which puts the packer,
the token queue, the coder and the output queue first in the lane and the
merger's receive buffers first at the top. A gated register keeps its own
enable and reset logic, and the gate's enable covers the register's load
condition, so the gate removes only edges on which the register would hold.
``DRIVE`` follows the size of the bank, and the tree builder buffers large
gated nets. The table of bank gates gives each gate's level, bank, flop count,
enable and drive.

The table gives the bank gates of ``eco/release_1.4.patch``, 22 in a lane
and 10 at the top, with the share of the 826 edges of the lane workload that
each let through in a probe run of the RTL. Run 019 signed off a first layout
with the SRAM gates alone; run 021 lays out and signs off the patch with the
bank gates.

.. table:: Register bank gates

   =====  ==========================================  =====  ========================================  ===================================  =====
   Level  Gate                                        Drive  Enable                                    Drives                               Duty
   =====  ==========================================  =====  ========================================  ===================================  =====
   lane   ``u_tokens.u_fifo.g_group[0..3]``           5      push and write pointer bits 2:1           2 entries, 160 flops each            10%
   lane   ``u_binarizer.u_queue.g_group[0..3]``       5      entry push and write pointer              1 entry, 78 flops each               2.5%
   lane   ``u_packer.u_skid.g_group[0..3]``           5      ``c3_valid`` and write pointer bits 2:1   2 entries, 56 flops each             14%
   lane   ``u_packer.u_accumulator_gate``             5      skid not empty, or reset                  ``acc``, ``fill``, ``started`` (71)  57%
   lane   ``u_packer.u_p2_gate``                      5      skid not empty                            ``p2_*`` data (139)                  57%
   lane   ``u_packer.u_hold_gate``                    5      ``p2_valid``, or reset                    hold, run, fields, hits (161)        57%
   lane   ``u_packer.u_emitter_gate``                 5      ``p2_valid`` with carry, complete or      emitter outputs (257)                1.3%
                                                             close
   lane   ``u_output.u_fifo.g_group[0..3]``           5      ``emit`` and write pointer bits 2:1       2 entries, 130 flops each            0.3%
   lane   ``u_output.u_data_gate``                    5      ``send``                                  ``out_data`` (64)                    1.3%
   lane   ``u_lookup.u_seed_gate``                    4      seed write, or reset                      ``seeds`` (32)                       rare
   top    ``u_merger.g_lane[0..3].g_half[0..1]``      5      lane's word valid and pointer bit 2       4 entries, 260 flops each            not run
   top    ``u_parser.u_table_gate``                   5      configuration beat, or reset              descriptors, field enables (195)     not run
   top    ``u_steering.u_map_gate``                   5      ``map_write``, or reset                   column map (64)                      not run
   =====  ==========================================  =====  ========================================  ===================================  =====

23.4 Reset rule
---------------

The engine reset is synchronous (section 12), and the scan flops have no
reset pin. A bank behind a closed gate therefore keeps its old value through
an engine reset. Every gated bank with a reset value takes the OR of its load
condition and its reset as the gate's enable, with the reset taken from the
same pipeline flop as the bank's reset, so the gate is open on each edge on
which the reset acts. A bank that cannot meet the rule stays ungated. The
rule applies to the following banks, among others.

.. table:: Banks with a reset value

   ==================  ==============  =================================  ===========================  ==========================  =================================
   Bank                Unit            Registers                          Reset value                  Load condition              Reset from
   ==================  ==============  =================================  ===========================  ==========================  =================================
   field enables       ``u_parser``    ``field_enable``, 16 flops         all 0                        ``SET_FIELD`` taken         spine stage 2, ``spine_reset_n``
   column map          ``u_steering``  ``column_lane``, ``column_slot``,  column c to lane c / 4,      ``SET_MAP`` taken           spine stage 2, ``spine_reset_n``
                                       64 flops                           slot c % 4                   (``map_write``)
   lane seeds          ``u_lookup``    ``seeds``, 32 flops                0                            seed token in the hash      lane stage 2, ``reset``
                                                                                                       stage
   packer accumulator  ``u_packer``    ``acc``, ``fill``, ``started``,    0                            ``advance``                 lane stage 2, ``reset``
                                       71 flops
   ==================  ==============  =================================  ===========================  ==========================  =================================

A bank without a reset value, such as a FIFO's entries or the parser's field
offsets and widths, takes its load condition alone.

23.5 Drive and enable timing
----------------------------

The wrapper of release 1.3 holds ``ICGx1`` only, and an SRAM clock pin loads
it with 25 fF. The kit's SS table gives ``ICGx1`` 141 to 184 ps of delay into
that load and a transition of 249 ps falling and 357 ps rising, against the
sign-off's limit of 60 ps on a clock pin's transition. Each SRAM gate is
therefore an ``ICGx2`` that drives a ``BUFx16f_ASAP7_75t_R``, the size that
drives the SRAM clock pins in release 1.3, and the layout places the buffer
beside the SRAM's clock pin. The table gives the SRAM clock path at SS from
the kit's tables, with 20 to 40 ps at each input.

.. table:: SRAM clock path at SS

   ===================  ===========================  ==============  ==============
   Cell                 Load                         Delay           Transition
   ===================  ===========================  ==============  ==============
   ``ICGx1``            SRAM pin, 25 fF              141 to 184 ps   249 to 357 ps
   ``ICGx2``            buffer input and wire, 3 fF  31 to 37 ps     20 to 27 ps
   ``BUFx16f``          SRAM pin and wire, 27 fF     40 to 49 ps     29 to 35 ps
   ===================  ===========================  ==============  ==============

A gate's clock arrives ahead of the clock of the flops that launch its
enable, by the delay of the gate and of the cells between it and its sinks.
That is at most about 86 ps for an SRAM gate and its buffer, and 100 ps is
taken as the largest lead of any gate, skew included. The gate's latch must
capture ``ENA`` before ``CLK`` rises, and the table gives the time left for
the enable.

.. table:: Enable budget at SS

   ==============================================================  ==========
   Term                                                            Time
   ==============================================================  ==========
   period                                                          769 ps
   setup uncertainty                                               -27 ps
   lead of the gate's clock over the launching flop's              -100 ps
   ``ENA`` setup of ``ICGx2``, 20 to 40 ps slews                   about -65 ps
   clock to output of an RVT scan flop (section 21.3)              -113 ps
   enable logic and wires                                          about 464 ps
   ==============================================================  ==========

A flop output or a few gates behind flops fit this with room to spare. An
enable must not depend on an input port through logic alone, because a lane
input may arrive 420 ps after the lane's clock (section 21.4). The sign-off's
setup check times each ``ENA`` pin against the clock of its gate, so the
budget is a design rule and needs no separate check.

23.6 Clock tree and insertion
-----------------------------

In release 1.3 the SRAM clock pins leave their nets while the tree is built,
and each SRAM then gets a ``BUFx16f``, fed from the net that feeds
the leaf buffer whose register stands nearest to its clock pin. In release
1.4 the clock-tree stage takes the SRAM gates' ``CLK`` pins off the tree
instead, and the SRAM pins stay on their gates. After the tree is built each
SRAM gate is hung on the feed of the nearest leaf buffer that is free-running,
not on a leaf behind a gate, and a ``BUFx16f`` drives the SRAM pin from the
gate's output. The ``rclk`` and ``wclk`` gates of a context SRAM each get a
buffer.

In the lane, the tree builder balances a gate left on the tree by making the
whole tree later: with the 22 bank gates as its sinks it delayed the
free-running registers by about 48 ps at SS (run 023). A bank gate of up to
257 flops with a tree of its own below it is two stages longer than the
free registers' path, so no net of their tree lies high enough for it. The
clock-tree stage therefore splits each bank gate into copies, each with the
gate's enable and test enable and at most 32 of its flops, grouped by place
and standing at their group's centre; the RTL keeps one gate a bank, and
the lane's netlist holds 86 bank gates and copies. The tree builder builds
the free registers' tree with the bank gates off the clock net, and the stage
then gives the gates a tree of their own beside it, as deep as the
registers': two ``BUFx12f`` on the clock port beside the registers' root
buffer, group buffers, and the gates in the place of leaf buffers. No free
register waits for a gate, and the gated flops arrive about 30 ps after the
free ones at SS, because a gate is slower than a leaf buffer.

At the top the tree is built from listed roots, and a net behind a gate gets
a tree only as a root of its own, which the builder does not balance against
the core tree. A top bank gate's flops arrive 94 to 174 ps after its clock
pin, more than the core tree takes below its first net, so a gate on the
core tree would delay the free-running registers. Each top gate therefore
gets a feed of its own, as a lane does: a buffer beside the root of the core
tree and one halfway to the gate, taken from a trunk of ``BUFx8`` beside the
root at the depth after which its flops arrive nearest to the core
registers' mean. The trunk hangs on the root, so the gates' wires load
neither the hold-back stage nor the core tree. Before the trees are built
each top bank gate moves to the centre of the flops it drives, so that it
stands beside them.

A gate's clock is taken from high enough in the tree that no free-running
sink is delayed to match the gated ones. An SRAM pin still sees the gate's
delay, 31 to 37 ps at SS, on top of the path of release 1.3. The 595 ps of
insertion is therefore split between the levels again with the gates' delay
counted. The lane's tree of release 1.3 reaches its registers by 205.5 ps at
SS, and one gate level brings the lane to about 245 ps, so the lane's budget
becomes 255 ps. The top's share of release 1.3's flat insertion of 490.4 ps
is about 285 ps, and it keeps 340 ps. The table gives the budgets of release
1.4, with release 1.3's figures at SS for reference (runs 013 and 017).

.. table:: Clock budgets of release 1.4

   ==================================================  =========  =======
   Level                                               Insertion  Skew
   ==================================================  =========  =======
   lane, ``clk`` pin to its registers and SRAM pins    255 ps     40 ps
   top, PLL pin to the lanes' ``clk`` pins             340 ps     60 ps
   block, PLL pin to any register                      595 ps     100 ps
   release 1.3, lane                                   205.5 ps   27.3 ps
   release 1.3, flat                                   490.4 ps   46.1 ps
   ==================================================  =========  =======

The block's targets of 595 ps and 100 ps do not change, and release 1.3's
flat skew at FF was 29.7 ps.

23.7 Scan, bring-up, clock switch and resets
--------------------------------------------

In shift mode ``scan_en`` is 1, so every gate is open and ``scan_clk``
reaches every flop and SRAM. In capture the gates follow their enables, as in
function. The clock switch and ``cmp_clock_mux`` stand upstream of every new
gate, so at bring-up the gates pass ``ref_clk`` and the switch to the PLL
works as in section 11.1. The switch's two gates are not changed. The engine
reset reaches gated banks through the rule of section 23.4, and ``por_n``
clears the engine through the same reset pipeline. The core clock keeps
running during a reset (section 12.1), so a bank whose gate opens for the
reset sees the reset's edges. Nothing at the ports changes, at either level.

23.8 Spare groups
-----------------

Release 1.4 keeps release 1.3's spare rule and grid (section 22.2). Every
logic cell lies within 20 um of the centre of a whole group, no group stands
in a halo or a channel, and the cells are RVT and LVT only. The mix of a group
is derived again from the gates that the patches of releases 1.1 and 1.3
used. Release 1.1's patch was synthesized with the full library, and release
1.3's was bound to spares. The table counts the logic cells of each patch by
function (patch reports of both releases), against the groups of releases 1.3
and 1.4.

.. table:: Logic cells of the patches and the group mix

   ==================================  ============  ============  ===========  ===========
   Function                            Release 1.1   Release 1.3   Group, 1.3   Group, 1.4
   ==================================  ============  ============  ===========  ===========
   INV                                 89            5             2            4
   NOR2                                2             2             1            2
   AOI21                               2             1             1            1
   OR2 to OR5                          14            0             none         none
   AO32, AO332                         98            0             none         none
   OA21, OA211, OA222, OA331, OA332    42            0             none         none
   OAI22, AND3, AND4, XNOR2            9             0             none         none
   NAND2, OAI21, AO22, XOR2, BUF       0             0             1 each       1 each
   flops                               75            0             1            1
   ==================================  ============  ============  ===========  ===========

The inverter is the cell that both patches used most, 89 of release 1.1's 256
logic cells and 5 of release 1.3's 8. Release 1.3's five inverters were
wanted in one place, where the two nearest groups (``spare_g03`` and
``spare_g05``) held four, so the fifth was bound to ``spare_g02_inv0``
28.61 um away. With four inverters a group, the two nearest groups hold
eight. NOR2 is release 1.3's second cell, and each of release 1.1's 14 OR
gates needs at least a NOR2 and an inverter on the groups' types, so a group
takes a second NOR2. A release 1.4 group therefore holds 15 cells in 5.616 um
of row (two more ``INVx2`` of 0.216 um and a ``NOR2x1`` of 0.324 um). The functions are named ``inv0`` to ``inv3``, ``nor20`` and
``nor21``, and the rest keep their names of section 22.1. On release 1.3's
grid the lane holds about 19 groups (285 spare cells, 1.8% of its logic cells)
and the top about 54 (810 cells, 3.4%). The plan of the release 1.4 build
gives the final counts.

Release 1.3 placed its groups in the routed layout. Release 1.4 places them
as fixed cells after the power grid and the scan swap and before global
placement, with the plan covering every free site of the region. Placement
works round them and no later stage moves them. Scan stitching, the
clock-tree stage's search for leaf registers and repair skip every instance
with the ``spare_`` prefix. These rules live in stages of the release 1.4
build only, so release 1.0's DEF digests and the builds of release 1.3 do not
change. The spare flops keep their tied clock, scan input and scan enable,
and the spare list of each level is a hand-off view as in release 1.3.

23.9 Power estimate
-------------------

Gating the SRAM clocks alone scales each pin's 3.49 mW by the share of the
workload in which its enable is high (section 23.1). The table gives the
lane's estimate, with release 1.3's power on the same workload.

.. table:: Lane power estimate of release 1.4, SRAM gates only (mW)

   ===========================================  ===========  ====================================
   Part                                         Release 1.3  Release 1.4
   ===========================================  ===========  ====================================
   SRAMs, fixed (``power.macro_mw``)            23.66        23.66
   dictionary 0, clock pin and leakage          3.62         1.41 (3.49 x 0.368 + 0.13)
   context SRAM 0, clock pins and leakage       7.12         3.93 (3.49 x (0.523 + 0.566) + 0.13)
   four idle SRAMs, clock pins and leakage      17.98        0.52 (leakage only)
   flops                                        5.85         5.85
   clock tree                                   2.64         2.64, and the gates
   other logic                                  1.92         1.92
   lane                                         62.79        about 40
   ===========================================  ===========  ====================================

The SRAMs' 28.72 mW become 5.86 mW, and the lane comes to about 40 mW
against its limit of 45.0 mW. The 8 gates and their buffers replace the 6
SRAM clock buffers of release 1.3, which draw 0.18 mW together, and the
buffers behind the gates switch only when enabled. The top's own cells keep
their 13.83 mW, so the top comes to about 4 x 40 + 13.8 = 174 mW against its
limit of 195.0 mW. The bank gates and a smaller clock tree give further
margin, which is not counted. Sign-off measured 39.84 and 173.16 mW with the
SRAM gates alone (run 019), 35.62 and 153.49 mW with the bank gates too
(run 021), and 35.62 and 153.54 mW with the gates' own tree in the lane
(run 023).

The estimate rests on the SRAM views, which charge the clock-pin energy on
every edge that reaches a pin and nothing on an edge that does not. A
compiled SRAM may draw less than its view while its chip enable is low, so
the saving on silicon may be smaller than the views show. Like the sign-off
figure, the estimate holds for the sign-off workloads at TT only, and it
leaves out glitch power.

23.10 Names
-----------

``make release-1.4-TARGET`` runs TARGET of release 1.4's flow. The table
gives the release's names.

.. table:: Names of release 1.4

   ===================  ==================================================================
   Item                 Name
   ===================  ==================================================================
   lane sign-off        ``signoff/cmp_lane_1300_lp.toml``, including
                        ``signoff/cmp_lane_1300_lp.limits.toml``
   top sign-off         ``signoff/surabaya_cmp_1300_lp.toml``, including
                        ``signoff/surabaya_cmp_1300_lp.limits.toml``
   locked limits        the grade's, with ``power_mw`` at most 45.0 (lane) and 195.0 (top)
   RTL patch            ``eco/release_1.4.patch``, applied after ``eco/release_1.1.patch``
                        and ``eco/release_1.3.patch``
   patched sources      ``build/eco_1.4/source``
   lane build folder    ``build/cmp_lane_1300_lp``
   top build folder     ``build/surabaya_cmp_1300_lp``
   hand-off             ``make release-1.4-handoff``, into ``build/handoff_1.4``
   power tables         ``scripts/power_table``, with ``--before`` and ``--after``
   ===================  ==================================================================

23.11 What stays
----------------

The function, the ports of both levels, the outlines, the lane's signal pins
and pin order, the macro places and orientations, the PLL's place, halo,
keep-out and supply, the routing layers, the grids and the bumps stay as in
release 1.3. So do the grade's clocks, modes, constraints and port budgets,
and the testbenches and cases. Placement, clock trees and routing are laid
out again at both levels. Every target of the 1.3 GHz grade holds with its
locked limits, and the release 1.4 sign-off holds the lane to release 1.3's
ports, pins, pin order and outline.
