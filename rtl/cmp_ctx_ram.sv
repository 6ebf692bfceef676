// ============================================================================
// cmp_ctx_ram.sv     Context state SRAM with bit write mask
// ============================================================================

module cmp_ctx_ram (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .wen_in    (write),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
