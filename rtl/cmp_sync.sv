// ============================================================================
// cmp_sync.sv        Two-flop synchronizer with asynchronous clear
// ============================================================================

module cmp_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  // The kit flop has only a QN output, so the first stage holds the inverted
  // value and the second stage restores it. The clear pins are swapped
  // between the stages to keep the cleared value consistent along the chain.
  logic first_reset_n;
  logic first_set_n;
  logic second_reset_n;
  logic second_set_n;
  logic first_n;

  assign first_reset_n  = RESET_VALUE ? 1'b1 : clear_n;
  assign first_set_n    = RESET_VALUE ? clear_n : 1'b1;
  assign second_reset_n = RESET_VALUE ? clear_n : 1'b1;
  assign second_set_n   = RESET_VALUE ? 1'b1 : clear_n;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (d),
    .RESETN (first_reset_n),
    .SETN   (first_set_n),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (second_reset_n),
    .SETN   (second_set_n),
    .QN     (q)
  );

endmodule
