// ============================================================================
// cmp_packer.sv     Code bit packing, carry resolution and terminator
// ============================================================================

module cmp_packer
  import cmp_lane_pkg::*;
#(
  parameter int OUT_BITS = 10
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                code_valid,
  input  logic                code_carry,
  input  logic [4:0]          code_count,
  input  logic [OUT_BITS-1:0] code_bits,
  input  logic                code_close,
  input  logic                code_first,
  output logic                skid_return,
  input  logic                word_full,
  output logic                word_write,
  output logic [63:0]         word_data,
  output logic                word_last
);

  localparam int RECORD_BITS = OUT_BITS + 8;
  localparam int EXT_BITS    = 64 + OUT_BITS;

  // --------------------------------------------------------------------------
  // Skid FIFO
  // --------------------------------------------------------------------------

  logic [RECORD_BITS-1:0]         record;
  logic [RECORD_BITS-1:0]         unused_second;
  logic [$clog2(SKID_DEPTH):0]    skid_count;
  logic                           in_carry;
  logic [4:0]                     in_count;
  logic [OUT_BITS-1:0]            in_bits;
  logic                           in_close;
  logic                           in_first;
  logic                           advance;

  cmp_fifo #(
    .WIDTH           (RECORD_BITS),
    .DEPTH           (SKID_DEPTH),
    .REGISTERED_HEAD (1'b1)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .push      (code_valid),
    .push_data ({code_carry, code_count, code_bits, code_close, code_first}),
    .pop_count ({1'b0, advance}),
    .count     (skid_count),
    .head      (record),
    .second    (unused_second)
  );

  assign {in_carry, in_count, in_bits, in_close, in_first} = record;
  assign skid_return = advance;

  // --------------------------------------------------------------------------
  // Stage P1: first bit, carry into the partial word, append
  // --------------------------------------------------------------------------

  // The partial word is kept left aligned with zeros below its fill, so a
  // complete word is the top of the extended window without a shift by the
  // new fill.
  logic                enable;
  logic [63:0]         acc;
  logic [5:0]          fill;
  logic                started;
  logic                drop;
  logic [4:0]          taken;
  logic [OUT_BITS-1:0] aligned;
  logic [64:0]         unit;
  logic [64:0]         carried;
  logic [EXT_BITS-1:0] placed;
  logic [EXT_BITS-1:0] extended;
  logic [6:0]          total;
  logic                complete;
  logic [63:0]         next_acc;

  assign advance = skid_count != '0 && enable;

  // The first code bit of a chunk is always 0 and is not part of the code
  assign drop    = !started && in_count != 5'd0;
  assign taken   = in_count - 5'(drop);
  assign aligned = (in_bits << (5'(OUT_BITS) - in_count)) << drop;

  // A carry out of the partial word goes on into the held bits
  assign unit    = 65'd1 << (7'd64 - 7'(fill));
  assign carried = {1'b0, acc} + (in_carry ? unit : 65'd0);

  assign placed   = {aligned, 64'd0} >> fill;
  assign extended = {carried[63:0], OUT_BITS'(0)} | placed;
  assign total    = 7'(fill) + 7'(taken);
  assign complete = total[6];
  assign next_acc = complete ? {extended[OUT_BITS-1:0], (64 - OUT_BITS)'(0)} : extended[EXT_BITS-1:OUT_BITS];

  always_ff @(posedge clk) begin
    if (reset) begin
      acc     <= 64'd0;
      fill    <= 6'd0;
      started <= 1'b0;
    end else if (advance && in_close) begin
      acc     <= 64'd0;
      fill    <= 6'd0;
      started <= 1'b0;
    end else if (advance) begin
      acc     <= next_acc;
      fill    <= total[5:0];
      started <= started || in_count != 5'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage P2 register
  // --------------------------------------------------------------------------

  logic        p2_valid;
  logic        p2_carry;
  logic        p2_complete;
  logic [63:0] p2_word;
  logic [63:0] p2_acc;
  logic [5:0]  p2_fill;
  logic        p2_close;
  logic        p2_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_valid <= 1'b0;
    end else if (enable) begin
      p2_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p2_carry    <= in_carry && carried[64];
      p2_complete <= complete;
      p2_word     <= extended[EXT_BITS-1:OUT_BITS];
      p2_acc      <= next_acc;
      p2_fill     <= total[5:0];
      p2_close    <= in_close;
      p2_first    <= in_first;
    end
  end

  // --------------------------------------------------------------------------
  // Stage P2: hold word and run of ones
  // --------------------------------------------------------------------------

  // Bits that a later carry can still change are held back. The hold word
  // has the last zero bit that a carry can reach, and it is followed by a
  // count of words of ones and the partial word.
  logic [63:0]           hold;
  logic                  hold_valid;
  logic [COUNT_BITS-1:0] run;
  logic [COUNT_BITS-1:0] fields;
  logic                  settle_carry;
  logic [63:0]           hold_plus;
  logic [63:0]           carried_hold;
  logic [COUNT_BITS-1:0] carried_run;
  logic                  word_zero;
  logic                  job;
  logic [63:0]           job_word;
  logic [COUNT_BITS-1:0] job_run;
  logic                  job_run_bit;
  logic [63:0]           next_hold;
  logic                  next_hold_valid;
  logic [COUNT_BITS-1:0] next_run;
  logic                  p2_take;
  logic                  emitter_busy;
  logic                  may_settle;

  assign settle_carry = p2_carry && run != '0;
  assign hold_plus    = hold + 1'b1;
  assign carried_hold = p2_carry ? (run != '0 ? 64'd0 : hold_plus) : hold;
  assign carried_run  = p2_carry ? '0 : run;
  assign word_zero    = !(&p2_word);

  // A carry through a run of ones settles the hold word and the run, which
  // turns into zeros. A new word with a zero settles the hold word and the run.
  assign job         = settle_carry || (p2_complete && hold_valid && word_zero);
  assign job_word    = settle_carry ? hold_plus : carried_hold;
  assign job_run     = settle_carry && !p2_complete ? run - 1'b1 : (settle_carry ? run : carried_run);
  assign job_run_bit = !settle_carry;

  always_comb begin
    next_hold       = carried_hold;
    next_hold_valid = hold_valid;
    next_run        = carried_run;
    if (p2_complete && (!hold_valid || job)) begin
      next_hold       = p2_word;
      next_hold_valid = 1'b1;
      next_run        = '0;
    end else if (p2_complete) begin
      next_run        = carried_run + 1'b1;
    end else if (settle_carry) begin
      next_run        = '0;
    end
  end

  // Both stages wait while the emitter is busy and P2 holds a record that
  // can settle words.
  assign may_settle = p2_close || p2_complete || settle_carry;
  assign enable     = !(p2_valid && may_settle && emitter_busy);
  assign p2_take    = p2_valid && enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      run        <= '0;
      fields     <= '0;
    end else if (p2_take && p2_close) begin
      hold_valid <= 1'b0;
      run        <= '0;
      fields     <= '0;
    end else if (p2_take) begin
      hold_valid <= next_hold_valid;
      run        <= next_run;
      fields     <= fields + COUNT_BITS'(p2_first);
    end
  end

  always_ff @(posedge clk) begin
    if (p2_take) begin
      hold <= next_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Emitter
  // --------------------------------------------------------------------------

  // Words leave in order: the settled word, its run, then at a close the
  // hold word, the padded partial word and the count word.
  logic                  first_valid;
  logic [63:0]           first_word;
  logic [COUNT_BITS-1:0] run_left;
  logic                  run_bit;
  logic                  hold_out_valid;
  logic [63:0]           hold_out;
  logic                  tail_valid;
  logic [63:0]           tail;
  logic                  count_valid;
  logic [COUNT_BITS-1:0] count_out;
  logic                  emit;

  logic                  emitter_pending;
  logic [2:0]            items_left;
  logic                  emitter_done;

  assign emitter_pending = first_valid || run_left != '0 || hold_out_valid || tail_valid || count_valid;
  assign emit            = emitter_pending && !word_full;

  // A new job may load on the cycle the last word of the current one leaves
  assign items_left   = 3'(first_valid) + 3'(run_left != '0) + 3'(hold_out_valid) + 3'(tail_valid) + 3'(count_valid);
  assign emitter_done = emit && items_left == 3'd1 && run_left <= COUNT_BITS'(1);
  assign emitter_busy = emitter_pending && !emitter_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid    <= 1'b0;
      run_left       <= '0;
      hold_out_valid <= 1'b0;
      tail_valid     <= 1'b0;
      count_valid    <= 1'b0;
    end else if (p2_take && (job || p2_close)) begin
      first_valid    <= job || next_hold_valid;
      run_left       <= job ? job_run : next_run;
      hold_out_valid <= job && p2_close;
      tail_valid     <= p2_close && p2_fill != 6'd0;
      count_valid    <= p2_close;
    end else if (emit) begin
      if (first_valid) begin
        first_valid    <= 1'b0;
      end else if (run_left != '0) begin
        run_left       <= run_left - 1'b1;
      end else if (hold_out_valid) begin
        hold_out_valid <= 1'b0;
      end else if (tail_valid) begin
        tail_valid     <= 1'b0;
      end else begin
        count_valid    <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p2_take && (job || p2_close)) begin
      first_word <= job ? job_word : next_hold;
      run_bit    <= job ? job_run_bit : 1'b1;
      hold_out   <= next_hold;
      tail       <= p2_acc;
      count_out  <= fields + COUNT_BITS'(p2_first);
    end
  end

  always_comb begin
    word_data = 64'(count_out);
    if (first_valid) begin
      word_data = first_word;
    end else if (run_left != '0) begin
      word_data = {64{run_bit}};
    end else if (hold_out_valid) begin
      word_data = hold_out;
    end else if (tail_valid) begin
      word_data = tail;
    end
  end

  assign word_write = emit;
  assign word_last  = emit && !first_valid && run_left == '0 && !hold_out_valid && !tail_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The coder's interval never lets a carry pass the first code bit
  property carry_reaches_held_bits;
    @(posedge clk) disable iff (reset !== 1'b0)
      advance && in_carry |-> started;
  endproperty

  property hold_absorbs_carry;
    @(posedge clk) disable iff (reset !== 1'b0)
      p2_take && p2_carry |-> hold_valid && (run != '0 || hold != 64'hffff_ffff_ffff_ffff);
  endproperty

  assert property (carry_reaches_held_bits);
  assert property (hold_absorbs_carry);

endmodule
