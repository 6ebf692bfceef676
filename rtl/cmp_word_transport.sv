// ============================================================================
// cmp_word_transport.sv  South pair words and credits past the PLL
// ============================================================================

module cmp_word_transport (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [1:0]       in_valid,
  input  logic [1:0][63:0] in_data,
  input  logic [1:0]       in_last,
  output logic [1:0]       out_valid,
  output logic [1:0][63:0] out_data,
  output logic [1:0]       out_last,
  input  logic [1:0]       merger_credit,
  output logic [1:0]       lane_credit
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid   <= '0;
      lane_credit <= '0;
    end else begin
      out_valid   <= in_valid;
      lane_credit <= merger_credit;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_last <= in_last;
  end

endmodule
