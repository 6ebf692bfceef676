// ============================================================================
// cmp_pll.sv         Core clock PLL, ports of the hard macro
// ============================================================================

module cmp_pll (
  input  logic        ref_clk,
  input  logic [15:0] strap,
  output logic        clk_out,
  output logic        lock
);

endmodule
