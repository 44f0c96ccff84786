// Queue manager port of one slice. Events pass a port skid stage at the notch
// and a transport skid stage beside the slice. Grants and credits pass a
// transport register and a port register with no flow control, because
// grants flow on credit. Accepted events and sent grants are counted.
module qm_port (
  input  logic        clk,
  input  logic        rst,

  // queue manager side
  input  logic        qm_ev_valid,
  output logic        qm_ev_ready,
  input  logic [27:0] qm_ev_data,
  output logic        qm_gr_valid,
  output logic [11:0] qm_gr_data,
  input  logic        qm_gr_credit,

  // slice side
  output logic        slice_ev_valid,
  input  logic        slice_ev_ready,
  output logic [27:0] slice_ev_data,
  input  logic        slice_gr_valid,
  input  logic [11:0] slice_gr_data,
  output logic        slice_gr_credit,

  // counters
  output logic [31:0] event_count,
  output logic [31:0] grant_count
);

  logic        transport_ev_valid;
  logic        transport_ev_ready;
  logic [27:0] transport_ev_data;

  logic        transport_gr_valid;
  logic [11:0] transport_gr_data;
  logic        transport_credit;
  logic        event_taken;

  // events
  skid_buffer #(.WIDTH(28)) u_port_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (qm_ev_valid),
    .in_ready  (qm_ev_ready),
    .in_data   (qm_ev_data),
    .out_valid (transport_ev_valid),
    .out_ready (transport_ev_ready),
    .out_data  (transport_ev_data)
  );

  skid_buffer #(.WIDTH(28)) u_transport_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (transport_ev_valid),
    .in_ready  (transport_ev_ready),
    .in_data   (transport_ev_data),
    .out_valid (slice_ev_valid),
    .out_ready (slice_ev_ready),
    .out_data  (slice_ev_data)
  );

  // grants and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      transport_gr_valid <= 1'b0;
      qm_gr_valid        <= 1'b0;
      transport_credit   <= 1'b0;
      slice_gr_credit    <= 1'b0;
    end else begin
      transport_gr_valid <= slice_gr_valid;
      qm_gr_valid        <= transport_gr_valid;
      transport_credit   <= qm_gr_credit;
      slice_gr_credit    <= transport_credit;
    end
  end

  always_ff @(posedge clk) begin
    transport_gr_data <= slice_gr_data;
    qm_gr_data        <= transport_gr_data;
  end

  // Counters. The accept is registered first to keep the pin off the carry chain.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_taken <= 1'b0;
      event_count <= 32'd0;
      grant_count <= 32'd0;
    end else begin
      event_taken <= qm_ev_valid && qm_ev_ready;
      if (event_taken) begin
        event_count <= event_count + 32'd1;
      end
      if (qm_gr_valid) begin
        grant_count <= grant_count + 32'd1;
      end
    end
  end

endmodule
