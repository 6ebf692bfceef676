// ============================================================================
// cmp_clock_mux.sv   AND-OR combination of two clocks
// ============================================================================

module cmp_clock_mux (
  input  logic clk_a,
  input  logic enable_a,
  input  logic clk_b,
  input  logic enable_b,
  output logic clk_out
);

  AO22x1_ASAP7_75t_R u_combine (
    .A1 (clk_a),
    .A2 (enable_a),
    .B1 (clk_b),
    .B2 (enable_b),
    .Y  (clk_out)
  );

endmodule
