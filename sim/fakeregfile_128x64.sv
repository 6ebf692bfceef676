// ============================================================================
// fakeregfile_128x64.sv     Simulation model of the context SRAM
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A word read on the edge that writes it is unknown as a whole, so any
  // design that relies on read-during-write ordering fails in simulation.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
