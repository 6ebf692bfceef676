// ============================================================================
// cmp_binarizer.sv     Entry queue and bin slot issue
// ============================================================================

module cmp_binarizer
  import cmp_lane_pkg::*;
#(
  parameter int BYPASS_BINS = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         entry_push,
  input  entry_t                       entry,
  output logic [$clog2(ENTRY_DEPTH):0] entry_count,
  input  logic                         skid_return,
  output logic                         slot_valid,
  output slot_t                        slot
);

  localparam int GROUPS      = 64 / BYPASS_BINS;
  localparam int STEP_BITS   = $clog2((GROUPS > 8 ? GROUPS : 8) + 1);
  localparam int CREDIT_BITS = $clog2(SKID_DEPTH) + 1;
  localparam int GROUP_SHIFT = $clog2(BYPASS_BINS);

  entry_t                 head;
  entry_t                 second;
  logic                   head_valid;
  logic                   second_flush;
  logic [1:0]             pop_count;
  logic [STEP_BITS-1:0]   step;
  logic [STEP_BITS-1:0]   last_step;
  logic                   head_done;
  logic                   close;
  logic                   issue;
  logic [CREDIT_BITS-1:0] credits;
  logic [3:0]             prev_hit;
  logic                   context_hit;
  logic [2:0]             index;
  logic [7:0]             node;
  logic [5:0]             group_offset;
  logic [63:0]            group_bits;
  slot_t                  next_slot;

  // --------------------------------------------------------------------------
  // Entry queue
  // --------------------------------------------------------------------------

  cmp_fifo #(
    .WIDTH ($bits(entry_t)),
    .DEPTH (ENTRY_DEPTH)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (entry_push),
    .push_data (entry),
    .pop_count (pop_count),
    .count     (entry_count),
    .head      (head),
    .second    (second)
  );

  assign head_valid   = entry_count != '0;
  assign second_flush = entry_count > 1 && second.kind == KIND_FLUSH;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // A slot is issued only with a packer skid entry in hand, which covers the
  // four coder stages in flight.
  assign issue     = head_valid && credits != '0;
  assign last_step = head.hit ? STEP_BITS'(8) : STEP_BITS'(GROUPS);
  assign head_done = head.kind != KIND_FIELD || step == last_step;

  // A flush behind the entry's last slot closes the chunk on that slot
  assign close = head.kind == KIND_FLUSH || (head_done && second_flush);

  always_comb begin
    pop_count = 2'd0;
    if (issue && head_done) begin
      pop_count = head.kind != KIND_FLUSH && second_flush ? 2'd2 : 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else if (issue) begin
      step <= head_done ? '0 : step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(SKID_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(skid_return);
    end
  end

  // --------------------------------------------------------------------------
  // Previous hit per slot
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      prev_hit <= 4'b0000;
    end else if (issue && head_done && head.kind == KIND_FIELD) begin
      prev_hit[head.slot] <= head.hit;
    end
  end

  assign context_hit = prev_hit[head.slot];

  // --------------------------------------------------------------------------
  // Slot contents
  // --------------------------------------------------------------------------

  // Index bin j has node 1 followed by the j address bits before it
  assign index = 3'(step - 1'b1);
  assign node  = step == '0 ? 8'd0 : (8'd1 << index) | (head.addr >> (4'd8 - 4'(index)));

  assign group_offset = 6'(step - 1'b1) << GROUP_SHIFT;
  assign group_bits   = head.data << group_offset;

  always_comb begin
    next_slot          = '0;
    next_slot.close    = close;
    next_slot.first    = head.kind == KIND_FIELD && step == '0;
    next_slot.ram      = head.slot[1];
    next_slot.word     = {head.slot[0], context_hit, node[7:3]};
    next_slot.position = node[2:0];
    next_slot.bin      = step == '0 ? head.hit : head.addr[3'd7 - index];
    case (head.kind)
      KIND_FIELD: begin
        next_slot.kind = step == '0 || head.hit ? SLOT_CONTEXT : SLOT_BYPASS;
        next_slot.data = 64'(group_bits[63 -: BYPASS_BINS]);
      end
      KIND_CTX: begin
        next_slot.kind = SLOT_WRITE;
        next_slot.ram  = head.addr[7];
        next_slot.word = head.addr[6:0];
        next_slot.data = head.data;
      end
      default: begin
        next_slot.kind = SLOT_EMPTY;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Stage C0 register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    slot <= next_slot;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  property credits_in_range;
    @(posedge clk) disable iff (reset !== 1'b0) credits <= CREDIT_BITS'(SKID_DEPTH);
  endproperty

  assert property (credits_in_range);

endmodule
