// ============================================================================
// cmp_ingress.sv     South port register, skid and held beat
// ============================================================================

module cmp_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         por_n,
  input  logic         ports_allowed,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic         beat_take,
  input  logic         entry_block,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_user,
  output logic [127:0] previous_data,
  output logic         entry,
  output logic         entry_last,
  output logic         entry_user
);

  // --------------------------------------------------------------------------
  // Port enable
  // --------------------------------------------------------------------------

  // A local por_n synchronizer gates s_axis_tready beside the port, so the
  // central reset control reaches the port through flops only.
  logic por_synced_n;

  cmp_sync u_por_sync (
    .clk     (clk),
    .clear_n (por_n),
    .d       (1'b1),
    .q       (por_synced_n)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic         ready;
  logic         port_fire;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         skid_user;
  logic         port_free;
  logic         skid_load;
  logic         skid_valid_next;

  assign s_axis_tready = ready && por_synced_n;
  assign port_fire     = s_axis_tvalid && s_axis_tready;

  assign port_free = !beat_valid || beat_take;
  assign entry     = port_free && !entry_block && (skid_valid || port_fire);
  assign skid_load = port_fire && !entry;

  assign entry_last = skid_valid ? skid_last : s_axis_tlast;
  assign entry_user = skid_valid ? skid_user : s_axis_tuser;

  assign skid_valid_next = skid_valid ? !entry : skid_load;

  // Ready is registered, so a beat offered while the port register is busy
  // lands in the skid register and ready falls on the next edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ports_allowed && !skid_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
      skid_user <= s_axis_tuser;
    end
  end

  // --------------------------------------------------------------------------
  // Port register and held beat
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else if (entry) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry) begin
      beat_data     <= skid_valid ? skid_data : s_axis_tdata;
      beat_user     <= entry_user;
      previous_data <= beat_data;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The registered ready must never accept a beat with both registers full
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) port_fire |-> !skid_valid);

endmodule
