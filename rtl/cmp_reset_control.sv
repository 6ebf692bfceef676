// ============================================================================
// cmp_reset_control.sv  Engine reset synchronizer, stretch and pipeline
// ============================================================================

module cmp_reset_control (
  input  logic clk,
  input  logic test_mode,
  input  logic por_n,
  input  logic rst_n,
  output logic ports_allowed,
  output logic lane_reset_n,
  output logic spine_reset_n
);

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  // Both edges of rst_n are synchronized, and por_n clears the flops
  // asynchronously. The ports keep local por_n synchronizers of their own
  // and see this request only through their flops.
  logic request_synced_n;
  logic pin_request_n;
  logic request_n;

  cmp_sync u_request_sync (
    .clk     (clk),
    .clear_n (por_n),
    .d       (rst_n),
    .q       (request_synced_n)
  );

  assign pin_request_n = por_n && rst_n;
  assign request_n     = test_mode ? pin_request_n : request_synced_n;

  // --------------------------------------------------------------------------
  // Stretch counter
  // --------------------------------------------------------------------------

  logic [2:0] stretch_count;
  logic       stretch_done;
  logic       stretch_hold;

  assign stretch_done = stretch_count == 3'd4;

  always_ff @(posedge clk) begin
    if (!request_n) begin
      stretch_count <= '0;
    end else if (!stretch_done) begin
      stretch_count <= stretch_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    stretch_hold <= !request_n || !stretch_done;
  end

  // --------------------------------------------------------------------------
  // Reset pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    lane_reset_n <= !stretch_hold;
  end

  always_ff @(posedge clk) begin
    spine_reset_n <= lane_reset_n;
  end

  assign ports_allowed = request_n && !stretch_hold && lane_reset_n && spine_reset_n;

endmodule
