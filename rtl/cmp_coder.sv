// ============================================================================
// cmp_coder.sv     Context RAMs, range loop and low update
// ============================================================================

module cmp_coder
  import cmp_lane_pkg::*;
#(
  parameter int BYPASS_BINS = 8,
  parameter int SHIFT_MAX   = BYPASS_BINS > 7 ? BYPASS_BINS : 7,
  parameter int OUT_BITS    = SHIFT_MAX + 3
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                slot_valid,
  input  slot_t               slot,
  output logic                code_valid,
  output logic                code_carry,
  output logic [4:0]          code_count,
  output logic [OUT_BITS-1:0] code_bits,
  output logic                code_close,
  output logic                code_first
);

  localparam int TERM_BITS  = BYPASS_BINS + 9;
  localparam int WIDE_BITS  = SHIFT_MAX + 11;
  localparam int FIELD_BITS = OUT_BITS + 1;

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  logic                 c1_valid;
  slot_t                c1;

  logic                 c2_valid;
  logic [1:0]           c2_kind;
  logic                 c2_close;
  logic                 c2_first;
  logic                 c2_ram;
  logic [6:0]           c2_word;
  logic [2:0]           c2_position;
  logic                 c2_bin;
  logic                 c2_mps;
  logic                 c2_state_zero;
  logic [31:0]          c2_ranges;
  logic [5:0]           c2_mps_state;
  logic [5:0]           c2_lps_state;
  logic [63:0]          c2_data;

  logic                 c3_valid;
  logic [1:0]           c3_kind;
  logic                 c3_close;
  logic                 c3_first;
  logic                 c3_ram;
  logic [6:0]           c3_word;
  logic [7:0]           c3_bytes;
  logic [63:0]          c3_data;
  logic [TERM_BITS-1:0] c3_term;
  logic [2:0]           c3_shift;

  logic                 last_write;
  logic                 last_ram;
  logic [6:0]           last_word;
  logic [63:0]          last_data;

  logic [8:0]           range;
  logic [9:0]           low;

  // --------------------------------------------------------------------------
  // Context SRAMs
  // --------------------------------------------------------------------------

  logic [63:0] read_data [2];
  logic        c3_write;
  logic [1:0]  ram_write;
  logic [6:0]  ram_word;
  logic [63:0] ram_data;
  logic [63:0] ram_mask;

  assign c3_write = c3_valid && (c3_kind == SLOT_CONTEXT || c3_kind == SLOT_WRITE);

  for (genvar r = 0; r < 2; r++) begin : g_ctx
    cmp_ctx_ram u_ctx (
      .clk           (clk),
      .read          (slot_valid && slot.kind == SLOT_CONTEXT && slot.ram == 1'(r)),
      .read_address  (slot.word),
      .read_data     (read_data[r]),
      .write         (ram_write[r]),
      .write_address (ram_word),
      .write_data    (ram_data),
      .write_mask    (ram_mask)
    );
  end

  // --------------------------------------------------------------------------
  // Stage C1: word merge, byte select, LPS candidates
  // --------------------------------------------------------------------------

  logic        base_from_last;
  logic        c3_match;
  logic        c2_match;
  logic [63:0] c3_mask;
  logic [63:0] merged;
  logic [7:0]  sram_byte;
  logic [7:0]  last_byte;
  logic [7:0]  c3_byte;
  logic [7:0]  c2_byte;
  logic [7:0]  context_byte;
  logic [5:0]  state;

  always_ff @(posedge clk) begin
    if (reset) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1 <= slot;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      c3_mask[8*b +: 8] = {8{c3_bytes[b]}};
    end
  end

  // The write taken on the read edge replaces the SRAM word, because the
  // SRAM gives no defined data for a word read while it is written.
  assign base_from_last = last_write && last_ram == c1.ram && last_word == c1.word;
  assign c3_match       = c3_write && c3_ram == c1.ram && c3_word == c1.word;
  assign c2_match       = c2_valid && c2_kind == SLOT_WRITE && c2_ram == c1.ram && c2_word == c1.word;

  // Carried word, oldest write first
  always_comb begin
    merged = base_from_last ? last_data : read_data[c1.ram];
    if (c3_match) begin
      merged = (merged & ~c3_mask) | (c3_data & c3_mask);
    end
    if (c2_match) begin
      merged = c2_data;
    end
  end

  // Selected byte, muxed per source to keep the path from the SRAM short
  assign sram_byte = read_data[c1.ram][8*c1.position +: 8];
  assign last_byte = last_data[8*c1.position +: 8];
  assign c3_byte   = c3_data[8*c1.position +: 8];
  assign c2_byte   = c2_data[8*c1.position +: 8];

  always_comb begin
    context_byte = base_from_last ? last_byte : sram_byte;
    if (c3_match && c3_bytes[c1.position]) begin
      context_byte = c3_byte;
    end
    if (c2_match) begin
      context_byte = c2_byte;
    end
  end

  assign state = context_byte[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_kind       <= c1.kind;
    c2_close      <= c1.close;
    c2_first      <= c1.first;
    c2_ram        <= c1.ram;
    c2_word       <= c1.word;
    c2_position   <= c1.position;
    c2_bin        <= c1.bin;
    c2_mps        <= context_byte[6];
    c2_state_zero <= state == 6'd0;
    c2_ranges     <= lps_ranges(state);
    c2_mps_state  <= state >= LAST_STATE ? LAST_STATE : state + 1'b1;
    c2_lps_state  <= lps_next(state);
    c2_data       <= c1.kind == SLOT_CONTEXT ? merged : c1.data;
  end

  // --------------------------------------------------------------------------
  // Stage C2: range loop, next state, bypass product
  // --------------------------------------------------------------------------

  logic [7:0]           lps_range;
  logic [8:0]           mps_range;
  logic                 lps;
  logic [8:0]           chosen;
  logic [2:0]           shift;
  logic [8:0]           range_next;
  logic [5:0]           new_state;
  logic                 new_mps;
  logic [63:0]          carried;
  logic [7:0]           own_bytes;
  logic [TERM_BITS-1:0] product;
  logic [TERM_BITS-1:0] term;

  assign lps_range = c2_ranges[8*range[7:6] +: 8];
  assign mps_range = range - 9'(lps_range);
  assign lps       = c2_bin != c2_mps;
  assign chosen    = lps ? 9'(lps_range) : mps_range;

  // Renormalization count, the leading zeros of the chosen range
  always_comb begin
    shift = 3'd0;
    for (int i = 1; i <= 7; i++) begin
      if ((chosen >> (9 - i)) == 9'd0) begin
        shift = 3'(i);
      end
    end
  end

  always_comb begin
    range_next = range;
    if (c2_valid && c2_kind == SLOT_CONTEXT) begin
      range_next = chosen << shift;
    end
    if (c2_valid && c2_close) begin
      range_next = RANGE_START;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      range <= RANGE_START;
    end else begin
      range <= range_next;
    end
  end

  assign new_state = lps ? c2_lps_state : c2_mps_state;
  assign new_mps   = lps && c2_state_zero ? !c2_mps : c2_mps;

  // The previous bin's byte is merged here, one stage after the read, since
  // it is not the byte this bin selected.
  always_comb begin
    carried = c2_data;
    if (c3_write && c3_ram == c2_ram && c3_word == c2_word) begin
      carried = (carried & ~c3_mask) | (c3_data & c3_mask);
    end
    for (int b = 0; b < 8; b++) begin
      if (c2_position == 3'(b)) begin
        carried[8*b +: 8] = {1'b0, new_mps, new_state};
      end
    end
  end

  assign own_bytes = 8'd1 << c2_position;
  assign product   = TERM_BITS'(c2_data[BYPASS_BINS-1:0]) * TERM_BITS'(range);
  assign term      = c2_kind == SLOT_BYPASS ? product : TERM_BITS'(lps ? mps_range : 9'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    c3_kind  <= c2_kind;
    c3_close <= c2_close;
    c3_first <= c2_first;
    c3_ram   <= c2_ram;
    c3_word  <= c2_word;
    c3_bytes <= c2_kind == SLOT_WRITE ? 8'hff : own_bytes;
    c3_data  <= c2_kind == SLOT_CONTEXT ? carried : c2_data;
    c3_term  <= term;
    c3_shift <= c2_kind == SLOT_CONTEXT ? shift : 3'd0;
  end

  // The SRAM write pins have flops of their own, which keeps the pin load
  // off the merge and byte select of C1. Each mask bit loads eight pins of
  // both SRAMs.
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_write <= 2'b00;
    end else begin
      ram_write[0] <= c2_valid && (c2_kind == SLOT_CONTEXT || c2_kind == SLOT_WRITE) && !c2_ram;
      ram_write[1] <= c2_valid && (c2_kind == SLOT_CONTEXT || c2_kind == SLOT_WRITE) && c2_ram;
    end
  end

  always_ff @(posedge clk) begin
    ram_word <= c2_word;
    ram_data <= c2_kind == SLOT_CONTEXT ? carried : c2_data;
    for (int b = 0; b < 8; b++) begin
      ram_mask[8*b +: 8] <= {8{c2_kind == SLOT_WRITE || c2_position == 3'(b)}};
    end
  end

  // --------------------------------------------------------------------------
  // Stage C3: low update, termination, write record
  // --------------------------------------------------------------------------

  logic [10:0]           low_sum;
  logic [WIDE_BITS-1:0]  widened;
  logic [WIDE_BITS-1:0]  rounded;
  logic [4:0]            count;
  logic [FIELD_BITS-1:0] field;

  assign low_sum = 11'(low) + 11'(c3_term[8:0]);

  always_comb begin
    case (c3_kind)
      SLOT_CONTEXT: widened = WIDE_BITS'(low_sum) << c3_shift;
      SLOT_BYPASS:  widened = (WIDE_BITS'(low) << BYPASS_BINS) + WIDE_BITS'(c3_term);
      default:      widened = WIDE_BITS'(low);
    endcase
  end

  // A chunk closes at V = ceil(low / 256) * 256, whose two bits below the
  // window follow the bits shifted out by the slot itself.
  assign rounded = c3_close ? widened + WIDE_BITS'(255) : widened;
  assign count   = 5'(c3_kind == SLOT_BYPASS ? 5'(BYPASS_BINS) : 5'(c3_shift)) + (c3_close ? 5'd2 : 5'd0);
  assign field   = c3_close ? FIELD_BITS'(rounded >> 8) : FIELD_BITS'(rounded >> 10);

  always_ff @(posedge clk) begin
    if (reset) begin
      low <= 10'd0;
    end else if (c3_valid) begin
      low <= c3_close ? 10'd0 : rounded[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_write <= 1'b0;
    end else begin
      last_write <= c3_write;
    end
  end

  always_ff @(posedge clk) begin
    last_ram  <= c3_ram;
    last_word <= c3_word;
    last_data <= c3_data;
  end

  // --------------------------------------------------------------------------
  // Packer record
  // --------------------------------------------------------------------------

  assign code_valid = c3_valid;
  assign code_count = count;
  assign code_carry = field[$clog2(FIELD_BITS)'(count)];
  assign code_bits  = OUT_BITS'(field) & ((OUT_BITS'(1) << count) - 1'b1);
  assign code_close = c3_close;
  assign code_first = c3_first;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A context bin in C2 never writes the byte that the bin in C1 selects,
  // since the C1 merge takes only a whole context write from C2.
  property c2_byte_not_selected;
    @(posedge clk) disable iff (reset !== 1'b0)
      !(c1_valid && c1.kind == SLOT_CONTEXT && c2_valid && c2_kind == SLOT_CONTEXT &&
        c2_ram == c1.ram && c2_word == c1.word && c2_position == c1.position);
  endproperty

  assert property (c2_byte_not_selected);

endmodule
