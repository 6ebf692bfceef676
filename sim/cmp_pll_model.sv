// ============================================================================
// cmp_pll_model.sv   Behavioural model of the core clock PLL
// ============================================================================

module cmp_pll (
  input  logic        ref_clk,
  input  logic [15:0] strap,
  output logic        clk_out,
  output logic        lock
);

  timeunit 1ps;
  timeprecision 1ps;

  import cmp_pll_ctrl_pkg::*;

  localparam time HIGH_TIME = 454ps;
  localparam time LOW_TIME  = 455ps;

  logic locked;

  // --------------------------------------------------------------------------
  // Lock
  // --------------------------------------------------------------------------

  initial begin
    locked = 1'b0;
    @(posedge ref_clk);
    #(lock_delay);
    locked = 1'b1;
  end

  assign lock = locked && !drop_lock;

  // --------------------------------------------------------------------------
  // Output clock
  // --------------------------------------------------------------------------

  // A stop takes effect at the next phase boundary, so no pulse is shortened
  initial begin
    clk_out = 1'b0;
    forever begin
      if (!locked || stop_low) begin
        clk_out = 1'b0;
        #(LOW_TIME);
      end else if (stop_high) begin
        clk_out = 1'b1;
        #(HIGH_TIME);
      end else begin
        clk_out = 1'b1;
        #(HIGH_TIME);
        if (!stop_high) begin
          clk_out = 1'b0;
        end
        #(LOW_TIME);
      end
    end
  end

endmodule
