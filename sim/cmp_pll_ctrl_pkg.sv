// ============================================================================
// cmp_pll_ctrl_pkg.sv  Testbench controls of the PLL model
// ============================================================================

package cmp_pll_ctrl_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  // Delay from the first reference edge to lock
  time lock_delay = 2us;

  // Output held high or low while set
  bit  stop_high  = 1'b0;
  bit  stop_low   = 1'b0;

  // Lock forced low while set
  bit  drop_lock  = 1'b0;

endpackage
