// ============================================================================
// cmp_lookup.sv     Field hash, seeds and dictionary lookup
// ============================================================================

module cmp_lookup
  import cmp_lane_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         token_valid,
  input  token_t                       token,
  output logic                         token_pop,
  input  logic [$clog2(ENTRY_DEPTH):0] entry_count,
  output logic                         entry_push,
  output entry_t                       entry
);

  logic         hash_valid;
  token_t       hash_token;
  logic [7:0]   seeds [4];
  logic [7:0]   hash;
  logic         read_valid;
  token_t       read_token;
  logic         compare_valid;
  token_t       compare_token;
  logic [3:0]   slot_hits;
  logic [2:0]   in_flight;

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  // Every token in the three stages is counted against the entry queue, so a
  // token taken here always finds room when it arrives.
  assign in_flight = 3'(hash_valid) + 3'(read_valid) + 3'(compare_valid);
  assign token_pop = token_valid && (32'(entry_count) + 32'(in_flight)) < ENTRY_DEPTH;

  // --------------------------------------------------------------------------
  // Stage 1: hash and seed writes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= token_pop;
    end
  end

  always_ff @(posedge clk) begin
    hash_token <= token;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seeds <= '{default: 8'h00};
    end else if (hash_valid && hash_token.kind == KIND_SEED) begin
      seeds[hash_token.slot] <= hash_token.data[7:0];
    end
  end

  // Bytes after the field's width are not hashed
  logic [7:0] seed;
  logic [7:0] width_hashes [8];

  assign seed = seeds[hash_token.slot];

  // Taps are fixed at elaboration, so each hash bit is a plain parity
  for (genvar w = 0; w < 8; w++) begin : g_width
    for (genvar i = 0; i < 8; i++) begin : g_bit
      localparam logic [63:0] DATA_TAPS = crc8_data_taps(w, i);
      localparam logic [7:0]  SEED_TAPS = crc8_seed_taps(w, i);

      assign width_hashes[w][i] = ^(hash_token.data & DATA_TAPS) ^ ^(seed & SEED_TAPS);
    end
  end

  assign hash = width_hashes[hash_token.width];

  // --------------------------------------------------------------------------
  // Stage 2: dictionary access
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= hash_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_token      <= hash_token;
    read_token.addr <= hash_token.kind == KIND_FIELD ? hash : hash_token.addr;
  end

  // --------------------------------------------------------------------------
  // Stage 3: compare
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_token <= read_token;
  end

  for (genvar s = 0; s < 4; s++) begin : g_dict
    cmp_dict_ram u_dict (
      .clk        (clk),
      .read       (read_valid && read_token.kind == KIND_FIELD && read_token.slot == 2'(s)),
      .write      (read_valid && read_token.kind == KIND_DICT && read_token.slot == 2'(s)),
      .address    (read_token.addr),
      .write_data (read_token.data),
      .key        (compare_token.data),
      .hit        (slot_hits[s])
    );
  end

  // --------------------------------------------------------------------------
  // Entry queue write
  // --------------------------------------------------------------------------

  // Seed and dictionary writes end here, and the rest go on in token order
  assign entry_push = compare_valid && (compare_token.kind == KIND_FIELD ||
                                        compare_token.kind == KIND_CTX ||
                                        compare_token.kind == KIND_FLUSH);

  assign entry = '{kind: compare_token.kind,
                   slot: compare_token.slot,
                   hit:  slot_hits[compare_token.slot],
                   addr: compare_token.addr,
                   data: compare_token.data};

endmodule
