// Subscriber rate shaper slice.
// Packet events are charged in a four-stage pipeline against per-session words
// in eight SRAM banks, and sessions that are not yet eligible wait on a timing
// wheel of WHEEL_SLOTS slots of 64 cycles. A three-cycle frame takes events in
// cycles 0 and 1, and the update beat, the wheel advance and the scrub in cycle 2.
module shaper_slice #(
  parameter int WHEEL_SLOTS = 1024
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [27:0] ev_data,
  output logic        gr_valid,
  output logic [11:0] gr_data,
  input  logic        gr_credit,
  input  logic        up_valid,
  output logic        up_ready,
  input  logic [31:0] up_data,
  output logic [7:0]  st_flags,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  if ((WHEEL_SLOTS < 768) || (WHEEL_SLOTS > 1536) || (WHEEL_SLOTS % 256 != 0)) begin : size_check
    $error("WHEEL_SLOTS must be 768 to 1536 in steps of 256");
  end

  logic clk;
  logic rst;

  assign clk = core_clk;

  reset_sync core_reset (
    .clk   (clk),
    .rst_n (core_rst_n),
    .rst   (rst)
  );

  // Scan chains are stitched in layout, so the scan pins have no RTL function.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = ^{scan_en, scan_mode, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 8'd0;

  // reset sweep and cycle counter
  logic [8:0]  sweep_count;
  logic        sweep_valid;
  logic        active;
  logic [28:0] now;
  logic [28:0] now_next;

  // The sweep flag is a register because every bank port decision uses it.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= 9'd0;
      sweep_valid <= 1'b0;
      active <= 1'b0;
    end else begin
      if (sweep_valid) begin
        sweep_count <= sweep_count + 9'd1;
      end
      sweep_valid <= !active && !(sweep_valid && (sweep_count == 9'd255));
      active <= active || (sweep_valid && (sweep_count == 9'd255));
    end
  end

  // now and now + 1, both from flops
  always_ff @(posedge clk) begin
    if (rst || !active) begin
      now <= 29'd0;
      now_next <= 29'd1;
    end else begin
      now <= now_next;
      now_next <= now_next + 29'd1;
    end
  end

  // units
  logic [1:0]  frame;
  logic        head_valid;
  logic [27:0] head_data;
  logic        issue_event;

  logic        profile_write;
  logic [3:0]  profile_write_index;
  logic [16:0] profile_entry;
  logic [7:0]  clear_mask;
  logic        bad_update;
  logic        rate_pending;
  logic [10:0] rate_session;
  logic [13:0] rate_value;
  logic [3:0]  rate_profile;
  logic        update_accept;

  logic [3:0]  profile_index;
  logic [9:0]  overhead;
  logic [5:0]  rest_room;
  logic        atm;
  logic [13:0] scaler_rate;
  logic [31:0] scaled;

  logic        pipe_read;
  logic [10:0] pipe_session;
  logic [63:0] pipe_word;
  logic [7:0]  bank_room;
  logic [7:0]  pop_banks;
  logic [7:0]  pipe_claims;
  logic [10:0] pop_session;
  logic [63:0] pop_word;
  logic        tail_valid;
  logic [10:0] tail_session;
  logic [10:0] tail_next;
  logic        tail_accept;
  logic        pop_write;
  logic [10:0] pop_write_session;
  logic [63:0] pop_write_word;
  logic        pop_release;
  logic [2:0]  pop_release_bank;

  logic        write_valid;
  logic [10:0] write_session;
  logic [63:0] write_word;
  logic        release_valid;
  logic [2:0]  release_bank;
  logic        link_valid;
  logic [10:0] link_session;
  logic [32:0] link_time;
  logic        link_release;
  logic        link_ok;
  logic        direct_grant;
  logic [10:0] direct_session;
  logic [7:0]  pipe_flags;

  logic        wheel_idle;
  logic        pop_grant;
  logic [10:0] pop_grant_session;
  logic        pop_grant_late;
  logic        pop_grant_stage;
  logic        overrun;
  logic [4:0]  credits;

  logic        update_write;
  logic [17:0] update_fields;

  assign update_write = rate_pending && update_accept;
  assign update_fields = {rate_value, rate_profile};

  event_in events (
    .clk        (clk),
    .rst        (rst),
    .active     (active),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_data    (ev_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .issue      (issue_event),
    .frame      (frame)
  );

  update_in updates (
    .clk           (clk),
    .rst           (rst),
    .active        (active),
    .frame         (frame),
    .up_valid      (up_valid),
    .up_ready      (up_ready),
    .up_data       (up_data),
    .profile_write (profile_write),
    .profile_index (profile_write_index),
    .profile_entry (profile_entry),
    .clear_mask    (clear_mask),
    .bad_update    (bad_update),
    .rate_pending  (rate_pending),
    .rate_session  (rate_session),
    .rate_value    (rate_value),
    .rate_profile  (rate_profile),
    .rate_accept   (update_write)
  );

  profile_table profiles (
    .clk         (clk),
    .rst         (rst),
    .write_valid (profile_write),
    .write_index (profile_write_index),
    .write_entry (profile_entry),
    .read_index  (profile_index),
    .read_bytes  (overhead),
    .rest_room   (rest_room),
    .read_atm    (atm)
  );

  // issue: an event in frame cycles 0 and 1, the scrub in cycle 2
  logic [2:0]  head_type;
  logic [10:0] head_session;
  logic        head_type_valid;
  logic [10:0] scrub_session;
  logic        issue_scrub;
  logic        issue_valid;

  assign head_type = head_data[27:25];
  assign head_session = head_data[10:0];
  assign head_type_valid = (head_type >= 3'd1) && (head_type <= 3'd4);
  logic        event_claim;
  logic [7:0]  pipe_banks;

  assign issue_event = active && (frame != 2'd2) && head_valid && link_ok
                     && (!head_type_valid || bank_room[head_session[2:0]]);
  assign issue_scrub = active && (frame == 2'd2) && bank_room[scrub_session[2:0]];
  assign issue_valid = issue_event || issue_scrub;
  assign pipe_read = |pipe_banks;
  assign pipe_session = issue_scrub ? scrub_session : head_session;

  // The bank selects take the event's bank bits against each bank's own room
  // flag, so the pins reach the bank address through one decode and no mux.
  assign event_claim = active && (frame != 2'd2) && head_valid && head_type_valid;

  // A bank claimed by an event, even one that does not issue, is kept from
  // the pop in the same cycle.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pipe_banks[b] = (event_claim && link_ok && bank_room[b] && (head_session[2:0] == 3'(b)))
                    || (issue_scrub && (scrub_session[2:0] == 3'(b)));
      pipe_claims[b] = (event_claim && (head_session[2:0] == 3'(b)))
                     || (issue_scrub && (scrub_session[2:0] == 3'(b)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_session <= 11'd0;
    end else if (issue_scrub) begin
      scrub_session <= scrub_session + 11'd1;
    end
  end

  session_store store (
    .clk                (clk),
    .rst                (rst),
    .sweep_valid        (sweep_valid),
    .sweep_row          (sweep_count[7:0]),
    .pipe_banks         (pipe_banks),
    .pipe_row           (pipe_session[10:3]),
    .pipe_word          (pipe_word),
    .pop_banks          (pop_banks),
    .pop_session        (pop_session),
    .pop_word           (pop_word),
    .event_write        (write_valid),
    .event_session      (write_session),
    .event_word         (write_word),
    .event_release      (release_valid),
    .event_release_bank (release_bank),
    .pop_write          (pop_write),
    .pop_write_session  (pop_write_session),
    .pop_write_word     (pop_write_word),
    .pop_release        (pop_release),
    .pop_release_bank   (pop_release_bank),
    .tail_valid         (tail_valid),
    .tail_session       (tail_session),
    .tail_next          (tail_next),
    .tail_accept        (tail_accept),
    .update_valid       (rate_pending),
    .update_session     (rate_session),
    .update_fields      (update_fields),
    .update_accept      (update_accept),
    .bank_room          (bank_room)
  );

  length_scaler scaler (
    .clk           (clk),
    .issue_length  (head_data[24:11]),
    .overhead      (overhead),
    .rest_room     (rest_room),
    .atm           (atm),
    .rate          (scaler_rate),
    .scaled        (scaled)
  );

  finish_time pipeline (
    .clk            (clk),
    .rst            (rst),
    .now            (now),
    .now_next       (now_next),
    .issue_valid    (issue_valid),
    .issue_type     (issue_scrub ? 3'd0 : head_type),
    .issue_scrub    (issue_scrub),
    .issue_read     (pipe_read),
    .issue_session  (pipe_session),
    .issue_fresh    (rate_pending && (rate_session == pipe_session)),
    .fresh_fields   (update_fields),
    .read_word      (pipe_word),
    .profile_index  (profile_index),
    .scaler_rate    (scaler_rate),
    .scaled         (scaled),
    .update_valid   (update_write),
    .update_session (rate_session),
    .update_fields  (update_fields),
    .wheel_idle     (wheel_idle),
    .credit_ok      (credits != 5'd0),
    .direct_grant   (direct_grant),
    .direct_session (direct_session),
    .write_valid    (write_valid),
    .write_session  (write_session),
    .write_word     (write_word),
    .release_valid  (release_valid),
    .release_bank   (release_bank),
    .link_valid     (link_valid),
    .link_session   (link_session),
    .link_time      (link_time),
    .link_release   (link_release),
    .flag_set       (pipe_flags)
  );

  // The pop keeps off the bank the pipe may take. A claim that does not issue
  // failed a room or link check that the pop makes too, so no pop is lost.
  wheel #(
    .WHEEL_SLOTS (WHEEL_SLOTS)
  ) timing_wheel (
    .clk                (clk),
    .rst                (rst),
    .active             (active),
    .frame              (frame),
    .now                (now),
    .sweep_valid        (sweep_valid),
    .sweep_row          (sweep_count[7:0]),
    .event_link_valid   (link_valid),
    .event_link_session (link_session),
    .event_link_time    (link_time),
    .link_reserve       (issue_event && ((head_type == 3'd1) || (head_type == 3'd2))),
    .link_release       (link_release),
    .link_ok            (link_ok),
    .bank_room          (bank_room),
    .pipe_claims        (pipe_claims),
    .pop_banks          (pop_banks),
    .pop_session        (pop_session),
    .pop_word           (pop_word),
    .tail_valid         (tail_valid),
    .tail_session       (tail_session),
    .tail_next          (tail_next),
    .tail_accept        (tail_accept),
    .pop_write          (pop_write),
    .pop_write_session  (pop_write_session),
    .pop_write_word     (pop_write_word),
    .pop_release        (pop_release),
    .pop_release_bank   (pop_release_bank),
    .update_valid       (update_write),
    .update_session     (rate_session),
    .update_fields      (update_fields),
    .credits            (credits),
    .grant_valid        (pop_grant),
    .grant_session      (pop_grant_session),
    .grant_late         (pop_grant_late),
    .grant_stage        (pop_grant_stage),
    .idle               (wheel_idle),
    .overrun            (overrun)
  );

  grant_out grants (
    .clk            (clk),
    .rst            (rst),
    .active         (active),
    .direct_valid   (direct_grant),
    .direct_session (direct_session),
    .pop_valid      (pop_grant),
    .pop_session    (pop_grant_session),
    .pop_late       (pop_grant_late),
    .pop_stage      (pop_grant_stage),
    .gr_credit      (gr_credit),
    .gr_valid       (gr_valid),
    .gr_data        (gr_data),
    .credits        (credits),
    .flag_set       (pipe_flags | {3'b000, overrun, 4'b0000} | {1'b0, bad_update, 6'b000000}),
    .flag_clear     (clear_mask),
    .st_flags       (st_flags)
  );

endmodule
