// ============================================================================
// cmp_clock_control.sv  PLL lock filter and glitch-free clock switch
// ============================================================================

module cmp_clock_control (
  input  logic ref_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic por_n,
  input  logic pll_clk,
  input  logic pll_lock,
  output logic core_clk,
  output logic pll_locked,
  output logic on_pll
);

  // --------------------------------------------------------------------------
  // Domain clocks
  // --------------------------------------------------------------------------

  logic functional_mode;
  logic ref_domain_clk;
  logic pll_domain_clk;

  assign functional_mode = !test_mode;

  cmp_clock_mux u_ref_domain_mux (
    .clk_a    (ref_clk),
    .enable_a (functional_mode),
    .clk_b    (scan_clk),
    .enable_b (test_mode),
    .clk_out  (ref_domain_clk)
  );

  cmp_clock_mux u_pll_domain_mux (
    .clk_a    (pll_clk),
    .enable_a (functional_mode),
    .clk_b    (scan_clk),
    .enable_b (test_mode),
    .clk_out  (pll_domain_clk)
  );

  // --------------------------------------------------------------------------
  // Reference domain reset and lock
  // --------------------------------------------------------------------------

  logic ref_reset_synced_n;
  logic ref_reset_n;

  cmp_sync u_ref_reset_sync (
    .clk     (ref_domain_clk),
    .clear_n (por_n),
    .d       (1'b1),
    .q       (ref_reset_synced_n)
  );

  assign ref_reset_n = test_mode ? por_n : ref_reset_synced_n;

  cmp_sync u_lock_sync (
    .clk     (ref_domain_clk),
    .clear_n (por_n),
    .d       (pll_lock),
    .q       (pll_locked)
  );

  // --------------------------------------------------------------------------
  // Lock filter
  // --------------------------------------------------------------------------

  logic [7:0] lock_count;
  logic       lock_count_full;
  logic       pll_request;

  assign lock_count_full = lock_count == 8'hff;

  always_ff @(posedge ref_domain_clk) begin
    if (!ref_reset_n) begin
      lock_count <= '0;
    end else if (!pll_locked) begin
      lock_count <= '0;
    end else if (!lock_count_full) begin
      lock_count <= lock_count + 8'd1;
    end
  end

  // Sticky until por_n, so a later loss of lock leaves the core on the PLL
  always_ff @(posedge ref_domain_clk) begin
    if (!ref_reset_n) begin
      pll_request <= 1'b0;
    end else if (pll_locked && lock_count_full) begin
      pll_request <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Enable chains
  // --------------------------------------------------------------------------

  logic ref_select;
  logic pll_select;
  logic ref_enable;
  logic ref_enable_seen;
  logic pll_enable;

  assign ref_select = !pll_request && !pll_enable;
  assign pll_select = pll_request && !ref_enable_seen;

  // The reference chain is preset by por_n, so the core runs on the
  // reference clock during power-on reset and the engine reset takes effect.
  cmp_sync #(
    .RESET_VALUE (1'b1)
  ) u_ref_enable_sync (
    .clk     (ref_domain_clk),
    .clear_n (por_n),
    .d       (ref_select),
    .q       (ref_enable)
  );

  // The gated reference pulse of the edge that clears ref_enable is still
  // high for half a reference cycle. The PLL chain therefore starts from the
  // falling edge that ends that pulse, after which the gate stays closed.
  always_ff @(negedge ref_domain_clk) begin
    ref_enable_seen <= ref_enable;
  end

  cmp_sync u_pll_enable_sync (
    .clk     (pll_domain_clk),
    .clear_n (por_n),
    .d       (pll_select),
    .q       (pll_enable)
  );

  assign on_pll = pll_enable;

  // --------------------------------------------------------------------------
  // Gates, switch and test mux
  // --------------------------------------------------------------------------

  logic ref_gated_clk;
  logic pll_gated_clk;
  logic switched_clk;

  cmp_clock_gate u_ref_gate (
    .clk         (ref_domain_clk),
    .enable      (ref_enable),
    .test_enable (1'b0),
    .gated_clk   (ref_gated_clk)
  );

  cmp_clock_gate u_pll_gate (
    .clk         (pll_domain_clk),
    .enable      (pll_enable),
    .test_enable (1'b0),
    .gated_clk   (pll_gated_clk)
  );

  // The PLL branch is ANDed with its enable flop after the gate. The gate's
  // latch holds while its clock is high, so a PLL output stopped high would
  // otherwise keep the core clock high through por_n.
  cmp_clock_mux u_switch (
    .clk_a    (ref_gated_clk),
    .enable_a (1'b1),
    .clk_b    (pll_gated_clk),
    .enable_b (pll_enable),
    .clk_out  (switched_clk)
  );

  cmp_clock_mux u_test_mux (
    .clk_a    (switched_clk),
    .enable_a (functional_mode),
    .clk_b    (scan_clk),
    .enable_b (test_mode),
    .clk_out  (core_clk)
  );

endmodule
