// ============================================================================
// cmp_fifo.sv     Register FIFO with head and second entry
// ============================================================================

module cmp_fifo #(
  parameter int WIDTH           = 8,
  parameter int DEPTH           = 8,
  parameter bit REGISTERED_HEAD = 1'b0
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
  localparam int LEVEL_BITS   = $clog2(DEPTH) + 1;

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
      count         <= count + LEVEL_BITS'(push) - LEVEL_BITS'(pop_count);
    end
  end

  assign second_pointer = read_pointer + 1'b1;
  assign second         = entries[second_pointer];

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  // A registered head is a copy of the oldest entry, so the reader sees no
  // read multiplexer. It takes the pushed entry when the FIFO runs empty.
  if (REGISTERED_HEAD) begin : g_head_register
    logic [WIDTH-1:0] head_register;
    logic [WIDTH-1:0] next_head;

    always_comb begin
      next_head = head_register;
      if (count == LEVEL_BITS'(pop_count)) begin
        next_head = push_data;
      end else if (pop_count == 2'd1) begin
        next_head = second;
      end else if (pop_count == 2'd2) begin
        next_head = entries[POINTER_BITS'(read_pointer + 2'd2)];
      end
    end

    always_ff @(posedge clk) begin
      head_register <= next_head;
    end

    assign head = head_register;
  end else begin : g_head_read
    assign head = entries[read_pointer];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  property no_overflow;
    @(posedge clk) disable iff (reset !== 1'b0)
      (LEVEL_BITS + 1)'(count) + (LEVEL_BITS + 1)'(push) <= (LEVEL_BITS + 1)'(DEPTH) + (LEVEL_BITS + 1)'(pop_count);
  endproperty

  property no_underflow;
    @(posedge clk) disable iff (reset !== 1'b0) LEVEL_BITS'(pop_count) <= count;
  endproperty

  assert property (no_overflow);
  assert property (no_underflow);

endmodule
