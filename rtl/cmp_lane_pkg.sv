// ============================================================================
// cmp_lane_pkg.sv     Lane token formats and coder tables
// ============================================================================

package cmp_lane_pkg;

  // --------------------------------------------------------------------------
  // Token kinds
  // --------------------------------------------------------------------------

  localparam logic [2:0] KIND_FIELD = 3'd0;
  localparam logic [2:0] KIND_DICT  = 3'd1;
  localparam logic [2:0] KIND_CTX   = 3'd2;
  localparam logic [2:0] KIND_SEED  = 3'd3;
  localparam logic [2:0] KIND_FLUSH = 3'd4;

  // --------------------------------------------------------------------------
  // Coder slot kinds
  // --------------------------------------------------------------------------

  localparam logic [1:0] SLOT_CONTEXT = 2'd0;
  localparam logic [1:0] SLOT_BYPASS  = 2'd1;
  localparam logic [1:0] SLOT_WRITE   = 2'd2;
  localparam logic [1:0] SLOT_EMPTY   = 2'd3;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int         TOKEN_DEPTH  = 8;
  localparam int         ENTRY_DEPTH  = 4;
  localparam int         SKID_DEPTH   = 8;
  localparam int         OUTPUT_DEPTH = 8;
  localparam int         COUNT_BITS   = 32;
  localparam logic [8:0] RANGE_START  = 9'd510;
  localparam logic [5:0] LAST_STATE   = 6'd62;

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]  kind;
    logic [1:0]  slot;
    logic [2:0]  width;
    logic [7:0]  addr;
    logic [63:0] data;
  } token_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [1:0]  slot;
    logic        hit;
    logic [7:0]  addr;
    logic [63:0] data;
  } entry_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic        close;
    logic        first;
    logic        ram;
    logic [6:0]  word;
    logic [2:0]  position;
    logic        bin;
    logic [63:0] data;
  } slot_t;

  // --------------------------------------------------------------------------
  // Hash step
  // --------------------------------------------------------------------------

  // CRC-8 with polynomial 0x07, one byte, MSB first
  function automatic logic [7:0] crc8_byte(input logic [7:0] register, input logic [7:0] data);
    logic [7:0] value;
    value = register ^ data;
    for (int i = 0; i < 8; i++) begin
      value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    end
    return value;
  endfunction

  // Taps of hash bit i over the first w + 1 value bytes, from which each
  // width's hash is a flat parity of the value and the seed.
  function automatic logic [63:0] crc8_data_taps(input int w, input int i);
    logic [63:0] taps;
    logic [7:0]  register;
    taps = '0;
    for (int j = 0; j < 8 * (w + 1); j++) begin
      register = 8'h00;
      for (int b = 0; b <= w; b++) begin
        register = crc8_byte(register, b == j / 8 ? 8'h01 << (j % 8) : 8'h00);
      end
      taps[j] = register[i];
    end
    return taps;
  endfunction

  function automatic logic [7:0] crc8_seed_taps(input int w, input int i);
    logic [7:0] taps;
    logic [7:0] register;
    for (int k = 0; k < 8; k++) begin
      register = 8'h01 << k;
      for (int b = 0; b <= w; b++) begin
        register = crc8_byte(register, 8'h00);
      end
      taps[k] = register[i];
    end
    return taps;
  endfunction

  // --------------------------------------------------------------------------
  // LPS range table, ITU-T H.264 clause 9.3.3.2.1.1, Table 9-44
  // --------------------------------------------------------------------------

  // Returns the four candidates of a state, quarter 3 in the top byte
  function automatic logic [31:0] lps_ranges(input logic [5:0] state);
    logic [31:0] ranges;
    case (state)
      6'd0 :   ranges = {8'd240, 8'd208, 8'd176, 8'd128};
      6'd1 :   ranges = {8'd227, 8'd197, 8'd167, 8'd128};
      6'd2 :   ranges = {8'd216, 8'd187, 8'd158, 8'd128};
      6'd3 :   ranges = {8'd205, 8'd178, 8'd150, 8'd123};
      6'd4 :   ranges = {8'd195, 8'd169, 8'd142, 8'd116};
      6'd5 :   ranges = {8'd185, 8'd160, 8'd135, 8'd111};
      6'd6 :   ranges = {8'd175, 8'd152, 8'd128, 8'd105};
      6'd7 :   ranges = {8'd166, 8'd144, 8'd122, 8'd100};
      6'd8 :   ranges = {8'd158, 8'd137, 8'd116, 8'd 95};
      6'd9 :   ranges = {8'd150, 8'd130, 8'd110, 8'd 90};
      6'd10:   ranges = {8'd142, 8'd123, 8'd104, 8'd 85};
      6'd11:   ranges = {8'd135, 8'd117, 8'd 99, 8'd 81};
      6'd12:   ranges = {8'd128, 8'd111, 8'd 94, 8'd 77};
      6'd13:   ranges = {8'd122, 8'd105, 8'd 89, 8'd 73};
      6'd14:   ranges = {8'd116, 8'd100, 8'd 85, 8'd 69};
      6'd15:   ranges = {8'd110, 8'd 95, 8'd 80, 8'd 66};
      6'd16:   ranges = {8'd104, 8'd 90, 8'd 76, 8'd 62};
      6'd17:   ranges = {8'd 99, 8'd 86, 8'd 72, 8'd 59};
      6'd18:   ranges = {8'd 94, 8'd 81, 8'd 69, 8'd 56};
      6'd19:   ranges = {8'd 89, 8'd 77, 8'd 65, 8'd 53};
      6'd20:   ranges = {8'd 85, 8'd 73, 8'd 62, 8'd 51};
      6'd21:   ranges = {8'd 80, 8'd 69, 8'd 59, 8'd 48};
      6'd22:   ranges = {8'd 76, 8'd 66, 8'd 56, 8'd 46};
      6'd23:   ranges = {8'd 72, 8'd 63, 8'd 53, 8'd 43};
      6'd24:   ranges = {8'd 69, 8'd 59, 8'd 50, 8'd 41};
      6'd25:   ranges = {8'd 65, 8'd 56, 8'd 48, 8'd 39};
      6'd26:   ranges = {8'd 62, 8'd 54, 8'd 45, 8'd 37};
      6'd27:   ranges = {8'd 59, 8'd 51, 8'd 43, 8'd 35};
      6'd28:   ranges = {8'd 56, 8'd 48, 8'd 41, 8'd 33};
      6'd29:   ranges = {8'd 53, 8'd 46, 8'd 39, 8'd 32};
      6'd30:   ranges = {8'd 50, 8'd 43, 8'd 37, 8'd 30};
      6'd31:   ranges = {8'd 48, 8'd 41, 8'd 35, 8'd 29};
      6'd32:   ranges = {8'd 45, 8'd 39, 8'd 33, 8'd 27};
      6'd33:   ranges = {8'd 43, 8'd 37, 8'd 31, 8'd 26};
      6'd34:   ranges = {8'd 41, 8'd 35, 8'd 30, 8'd 24};
      6'd35:   ranges = {8'd 39, 8'd 33, 8'd 28, 8'd 23};
      6'd36:   ranges = {8'd 37, 8'd 32, 8'd 27, 8'd 22};
      6'd37:   ranges = {8'd 35, 8'd 30, 8'd 26, 8'd 21};
      6'd38:   ranges = {8'd 33, 8'd 29, 8'd 24, 8'd 20};
      6'd39:   ranges = {8'd 31, 8'd 27, 8'd 23, 8'd 19};
      6'd40:   ranges = {8'd 30, 8'd 26, 8'd 22, 8'd 18};
      6'd41:   ranges = {8'd 28, 8'd 25, 8'd 21, 8'd 17};
      6'd42:   ranges = {8'd 27, 8'd 23, 8'd 20, 8'd 16};
      6'd43:   ranges = {8'd 25, 8'd 22, 8'd 19, 8'd 15};
      6'd44:   ranges = {8'd 24, 8'd 21, 8'd 18, 8'd 14};
      6'd45:   ranges = {8'd 23, 8'd 20, 8'd 17, 8'd 14};
      6'd46:   ranges = {8'd 22, 8'd 19, 8'd 16, 8'd 13};
      6'd47:   ranges = {8'd 21, 8'd 18, 8'd 15, 8'd 12};
      6'd48:   ranges = {8'd 20, 8'd 17, 8'd 14, 8'd 12};
      6'd49:   ranges = {8'd 19, 8'd 16, 8'd 14, 8'd 11};
      6'd50:   ranges = {8'd 18, 8'd 15, 8'd 13, 8'd 11};
      6'd51:   ranges = {8'd 17, 8'd 15, 8'd 12, 8'd 10};
      6'd52:   ranges = {8'd 16, 8'd 14, 8'd 12, 8'd 10};
      6'd53:   ranges = {8'd 15, 8'd 13, 8'd 11, 8'd  9};
      6'd54:   ranges = {8'd 14, 8'd 12, 8'd 11, 8'd  9};
      6'd55:   ranges = {8'd 14, 8'd 12, 8'd 10, 8'd  8};
      6'd56:   ranges = {8'd 13, 8'd 11, 8'd  9, 8'd  8};
      6'd57:   ranges = {8'd 12, 8'd 11, 8'd  9, 8'd  7};
      6'd58:   ranges = {8'd 12, 8'd 10, 8'd  9, 8'd  7};
      6'd59:   ranges = {8'd 11, 8'd 10, 8'd  8, 8'd  7};
      6'd60:   ranges = {8'd 11, 8'd  9, 8'd  8, 8'd  6};
      6'd61:   ranges = {8'd 10, 8'd  9, 8'd  7, 8'd  6};
      6'd62:   ranges = {8'd  9, 8'd  8, 8'd  7, 8'd  6};
      6'd63:   ranges = {8'd  2, 8'd  2, 8'd  2, 8'd  2};
    endcase
    return ranges;
  endfunction

  // --------------------------------------------------------------------------
  // LPS state transition, Table 9-45
  // --------------------------------------------------------------------------

  function automatic logic [5:0] lps_next(input logic [5:0] state);
    logic [5:0] next;
    case (state)
      6'd0 :   next = 6'd0;
      6'd1 :   next = 6'd0;
      6'd2 :   next = 6'd1;
      6'd3 :   next = 6'd2;
      6'd4 :   next = 6'd2;
      6'd5 :   next = 6'd4;
      6'd6 :   next = 6'd4;
      6'd7 :   next = 6'd5;
      6'd8 :   next = 6'd6;
      6'd9 :   next = 6'd7;
      6'd10:   next = 6'd8;
      6'd11:   next = 6'd9;
      6'd12:   next = 6'd9;
      6'd13:   next = 6'd11;
      6'd14:   next = 6'd11;
      6'd15:   next = 6'd12;
      6'd16:   next = 6'd13;
      6'd17:   next = 6'd13;
      6'd18:   next = 6'd15;
      6'd19:   next = 6'd15;
      6'd20:   next = 6'd16;
      6'd21:   next = 6'd16;
      6'd22:   next = 6'd18;
      6'd23:   next = 6'd18;
      6'd24:   next = 6'd19;
      6'd25:   next = 6'd19;
      6'd26:   next = 6'd21;
      6'd27:   next = 6'd21;
      6'd28:   next = 6'd22;
      6'd29:   next = 6'd22;
      6'd30:   next = 6'd23;
      6'd31:   next = 6'd24;
      6'd32:   next = 6'd24;
      6'd33:   next = 6'd25;
      6'd34:   next = 6'd26;
      6'd35:   next = 6'd26;
      6'd36:   next = 6'd27;
      6'd37:   next = 6'd27;
      6'd38:   next = 6'd28;
      6'd39:   next = 6'd29;
      6'd40:   next = 6'd29;
      6'd41:   next = 6'd30;
      6'd42:   next = 6'd30;
      6'd43:   next = 6'd30;
      6'd44:   next = 6'd31;
      6'd45:   next = 6'd32;
      6'd46:   next = 6'd32;
      6'd47:   next = 6'd33;
      6'd48:   next = 6'd33;
      6'd49:   next = 6'd33;
      6'd50:   next = 6'd34;
      6'd51:   next = 6'd34;
      6'd52:   next = 6'd35;
      6'd53:   next = 6'd35;
      6'd54:   next = 6'd35;
      6'd55:   next = 6'd36;
      6'd56:   next = 6'd36;
      6'd57:   next = 6'd36;
      6'd58:   next = 6'd37;
      6'd59:   next = 6'd37;
      6'd60:   next = 6'd37;
      6'd61:   next = 6'd38;
      6'd62:   next = 6'd38;
      6'd63:   next = 6'd63;
    endcase
    return next;
  endfunction

endpackage
