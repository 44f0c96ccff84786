// Update link bench: dispatch, four link_send and four link_port, modelled slices
`timescale 1ns/1ps
module link_unit_tb;
  parameter int SEND_DEPTH = 4;
  parameter int PORT_DEPTH = 4;

  localparam logic [3:0] KIND_RATE = 4'd1;
  localparam logic [3:0] KIND_PROFILE = 4'd2;
  localparam logic [3:0] KIND_CLEAR = 4'd3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.56 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int failures = 0;
  int checks = 0;

  function automatic void fail(input string message);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (failures >= 10) begin
      $display("0 passed, 1 failed");
      $fatal(1, "too many failures");
    end
  endfunction

  // dispatch
  logic        rate_valid;
  logic        rate_ready;
  logic [12:0] rate_session;
  logic [3:0]  rate_profile;
  logic [13:0] rate_inverse;
  logic        control_valid;
  logic        control_ready;
  logic [3:0]  control_kind;
  logic [3:0]  control_targets;
  logic [3:0]  control_profile;
  logic [16:0] control_payload;
  logic [3:0]  link_valid;
  logic [3:0]  link_ready;
  logic [31:0] link_data;
  logic        sent_valid;
  logic [12:0] sent_session;
  logic [31:0] sent_effective;
  logic [13:0] sent_inverse;

  update_dispatch dispatch (
    .clk             (clk),
    .rst             (rst),
    .rate_valid      (rate_valid),
    .rate_ready      (rate_ready),
    .rate_session    (rate_session),
    .rate_profile    (rate_profile),
    .rate_inverse    (rate_inverse),
    .rate_effective  (32'd0),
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

  // messages waiting at the dispatch
  typedef struct packed {
    logic        rate;
    logic [12:0] session;
    logic [3:0]  kind;
    logic [3:0]  targets;
    logic [3:0]  profile;
    logic [16:0] payload;
  } message_t;

  message_t pending [$];
  logic [31:0] expected [4][$];
  int accepted_messages = 0;

  function automatic message_t rate_message(input int session, input int profile, input int inverse);
    message_t message;
    message = '0;
    message.rate = 1'b1;
    message.session = 13'(session);
    message.profile = 4'(profile);
    message.payload = 17'(inverse);
    return message;
  endfunction

  function automatic message_t control_message(input logic [3:0] kind, input logic [3:0] targets, input int profile,
                                               input int payload);
    message_t message;
    message = '0;
    message.kind = kind;
    message.targets = targets;
    message.profile = 4'(profile);
    message.payload = 17'(payload);
    return message;
  endfunction

  message_t presented;
  logic     accepted;

  assign accepted = (rate_valid && rate_ready) || (control_valid && control_ready);
  assign rate_session = presented.session;
  assign rate_profile = presented.profile;
  assign rate_inverse = presented.payload[13:0];
  assign control_kind = presented.kind;
  assign control_targets = presented.targets;
  assign control_profile = presented.profile;
  assign control_payload = presented.payload;

  always @(posedge clk) begin
    if (rst) begin
      rate_valid <= 1'b0;
      control_valid <= 1'b0;
      pending.delete();
      for (int i = 0; i < 4; i++) expected[i].delete();
    end else begin
      if (accepted) begin
        accepted_messages++;
        if (presented.rate) begin
          expected[presented.session[12:11]].push_back({KIND_RATE, presented.session[10:0], presented.profile, 13'd0});
          expected[presented.session[12:11]].push_back({18'd0, presented.payload[13:0]});
        end else begin
          for (int i = 0; i < 4; i++) if (presented.targets[i]) begin
            expected[i].push_back({presented.kind, 11'd0, presented.profile, 13'd0});
            expected[i].push_back({15'd0, presented.payload});
          end
        end
        void'(pending.pop_front());
      end
      if (pending.size() > 0) begin
        presented <= pending[0];
        rate_valid <= pending[0].rate;
        control_valid <= !pending[0].rate;
      end else begin
        rate_valid <= 1'b0;
        control_valid <= 1'b0;
      end
    end
  end

  // links and slices
  logic [3:0]       send_valid;
  logic [3:0][31:0] send_data;
  logic [3:0]       send_credit;
  logic [3:0]       up_valid;
  logic [3:0]       up_ready;
  logic [3:0][31:0] up_data;
  logic [3:0]       hold;
  int               sweep_length [4];
  int               stall_percent = 0;
  bit               checking = 1'b0;

  int  taken [4];
  longint first_take [4];
  longint last_take [4];
  int  idle_frames [4];
  int  occupancy [4][0:8];

  // resets that met something in flight
  int resets = 0;
  int reset_with_beat = 0;
  int reset_with_credit = 0;
  int reset_mid_message = 0;
  int reset_half_message = 0;

  for (genvar i = 0; i < 4; i++) begin : g_link
    link_send #(.DEPTH(SEND_DEPTH)) send (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (link_valid[i]),
      .in_ready  (link_ready[i]),
      .in_data   (link_data),
      .out_valid (send_valid[i]),
      .out_data  (send_data[i]),
      .credit    (send_credit[i])
    );

    link_port #(.DEPTH(PORT_DEPTH)) port (
      .clk      (clk),
      .rst      (rst),
      .in_valid (send_valid[i]),
      .in_data  (send_data[i]),
      .credit   (send_credit[i]),
      .up_valid (up_valid[i]),
      .up_ready (up_ready[i]),
      .up_data  (up_data[i]),
      .st_flags (8'd0),
      .flags    ()
    );

    // The slice raises up_ready from a flop in frame cycle 1 for frame cycle 2.
    int       sweep;
    logic     active;
    logic [1:0] frame;
    logic     have_header;

    always @(posedge clk) begin
      if (rst) begin
        active <= 1'b0;
        frame <= 2'd0;
        up_ready[i] <= 1'b0;
        have_header <= 1'b0;
        sweep <= sweep_length[i];
      end else begin
        if (!active) begin
          if (sweep == 0) active <= 1'b1;
          else sweep <= sweep - 1;
          frame <= 2'd0;
        end else begin
          frame <= (frame == 2'd2) ? 2'd0 : frame + 2'd1;
        end
        up_ready[i] <= active && (frame == 2'd1) && !hold[i];

        if (up_valid[i] && up_ready[i]) begin
          checks++;
          if (expected[i].size() == 0) begin
            fail($sformatf("slice %0d took %08h with nothing expected", i, up_data[i]));
          end else begin
            if (up_data[i] !== expected[i][0])
              fail($sformatf("slice %0d took %08h, expected %08h", i, up_data[i], expected[i][0]));
            void'(expected[i].pop_front());
          end
          if (!have_header && up_data[i][31:28] == 4'd0)
            fail($sformatf("slice %0d took %08h as a header", i, up_data[i]));
          have_header <= !have_header;
          if (taken[i] == 0) first_take[i] <= cycle;
          last_take[i] <= cycle;
          taken[i]++;
        end else if (up_ready[i] && expected[i].size() > 0 && pending.size() == 0) begin
          idle_frames[i]++;
        end
      end
    end

    // credits + beats in flight + queued + credits in flight
    int total;
    always @(posedge clk) begin
      total = int'(send.credits) + int'(send.out_valid) + int'(port.in_valid_q) + int'(port.count) + int'(port.up_valid)
              + int'(port.credit) + int'(send.credit_q);
      if (!rst && checking) begin
        if (total != SEND_DEPTH)
          fail($sformatf("link %0d: credits %0d, beats %0d, queued %0d, returns %0d add up to %0d", i, send.credits,
                         send.out_valid + port.in_valid_q, port.count + port.up_valid, port.credit + send.credit_q, total));
        if (port.count > PORT_DEPTH) fail($sformatf("link %0d: %0d queued", i, port.count));
        if (port.count <= 8) occupancy[i][port.count]++;
      end
    end
  end

  // reset coverage, sampled at the first edge of each reset
  logic rst_q = 1'b1;
  always @(posedge clk) begin
    rst_q <= rst;
    if (rst && !rst_q) begin
      resets++;
      if (|send_valid || |{g_link[0].port.in_valid_q, g_link[1].port.in_valid_q, g_link[2].port.in_valid_q,
                           g_link[3].port.in_valid_q})
        reset_with_beat++;
      if (|send_credit || |{g_link[0].send.credit_q, g_link[1].send.credit_q, g_link[2].send.credit_q,
                            g_link[3].send.credit_q})
        reset_with_credit++;
      if (|link_valid) reset_mid_message++;
      if (g_link[0].have_header || g_link[1].have_header || g_link[2].have_header || g_link[3].have_header)
        reset_half_message++;
    end
  end

  // stalls
  int long_stall_slice = -1;
  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (i == long_stall_slice) hold[i] <= 1'b1;
      else hold[i] <= ($urandom_range(99) < stall_percent);
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_pulse(input int length);
    @(negedge clk);
    rst = 1'b1;
    repeat (length) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (pending.size() > 0 || expected[0].size() > 0 || expected[1].size() > 0 || expected[2].size() > 0
           || expected[3].size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d pending, %0d %0d %0d %0d expected)", what, limit,
                       pending.size(), expected[0].size(), expected[1].size(), expected[2].size(), expected[3].size()));
        return;
      end
    end
  endtask

  task automatic clear_counts();
    for (int i = 0; i < 4; i++) begin
      taken[i] = 0;
      idle_frames[i] = 0;
    end
  endtask

  bit trace = 1'b0;
  always @(posedge clk) if (trace)
    $display("cycle %4d st %0d lv %b lr %b ld %08h | s1: cr %0d ov %b od %08h cq %b | p1: ivq %b idq %08h cnt %0d wi %0d ri %0d uv %b ur %b ud %08h cr %b",
             cycle, dispatch.state, link_valid, link_ready, link_data, g_link[1].send.credits, send_valid[1], send_data[1],
             g_link[1].send.credit_q, g_link[1].port.in_valid_q, g_link[1].port.in_data_q, g_link[1].port.count,
             g_link[1].port.write_index, g_link[1].port.read_index, up_valid[1], up_ready[1], up_data[1], send_credit[1]);

  // case 1: one RATE message to slice 1, traced
  task automatic case_rate();
    clear_counts();
    wait_cycles(4);
    trace = $test$plusargs("trace");
    pending.push_back(rate_message(2048 + 5, 3, 16'h1234 & 14'h3fff));
    wait_drained(100, "one RATE");
    wait_cycles(4);
    trace = 1'b0;
    if (taken[1] != 2) fail($sformatf("one RATE: slice 1 took %0d beats", taken[1]));
    $display("case rate: slice 1 took %0d beats, first at cycle %0d, last at cycle %0d", taken[1], first_take[1],
             last_take[1]);
  endtask

  // case 2: broadcasts while slice 2 holds up_ready low
  task automatic case_stall();
    clear_counts();
    long_stall_slice = 2;
    wait_cycles(4);
    for (int index = 0; index < 3; index++) pending.push_back(control_message(KIND_PROFILE, 4'b1111, index, 17'h100 + index));
    pending.push_back(rate_message(7, 1, 99));
    wait_cycles(300);
    $display("case stall: beats taken %0d %0d %0d %0d, slice 2 queue %0d, credits %0d, link_valid %b, dispatch state %0d",
             taken[0], taken[1], taken[2], taken[3], g_link[2].port.count, g_link[2].send.credits, link_valid,
             dispatch.state);
    // With four entries the third header reaches slices 0, 1 and 3 and waits for slice 2.
    if (SEND_DEPTH == 4 && PORT_DEPTH == 4) begin
      for (int i = 0; i < 4; i++)
        if (i != 2 && taken[i] != 5) fail($sformatf("stall: slice %0d took %0d beats, expected 5", i, taken[i]));
      if (taken[2] != 0 || g_link[2].port.count + g_link[2].port.up_valid != PORT_DEPTH || link_valid != 4'b0100)
        fail("stall: slice 2 queue not full or the dispatch not waiting on it alone");
    end
    long_stall_slice = -1;
    wait_drained(200, "stall released");
    $display("case stall: after release %0d %0d %0d %0d", taken[0], taken[1], taken[2], taken[3]);
    if (taken[0] != 8 || taken[1] != 6 || taken[2] != 6 || taken[3] != 6) fail("stall: wrong beat count after release");
  endtask

  // case 3: back to back, one slice and all four
  task automatic case_throughput(input bit broadcast, input int messages);
    int beats;
    clear_counts();
    wait_cycles(10);
    for (int index = 0; index < messages; index++)
      if (broadcast) pending.push_back(control_message(KIND_PROFILE, 4'b1111, index % 16, index));
      else pending.push_back(rate_message(index % 2048, index % 16, index));
    wait_drained(20 * messages, "back to back");
    beats = 2 * messages;
    for (int i = 0; i < 4; i++) begin
      if (!broadcast && i != 0) continue;
      $display("case throughput (%s): slice %0d took %0d beats from cycle %0d to %0d, %0d cycles for %0d frames, %0d idle ready frames",
               broadcast ? "broadcast" : "one slice", i, taken[i], first_take[i], last_take[i],
               last_take[i] - first_take[i], beats - 1, idle_frames[i]);
      if (taken[i] != beats || last_take[i] - first_take[i] != 3 * (beats - 1))
        fail($sformatf("slice %0d: %0d beats in %0d cycles, one beat per frame is %0d", i, taken[i],
                       last_take[i] - first_take[i], 3 * (beats - 1)));
    end
  endtask

  // random messages, stalls and resets
  task automatic case_random(input int rounds);
    int choice;
    for (int round = 0; round < rounds; round++) begin
      stall_percent = $urandom_range(3) * 20;
      long_stall_slice = ($urandom_range(3) == 0) ? int'($urandom_range(3)) : -1;
      for (int index = 0; index < 40; index++) begin
        choice = $urandom_range(2);
        if (choice == 0) pending.push_back(rate_message($urandom_range(8191), $urandom_range(15), $urandom_range(16383)));
        else if (choice == 1) pending.push_back(control_message(KIND_PROFILE, 4'b1111, $urandom_range(15), $urandom_range(131071)));
        else pending.push_back(control_message(KIND_CLEAR, 4'b0001 << $urandom_range(3), 0, $urandom_range(255)));
      end
      wait_cycles($urandom_range(400, 20));
      long_stall_slice = -1;
      if ($urandom_range(1) == 0) begin
        for (int i = 0; i < 4; i++) sweep_length[i] = $urandom_range(12);
        reset_pulse($urandom_range(20, 16));
      end else begin
        stall_percent = 0;
        wait_drained(4000, $sformatf("round %0d", round));
      end
    end
  endtask

  initial begin
    int seed;
    int rounds;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 400;
    void'($urandom(seed));
    for (int i = 0; i < 4; i++) sweep_length[i] = 3;
    reset_pulse(16);
    checking = 1'b1;
    wait_cycles(10);

    case_rate();
    case_stall();
    case_throughput(1'b0, 64);
    for (int i = 0; i < 4; i++) sweep_length[i] = 3 + i;
    reset_pulse(16);
    wait_cycles(12);
    case_throughput(1'b1, 32);
    case_random(rounds);
    stall_percent = 0;
    wait_drained(4000, "end");

    $display("messages accepted %0d, beats checked %0d", accepted_messages, checks);
    $display("resets %0d: with a beat in flight %0d, with a credit in flight %0d, mid-message at the dispatch %0d, with a slice between header and payload %0d",
             resets, reset_with_beat, reset_with_credit, reset_mid_message, reset_half_message);
    for (int i = 0; i < 4; i++)
      $display("link %0d queue occupancy 0..4: %0d %0d %0d %0d %0d", i, occupancy[i][0], occupancy[i][1], occupancy[i][2],
               occupancy[i][3], occupancy[i][4]);
    if (reset_with_beat == 0 || reset_with_credit == 0 || reset_half_message == 0)
      fail("random resets never met a beat, a credit or a half message in flight");
    if (failures == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d failures", failures);
    end
  end

  // injected faults for checking the checks
  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      wait (checking);
      wait_cycles(5);
      if (fault == "credit") begin
        // one extra credit pulse while link 3 is idle with all its credits
        @(negedge clk);
        force g_link[3].port.credit = 1'b1;
        @(negedge clk);
        release g_link[3].port.credit;
      end else if (fault == "drop") begin
        wait (g_link[1].port.in_valid_q);
        @(negedge clk);
        force g_link[1].port.in_valid_q = 1'b0;
        @(negedge clk);
        release g_link[1].port.in_valid_q;
      end
    end
  end

endmodule
