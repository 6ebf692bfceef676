// ============================================================================
// cmp_field_extract.sv  Field value cut from the beat window
// ============================================================================

module cmp_field_extract (
  input  logic [255:0] window,
  input  logic [4:0]   position,
  input  logic [2:0]   width,
  output logic [63:0]  value
);

  logic [255:0] shifted;
  logic [63:0]  byte_mask;

  assign shifted = window >> {position, 3'b000};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      byte_mask[8*k +: 8] = (3'(k) <= width) ? 8'hff : 8'h00;
    end
  end

  assign value = shifted[63:0] & byte_mask;

endmodule
