// ============================================================================
// cmp_output_queue.sv     Output word FIFO, credits and port register
// ============================================================================

module cmp_output_queue
  import cmp_lane_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        word_write,
  input  logic [63:0] word_data,
  input  logic        word_last,
  output logic        word_full,
  input  logic        out_credit,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last
);

  localparam int CREDIT_BITS = $clog2(OUTPUT_DEPTH) + 1;

  logic [CREDIT_BITS-1:0] count;
  logic [64:0]            head;
  logic [64:0]            unused_second;
  logic                   credit_in;
  logic [CREDIT_BITS-1:0] credits;
  logic                   send;

  // --------------------------------------------------------------------------
  // Word FIFO
  // --------------------------------------------------------------------------

  cmp_fifo #(
    .WIDTH (65),
    .DEPTH (OUTPUT_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .reset     (reset),
    .push      (word_write),
    .push_data ({word_last, word_data}),
    .pop_count ({1'b0, send}),
    .count     (count),
    .head      (head),
    .second    (unused_second)
  );

  assign word_full = count == CREDIT_BITS'(OUTPUT_DEPTH);

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  assign send = count != '0 && credits != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
      credits   <= '0;
    end else begin
      credit_in <= out_credit;
      credits   <= credits + CREDIT_BITS'(credit_in) - CREDIT_BITS'(send);
    end
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= send;
      out_last  <= send && head[64];
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= head[63:0];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  property credits_in_range;
    @(posedge clk) disable iff (reset !== 1'b0) credits <= CREDIT_BITS'(OUTPUT_DEPTH);
  endproperty

  assert property (credits_in_range);

endmodule
