// ============================================================================
// cmp_lane.sv     Lane partition: lookup, binarizer, coder and packer
// ============================================================================

module cmp_lane
  import cmp_lane_pkg::*;
#(
  parameter int BYPASS_BINS = 16
) (
  input  logic        tok_valid,
  input  logic [2:0]  tok_kind,
  input  logic [1:0]  tok_slot,
  input  logic [2:0]  tok_width,
  input  logic [7:0]  tok_addr,
  input  logic [63:0] tok_data,
  output logic        tok_credit,
  input  logic        rst_n,
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        out_credit,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last
);

  localparam int SHIFT_MAX = BYPASS_BINS > 7 ? BYPASS_BINS : 7;
  localparam int OUT_BITS  = SHIFT_MAX + 3;

  // --------------------------------------------------------------------------
  // Reset stage 2
  // --------------------------------------------------------------------------

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Token input and FIFO
  // --------------------------------------------------------------------------

  logic   token_valid;
  token_t token;
  logic   token_pop;

  cmp_token_queue u_tokens (
    .clk        (clk),
    .reset      (reset),
    .tok_valid  (tok_valid),
    .tok_kind   (tok_kind),
    .tok_slot   (tok_slot),
    .tok_width  (tok_width),
    .tok_addr   (tok_addr),
    .tok_data   (tok_data),
    .tok_credit (tok_credit),
    .pop        (token_pop),
    .head_valid (token_valid),
    .head       (token)
  );

  // --------------------------------------------------------------------------
  // Hash and dictionary lookup
  // --------------------------------------------------------------------------

  logic [$clog2(ENTRY_DEPTH):0] entry_count;
  logic                         entry_push;
  entry_t                       entry;

  cmp_lookup u_lookup (
    .clk         (clk),
    .reset       (reset),
    .token_valid (token_valid),
    .token       (token),
    .token_pop   (token_pop),
    .entry_count (entry_count),
    .entry_push  (entry_push),
    .entry       (entry)
  );

  // --------------------------------------------------------------------------
  // Binarizer
  // --------------------------------------------------------------------------

  logic  skid_return;
  logic  slot_valid;
  slot_t slot;

  cmp_binarizer #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_binarizer (
    .clk         (clk),
    .reset       (reset),
    .entry_push  (entry_push),
    .entry       (entry),
    .entry_count (entry_count),
    .skid_return (skid_return),
    .slot_valid  (slot_valid),
    .slot        (slot)
  );

  // --------------------------------------------------------------------------
  // Coder
  // --------------------------------------------------------------------------

  logic                code_valid;
  logic                code_carry;
  logic [4:0]          code_count;
  logic [OUT_BITS-1:0] code_bits;
  logic                code_close;
  logic                code_first;

  cmp_coder #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_coder (
    .clk        (clk),
    .reset      (reset),
    .slot_valid (slot_valid),
    .slot       (slot),
    .code_valid (code_valid),
    .code_carry (code_carry),
    .code_count (code_count),
    .code_bits  (code_bits),
    .code_close (code_close),
    .code_first (code_first)
  );

  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------

  logic        word_full;
  logic        word_write;
  logic [63:0] word_data;
  logic        word_last;

  cmp_packer #(
    .OUT_BITS (OUT_BITS)
  ) u_packer (
    .clk         (clk),
    .reset       (reset),
    .code_valid  (code_valid),
    .code_carry  (code_carry),
    .code_count  (code_count),
    .code_bits   (code_bits),
    .code_close  (code_close),
    .code_first  (code_first),
    .skid_return (skid_return),
    .word_full   (word_full),
    .word_write  (word_write),
    .word_data   (word_data),
    .word_last   (word_last)
  );

  // --------------------------------------------------------------------------
  // Output FIFO and port
  // --------------------------------------------------------------------------

  cmp_output_queue u_output (
    .clk        (clk),
    .reset      (reset),
    .word_write (word_write),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_full  (word_full),
    .out_credit (out_credit),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last)
  );

endmodule
