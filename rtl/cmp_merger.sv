// ============================================================================
// cmp_merger.sv      Lane receive buffers, credits and beat framing
// ============================================================================

module cmp_merger (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0]       word_valid,
  input  logic [3:0][63:0] word_data,
  input  logic [3:0]       word_last,
  output logic [3:0]       word_credit,
  input  logic             egress_ready,
  output logic             beat_valid,
  output logic [127:0]     beat_data,
  output logic [15:0]      beat_keep,
  output logic             beat_last,
  output logic [1:0]       beat_id,
  output logic             beat_user
);

  localparam int DEPTH = 8;

  // --------------------------------------------------------------------------
  // Receive buffers
  // --------------------------------------------------------------------------

  logic [64:0]     buffer [4][DEPTH];
  logic [3:0][2:0] write_pointer;
  logic [3:0][2:0] read_pointer;
  logic [3:0][3:0] count;
  logic [3:0][1:0] pops;
  logic [3:0][2:0] second_pointer;
  logic [3:0][64:0] head_word;
  logic [3:0][64:0] second_word;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (word_valid[lane]) begin
        buffer[lane][write_pointer[lane]] <= {word_last[lane], word_data[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!reset_n) begin
        write_pointer[lane] <= '0;
        read_pointer[lane]  <= '0;
        count[lane]         <= '0;
      end else begin
        write_pointer[lane] <= write_pointer[lane] + {2'd0, word_valid[lane]};
        read_pointer[lane]  <= read_pointer[lane] + {1'b0, pops[lane]};
        count[lane]         <= count[lane] + {3'd0, word_valid[lane]} - {2'd0, pops[lane]};
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      second_pointer[lane] = read_pointer[lane] + 3'd1;
      head_word[lane]      = buffer[lane][read_pointer[lane]];
      second_word[lane]    = buffer[lane][second_pointer[lane]];
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin choice
  // --------------------------------------------------------------------------

  logic [1:0] last_served;
  logic       serve_found;
  logic [1:0] serve_lane;
  logic [1:0] candidate;
  logic       serve;
  logic       two_words;
  logic [64:0] first;
  logic [64:0] second;

  always_comb begin
    serve_found = 1'b0;
    serve_lane  = last_served;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_served + 2'(step);
      if (!serve_found && (count[candidate] != 4'd0)) begin
        serve_found = 1'b1;
        serve_lane  = candidate;
      end
    end
  end

  assign serve     = serve_found && egress_ready;
  assign first     = head_word[serve_lane];
  assign second    = second_word[serve_lane];
  assign two_words = (count[serve_lane] >= 4'd2) && !first[64];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pops[lane] = '0;
      if (serve && (serve_lane == 2'(lane))) begin
        pops[lane] = two_words ? 2'd2 : 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_served <= 2'd3;
    end else if (serve) begin
      last_served <= serve_lane;
    end
  end

  // --------------------------------------------------------------------------
  // Beat framing
  // --------------------------------------------------------------------------

  logic [3:0] chunk_start;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!reset_n) begin
        chunk_start[lane] <= 1'b1;
      end else if (serve && (serve_lane == 2'(lane))) begin
        chunk_start[lane] <= beat_last;
      end
    end
  end

  assign beat_valid = serve;
  assign beat_data  = {two_words ? second[63:0] : 64'h0, first[63:0]};
  assign beat_keep  = two_words ? 16'hffff : 16'h00ff;
  assign beat_last  = two_words ? second[64] : first[64];
  assign beat_id    = serve_lane;
  assign beat_user  = chunk_start[serve_lane];

  // --------------------------------------------------------------------------
  // Credit grants
  // --------------------------------------------------------------------------

  // Every slot is owed to its lane after reset, so the lane receives the
  // buffer depth in credits before its first word.
  logic [3:0][3:0] owed;
  logic [3:0]      grant;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      grant[lane] = owed[lane] != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!reset_n) begin
        owed[lane]        <= 4'(DEPTH);
        word_credit[lane] <= 1'b0;
      end else begin
        owed[lane]        <= owed[lane] - {3'd0, grant[lane]} + {2'd0, pops[lane]};
        word_credit[lane] <= grant[lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(word_valid[lane] && (count[lane] == 4'(DEPTH))));
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) count[lane] <= 4'(DEPTH));
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) owed[lane] <= 4'(DEPTH));
  end

  // A word that finds its buffer empty is served on the next edge, if the
  // egress is ready and no lane ahead of it in turn holds a word. A lane's
  // turn counts from the one after the last served.
  for (genvar lane = 0; lane < 4; lane++) begin : g_latency
    property word_served_on_time;
      @(posedge clk) disable iff (reset_n !== 1'b1)
        $past(word_valid[lane]) && egress_ready && (count[lane] <= 4'd1) &&
        ((count[0] == 4'd0) || (2'(0 - last_served - 1) >= 2'(lane - last_served - 1))) &&
        ((count[1] == 4'd0) || (2'(1 - last_served - 1) >= 2'(lane - last_served - 1))) &&
        ((count[2] == 4'd0) || (2'(2 - last_served - 1) >= 2'(lane - last_served - 1))) &&
        ((count[3] == 4'd0) || (2'(3 - last_served - 1) >= 2'(lane - last_served - 1))) |->
          serve && (serve_lane == 2'(lane)) && (beat_keep == 16'h00ff) &&
          (beat_data[63:0] == $past(word_data[lane])) && (beat_last == $past(word_last[lane]));
    endproperty

    assert property (word_served_on_time);
  end

endmodule
