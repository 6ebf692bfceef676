// ============================================================================
// cmp_egress.sv      North port register with skid
// ============================================================================

module cmp_egress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         por_n,
  input  logic         ports_allowed,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_keep,
  input  logic         beat_last,
  input  logic [1:0]   beat_id,
  input  logic         beat_user,
  output logic         beat_ready,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tid,
  output logic         m_axis_tuser
);

  // --------------------------------------------------------------------------
  // Port enable
  // --------------------------------------------------------------------------

  // A local por_n synchronizer gates m_axis_tvalid beside the port, so the
  // central reset control reaches the port through flops only. The offer
  // flop is port_valid and the registered port enable in one, which leaves
  // a single gate between the flops and the pin.
  logic por_synced_n;
  logic port_valid;
  logic port_valid_next;
  logic offer;
  logic port_fire;
  logic port_free;

  cmp_sync u_por_sync (
    .clk     (clk),
    .clear_n (por_n),
    .d       (1'b1),
    .q       (por_synced_n)
  );

  assign m_axis_tvalid = offer && por_synced_n;
  assign port_fire     = m_axis_tvalid && m_axis_tready;
  assign port_free     = !port_valid || port_fire;

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------

  // The merger sees only the registered skid state, so m_axis_tready never
  // reaches the round-robin choice.
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic [1:0]   skid_id;
  logic         skid_user;
  logic         skid_load;

  assign beat_ready = !skid_valid;
  assign skid_load  = beat_valid && !port_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end else if (port_free) begin
      skid_valid <= 1'b0;
    end
  end

  // The skid data follows the merger while the skid is empty, which keeps
  // m_axis_tready off the enables of its 150 flops
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= beat_data;
      skid_keep <= beat_keep;
      skid_last <= beat_last;
      skid_id   <= beat_id;
      skid_user <= beat_user;
    end
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  assign port_valid_next = port_free ? (skid_valid || beat_valid) : port_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      offer      <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      offer      <= port_valid_next && ports_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && skid_valid) begin
      m_axis_tdata <= skid_data;
      m_axis_tkeep <= skid_keep;
      m_axis_tlast <= skid_last;
      m_axis_tid   <= skid_id;
      m_axis_tuser <= skid_user;
    end else if (port_free && beat_valid) begin
      m_axis_tdata <= beat_data;
      m_axis_tkeep <= beat_keep;
      m_axis_tlast <= beat_last;
      m_axis_tid   <= beat_id;
      m_axis_tuser <= beat_user;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The merger never offers a beat while both registers are full
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) beat_valid |-> !skid_valid);

  // A beat that finds the port register free is in it after the next edge
  property beat_registered_on_time;
    @(posedge clk) disable iff (reset_n !== 1'b1)
      $past(beat_valid && port_free) |->
        port_valid && (m_axis_tdata == $past(beat_data)) && (m_axis_tkeep == $past(beat_keep)) &&
        (m_axis_tlast == $past(beat_last)) && (m_axis_tid == $past(beat_id)) && (m_axis_tuser == $past(beat_user));
  endproperty

  assert property (beat_registered_on_time);

endmodule
