// ============================================================================
// cmp_token_queue.sv     Token input register, FIFO and credit grants
// ============================================================================

module cmp_token_queue
  import cmp_lane_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         tok_valid,
  input  logic [2:0]   tok_kind,
  input  logic [1:0]   tok_slot,
  input  logic [2:0]   tok_width,
  input  logic [7:0]   tok_addr,
  input  logic [63:0]  tok_data,
  output logic         tok_credit,
  input  logic         pop,
  output logic         head_valid,
  output token_t       head
);

  localparam int GRANT_BITS = $clog2(TOKEN_DEPTH) + 1;

  logic                      input_valid;
  token_t                    input_token;
  logic [GRANT_BITS-1:0]     fill;
  token_t                    unused_second;
  logic [GRANT_BITS-1:0]     owed;
  logic                      grant;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= tok_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_token <= '{kind: tok_kind, slot: tok_slot, width: tok_width, addr: tok_addr, data: tok_data};
  end

  // --------------------------------------------------------------------------
  // Token FIFO
  // --------------------------------------------------------------------------

  cmp_fifo #(
    .WIDTH ($bits(token_t)),
    .DEPTH (TOKEN_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .reset     (reset),
    .push      (input_valid),
    .push_data (input_token),
    .pop_count ({1'b0, pop}),
    .count     (fill),
    .head      (head),
    .second    (unused_second)
  );

  assign head_valid = fill != '0;

  // --------------------------------------------------------------------------
  // Credit grants
  // --------------------------------------------------------------------------

  // The owed count starts at the FIFO depth, so the steering counter is filled
  // one credit per cycle after reset.
  assign grant = owed != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed       <= GRANT_BITS'(TOKEN_DEPTH);
      tok_credit <= 1'b0;
    end else begin
      owed       <= owed + GRANT_BITS'(pop) - GRANT_BITS'(grant);
      tok_credit <= grant;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  property owed_in_range;
    @(posedge clk) disable iff (reset !== 1'b0) owed <= GRANT_BITS'(TOKEN_DEPTH);
  endproperty

  property credits_cover_tokens;
    @(posedge clk) disable iff (reset !== 1'b0) (32'(owed) + 32'(fill) + 32'(input_valid)) <= TOKEN_DEPTH;
  endproperty

  assert property (owed_in_range);
  assert property (credits_cover_tokens);

endmodule
