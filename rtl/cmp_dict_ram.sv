// ============================================================================
// cmp_dict_ram.sv     Dictionary SRAM with its entry comparator
// ============================================================================

module cmp_dict_ram (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] key,
  output logic        hit
);

  logic [63:0] entry;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (entry)
  );

  // The key is registered with the read, so it is held in the cycle the entry arrives
  assign hit = entry == key;

endmodule
