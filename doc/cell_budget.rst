.. ============================================================================
.. cell_budget.rst                 Cell budget, written by scripts/cell_budget
.. ============================================================================

The lane's netlist holds 12,999 standard cells and 6 SRAM macros. It is
synthesized flat, so the same RTL is also synthesized with its modules kept,
which gives the same 12,999 cells of the same types. Registers keep their RTL
names, so every flop is counted in its own unit. Logic is optimised across the
module borders and then grouped into the modules, so a gate can be counted
with a neighbouring unit. The comparators are counted as the 334 gates that
the dictionary outputs reach before a register, wherever synthesis grouped
them, and the 8 enable gates of the SRAM wrappers.

.. table:: Lane cells by unit

   ======================  ================================  =====  =====  ======
   Unit                    Instances                         Flops  Logic   Cells
   ======================  ================================  =====  =====  ======
   token FIFO              u_tokens, u_tokens.u_fifo           736    701   1,437
   hash and lookup stages  u_lookup                            269  1,031   1,300
   comparators             u_lookup.g_dict[*].u_dict             0    342     342
   binarizer               u_binarizer, u_binarizer.u_queue    412    746   1,158
   coder                   u_coder, u_coder.g_ctx[*].u_ctx     550  1,784   2,334
   packer                  u_packer, u_packer.u_skid           853  3,335   4,188
   output FIFO             u_output, u_output.u_fifo           601  1,401   2,002
   lane module             own cells                             1    237     238
   synthesized                                               3,422  9,577  12,999
   scan                    added in layout                       0    273     273
   ======================  ================================  =====  =====  ======

Every one of the 3,422 flops is swapped for a scan flop in layout, one for
one, so the placed lane holds 3,422 scan flops and no extra cell for them. The
scan row counts the buffers that the chains add in the final lane: the scan
port buffers, the scan enable tree and the buffers on the chain wires (209 of
them after detailed placement). The lane module's own 238 cells are its reset
register, the tie-off of the scan outputs and logic that synthesis left
between the units.

The top is synthesized with its modules kept, and its netlist holds 17,681
standard cells of its own, 3,787 of them flops, beside the four lanes and the
PLL.

.. table:: Top cells by unit

   ===============  =================  =====  ======  ======
   Unit             Instances          Flops   Logic   Cells
   ===============  =================  =====  ======  ======
   ingress          u_ingress            392     555     947
   parser           u_parser             220     397     617
   steering         u_steering           404   4,077   4,481
   token transport  u_token_transport    164      17     181
   word transport   u_word_transport     134       4     138
   merger           u_merger           2,146   4,244   6,390
   egress           u_egress             301   2,592   2,893
   clock control    u_clock_control       18      36      54
   reset control    u_reset_control        8       9      17
   top module       own cells              0   1,963   1,963
   synthesized                         3,787  13,894  17,681
   scan             added in layout        0     699     699
   ===============  =================  =====  ======  ======

The top module's own 1,963 cells include 1,306 inverters. The chains take
3,763 of the top's flops, since the synchronizers and the clock controller
stay off them. Of the top's scan buffers, 215 were added after detailed
placement by the repair of the clock tree and routing stages, which also
repairs hold.

Layout adds port buffers, scan buffers, repair buffers and the clock tree to
the synthesized cells. The table counts the standard cells of each level after
detailed placement and in the final layout. Tap, filler and decap cells and
the macros are left out.

.. table:: Cells by kind in layout

   ======================  ===========  ==========  ==========  =========
   Kind                    Lane placed  Lane final  Top placed  Top final
   ======================  ===========  ==========  ==========  =========
   flops from synthesis          3,422       3,422       3,787      3,787
   logic from synthesis          9,577       9,577      13,894     13,894
   removed by repair               -20         -24        -111       -848
   port buffers                    150         150         322        321
   scan                            209         273         484        699
   repair at placement             565         473       3,537      3,071
   tie cells                         0           0           9          9
   clock tree                        0          91           0        132
   repair after placement            0         901           0      2,703
   total                        13,903      14,863      21,922     23,768
   ======================  ===========  ==========  ==========  =========

The final lane also holds 2,055 tap cells, 25,804 filler and decap cells and 6
macros, and the final top 4,311 tap cells, 79,568 filler and decap cells and 5
macros.

The whole block holds 4 x 14,863 + 23,768 = 83,220 standard cells in its final
layouts, and 4 x 13,903 + 21,922 = 77,534 after detailed placement.
