// ============================================================================
// scan_shift_tb.sv   Pattern flush through every scan chain
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARGIN = 128;
  localparam time HALF_PERIOD = 5ns;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------
  // Functional inputs are held idle and the resets inactive, so that only the
  // chains move.
`ifdef TOP_LEVEL
  surabaya_cmp dut (
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (),
    .s_axis_tdata    (128'd0),
    .s_axis_tlast    (1'b0),
    .s_axis_tuser    (1'b0),
    .m_axis_tvalid   (),
    .m_axis_tready   (1'b0),
    .m_axis_tdata    (),
    .m_axis_tkeep    (),
    .m_axis_tlast    (),
    .m_axis_tid      (),
    .m_axis_tuser    (),
    .ref_clk         (1'b0),
    .por_n           (1'b1),
    .rst_n           (1'b1),
    .pll_strap       (16'd0),
    .scan_clk        (clock),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .stat_pll_locked (),
    .stat_on_pll     (),
    .stat_cfg_error  ()
  );
`else
  cmp_lane dut (
    .clk        (clock),
    .rst_n      (1'b1),
    .tok_valid  (1'b0),
    .tok_kind   (3'd0),
    .tok_slot   (2'd0),
    .tok_width  (3'd0),
    .tok_addr   (8'd0),
    .tok_data   (64'd0),
    .tok_credit (),
    .out_credit (1'b0),
    .out_valid  (),
    .out_data   (),
    .out_last   (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // A random pattern goes in on each falling edge. After the rising edge of
  // cycle t the last flop of a chain of length L holds bit t - L + 1. Each scan
  // flop drives its successor from QN, so a chain may deliver the pattern
  // inverted; either polarity passes, but it must hold for every bit.
  logic [CHAINS-1:0] pattern [$];
  int same     [CHAINS];
  int inverted [CHAINS];
  int unknown  [CHAINS];
  int failures;

  initial begin
    clock   = 1'b0;
    scan_in = '0;
    #1ns;
    for (int chain = 0; chain < CHAINS; chain++) begin
      same[chain]     = 0;
      inverted[chain] = 0;
      unknown[chain]  = 0;
    end

    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      scan_in = CHAINS'({$urandom, $urandom});
      pattern.push_back(scan_in);
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - length[chain] + 1;
        if (first < 0) begin
          continue;
        end
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] == pattern[first][chain]) begin
          same[chain]++;
        end else begin
          inverted[chain]++;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      compared = same[chain] + inverted[chain] + unknown[chain];
      if (unknown[chain] != 0 || (same[chain] != 0 && inverted[chain] != 0) || compared < MARGIN) begin
        failures++;
        $error("chain %0d of %0d flops: %0d bits match, %0d inverted, %0d unknown",
               chain, length[chain], same[chain], inverted[chain], unknown[chain]);
      end else begin
        $display("chain %0d of %0d flops: %0d bits %s", chain, length[chain], compared,
                 same[chain] != 0 ? "match" : "match inverted");
      end
    end
    if (failures != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
