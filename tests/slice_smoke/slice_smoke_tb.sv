// Directed smoke test of shaper_slice with a small reference model
`timescale 1ns / 1ps
module slice_smoke_tb;

  parameter int W = 1024;
  localparam logic [2:0] ARRIVE = 3'd1;
  localparam logic [2:0] DEPART_MORE = 3'd2;
  localparam logic [2:0] DEPART_EMPTY = 3'd3;
  localparam logic [2:0] CHARGE = 3'd4;
  localparam int IDLE = 0;
  localparam int LINKED = 1;
  localparam int GRANTED = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ev_valid = 1'b0;
  logic        ev_ready;
  logic [27:0] ev_data = '0;
  logic        gr_valid;
  logic [11:0] gr_data;
  logic        gr_credit = 1'b0;
  logic        up_valid = 1'b0;
  logic        up_ready;
  logic [31:0] up_data = '0;
  logic [7:0]  st_flags;
  logic [7:0]  scan_out;

  always #0.56 clk = ~clk;

  shaper_slice #(.WHEEL_SLOTS(W)) dut (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_data    (ev_data),
    .gr_valid   (gr_valid),
    .gr_data    (gr_data),
    .gr_credit  (gr_credit),
    .up_valid   (up_valid),
    .up_ready   (up_ready),
    .up_data    (up_data),
    .st_flags   (st_flags),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // reference model
  longint model_time [2048];
  int     model_state [2048];
  int     model_rate [2048];
  int     model_profile [2048];
  int     profile_overhead [16];
  bit     profile_atm [16];
  int     grants [2048];
  longint last_grant_cycle [2048];
  int     errors = 0;
  int     total_grants = 0;
  int     total_events = 0;
  longint cycle = 0;
  bit     check_timing = 1'b1;
  int     late_grants = 0;
  longint max_lateness = 0;

  localparam longint MOD = 64'd1 << 33;
  localparam longint HALF = 64'd1 << 32;

  function automatic bit time_ge(longint a, longint b);
    return (((a - b) % MOD + MOD) % MOD) < HALF;
  endfunction

  function automatic longint scaled_length(int length, int session);
    longint wire_length;
    longint product;
    longint value;
    int rate;
    int exponent;
    int mantissa;
    int profile;
    rate = model_rate[session];
    exponent = (rate >> 9) & 31;
    mantissa = rate & 511;
    profile = model_profile[session];
    if (rate == 0) return 0;
    if (profile_atm[profile]) begin
      wire_length = 53 * ((length + profile_overhead[profile] + 8 + 47) / 48);
    end else begin
      wire_length = length + profile_overhead[profile];
    end
    product = wire_length * (512 + mantissa);
    if (exponent >= 12) value = product << (exponent - 12);
    else value = product >> (12 - exponent);
    if (value > (64'd1 << 31)) value = 64'd1 << 31;
    return value;
  endfunction

  // events in flight in order of acceptance
  typedef struct packed {
    logic [2:0]  kind;
    logic [13:0] length;
    logic [10:0] session;
  } event_t;

  event_t accepted [$];
  event_t to_send [$];

  // Rates take effect at the payload beat, and an event uses the rate in
  // force when it is issued into the pipeline (its bank read).
  int rate_now [2048];
  int profile_now [2048];
  int issued_rate [$];
  int issued_profile [$];
  logic [31:0] update_header;
  bit          update_second = 1'b0;

  always @(posedge clk) begin
    if (up_valid && up_ready) begin
      if (!update_second) begin
        update_header = up_data;
      end else if (update_header[31:28] == 4'd1) begin
        rate_now[update_header[27:17]] = int'(up_data[13:0]);
        profile_now[update_header[27:17]] = int'(update_header[16:13]);
      end
      update_second = !update_second;
    end
    if (rst_n && dut.issue_event) begin
      issued_rate.push_back(rate_now[dut.head_session]);
      issued_profile.push_back(profile_now[dut.head_session]);
    end
  end

  // model update at the charge stage, seen through the pipeline's stage 3
  always @(posedge clk) begin
    if (rst_n && dut.pipeline.stage3_valid && !dut.pipeline.stage3_scrub) begin
      event_t e;
      longint now16;
      longint vft;
      int s;
      if (accepted.size() == 0) begin
        $display("ERROR cycle %0d: stage 3 event with none accepted", cycle);
        errors++;
      end else begin
        e = accepted.pop_front();
        s = e.session;
        pending[s]--;
        model_rate[s] = issued_rate.pop_front();
        model_profile[s] = issued_profile.pop_front();
        now16 = longint'(dut.now) * 16;
        if (e.session != dut.pipeline.stage3_session || e.kind != dut.pipeline.stage3_type) begin
          $display("ERROR cycle %0d: stage 3 order, expected session %0d type %0d", cycle, e.session, e.kind);
          errors++;
        end
        if (e.kind == ARRIVE && model_state[s] != IDLE) model_flags[0] = 1'b1;
        if ((e.kind == DEPART_MORE || e.kind == DEPART_EMPTY) && model_state[s] != GRANTED) model_flags[1] = 1'b1;
        if (e.kind == CHARGE && model_state[s] != IDLE) model_flags[2] = 1'b1;
        if (e.kind == 0 || e.kind > 4) model_flags[3] = 1'b1;
        case (e.kind)
          ARRIVE: begin
            if (model_state[s] == IDLE) begin
              model_time[s] = time_ge(model_time[s], now16) ? model_time[s] : now16;
              model_state[s] = LINKED;
            end
          end
          DEPART_MORE, DEPART_EMPTY: begin
            if (model_state[s] == GRANTED) begin
              vft = (model_time[s] + scaled_length(e.length, s)) % MOD;
              if (!time_ge((now16 + (64'd1 << 31)) % MOD, vft)) vft = (now16 + (64'd1 << 31)) % MOD;
              if (e.kind == DEPART_MORE) begin
                model_time[s] = time_ge(vft, now16) ? vft : now16;
                model_state[s] = LINKED;
              end else begin
                model_time[s] = vft;
                model_state[s] = IDLE;
              end
            end
          end
          CHARGE: begin
            if (model_state[s] == IDLE) begin
              vft = time_ge(model_time[s], now16) ? model_time[s] : now16;
              vft = (vft + scaled_length(e.length, s)) % MOD;
              if (!time_ge((now16 + (64'd1 << 31)) % MOD, vft)) vft = (now16 + (64'd1 << 31)) % MOD;
              model_time[s] = vft;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // event driver
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ev_valid && ev_ready) begin
      accepted.push_back(event_t'(ev_data));
      total_events++;
      void'(to_send.pop_front());
    end
  end

  // paced sources offer two events every three cycles: in a fixed pattern
  // (pace 1, skipping cycles with cycle % 3 == pace_phase), or from a token
  // bucket that allows short bursts (pace 2)
  int pace = 0;
  int pace_phase = 0;
  int tokens = 0;
  always @(negedge clk) begin
    bit offer;
    if (ev_valid && ev_ready) tokens = tokens - 3;
    if (tokens < 4) tokens = tokens + 2;
    case (pace)
      1: offer = (int'(cycle % 3) != pace_phase);
      2: offer = (tokens >= 3);
      default: offer = 1'b1;
    endcase
    ev_valid = (to_send.size() != 0) && offer;
    ev_data = (to_send.size() != 0) ? 28'(to_send[0]) : 28'd0;
  end

  int pending [2048];
  logic [7:0] model_flags = 8'd0;

  task automatic send_event(logic [2:0] kind, int session, int length);
    event_t e;
    pending[session]++;
    e.kind = kind;
    e.length = 14'(length);
    e.session = 11'(session);
    to_send.push_back(e);
  endtask

  // grant checker and queue manager behaviour
  int  backlog [2048];
  bit  random_mode = 1'b0;
  int  backlog_length = 64;
  int  credit_delay = 10;
  bit  credit_return = 1'b1;
  longint credit_due [$];

  // each grant returns its credit credit_delay cycles later, one per cycle
  always @(posedge clk) begin
    if (gr_valid && credit_return) credit_due.push_back(cycle + credit_delay);
    if (random_mode && $urandom_range(0, 99) == 0) credit_delay <= $urandom_range(2, 40);
  end

  int manual_credits = 0;
  always @(negedge clk) begin
    gr_credit = 1'b0;
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      gr_credit = 1'b1;
      void'(credit_due.pop_front());
    end
    if (!gr_credit && manual_credits > 0) begin
      gr_credit = 1'b1;
      manual_credits--;
    end
  end

  always @(posedge clk) begin
    if (rst_n && gr_valid) begin
      int s;
      longint now16;
      s = int'(gr_data[10:0]);
      now16 = longint'(dut.now) * 16;
      total_grants++;
      grants[s]++;
      last_grant_cycle[s] = cycle;
      if (gr_data[11]) late_grants++;
      if (model_state[s] != LINKED) begin
        $display("ERROR cycle %0d: grant of session %0d in state %0d", cycle, s, model_state[s]);
        errors++;
      end else if (check_timing && !time_ge((now16 + 1024 + 64) % MOD, model_time[s])) begin
        $display("ERROR cycle %0d: session %0d granted early, E %0d now16 %0d", cycle, s, model_time[s], now16);
        errors++;
      end
      if (time_ge(now16, model_time[s]) && (now16 - model_time[s]) / 16 > max_lateness) begin
        max_lateness = (now16 - model_time[s]) / 16;
      end
      model_state[s] = GRANTED;
      if (random_mode && backlog[s] == -3) begin
        if ($urandom_range(0, 9) < 8) send_event(DEPART_MORE, s, $urandom_range(0, 1600));
        else send_event(DEPART_EMPTY, s, $urandom_range(0, 1600));
      end else if (backlog[s] > 0) begin
        backlog[s]--;
        send_event(DEPART_MORE, s, backlog_length);
      end else if (backlog[s] == 0) begin
        send_event(DEPART_EMPTY, s, backlog_length);
      end
    end
  end

  // update link
  task automatic send_beat(logic [31:0] data);
    @(negedge clk);
    up_valid = 1'b1;
    up_data = data;
    @(posedge clk);
    while (!up_ready) @(posedge clk);
    @(negedge clk);
    up_valid = 1'b0;
  endtask

  task automatic set_rate(int session, int rate, int profile);
    send_beat({4'd1, 11'(session), 4'(profile), 13'd0});
    send_beat({18'd0, 14'(rate)});
  endtask

  task automatic set_profile(int index, int vlan, int pppoe, bit atm);
    send_beat({4'd2, 11'd0, 4'(index), 13'd0});
    send_beat({15'd0, atm, 8'(pppoe), 8'(vlan)});
    profile_overhead[index] = vlan + pppoe;
    profile_atm[index] = atm;
  endtask

  task automatic clear_flags(logic [7:0] mask);
    send_beat({4'd3, 28'd0});
    send_beat({24'd0, mask});
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_quiet(int limit);
    int n;
    n = 0;
    while ((to_send.size() != 0 || accepted.size() != 0) && n < limit) begin
      @(posedge clk);
      n++;
    end
    wait_cycles(40);
  endtask

  task automatic expect_flags(logic [7:0] value, string what);
    if (st_flags !== value) begin
      $display("ERROR %s: st_flags %b, expected %b", what, st_flags, value);
      errors++;
    end
  endtask

  // inverse rate code for a rate in Mb/s, as the rate engine makes it
  function automatic int inverse_rate(longint kbps);
    longint q;
    int p;
    q = (64'd114278400 * 4096) / kbps;
    p = 0;
    if (q < 512) return 1;
    for (int i = 0; i < 40; i++) if (q[i]) p = i;
    return ((p - 9) << 9) | int'((q >> (p - 9)) & 511);
  endfunction

  // ev_ready watch for the throughput phase
  bit     watch_ready = 1'b0;
  longint ready_drops = 0;
  longint stall_credit = 0;
  longint stall_bank = 0;
  longint stall_room = 0;
  longint stall_link = 0;
  longint list_empty_cycles = 0;
  longint pops = 0;
  longint load_hits = 0;
  longint load_misses = 0;
  longint block_room = 0;
  longint block_link = 0;
  longint block_update = 0;
  always @(posedge clk) begin
    if (watch_ready && dut.timing_wheel.load_done) begin
      if (dut.timing_wheel.load_phase == 2'd0) load_hits++;
      else load_misses++;
    end
    if (watch_ready && dut.active && dut.frame != 2 && dut.head_valid && !dut.issue_event) begin
      if (dut.rate_pending) block_update++;
      else if (!dut.link_ok) block_link++;
      else block_room++;
    end
    if (watch_ready && !ev_ready) ready_drops++;
    if (watch_ready) begin
      if (dut.timing_wheel.pop_issue) pops++;
      if (!dut.timing_wheel.candidate_valid) list_empty_cycles++;
      else if (!dut.timing_wheel.pop_issue) begin
        if (!(dut.credits > {3'd0, dut.timing_wheel.pops_pending})) stall_credit++;
        else if (!dut.timing_wheel.link_ok) stall_link++;
        else if (!dut.bank_room[dut.timing_wheel.candidate[2:0]]) stall_room++;
        else stall_bank++;
      end
    end
  end

  initial begin
    longint start_cycle;
    int start_events;
    int start_grants;
    int latency;
    int sessions;

    for (int s = 0; s < 2048; s++) begin
      rate_now[s] = 0;
      profile_now[s] = 0;
      pending[s] = 0;
      model_time[s] = 0;
      model_state[s] = IDLE;
      model_rate[s] = 0;
      model_profile[s] = 0;
      grants[s] = 0;
      backlog[s] = -1;
    end
    for (int i = 0; i < 16; i++) begin
      profile_overhead[i] = 0;
      profile_atm[i] = 1'b0;
    end

    // reset and sweep
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(200);
    if (ev_ready || up_ready) begin
      $display("ERROR: ready during the sweep");
      errors++;
    end
    while (!ev_ready) @(posedge clk);
    $display("sweep done at cycle %0d", cycle);

    // case 1: direct grant latency for an idle session
    backlog[5] = -1;
    send_event(ARRIVE, 5, 0);
    start_cycle = cycle;
    while (!gr_valid) @(posedge clk);
    latency = int'(cycle - start_cycle);
    $display("case 1: ARRIVE to grant %0d cycles", latency);
    if (latency > 5) begin
      $display("ERROR case 1: latency %0d", latency);
      errors++;
    end
    wait_cycles(10);

    // case 2: DEPART_MORE of an eligible session is granted directly
    model_state[5] = GRANTED;
    start_cycle = cycle;
    backlog[5] = -2;
    send_event(DEPART_MORE, 5, 100);
    @(posedge clk);
    while (!gr_valid) @(posedge clk);
    latency = int'(cycle - start_cycle);
    $display("case 2: DEPART_MORE to grant %0d cycles", latency);
    if (latency > 5) begin
      $display("ERROR case 2: latency %0d", latency);
      errors++;
    end
    wait_cycles(10);
    send_event(DEPART_EMPTY, 5, 100);
    wait_quiet(100);

    // case 3: a shaped backlogged session, grant spacing follows the rate
    set_profile(1, 4, 8, 1'b0);
    set_rate(7, inverse_rate(1000000), 1);
    backlog[7] = 20;
    backlog_length = 1500;
    send_event(ARRIVE, 7, 0);
    start_cycle = cycle;
    while (grants[7] < 21 && cycle - start_cycle < 400000) @(posedge clk);
    wait_quiet(20000);
    begin
      real expected;
      real measured;
      expected = real'(scaled_length(1500, 7)) / 16.0 * 20.0;
      measured = real'(last_grant_cycle[7] - start_cycle);
      $display("case 3: 21 grants of 1500 bytes at 1 Gb/s over %0.0f cycles, expected about %0.0f", measured, expected);
      if (measured < expected * 0.97 || measured > expected * 1.03 + 200) begin
        $display("ERROR case 3: spacing");
        errors++;
      end
    end

    // case 4: ATM profile and a slow session parked beyond the horizon
    set_profile(2, 0, 8, 1'b1);
    set_rate(9, inverse_rate(20000), 2);
    backlog[9] = 2;
    send_event(ARRIVE, 9, 0);
    start_cycle = cycle;
    while (grants[9] < 3 && cycle - start_cycle < 3000000) @(posedge clk);
    $display("case 4: slow ATM session, %0d grants, last at %0d cycles", grants[9], last_grant_cycle[9] - start_cycle);
    if (grants[9] != 3) begin
      $display("ERROR case 4: grants %0d", grants[9]);
      errors++;
    end
    wait_quiet(1000);

    // case 5: state errors, bad type and clear
    expect_flags(8'h00, "case 5 start");
    send_event(DEPART_MORE, 100, 64);
    send_event(CHARGE, 100, 64);
    send_event(3'd6, 100, 64);
    wait_quiet(100);
    expect_flags(8'h0a, "case 5 depart and bad type");
    clear_flags(8'hff);
    wait_cycles(10);
    expect_flags(8'h00, "case 5 clear");

    // case 6: a charge followed at once by an arrive of the same session
    set_rate(11, inverse_rate(100000), 0);
    backlog[11] = -1;
    send_event(CHARGE, 11, 1500);
    send_event(ARRIVE, 11, 0);
    start_cycle = cycle;
    while (model_state[11] != GRANTED && cycle - start_cycle < 300000) @(posedge clk);
    $display("case 6: CHARGE then ARRIVE granted after %0d cycles (charge %0d cycles)", cycle - start_cycle,
             scaled_length(1500, 11) / 16);
    if (cycle - start_cycle < scaled_length(1500, 11) / 16 - 70) begin
      $display("ERROR case 6: granted before the charge");
      errors++;
    end
    wait_quiet(100);
    expect_flags(8'h00, "case 6");

    // case 7: credits held back, then returned; an extra credit sets the flag
    credit_return = 1'b0;
    for (int s = 200; s < 240; s++) begin
      backlog[s] = -1;
      send_event(ARRIVE, s, 0);
    end
    wait_quiet(2000);
    $display("case 7: %0d grants without credits returned", total_grants);
    if (dut.grants.credits != 0) begin
      $display("ERROR case 7: credits %0d", dut.grants.credits);
      errors++;
    end
    begin
      int granted_before;
      granted_before = total_grants;
      credit_return = 1'b1;
      manual_credits = 16;
      wait_cycles(400);
      $display("case 7: %0d more grants after returning credits", total_grants - granted_before);
    end
    for (int s = 200; s < 240; s++) begin
      if (model_state[s] != GRANTED) begin
        $display("ERROR case 7: session %0d not granted", s);
        errors++;
      end
    end
    credit_return = 1'b0;
    wait_cycles(100);
    $display("case 7: credits before the extra return %0d", dut.grants.credits);
    manual_credits = 1;
    wait_cycles(5);
    credit_return = 1'b1;
    expect_flags(8'h20, "case 7 credit error");
    clear_flags(8'hff);
    wait_cycles(10);

    // case 9: same-session events one, two and three cycles apart
    for (int gap = 0; gap < 4; gap++) begin
      int sa;
      sa = 20 + gap * 8;
      set_rate(sa, inverse_rate(200000), 0);
      backlog[sa] = -1;
      send_event(CHARGE, sa, 1000);
      for (int k = 0; k < gap; k++) send_event(CHARGE, 600 + k, 10);
      send_event(ARRIVE, sa, 0);
      start_cycle = cycle;
      while (model_state[sa] != GRANTED && cycle - start_cycle < 100000) @(posedge clk);
      $display("case 9: CHARGE and ARRIVE %0d apart, granted after %0d cycles, charge %0d cycles", gap + 1,
               cycle - start_cycle, scaled_length(1000, sa) / 16);
      if (model_state[sa] != GRANTED || cycle - start_cycle < scaled_length(1000, sa) / 16 - 70) begin
        $display("ERROR case 9: gap %0d", gap);
        errors++;
      end
    end
    // DEPART_EMPTY then ARRIVE at once: E = max(VFT', now)
    backlog[19] = -1;
    set_rate(19, inverse_rate(200000), 0);
    send_event(ARRIVE, 19, 0);
    while (model_state[19] != GRANTED) @(posedge clk);
    wait_cycles(3);
    send_event(DEPART_EMPTY, 19, 1000);
    send_event(ARRIVE, 19, 0);
    wait_cycles(10);
    start_cycle = cycle;
    while (model_state[19] != GRANTED && cycle - start_cycle < 100000) @(posedge clk);
    $display("case 9: DEPART_EMPTY then ARRIVE granted after %0d cycles", cycle - start_cycle);
    wait_quiet(100);
    expect_flags(8'h00, "case 9");

    // case 10: rate updates swept around events of a backlogged session
    set_rate(40, inverse_rate(5000000), 0);
    backlog[40] = 200;
    backlog_length = 200;
    send_event(ARRIVE, 40, 0);
    for (int k = 0; k < 24; k++) begin
      wait_cycles(k % 9);
      set_rate(40, inverse_rate((k % 2 == 0) ? 2000000 : 8000000), k % 3);
    end
    start_cycle = cycle;
    while (grants[40] < 201 && cycle - start_cycle < 200000) @(posedge clk);
    wait_quiet(2000);
    $display("case 10: %0d grants with 24 rate updates in flight", grants[40]);
    if (grants[40] != 201) begin
      $display("ERROR case 10: grants %0d", grants[40]);
      errors++;
    end
    expect_flags(8'h00, "case 10");

    // case 11: a charge saturated at 2^27 cycles
    set_rate(41, {5'd31, 9'd511}, 0);
    send_event(CHARGE, 41, 16383);
    send_event(CHARGE, 41, 16383);
    wait_quiet(100);
    expect_flags(8'h80, "case 11 saturated");
    clear_flags(8'hff);
    wait_cycles(10);

    // case 12: grants held back for more than a wheel turn, R stops at
    // S + W - 1, and a link made meanwhile far ahead must park at S - 1
    credit_return = 1'b0;
    for (int s = 50; s < 66; s++) begin
      backlog[s] = -1;
      send_event(ARRIVE, s, 0);
    end
    wait_quiet(200);
    $display("case 12: credits %0d", dut.grants.credits);
    for (int s = 66; s < 76; s++) begin
      backlog[s] = -1;
      send_event(ARRIVE, s, 0);
    end
    set_rate(76, inverse_rate(1000000), 0);
    backlog[76] = -1;
    wait_cycles(W * 32);
    send_event(CHARGE, 76, 8000);
    send_event(ARRIVE, 76, 0);
    wait_cycles(W * 32 + 5000);
    expect_flags(8'h10, "case 12 overrun");
    manual_credits = 16;
    credit_return = 1'b1;
    wait_cycles(2000);
    for (int s = 66; s < 76; s++) begin
      if (model_state[s] != GRANTED) begin
        $display("ERROR case 12: session %0d not granted", s);
        errors++;
      end
    end
    start_cycle = cycle;
    while (model_state[76] != GRANTED && cycle - start_cycle < 400000) @(posedge clk);
    $display("case 12: parked session granted %0d cycles after the credits came back", cycle - start_cycle);
    clear_flags(8'hff);
    wait_cycles(10);
    for (int s = 50; s < 77; s++) send_event(DEPART_EMPTY, s, 0);
    wait_quiet(100);

    // case 13: the scrub lifts an idle T older than 2^27 cycles to now - 2^27
    begin
      longint now16;
      longint old_time;
      longint fresh_time;
      logic [63:0] word;
      now16 = longint'(dut.now) * 16;
      old_time = (now16 - (64'd3 << 30) + MOD) % MOD;
      fresh_time = (now16 - (64'd1 << 20) + MOD) % MOD;
      dut.store.bank[3].unit.ram.macro.mem[125] = {old_time[32:0], 31'd0};
      dut.store.bank[3].unit.ram.macro.mem[126] = {fresh_time[32:0], 31'd0};
      dut.store.bank[3].unit.ram.macro.mem[127] = {old_time[32:0], 29'd0, 2'd2};
      wait_cycles(3 * 2048 + 200);
      now16 = longint'(dut.now) * 16;
      word = dut.store.bank[3].unit.ram.macro.mem[125];
      if (!time_ge(longint'(word[63:31]), (now16 - (64'd1 << 31) - 16 * 7000 + MOD) % MOD)
          || time_ge(longint'(word[63:31]), (now16 - (64'd1 << 31) + MOD) % MOD + 16)) begin
        $display("ERROR case 13: old idle session not scrubbed, T %0d now16 %0d", word[63:31], now16);
        errors++;
      end
      if (dut.store.bank[3].unit.ram.macro.mem[126] != {fresh_time[32:0], 31'd0}) begin
        $display("ERROR case 13: fresh session changed");
        errors++;
      end
      if (dut.store.bank[3].unit.ram.macro.mem[127] != {old_time[32:0], 29'd0, 2'd2}) begin
        $display("ERROR case 13: granted session changed");
        errors++;
      end
      $display("case 13: scrubbed T is now16 - 2^31 - %0d", ((now16 - (64'd1 << 31) + MOD) % MOD) - longint'(word[63:31]));
      model_time[1003] = longint'(word[63:31]);
      model_time[1011] = fresh_time;
      model_time[1019] = old_time;
      model_state[1019] = GRANTED;
    end

    // case 14: random traffic over 64 sessions with random rates, profiles,
    // lengths, rate updates, stray events in the wrong state, charges and
    // credit delays; every grant is checked against the model, and after the
    // traffic stops every session must drain to idle
    set_profile(3, 20, 0, 1'b1);
    clear_flags(8'hff);
    model_flags = 8'd0;
    wait_cycles(10);
    random_mode = 1'b1;
    begin
      int rates [5];
      int set [64];
      rates[0] = 0;
      rates[1] = inverse_rate(1000000);
      rates[2] = inverse_rate(5000000);
      rates[3] = inverse_rate(300000);
      rates[4] = inverse_rate(40000000);
      for (int i = 0; i < 64; i++) begin
        set[i] = 1100 + i * 13;
        set_rate(set[i], rates[$urandom_range(0, 4)], $urandom_range(0, 3));
        backlog[set[i]] = -3;
      end
      for (int t = 0; t < 150000; t++) begin
        @(negedge clk);
        if ($urandom_range(0, 5) == 0) begin
          int k;
          k = set[$urandom_range(0, 63)];
          if (pending[k] == 0) begin
            case (model_state[k])
              IDLE: begin
                if ($urandom_range(0, 9) == 0) send_event(CHARGE, k, $urandom_range(0, 3000));
                else send_event(ARRIVE, k, 0);
              end
              LINKED: if ($urandom_range(0, 49) == 0) send_event(ARRIVE, k, 0);
              default: ;
            endcase
          end
        end
        if ($urandom_range(0, 999) == 0) send_event(3'd7, set[$urandom_range(0, 63)], 0);
        if ($urandom_range(0, 1999) == 0) begin
          fork
            set_rate(set[$urandom_range(0, 63)], rates[$urandom_range(0, 4)], $urandom_range(0, 3));
          join_none
        end
      end
      random_mode = 1'b0;
      for (int i = 0; i < 64; i++) backlog[set[i]] = 0;
      credit_delay = 10;
      wait_cycles(100000);
      for (int i = 0; i < 64; i++) begin
        if (model_state[set[i]] == LINKED) begin
          $display("ERROR case 14: session %0d still linked, E %0d now16 %0d", set[i], model_time[set[i]],
                   longint'(dut.now) * 16);
          errors++;
        end
        backlog[set[i]] = -1;
      end
      $display("case 14: %0d grants, flags %b, model flags %b", total_grants, st_flags, model_flags);
      if (st_flags != model_flags) begin
        $display("ERROR case 14: flags");
        errors++;
      end
      for (int i = 0; i < 64; i++) begin
        if (model_state[set[i]] == GRANTED) send_event(DEPART_EMPTY, set[i], 0);
      end
      wait_quiet(1000);
      clear_flags(8'hff);
      wait_cycles(10);
    end

    max_lateness = 0;

    // case 8: sustained events over many sessions and all banks, paced at
    // two events every three cycles: shaped below capacity so that sessions
    // link ahead and pop when due, then above capacity with all sessions
    // eligible, then half unshaped and half shaped so that direct grants,
    // links and pops mix, and last with the bursty source
    sessions = 96;
    backlog_length = 64;
    for (int phase = 0; phase < 4; phase++) begin
      pace = (phase == 3) ? 2 : 1;
      pace_phase = phase % 3;
      for (int s = 300; s < 300 + sessions; s++) begin
        case (phase)
          0: set_rate(s, inverse_rate(3000000), 0);
          1: set_rate(s, inverse_rate(4000000), 0);
          default: set_rate(s, (s % 2 == 0) ? 0 : inverse_rate(2000000), 0);
        endcase
        backlog[s] = 1000000;
      end
      for (int s = 300; s < 300 + sessions; s++) begin
        send_event(ARRIVE, s, 0);
      end
      wait_cycles(3000);
      start_cycle = cycle;
      start_events = total_events;
      start_grants = total_grants;
      late_grants = 0;
      ready_drops = 0;
      watch_ready = 1'b1;
      wait_cycles(30000);
      watch_ready = 1'b0;
      $display("case 8.%0d: %0d events and %0d grants in %0d cycles, ev_ready low in %0d cycles, %0d late grants",
               phase, total_events - start_events, total_grants - start_grants, cycle - start_cycle,
               ready_drops, late_grants);
      $display("case 8.%0d: pops %0d, list empty %0d, stalls credit %0d link %0d room %0d bank %0d",
               phase, pops, list_empty_cycles, stall_credit, stall_link, stall_room, stall_bank);
      $display("case 8.%0d: event issue held by room %0d link %0d update %0d, largest lateness %0d cycles",
               phase, block_room, block_link, block_update, max_lateness);
      $display("case 8.%0d: slot loads from the cache %0d, from the slot bank %0d", phase, load_hits, load_misses);
      load_hits = 0;
      load_misses = 0;
      if (phase == 0 && max_lateness > 200) begin
        $display("ERROR case 8.0: grants late by %0d cycles below capacity", max_lateness);
        errors++;
      end
      max_lateness = 0;
      block_room = 0;
      block_link = 0;
      block_update = 0;
      if (phase == 2) begin
        $display("FIGURE mpps %0.1f", real'(total_events - start_events) / real'(cycle - start_cycle) * 892.8);
      end
      if (ready_drops != 0) begin
        $display("ERROR case 8.%0d: ev_ready dropped", phase);
        errors++;
      end
      pops = 0;
      list_empty_cycles = 0;
      stall_credit = 0;
      stall_link = 0;
      stall_room = 0;
      stall_bank = 0;

      // drain
      for (int s = 300; s < 300 + sessions; s++) backlog[s] = 0;
      wait_cycles(20000);
      for (int s = 300; s < 300 + sessions; s++) begin
        if (model_state[s] != IDLE) begin
          $display("ERROR drain: session %0d in state %0d", s, model_state[s]);
          errors++;
        end
      end
    end
    expect_flags(8'h00, "case 8");

    $display("%0d errors", errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #50000000;
    $display("ERROR: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
