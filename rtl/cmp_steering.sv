// ============================================================================
// cmp_steering.sv    Column map, lane credits and launch registers
// ============================================================================

module cmp_steering (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  map_write,
  input  logic [3:0]            map_column,
  input  logic [1:0]            map_lane,
  input  logic [1:0]            map_slot,
  output logic [3:0][15:0]      lane_columns,
  output logic [3:0]            lane_accept,
  input  logic [3:0]            field_request,
  input  logic [3:0][15:0]      field_grant,
  input  logic [3:0][2:0]       field_width,
  input  logic [3:0][63:0]      field_value,
  input  logic [3:0]            flush_request,
  input  logic                  config_request,
  input  logic [1:0]            config_lane,
  input  logic [2:0]            config_kind,
  input  logic [1:0]            config_slot,
  input  logic [7:0]            config_addr,
  input  logic [63:0]           config_data,
  input  logic [3:0]            token_credit,
  output logic [3:0]            tok_valid,
  output logic [3:0][2:0]       tok_kind,
  output logic [3:0][1:0]       tok_slot,
  output logic [3:0][2:0]       tok_width,
  output logic [3:0][7:0]       tok_addr,
  output logic [3:0][63:0]      tok_data
);

  localparam logic [2:0] KIND_FIELD = 3'd0;
  localparam logic [2:0] KIND_FLUSH = 3'd4;

  // --------------------------------------------------------------------------
  // Column map
  // --------------------------------------------------------------------------

  logic [15:0][1:0] column_lane;
  logic [15:0][1:0] column_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int column = 0; column < 16; column++) begin
        column_lane[column] <= 2'(column / 4);
        column_slot[column] <= 2'(column % 4);
      end
    end else if (map_write) begin
      column_lane[map_column] <= map_lane;
      column_slot[map_column] <= map_slot;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int column = 0; column < 16; column++) begin
        lane_columns[lane][column] = column_lane[column] == 2'(lane);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit counters
  // --------------------------------------------------------------------------

  logic [3:0][3:0] credit_count;
  logic [3:0]      config_target;
  logic [3:0]      launch;
  logic [3:0]      launch_field;
  logic [3:0]      launch_flush;
  logic [3:0]      launch_config;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_accept[lane]   = credit_count[lane] != 4'd0;
      config_target[lane] = config_request && (config_lane == 2'(lane));
      launch_field[lane]  = lane_accept[lane] && field_request[lane];
      launch_flush[lane]  = lane_accept[lane] && flush_request[lane];
      launch_config[lane] = lane_accept[lane] && config_target[lane];
      launch[lane]        = launch_field[lane] || launch_flush[lane] || launch_config[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!reset_n) begin
        credit_count[lane] <= 4'd0;
      end else begin
        credit_count[lane] <= credit_count[lane] + {3'd0, token_credit[lane]} - {3'd0, launch[lane]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Launch registers
  // --------------------------------------------------------------------------

  logic [3:0][1:0] field_slot;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      field_slot[lane] = '0;
      for (int column = 0; column < 16; column++) begin
        field_slot[lane] = field_slot[lane] | ({2{field_grant[lane][column]}} & column_slot[column]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!reset_n) begin
        tok_valid[lane] <= 1'b0;
      end else begin
        tok_valid[lane] <= launch[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (launch_field[lane]) begin
        tok_kind[lane]  <= KIND_FIELD;
        tok_slot[lane]  <= field_slot[lane];
        tok_width[lane] <= field_width[lane];
        tok_addr[lane]  <= 8'h00;
        tok_data[lane]  <= field_value[lane];
      end else if (launch_flush[lane]) begin
        tok_kind[lane]  <= KIND_FLUSH;
        tok_slot[lane]  <= 2'd0;
        tok_width[lane] <= 3'd0;
        tok_addr[lane]  <= 8'h00;
        tok_data[lane]  <= 64'h0;
      end else if (launch_config[lane]) begin
        tok_kind[lane]  <= config_kind;
        tok_slot[lane]  <= config_slot;
        tok_width[lane] <= 3'd0;
        tok_addr[lane]  <= config_addr;
        tok_data[lane]  <= config_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) credit_count[lane] <= 4'd8);
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(config_target[lane] && (field_request[lane] || flush_request[lane])));
  end

endmodule
