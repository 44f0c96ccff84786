// Smilax-SHP top level: four shaper slices, the register port and its bridge,
// the register block, the policy table, the rate engine and the update
// dispatch. Every slice port is driven or taken by a top register beside the
// slice (qm_port for the queue manager streams, link_port for the update link
// and status flags). The update link also has a stage beside the dispatch
// (link_send).
module smilax_shp (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // queue manager streams
  input  logic        qm0_ev_valid,
  output logic        qm0_ev_ready,
  input  logic [27:0] qm0_ev_data,
  output logic        qm0_gr_valid,
  output logic [11:0] qm0_gr_data,
  input  logic        qm0_gr_credit,

  input  logic        qm1_ev_valid,
  output logic        qm1_ev_ready,
  input  logic [27:0] qm1_ev_data,
  output logic        qm1_gr_valid,
  output logic [11:0] qm1_gr_data,
  input  logic        qm1_gr_credit,

  input  logic        qm2_ev_valid,
  output logic        qm2_ev_ready,
  input  logic [27:0] qm2_ev_data,
  output logic        qm2_gr_valid,
  output logic [11:0] qm2_gr_data,
  input  logic        qm2_gr_credit,

  input  logic        qm3_ev_valid,
  output logic        qm3_ev_ready,
  input  logic [27:0] qm3_ev_data,
  output logic        qm3_gr_valid,
  output logic [11:0] qm3_gr_data,
  input  logic        qm3_gr_credit,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  // scan_in[3:0] feed the top's own chains, which are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out
);

  logic        core_rst;
  logic        ctl_rst;

  // bridge to register block
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  // policy table
  logic        table_csr_valid;
  logic        table_csr_ready;
  logic        table_csr_write;
  logic [12:0] table_csr_index;
  logic [38:0] table_csr_wdata;
  logic        table_csr_rvalid;
  logic        table_clear;
  logic        table_clearing;
  logic        table_cleared;
  logic        table_engine_valid;
  logic [12:0] table_engine_index;
  logic        table_engine_rvalid;
  logic [38:0] table_read_data;

  // rate engine
  logic        command_valid;
  logic        command_ready;
  logic [12:0] command_session;
  logic [31:0] command_net;
  logic        no_policy;
  logic        result_valid;
  logic        result_ready;
  logic [12:0] result_session;
  logic [3:0]  result_profile;
  logic [13:0] result_inverse;
  logic [31:0] result_effective;

  // update dispatch
  logic        control_valid;
  logic        control_ready;
  logic [3:0]  control_kind;
  logic [3:0]  control_targets;
  logic [3:0]  control_profile;
  logic [16:0] control_payload;
  logic        sent_valid;
  logic [12:0] sent_session;
  logic [31:0] sent_effective;
  logic [13:0] sent_inverse;
  logic [3:0]  link_valid;
  logic [3:0]  link_ready;
  logic [31:0] link_data;

  // queue manager streams, per slice
  logic [3:0]        qm_ev_valid;
  logic [3:0]        qm_ev_ready;
  logic [3:0][27:0]  qm_ev_data;
  logic [3:0]        qm_gr_valid;
  logic [3:0][11:0]  qm_gr_data;
  logic [3:0]        qm_gr_credit;

  // slice pins
  logic [3:0]        slice_ev_valid;
  logic [3:0]        slice_ev_ready;
  logic [3:0][27:0]  slice_ev_data;
  logic [3:0]        slice_gr_valid;
  logic [3:0][11:0]  slice_gr_data;
  logic [3:0]        slice_gr_credit;
  // Credits of each update link, one per entry of link_port's queue
  localparam int LINK_DEPTH = 4;

  logic [3:0]        send_valid;
  logic [3:0][31:0]  send_data;
  logic [3:0]        send_credit;
  logic [3:0]        slice_up_valid;
  logic [3:0]        slice_up_ready;
  logic [3:0][31:0]  slice_up_data;
  logic [3:0][7:0]   slice_st_flags;

  logic [3:0][31:0]  event_count;
  logic [3:0][31:0]  grant_count;
  logic [3:0][7:0]   slice_flags;

  // resets
  reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  reset_sync u_ctl_reset (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .rst   (ctl_rst)
  );

  // register port
  ctl_bridge u_ctl_bridge (
    .ctl_clk        (ctl_clk),
    .ctl_rst        (ctl_rst),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  csr_block u_csr_block (
    .clk             (core_clk),
    .rst             (core_rst),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .policy_valid    (table_csr_valid),
    .policy_ready    (table_csr_ready),
    .policy_write    (table_csr_write),
    .policy_index    (table_csr_index),
    .policy_wdata    (table_csr_wdata),
    .policy_rvalid   (table_csr_rvalid),
    .policy_rdata    (table_read_data),
    .policy_clear    (table_clear),
    .policy_clearing (table_clearing),
    .policy_cleared  (table_cleared),
    .rate_valid      (command_valid),
    .rate_ready      (command_ready),
    .rate_session    (command_session),
    .rate_net        (command_net),
    .no_policy       (no_policy),
    .control_valid   (control_valid),
    .control_ready   (control_ready),
    .control_kind    (control_kind),
    .control_targets (control_targets),
    .control_profile (control_profile),
    .control_payload (control_payload),
    .sent_valid      (sent_valid),
    .sent_session    (sent_session),
    .sent_effective  (sent_effective),
    .sent_inverse    (sent_inverse),
    .event_count     (event_count),
    .grant_count     (grant_count),
    .slice_flags     (slice_flags)
  );

  policy_table u_policy_table (
    .clk           (core_clk),
    .rst           (core_rst),
    .csr_valid     (table_csr_valid),
    .csr_ready     (table_csr_ready),
    .csr_write     (table_csr_write),
    .csr_index     (table_csr_index),
    .csr_wdata     (table_csr_wdata),
    .csr_rvalid    (table_csr_rvalid),
    .csr_clear     (table_clear),
    .clearing      (table_clearing),
    .cleared       (table_cleared),
    .engine_valid  (table_engine_valid),
    .engine_index  (table_engine_index),
    .engine_rvalid (table_engine_rvalid),
    .read_data     (table_read_data)
  );

  rate_engine u_rate_engine (
    .clk              (core_clk),
    .rst              (core_rst),
    .command_valid    (command_valid),
    .command_ready    (command_ready),
    .command_session  (command_session),
    .command_net      (command_net),
    .policy_valid     (table_engine_valid),
    .policy_index     (table_engine_index),
    .policy_rvalid    (table_engine_rvalid),
    .policy_data      (table_read_data),
    .no_policy        (no_policy),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_session   (result_session),
    .result_profile   (result_profile),
    .result_inverse   (result_inverse),
    .result_effective (result_effective)
  );

  update_dispatch u_update_dispatch (
    .clk             (core_clk),
    .rst             (core_rst),
    .rate_valid      (result_valid),
    .rate_ready      (result_ready),
    .rate_session    (result_session),
    .rate_profile    (result_profile),
    .rate_inverse    (result_inverse),
    .rate_effective  (result_effective),
    .control_valid   (control_valid),
    .control_ready   (control_ready),
    .control_kind    (control_kind),
    .control_targets (control_targets),
    .control_profile (control_profile),
    .control_payload (control_payload),
    .link_valid      (link_valid),
    .link_ready      (link_ready),
    .link_data       (link_data),
    .sent_valid      (sent_valid),
    .sent_session    (sent_session),
    .sent_effective  (sent_effective),
    .sent_inverse    (sent_inverse)
  );

  // queue manager pins
  assign qm_ev_valid  = {qm3_ev_valid, qm2_ev_valid, qm1_ev_valid, qm0_ev_valid};
  assign qm_ev_data   = {qm3_ev_data, qm2_ev_data, qm1_ev_data, qm0_ev_data};
  assign qm_gr_credit = {qm3_gr_credit, qm2_gr_credit, qm1_gr_credit, qm0_gr_credit};

  assign qm0_ev_ready = qm_ev_ready[0];
  assign qm1_ev_ready = qm_ev_ready[1];
  assign qm2_ev_ready = qm_ev_ready[2];
  assign qm3_ev_ready = qm_ev_ready[3];

  assign qm0_gr_valid = qm_gr_valid[0];
  assign qm1_gr_valid = qm_gr_valid[1];
  assign qm2_gr_valid = qm_gr_valid[2];
  assign qm3_gr_valid = qm_gr_valid[3];

  assign qm0_gr_data = qm_gr_data[0];
  assign qm1_gr_data = qm_gr_data[1];
  assign qm2_gr_data = qm_gr_data[2];
  assign qm3_gr_data = qm_gr_data[3];

  // top chains are stitched after placement
  assign scan_out[3:0] = 4'b0000;

  // slices and their ports
  for (genvar i = 0; i < 4; i++) begin : g_slice
    qm_port u_qm_port (
      .clk             (core_clk),
      .rst             (core_rst),
      .qm_ev_valid     (qm_ev_valid[i]),
      .qm_ev_ready     (qm_ev_ready[i]),
      .qm_ev_data      (qm_ev_data[i]),
      .qm_gr_valid     (qm_gr_valid[i]),
      .qm_gr_data      (qm_gr_data[i]),
      .qm_gr_credit    (qm_gr_credit[i]),
      .slice_ev_valid  (slice_ev_valid[i]),
      .slice_ev_ready  (slice_ev_ready[i]),
      .slice_ev_data   (slice_ev_data[i]),
      .slice_gr_valid  (slice_gr_valid[i]),
      .slice_gr_data   (slice_gr_data[i]),
      .slice_gr_credit (slice_gr_credit[i]),
      .event_count     (event_count[i]),
      .grant_count     (grant_count[i])
    );

    // The update link crosses the die between a stage beside the dispatch
    // and the queue beside the slice, from flop to flop in both directions.
    link_send #(.DEPTH(LINK_DEPTH)) u_link_send (
      .clk       (core_clk),
      .rst       (core_rst),
      .in_valid  (link_valid[i]),
      .in_ready  (link_ready[i]),
      .in_data   (link_data),
      .out_valid (send_valid[i]),
      .out_data  (send_data[i]),
      .credit    (send_credit[i])
    );

    link_port #(.DEPTH(LINK_DEPTH)) u_link_port (
      .clk      (core_clk),
      .rst      (core_rst),
      .in_valid (send_valid[i]),
      .in_data  (send_data[i]),
      .credit   (send_credit[i]),
      .up_valid (slice_up_valid[i]),
      .up_ready (slice_up_ready[i]),
      .up_data  (slice_up_data[i]),
      .st_flags (slice_st_flags[i]),
      .flags    (slice_flags[i])
    );

    shaper_slice u_slice (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .ev_valid   (slice_ev_valid[i]),
      .ev_ready   (slice_ev_ready[i]),
      .ev_data    (slice_ev_data[i]),
      .gr_valid   (slice_gr_valid[i]),
      .gr_data    (slice_gr_data[i]),
      .gr_credit  (slice_gr_credit[i]),
      .up_valid   (slice_up_valid[i]),
      .up_ready   (slice_up_ready[i]),
      .up_data    (slice_up_data[i]),
      .st_flags   (slice_st_flags[i]),
      .scan_en    (scan_en),
      .scan_mode  (scan_mode),
      .scan_in    (scan_in[4 + 8 * i +: 8]),
      .scan_out   (scan_out[4 + 8 * i +: 8])
    );
  end

endmodule
