// ============================================================================
// cmp_parser.sv      Record parser, descriptor table and field cut
// ============================================================================

module cmp_parser (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  beat_valid,
  input  logic [127:0]          beat_data,
  input  logic                  beat_user,
  input  logic [127:0]          previous_data,
  input  logic                  entry,
  input  logic                  entry_last,
  input  logic                  entry_user,
  output logic                  beat_take,
  output logic                  entry_block,
  input  logic [3:0][15:0]      lane_columns,
  input  logic [3:0]            lane_accept,
  output logic [3:0]            field_request,
  output logic [3:0][15:0]      field_grant,
  output logic [3:0][2:0]       field_width,
  output logic [3:0][63:0]      field_value,
  output logic [3:0]            flush_request,
  output logic                  config_request,
  output logic [1:0]            config_lane,
  output logic [2:0]            config_kind,
  output logic [1:0]            config_slot,
  output logic [7:0]            config_addr,
  output logic [63:0]           config_data,
  output logic                  map_write,
  output logic [3:0]            map_column,
  output logic [1:0]            map_lane,
  output logic [1:0]            map_slot,
  output logic                  config_error
);

  // --------------------------------------------------------------------------
  // Opcodes and token kinds
  // --------------------------------------------------------------------------

  localparam logic [7:0] OP_SET_LENGTH = 8'h01;
  localparam logic [7:0] OP_SET_FIELD  = 8'h02;
  localparam logic [7:0] OP_SET_MAP    = 8'h03;
  localparam logic [7:0] OP_SET_SEED   = 8'h04;
  localparam logic [7:0] OP_DICT_WRITE = 8'h05;
  localparam logic [7:0] OP_CTX_WRITE  = 8'h06;

  localparam logic [2:0] KIND_DICT     = 3'd1;
  localparam logic [2:0] KIND_CONTEXT  = 3'd2;
  localparam logic [2:0] KIND_SEED     = 3'd3;

  // --------------------------------------------------------------------------
  // Configuration decode
  // --------------------------------------------------------------------------

  logic       is_config;
  logic [7:0] opcode;
  logic       op_length;
  logic       op_field;
  logic       op_map;
  logic       op_seed;
  logic       op_dict;
  logic       op_context;
  logic       op_unknown;
  logic       config_launched;
  logic       config_done;

  assign is_config  = beat_valid && beat_user;
  assign opcode     = beat_data[7:0];
  assign op_length  = is_config && (opcode == OP_SET_LENGTH);
  assign op_field   = is_config && (opcode == OP_SET_FIELD);
  assign op_map     = is_config && (opcode == OP_SET_MAP);
  assign op_seed    = is_config && (opcode == OP_SET_SEED);
  assign op_dict    = is_config && (opcode == OP_DICT_WRITE);
  assign op_context = is_config && (opcode == OP_CTX_WRITE);
  assign op_unknown = is_config && !(op_length || op_field || op_map || op_seed || op_dict || op_context);

  assign config_request  = op_seed || op_dict || op_context;
  assign config_lane     = beat_data[17:16];
  assign config_launched = config_request && lane_accept[config_lane];
  assign config_done     = op_length || op_field || op_map || op_unknown || config_launched;

  // Descriptor writes hold the next beat for one cycle, because its field
  // match is formed from the descriptor as it enters the port register.
  assign entry_block = op_length || op_field;

  assign map_write  = op_map;
  assign map_column = beat_data[11:8];
  assign map_lane   = beat_data[17:16];
  assign map_slot   = beat_data[25:24];

  // Token fields
  always_comb begin
    config_kind = KIND_SEED;
    config_slot = beat_data[25:24];
    config_addr = 8'h00;
    config_data = {56'h0, beat_data[71:64]};
    if (op_dict) begin
      config_kind = KIND_DICT;
      config_addr = beat_data[39:32];
      config_data = beat_data[127:64];
    end else if (op_context) begin
      config_kind = KIND_CONTEXT;
      config_slot = 2'd0;
      config_addr = {beat_data[32], beat_data[46:40]};
      config_data = beat_data[127:64];
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor table
  // --------------------------------------------------------------------------

  logic [2:0]       record_last_beat;
  logic [15:0]      field_enable;
  logic [15:0][2:0] field_end_beat;
  logic [15:0][4:0] field_position;
  logic [15:0][2:0] field_width_m1;

  logic [3:0]       write_index;
  logic [6:0]       write_offset;
  logic [2:0]       write_width;
  logic [7:0]       write_last_byte;
  logic [2:0]       write_end_beat;
  logic             write_same_beat;

  assign write_index     = beat_data[11:8];
  assign write_offset    = beat_data[30:24];
  assign write_width     = beat_data[34:32];
  assign write_last_byte = {1'b0, write_offset} + {5'b0, write_width};
  assign write_end_beat  = write_last_byte[6:4];
  assign write_same_beat = write_offset[6:4] == write_end_beat;

  // Only the beat count of the record length is kept
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_last_beat <= 3'd7;
    end else if (op_length) begin
      record_last_beat <= beat_data[14:12];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      field_enable <= '0;
    end else if (op_field) begin
      field_enable[write_index] <= beat_data[16];
    end
  end

  // Window position of the first byte: the held beat is bytes 0 to 15 of
  // the window and the port register bytes 16 to 31.
  always_ff @(posedge clk) begin
    if (op_field) begin
      field_end_beat[write_index] <= write_end_beat;
      field_position[write_index] <= {write_same_beat, write_offset[3:0]};
      field_width_m1[write_index] <= write_width;
    end
  end

  // --------------------------------------------------------------------------
  // Record tracking
  // --------------------------------------------------------------------------

  logic       discard;
  logic       discard_entry;
  logic [2:0] next_index;
  logic       record_end;
  logic       load_fields;

  // Data beats after a reset are dropped until a configuration beat is taken
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discard <= 1'b1;
    end else if (beat_take && beat_user) begin
      discard <= 1'b0;
    end
  end

  assign discard_entry = discard && !(beat_take && beat_user);
  assign record_end    = (next_index == record_last_beat) || entry_last;
  assign load_fields   = entry && !entry_user && !discard_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_index <= '0;
    end else if (entry) begin
      next_index <= (entry_user || record_end) ? 3'd0 : next_index + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pending fields and flushes
  // --------------------------------------------------------------------------

  logic [15:0] column_match;
  logic [15:0] pending;
  logic [15:0] pending_next;
  logic [15:0] launched_columns;
  logic [3:0]  flush;
  logic [3:0]  flush_next;
  logic        data_done;

  always_comb begin
    for (int column = 0; column < 16; column++) begin
      column_match[column] = field_enable[column] && (field_end_beat[column] == next_index);
    end
  end

  assign pending_next = pending & ~launched_columns;
  assign flush_next   = flush & ~(flush_request & lane_accept);
  assign data_done    = (pending_next == '0) && (flush_next == '0);

  assign beat_take = beat_valid && (beat_user ? config_done : data_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
    end else if (entry) begin
      pending <= load_fields ? column_match : 16'h0000;
    end else begin
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush <= '0;
    end else if (entry) begin
      flush <= {4{load_fields && entry_last}};
    end else begin
      flush <= flush_next;
    end
  end

  // --------------------------------------------------------------------------
  // Per-lane grant and cut
  // --------------------------------------------------------------------------

  logic [3:0][15:0] candidates;
  logic [3:0][4:0]  grant_position;
  logic [255:0]     window;

  assign window = {beat_data, previous_data};

  always_comb begin
    launched_columns = '0;
    for (int lane = 0; lane < 4; lane++) begin
      candidates[lane]    = pending & lane_columns[lane];
      field_grant[lane]   = candidates[lane] & (~candidates[lane] + 16'd1);
      field_request[lane] = candidates[lane] != '0;
      flush_request[lane] = flush[lane] && !field_request[lane];
      launched_columns    = launched_columns | (field_grant[lane] & {16{lane_accept[lane]}});
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      grant_position[lane] = '0;
      field_width[lane]    = '0;
      for (int column = 0; column < 16; column++) begin
        grant_position[lane] = grant_position[lane] | ({5{field_grant[lane][column]}} & field_position[column]);
        field_width[lane]    = field_width[lane] | ({3{field_grant[lane][column]}} & field_width_m1[column]);
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_extract
    cmp_field_extract u_extract (
      .window   (window),
      .position (grant_position[lane]),
      .width    (field_width[lane]),
      .value    (field_value[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Configuration error
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_error <= 1'b0;
    end else if (op_unknown) begin
      config_error <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A configuration beat never meets open fields or flushes
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) is_config |-> (pending == '0) && (flush == '0));

  // Field k of a lane from one beat is launched on edge k when the lane has
  // a credit then. The map is read after edge 0, since a SET_MAP beat may
  // leave the port register on that edge.
  for (genvar lane = 0; lane < 4; lane++) begin : g_latency
    for (genvar k = 1; k <= 4; k++) begin : g_field
      assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
        $past(load_fields, k) && ($countones($past(column_match, k) & lane_columns[lane]) >= k) && lane_accept[lane] |->
          field_request[lane]);
    end
  end

endmodule
