// ============================================================================
// cmp_pll_1300_model.sv   Core clock PLL model, 1.3 GHz grade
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

  // The strap value 16'h000D (a feedback divider of 13 on the 100 MHz
  // reference) selects 1.3 GHz, 769 ps a cycle. Every other value gives the
  // 909 ps of release 1.1. The setting is an assumption that the analog team
  // must confirm.
  localparam logic [15:0] STRAP_1300 = 16'h000D;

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
        #(strap == STRAP_1300 ? 385ps : 455ps);
      end else if (stop_high) begin
        clk_out = 1'b1;
        #(strap == STRAP_1300 ? 384ps : 454ps);
      end else begin
        clk_out = 1'b1;
        #(strap == STRAP_1300 ? 384ps : 454ps);
        if (!stop_high) begin
          clk_out = 1'b0;
        end
        #(strap == STRAP_1300 ? 385ps : 455ps);
      end
    end
  end

endmodule
