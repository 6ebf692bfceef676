// ============================================================================
// fakeregfile_128x64.sv     Simulation model of the context SRAM
// ============================================================================

// Pin log that a testbench may switch on to check every access at the pins
package fakeregfile_128x64_pins;

  typedef struct {
    int          source;
    bit          write;
    logic [6:0]  address;
    logic [63:0] write_data;
    logic [63:0] write_mask;
  } access_t;

  bit      enabled;
  string   sources [$];
  access_t accesses [$];

  function automatic int attach(string path);
    sources.push_back(path);
    return sources.size() - 1;
  endfunction

endpackage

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

  // Pin log, every edge with an enable not low
  int source;

  initial source = fakeregfile_128x64_pins::attach($sformatf("%m"));

  always @(posedge rclk) begin
    if (fakeregfile_128x64_pins::enabled && ren_in !== 1'b0) begin
      fakeregfile_128x64_pins::accesses.push_back('{source, 1'b0, raddr_in, '0, '0});
    end
  end

  always @(posedge wclk) begin
    if (fakeregfile_128x64_pins::enabled && wen_in !== 1'b0) begin
      fakeregfile_128x64_pins::accesses.push_back('{source, 1'b1, waddr_in, wdata_in, wmask_in});
    end
  end

endmodule
