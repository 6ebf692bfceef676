// ============================================================================
// surabaya_cmp.sv    Record compression engine, top level
// ============================================================================

module surabaya_cmp (
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tid,
  output logic [0:0]   m_axis_tuser,
  input  logic         ref_clk,
  input  logic         por_n,
  input  logic         rst_n,
  input  logic [15:0]  pll_strap,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  output logic         stat_pll_locked,
  output logic         stat_on_pll,
  output logic         stat_cfg_error
);

  // --------------------------------------------------------------------------
  // PLL and clock control
  // --------------------------------------------------------------------------

  logic pll_clk;
  logic pll_lock;
  logic core_clk;

  cmp_pll u_pll (
    .ref_clk (ref_clk),
    .strap   (pll_strap),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  cmp_clock_control u_clock_control (
    .ref_clk    (ref_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .por_n      (por_n),
    .pll_clk    (pll_clk),
    .pll_lock   (pll_lock),
    .core_clk   (core_clk),
    .pll_locked (stat_pll_locked),
    .on_pll     (stat_on_pll)
  );

  // --------------------------------------------------------------------------
  // Reset control
  // --------------------------------------------------------------------------

  logic ports_allowed;
  logic lane_reset_n;
  logic spine_reset_n;

  cmp_reset_control u_reset_control (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .por_n         (por_n),
    .rst_n         (rst_n),
    .ports_allowed (ports_allowed),
    .lane_reset_n  (lane_reset_n),
    .spine_reset_n (spine_reset_n)
  );

  // --------------------------------------------------------------------------
  // Ingress and parser
  // --------------------------------------------------------------------------

  logic             beat_valid;
  logic [127:0]     beat_data;
  logic             beat_user;
  logic [127:0]     previous_data;
  logic             entry;
  logic             entry_last;
  logic             entry_user;
  logic             beat_take;
  logic             entry_block;
  logic [3:0][15:0] lane_columns;
  logic [3:0]       lane_accept;
  logic [3:0]       field_request;
  logic [3:0][15:0] field_grant;
  logic [3:0][2:0]  field_width;
  logic [3:0][63:0] field_value;
  logic [3:0]       flush_request;
  logic             config_request;
  logic [1:0]       config_lane;
  logic [2:0]       config_kind;
  logic [1:0]       config_slot;
  logic [7:0]       config_addr;
  logic [63:0]      config_data;
  logic             map_write;
  logic [3:0]       map_column;
  logic [1:0]       map_lane;
  logic [1:0]       map_slot;

  cmp_ingress u_ingress (
    .clk           (core_clk),
    .reset_n       (spine_reset_n),
    .por_n         (por_n),
    .ports_allowed (ports_allowed),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser[0]),
    .beat_take     (beat_take),
    .entry_block   (entry_block),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .previous_data (previous_data),
    .entry         (entry),
    .entry_last    (entry_last),
    .entry_user    (entry_user)
  );

  cmp_parser u_parser (
    .clk            (core_clk),
    .reset_n        (spine_reset_n),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_user      (beat_user),
    .previous_data  (previous_data),
    .entry          (entry),
    .entry_last     (entry_last),
    .entry_user     (entry_user),
    .beat_take      (beat_take),
    .entry_block    (entry_block),
    .lane_columns   (lane_columns),
    .lane_accept    (lane_accept),
    .field_request  (field_request),
    .field_grant    (field_grant),
    .field_width    (field_width),
    .field_value    (field_value),
    .flush_request  (flush_request),
    .config_request (config_request),
    .config_lane    (config_lane),
    .config_kind    (config_kind),
    .config_slot    (config_slot),
    .config_addr    (config_addr),
    .config_data    (config_data),
    .map_write      (map_write),
    .map_column     (map_column),
    .map_lane       (map_lane),
    .map_slot       (map_slot),
    .config_error   (stat_cfg_error)
  );

  // --------------------------------------------------------------------------
  // Steering
  // --------------------------------------------------------------------------

  logic [3:0]       token_credit;
  logic [3:0]       launch_valid;
  logic [3:0][2:0]  launch_kind;
  logic [3:0][1:0]  launch_slot;
  logic [3:0][2:0]  launch_width;
  logic [3:0][7:0]  launch_addr;
  logic [3:0][63:0] launch_data;

  cmp_steering u_steering (
    .clk            (core_clk),
    .reset_n        (spine_reset_n),
    .map_write      (map_write),
    .map_column     (map_column),
    .map_lane       (map_lane),
    .map_slot       (map_slot),
    .lane_columns   (lane_columns),
    .lane_accept    (lane_accept),
    .field_request  (field_request),
    .field_grant    (field_grant),
    .field_width    (field_width),
    .field_value    (field_value),
    .flush_request  (flush_request),
    .config_request (config_request),
    .config_lane    (config_lane),
    .config_kind    (config_kind),
    .config_slot    (config_slot),
    .config_addr    (config_addr),
    .config_data    (config_data),
    .token_credit   (token_credit),
    .tok_valid      (launch_valid),
    .tok_kind       (launch_kind),
    .tok_slot       (launch_slot),
    .tok_width      (launch_width),
    .tok_addr       (launch_addr),
    .tok_data       (launch_data)
  );

  // --------------------------------------------------------------------------
  // Lane channels
  // --------------------------------------------------------------------------

  // Lanes 0 and 2 form the south pair, lanes 1 and 3 the north pair
  logic [3:0]       tok_valid;
  logic [3:0][2:0]  tok_kind;
  logic [3:0][1:0]  tok_slot;
  logic [3:0][2:0]  tok_width;
  logic [3:0][7:0]  tok_addr;
  logic [3:0][63:0] tok_data;
  logic [3:0]       tok_credit;
  logic [3:0]       out_credit;
  logic [3:0]       out_valid;
  logic [3:0][63:0] out_data;
  logic [3:0]       out_last;
  logic [3:0]       word_valid;
  logic [3:0][63:0] word_data;
  logic [3:0]       word_last;
  logic [3:0]       word_credit;
  logic [1:0]       north_credit;
  logic [1:0]       south_valid;
  logic [1:0][63:0] south_data;
  logic [1:0]       south_last;
  logic [1:0]       south_credit;

  // South pair tokens leave the launch registers directly
  assign tok_valid[0] = launch_valid[0];
  assign tok_kind[0]  = launch_kind[0];
  assign tok_slot[0]  = launch_slot[0];
  assign tok_width[0] = launch_width[0];
  assign tok_addr[0]  = launch_addr[0];
  assign tok_data[0]  = launch_data[0];
  assign tok_valid[2] = launch_valid[2];
  assign tok_kind[2]  = launch_kind[2];
  assign tok_slot[2]  = launch_slot[2];
  assign tok_width[2] = launch_width[2];
  assign tok_addr[2]  = launch_addr[2];
  assign tok_data[2]  = launch_data[2];

  cmp_token_transport u_token_transport (
    .clk          (core_clk),
    .reset_n      (spine_reset_n),
    .in_valid     ({launch_valid[3], launch_valid[1]}),
    .in_kind      ({launch_kind[3], launch_kind[1]}),
    .in_slot      ({launch_slot[3], launch_slot[1]}),
    .in_width     ({launch_width[3], launch_width[1]}),
    .in_addr      ({launch_addr[3], launch_addr[1]}),
    .in_data      ({launch_data[3], launch_data[1]}),
    .out_valid    ({tok_valid[3], tok_valid[1]}),
    .out_kind     ({tok_kind[3], tok_kind[1]}),
    .out_slot     ({tok_slot[3], tok_slot[1]}),
    .out_width    ({tok_width[3], tok_width[1]}),
    .out_addr     ({tok_addr[3], tok_addr[1]}),
    .out_data     ({tok_data[3], tok_data[1]}),
    .lane_credit  ({tok_credit[3], tok_credit[1]}),
    .spine_credit (north_credit)
  );

  assign token_credit = {north_credit[1], tok_credit[2], north_credit[0], tok_credit[0]};

  cmp_word_transport u_word_transport (
    .clk           (core_clk),
    .reset_n       (spine_reset_n),
    .in_valid      ({out_valid[2], out_valid[0]}),
    .in_data       ({out_data[2], out_data[0]}),
    .in_last       ({out_last[2], out_last[0]}),
    .out_valid     (south_valid),
    .out_data      (south_data),
    .out_last      (south_last),
    .merger_credit ({word_credit[2], word_credit[0]}),
    .lane_credit   (south_credit)
  );

  // North pair words enter the merger directly
  assign word_valid = {out_valid[3], south_valid[1], out_valid[1], south_valid[0]};
  assign word_data  = {out_data[3], south_data[1], out_data[1], south_data[0]};
  assign word_last  = {out_last[3], south_last[1], out_last[1], south_last[0]};
  assign out_credit = {word_credit[3], south_credit[1], word_credit[1], south_credit[0]};

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  cmp_lane u_lane0 (
    .tok_valid  (tok_valid[0]),
    .tok_kind   (tok_kind[0]),
    .tok_slot   (tok_slot[0]),
    .tok_width  (tok_width[0]),
    .tok_addr   (tok_addr[0]),
    .tok_data   (tok_data[0]),
    .tok_credit (tok_credit[0]),
    .rst_n      (lane_reset_n),
    .clk        (core_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .out_credit (out_credit[0]),
    .out_valid  (out_valid[0]),
    .out_data   (out_data[0]),
    .out_last   (out_last[0])
  );

  cmp_lane u_lane1 (
    .tok_valid  (tok_valid[1]),
    .tok_kind   (tok_kind[1]),
    .tok_slot   (tok_slot[1]),
    .tok_width  (tok_width[1]),
    .tok_addr   (tok_addr[1]),
    .tok_data   (tok_data[1]),
    .tok_credit (tok_credit[1]),
    .rst_n      (lane_reset_n),
    .clk        (core_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .out_credit (out_credit[1]),
    .out_valid  (out_valid[1]),
    .out_data   (out_data[1]),
    .out_last   (out_last[1])
  );

  cmp_lane u_lane2 (
    .tok_valid  (tok_valid[2]),
    .tok_kind   (tok_kind[2]),
    .tok_slot   (tok_slot[2]),
    .tok_width  (tok_width[2]),
    .tok_addr   (tok_addr[2]),
    .tok_data   (tok_data[2]),
    .tok_credit (tok_credit[2]),
    .rst_n      (lane_reset_n),
    .clk        (core_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .out_credit (out_credit[2]),
    .out_valid  (out_valid[2]),
    .out_data   (out_data[2]),
    .out_last   (out_last[2])
  );

  cmp_lane u_lane3 (
    .tok_valid  (tok_valid[3]),
    .tok_kind   (tok_kind[3]),
    .tok_slot   (tok_slot[3]),
    .tok_width  (tok_width[3]),
    .tok_addr   (tok_addr[3]),
    .tok_data   (tok_data[3]),
    .tok_credit (tok_credit[3]),
    .rst_n      (lane_reset_n),
    .clk        (core_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .out_credit (out_credit[3]),
    .out_valid  (out_valid[3]),
    .out_data   (out_data[3]),
    .out_last   (out_last[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out[19:16] = 4'h0;

  // --------------------------------------------------------------------------
  // Merger and egress
  // --------------------------------------------------------------------------

  logic         merged_valid;
  logic [127:0] merged_data;
  logic [15:0]  merged_keep;
  logic         merged_last;
  logic [1:0]   merged_id;
  logic         merged_user;
  logic         egress_ready;

  cmp_merger u_merger (
    .clk          (core_clk),
    .reset_n      (spine_reset_n),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_last    (word_last),
    .word_credit  (word_credit),
    .egress_ready (egress_ready),
    .beat_valid   (merged_valid),
    .beat_data    (merged_data),
    .beat_keep    (merged_keep),
    .beat_last    (merged_last),
    .beat_id      (merged_id),
    .beat_user    (merged_user)
  );

  cmp_egress u_egress (
    .clk           (core_clk),
    .reset_n       (spine_reset_n),
    .por_n         (por_n),
    .ports_allowed (ports_allowed),
    .beat_valid    (merged_valid),
    .beat_data     (merged_data),
    .beat_keep     (merged_keep),
    .beat_last     (merged_last),
    .beat_id       (merged_id),
    .beat_user     (merged_user),
    .beat_ready    (egress_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser[0])
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Launch register to lane input register, one edge south and two north
  for (genvar lane = 0; lane < 4; lane++) begin : g_token_latency
    localparam int EDGES = 1 + lane % 2;

    assert property (@(posedge core_clk) disable iff (spine_reset_n !== 1'b1)
      $past(field_request[lane] && lane_accept[lane], EDGES) |->
        tok_valid[lane] && (tok_kind[lane] == 3'd0) &&
        (tok_width[lane] == $past(field_width[lane], EDGES)) && (tok_data[lane] == $past(field_value[lane], EDGES)));
  end

  // Lane output register to merger input, one edge south and none north
  for (genvar lane = 0; lane < 4; lane++) begin : g_word_latency
    if (lane % 2 == 0) begin : g_south
      assert property (@(posedge core_clk) disable iff (spine_reset_n !== 1'b1)
        $past(out_valid[lane]) |->
          word_valid[lane] && (word_data[lane] == $past(out_data[lane])) && (word_last[lane] == $past(out_last[lane])));
    end else begin : g_north
      assert property (@(posedge core_clk) disable iff (spine_reset_n !== 1'b1)
        out_valid[lane] |->
          word_valid[lane] && (word_data[lane] == out_data[lane]) && (word_last[lane] == out_last[lane]));
    end
  end

endmodule
