// ============================================================================
// cmp_fifo.sv     Register FIFO with head and second entry
// ============================================================================

module cmp_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic [1:0]                 pop_count,
  output logic [$clog2(DEPTH):0]     count,
  output logic [WIDTH-1:0]           head,
  output logic [WIDTH-1:0]           second
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] second_pointer;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer  <= read_pointer + POINTER_BITS'(pop_count);
      count         <= count + ($clog2(DEPTH) + 1)'(push) - ($clog2(DEPTH) + 1)'(pop_count);
    end
  end

  assign second_pointer = read_pointer + 1'b1;
  assign head           = entries[read_pointer];
  assign second         = entries[second_pointer];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  property no_overflow;
    @(posedge clk) disable iff (reset !== 1'b0) (count + push - pop_count) <= DEPTH;
  endproperty

  property no_underflow;
    @(posedge clk) disable iff (reset !== 1'b0) pop_count <= count;
  endproperty

  assert property (no_overflow);
  assert property (no_underflow);

endmodule
