// ============================================================================
// fakeram_256x64.sv     Simulation model of the dictionary SRAM
// ============================================================================

// Pin log that a testbench may switch on to check every access at the pins
package fakeram_256x64_pins;

  typedef struct {
    int          source;
    bit          chip_enable;
    bit          write_enable;
    logic [7:0]  address;
    logic [63:0] write_data;
  } access_t;

  bit      enabled;
  string   sources [$];
  access_t accesses [$];

  function automatic int attach(string path);
    sources.push_back(path);
    return sources.size() - 1;
  endfunction

endpackage

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // The output holds its value on a write or an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // Pin log, every edge with either enable not low
  int source;

  initial source = fakeram_256x64_pins::attach($sformatf("%m"));

  always @(posedge clk) begin
    if (fakeram_256x64_pins::enabled && (ce_in !== 1'b0 || we_in !== 1'b0)) begin
      fakeram_256x64_pins::accesses.push_back('{source, ce_in !== 1'b0, we_in !== 1'b0, addr_in, wd_in});
    end
  end

endmodule
