// Slice across the wrap of now at 2^29 and across bit 15 of the real-time slot count
`timescale 1ns/1ps

module time_wrap_tb;

  parameter int W = 1024;

  localparam int ARRIVE = 1;
  localparam int DEPART_MORE = 2;
  localparam int DEPART_EMPTY = 3;
  localparam int CHARGE = 4;
  localparam int KIND_RATE = 1;
  localparam int CREDITS = 16;
  localparam longint NOW_MOD = 64'd1 << 29;
  localparam longint TIME_MOD = 64'd1 << 33;
  localparam longint LIMIT16 = 64'd1 << 31;
  // A preset moves every counter by the same multiple of 192 cycles, so the
  // frame phase and the age of R are kept.
  localparam longint PRESET_STEP = 192;
  // at least this many edges between accepted events, so the skid queue is
  // empty and the charge-stage now follows from the accept edge
  localparam int EVENT_GAP = 6;
  // An event taken at an edge is charged CHARGE_LAG cycles after the cycle
  // that ends there, a cycle more when that was frame cycle 2 (phase
  // FRAME2_PHASE counted from the reset release).
  localparam int CHARGE_LAG = 3;
  localparam int FRAME2_PHASE = 1;
  // one credit sent once now reaches D lets the pop at the head of the list
  // in service be decided at now D + CREDIT_LEAD
  localparam int CREDIT_LEAD = 5;
  localparam int QM_DELAY = 6;
  localparam int CREDIT_DELAY = 10;

  // session roles
  localparam int ROLE_NONE = 0;
  localparam int ROLE_TRAFFIC = 1;
  localparam int ROLE_ONCE = 2;
  localparam int ROLE_HOLD = 3;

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

  // run state
  string  trace_path;
  string  cases;
  int     cases_run = 0;
  int     trace;
  longint cycle = 0;
  longint release_edge = 0;
  longint preset_edge = 0;
  longint start_now = 0;
  bit     running = 1'b0;
  int     errors = 0;
  logic [7:0] flags_seen = 8'd0;

  // stimulus
  typedef struct {
    logic [27:0] data;
    longint      not_before;
  } event_entry_t;

  event_entry_t event_queue [$];
  logic [31:0]  beat_queue [$];
  longint       credit_queue [$];
  longint       last_accept = 0;
  bit           presenting = 1'b0;
  int           presented = 0;
  bit           beat_presenting = 1'b0;
  bit           credit_auto = 1'b1;
  int           extra_credits = 0;

  // queue manager
  int role [2048];
  int backlog [2048];
  int packet_length [2048];
  int granted_total = 0;
  longint charge_now [2048];

  // Linear now of the cycle that ends at edge `at`; the slice's own now is
  // this value modulo 2^29.
  function automatic longint now_at(longint at);
    return start_now + (at - preset_edge - 1);
  endfunction

  function automatic longint bench_now();
    return now_at(cycle);
  endfunction

  function automatic void push_event(int kind, int length, int session, longint not_before);
    event_entry_t entry;
    entry.data = {kind[2:0], length[13:0], session[10:0]};
    entry.not_before = not_before;
    event_queue.push_back(entry);
  endfunction

  function automatic void push_rate(int session, int code);
    beat_queue.push_back({4'(KIND_RATE), session[10:0], 4'd0, 13'd0});
    beat_queue.push_back(32'(code));
  endfunction

  function automatic int inverse_code(int exponent, int mantissa);
    return (exponent << 9) | mantissa;
  endfunction

  // monitor: the trace holds every transfer at the pins, stamped with the
  // linear now and the frame phase counted from the reset release
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (running) begin
      if (ev_valid && ev_ready) begin
        $fdisplay(trace, "E %0d %0d %07x", bench_now(), (cycle - release_edge) % 3, ev_data);
        charge_now[ev_data[10:0]] = bench_now() + CHARGE_LAG + ((cycle - release_edge) % 3 == FRAME2_PHASE ? 1 : 0);
        last_accept = cycle;
        event_queue.delete(presented);
        presenting = 1'b0;
      end
      if (up_valid && up_ready) begin
        $fdisplay(trace, "U %0d %08x", bench_now(), up_data);
        void'(beat_queue.pop_front());
        beat_presenting = 1'b0;
      end
      if (gr_credit)
        $fdisplay(trace, "C %0d", bench_now());
      if (gr_valid) begin
        $fdisplay(trace, "G %0d %03x", bench_now(), gr_data);
        granted_total++;
        queue_manager(int'(gr_data[10:0]));
      end
      if (st_flags != flags_seen) begin
        $fdisplay(trace, "F %0d %02x", bench_now(), st_flags);
        flags_seen = st_flags;
      end
      // the preset took, and now wraps with the bench's count
      if (longint'(dut.now) != bench_now() % NOW_MOD && errors == 0)
        fail_now($sformatf("slice now %0d, expected %0d", dut.now, bench_now() % NOW_MOD));
    end
  end

  function automatic void queue_manager(int session);
    case (role[session])
      ROLE_TRAFFIC: begin
        if (backlog[session] > 0) begin
          backlog[session]--;
          push_event(DEPART_MORE, packet_length[session], session, bench_now() + QM_DELAY);
        end else begin
          push_event(DEPART_EMPTY, packet_length[session], session, bench_now() + QM_DELAY);
        end
      end
      ROLE_ONCE: push_event(DEPART_EMPTY, 0, session, bench_now() + QM_DELAY);
      default: ;
    endcase
    if (credit_auto && role[session] != ROLE_HOLD)
      credit_queue.push_back(bench_now() + CREDIT_DELAY);
  endfunction

  // drivers, away from the sampling edge. An event is shown for one cycle
  // only while ev_ready is high, so it is taken at the next edge. The first
  // queued event that is due goes, so a late one does not hold up the rest.
  always @(negedge clk) begin
    ev_valid <= 1'b0;
    if (running && !presenting && ev_ready && cycle - last_accept >= EVENT_GAP) begin
      for (int i = 0; i < event_queue.size(); i++) begin
        if (event_queue[i].not_before <= bench_now() + 1) begin
          ev_valid <= 1'b1;
          ev_data <= event_queue[i].data;
          presented = i;
          presenting = 1'b1;
          break;
        end
      end
    end
    if (running && !beat_presenting && beat_queue.size() > 0)
      beat_presenting = 1'b1;
    up_valid <= beat_presenting;
    up_data <= beat_presenting ? beat_queue[0] : 32'd0;
    gr_credit <= 1'b0;
    if (running && extra_credits > 0) begin
      gr_credit <= 1'b1;
      extra_credits--;
    end else if (running && credit_queue.size() > 0 && credit_queue[0] <= bench_now() + 1) begin
      gr_credit <= 1'b1;
      void'(credit_queue.pop_front());
    end
  end

  // Simulation-only preset: the counters are moved on as an idle slice would
  // have moved them in `delta` more cycles, with every session word's T where
  // the scrub holds an idle T once now is past 2^27.
  task automatic preset(longint target);
    longint now0;
    longint delta;
    longint slots;
    longint r_start0;
    int     r_slot0;
    int     scrub0;
    logic [32:0] idle_time;
    @(negedge clk);
    now0 = longint'(dut.now);
    delta = target - now0;
    delta = delta - (delta % PRESET_STEP);
    slots = delta / 64;
    r_start0 = longint'(dut.timing_wheel.r_start);
    r_slot0 = int'(dut.timing_wheel.r_slot);
    scrub0 = int'(dut.scrub_session);
    if (!dut.active || dut.timing_wheel.s_slot != dut.timing_wheel.r_slot || dut.timing_wheel.r_age >= 29'd60
        || !dut.timing_wheel.idle)
      fail_now("slice not idle at the preset");
    dut.now = 29'((now0 + delta) % NOW_MOD);
    dut.now_next = 29'((now0 + delta + 1) % NOW_MOD);
    dut.timing_wheel.r_start = 23'(r_start0 + slots);
    dut.timing_wheel.r_slot = 10'((r_slot0 + slots) % W);
    dut.timing_wheel.r_plus = 10'((r_slot0 + slots + 1) % W);
    dut.timing_wheel.s_slot = 10'((r_slot0 + slots) % W);
    dut.timing_wheel.s_plus = 10'((r_slot0 + slots + 1) % W);
    dut.scrub_session = 11'((scrub0 + delta / 3) % 2048);
    if (now0 + delta >= (64'd1 << 27)) begin
      idle_time = 33'((((now0 + delta) % NOW_MOD) * 16 - LIMIT16 + TIME_MOD) % TIME_MOD);
      for (int row = 0; row < 256; row++) begin
        dut.store.bank[0].unit.ram.macro.mem[row][63:31] = idle_time;
        dut.store.bank[1].unit.ram.macro.mem[row][63:31] = idle_time;
        dut.store.bank[2].unit.ram.macro.mem[row][63:31] = idle_time;
        dut.store.bank[3].unit.ram.macro.mem[row][63:31] = idle_time;
        dut.store.bank[4].unit.ram.macro.mem[row][63:31] = idle_time;
        dut.store.bank[5].unit.ram.macro.mem[row][63:31] = idle_time;
        dut.store.bank[6].unit.ram.macro.mem[row][63:31] = idle_time;
        dut.store.bank[7].unit.ram.macro.mem[row][63:31] = idle_time;
      end
    end
    preset_edge = cycle;
    start_now = now0 + delta;
  endtask

  function automatic void fail_now(string message);
    $display("TIME WRAP FAIL: %s", message);
    errors++;
  endfunction

  task automatic start_case(string name, longint target, longint boundary);
    rst_n = 1'b0;
    running = 1'b0;
    event_queue.delete();
    beat_queue.delete();
    credit_queue.delete();
    presenting = 1'b0;
    beat_presenting = 1'b0;
    credit_auto = 1'b1;
    extra_credits = 0;
    for (int s = 0; s < 2048; s++) begin
      charge_now[s] = -1;
      role[s] = ROLE_NONE;
      backlog[s] = 0;
      packet_length[s] = 0;
    end
    repeat (20) @(posedge clk);
    #0.1 rst_n = 1'b1;
    release_edge = cycle + 1;
    while (!ev_ready) @(posedge clk);
    repeat (10) @(posedge clk);
    preset(target);
    $fdisplay(trace, "CASE %s %0d %0d %0d", name, start_now, W, boundary);
    cases_run++;
    flags_seen = st_flags;
    running = 1'b1;
  endtask

  task automatic end_case(longint finish_at);
    wait_now(finish_at);
    if (event_queue.size() > 0 || beat_queue.size() > 0)
      fail_now($sformatf("%0d events and %0d beats not taken by the end of the case", event_queue.size(),
                         beat_queue.size()));
    $fdisplay(trace, "END %0d %02x", bench_now(), st_flags);
    running = 1'b0;
  endtask

  task automatic wait_now(longint value);
    while (bench_now() < value)
      @(posedge clk);
  endtask

  task automatic wait_beats();
    while (beat_queue.size() > 0 || beat_presenting)
      @(posedge clk);
  endtask

  // all 16 credits taken by direct grants that are never departed
  task automatic hold_credits(int first, longint at);
    credit_auto = 1'b0;
    for (int s = 0; s < CREDITS; s++) begin
      role[first + s] = ROLE_HOLD;
      push_event(ARRIVE, 0, first + s, at);
    end
  endtask

  task automatic return_credits(int first, longint at);
    wait_now(at);
    credit_auto = 1'b1;
    for (int s = 0; s < CREDITS; s++) begin
      credit_queue.push_back(at + s);
      role[first + s] = ROLE_ONCE;
      push_event(DEPART_EMPTY, 0, first + s, at + 20);
    end
  endtask

  // Linked sessions, a parked pop, a CHARGE whose T crosses the boundary, a
  // saturated CHARGE and an ARRIVE of a linked session, around `boundary`
  task automatic case_flow(string name, longint boundary);
    int lengths [6] = '{20, 33, 7, 64, 3, 45};
    start_case(name, boundary - 4608, boundary);
    for (int k = 0; k < 6; k++) begin
      push_rate(200 + k, inverse_code(12, 1));
      role[200 + k] = ROLE_TRAFFIC;
      backlog[200 + k] = 30;
      packet_length[200 + k] = lengths[k];
    end
    push_rate(300, inverse_code(12, 1));
    push_rate(301, inverse_code(12, 1));
    push_rate(302, inverse_code(31, 511));
    push_rate(303, inverse_code(12, 1));
    wait_beats();
    for (int k = 0; k < 6; k++)
      push_event(ARRIVE, 0, 200 + k, boundary - 4200 + 37 * k);
    role[300] = ROLE_ONCE;
    push_event(CHARGE, 140, 300, boundary - 4000);
    push_event(ARRIVE, 0, 300, boundary - 4000);
    role[301] = ROLE_ONCE;
    push_event(CHARGE, 2183, 301, boundary - 3900);
    push_event(ARRIVE, 0, 301, boundary - 3900);
    // the second CHARGE at the slowest code is cut at now + 2^27 cycles
    push_event(CHARGE, 16383, 302, boundary - 3800);
    push_event(CHARGE, 16383, 302, boundary - 3800);
    for (int k = 0; k < 10; k++) begin
      role[400 + k] = ROLE_ONCE;
      push_event(ARRIVE, 0, 400 + k, boundary - 100 + 20 * k);
    end
    role[303] = ROLE_ONCE;
    push_event(CHARGE, 2, 303, boundary - 40);
    push_event(ARRIVE, 0, 303, boundary - 40);
    push_event(ARRIVE, 0, 301, boundary + 500);
    end_case(boundary + 67500);
  endtask

  // Four pops decided across the boundary at ages 1,026, 1,025, 1,024 and 1,023
  // sixteenths. Lengths 14 to 17 at 513 sixteenths a byte leave 14, 15, 0 and
  // 1 sixteenths in E, and each pop is let out by one credit.
  task automatic case_late(string name, longint boundary);
    longint charge_at [4];
    int     offset [4] = '{448, 480, 513, 545};
    longint exact_time [4];
    start_case(name, boundary - 3072, boundary);
    for (int k = 0; k < 4; k++)
      push_rate(500 + k, inverse_code(12, 1));
    wait_beats();
    hold_credits(1900, boundary - 2900);
    for (int k = 0; k < 4; k++) begin
      role[500 + k] = ROLE_ONCE;
      // E = 16 (boundary - 60 + 12k) plus the fraction
      charge_at[k] = boundary - 60 + 12 * k - offset[k];
    end
    // The ARRIVEs come in E order, after every T is set and before the slot
    // of E begins, so the pops leave in E order.
    for (int k = 0; k < 4; k++)
      push_event(CHARGE, 14 + k, 500 + k, charge_at[k]);
    for (int k = 0; k < 4; k++)
      push_event(ARRIVE, 0, 500 + k, boundary - 300 + 10 * k);
    // E from the charge-stage now of each CHARGE as taken, before the ARRIVEs
    for (int k = 0; k < 4; k++) begin
      while (charge_now[500 + k] < boundary - 1000)
        @(posedge clk);
      exact_time[k] = 16 * charge_now[500 + k] + 513 * (14 + k);
    end
    for (int k = 0; k < 4; k++) begin
      wait_now((exact_time[k] + 1026 - k) / 16 - CREDIT_LEAD);
      extra_credits = 1;
    end
    return_credits(1900, boundary + 300);
    end_case(boundary + 1500);
  endtask

  // Credits held for over a turn of the wheel from before the boundary, so R
  // stops at S + 1,023 and the sessions are granted at ages near 1,024 slots
  task automatic case_hold(string name, longint boundary);
    start_case(name, boundary - 3072, boundary);
    push_rate(603, inverse_code(12, 1));
    wait_beats();
    hold_credits(1900, boundary - 2950);
    for (int k = 0; k < 3; k++)
      role[600 + k] = ROLE_ONCE;
    role[603] = ROLE_ONCE;
    push_event(ARRIVE, 0, 600, boundary - 2800);
    push_event(ARRIVE, 0, 601, boundary - 1000);
    push_event(CHARGE, 100, 603, boundary - 500);
    push_event(ARRIVE, 0, 603, boundary - 500);
    push_event(ARRIVE, 0, 602, boundary + 1000);
    return_credits(1900, boundary + 63500);
    end_case(boundary + 64500);
  endtask

  initial begin
    if (!$value$plusargs("trace=%s", trace_path))
      trace_path = "time_wrap.trace";
    if (!$value$plusargs("cases=%s", cases))
      cases = "all";
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("TIME WRAP FAIL: cannot write %s", trace_path);
      $finish;
    end
    if (cases == "all" || cases == "wrap") begin
      case_flow("flow_wrap", NOW_MOD);
      case_late("late_wrap", NOW_MOD);
      case_hold("hold_wrap", NOW_MOD);
    end
    if (cases == "all" || cases == "slot15")
      case_flow("flow_slot15", 64 * (64'd1 << 15));
    $fdisplay(trace, "DONE %0d", errors);
    $fclose(trace);
    $display("time_wrap bench: %0d cases run, %0d grants, %0d bench errors", cases_run, granted_total, errors);
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("TIME WRAP FAIL: watchdog");
    $finish;
  end

endmodule
