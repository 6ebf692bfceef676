// ============================================================================
// cmp_token_transport.sv  North pair tokens and credits past the PLL
// ============================================================================

module cmp_token_transport (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [1:0]       in_valid,
  input  logic [1:0][2:0]  in_kind,
  input  logic [1:0][1:0]  in_slot,
  input  logic [1:0][2:0]  in_width,
  input  logic [1:0][7:0]  in_addr,
  input  logic [1:0][63:0] in_data,
  output logic [1:0]       out_valid,
  output logic [1:0][2:0]  out_kind,
  output logic [1:0][1:0]  out_slot,
  output logic [1:0][2:0]  out_width,
  output logic [1:0][7:0]  out_addr,
  output logic [1:0][63:0] out_data,
  input  logic [1:0]       lane_credit,
  output logic [1:0]       spine_credit
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid    <= '0;
      spine_credit <= '0;
    end else begin
      out_valid    <= in_valid;
      spine_credit <= lane_credit;
    end
  end

  always_ff @(posedge clk) begin
    out_kind  <= in_kind;
    out_slot  <= in_slot;
    out_width <= in_width;
    out_addr  <= in_addr;
    out_data  <= in_data;
  end

endmodule
