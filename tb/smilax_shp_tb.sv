// Sign-off testbench of the Smilax-SHP top
`timescale 1ns/1ps

module smilax_shp_tb;

  // event types and session states
  localparam logic [2:0] ARRIVE       = 3'd1;
  localparam logic [2:0] DEPART_MORE  = 3'd2;
  localparam logic [2:0] DEPART_EMPTY = 3'd3;
  localparam logic [2:0] CHARGE       = 3'd4;
  localparam int IDLE    = 0;
  localparam int LINKED  = 1;
  localparam int GRANTED = 2;

  // register map
  localparam logic [15:0] A_ID            = 16'h0000;
  localparam logic [15:0] A_STATUS        = 16'h0004;
  localparam logic [15:0] A_POLICY_INDEX  = 16'h0010;
  localparam logic [15:0] A_POLICY_LO     = 16'h0014;
  localparam logic [15:0] A_POLICY_HI     = 16'h0018;
  localparam logic [15:0] A_POLICY_CMD    = 16'h001C;
  localparam logic [15:0] A_RATE_SESSION  = 16'h0020;
  localparam logic [15:0] A_RATE_NET      = 16'h0024;
  localparam logic [15:0] A_PROFILE_WRITE = 16'h0030;
  localparam logic [15:0] A_FLAG_CLEAR    = 16'h0034;
  localparam logic [15:0] A_LAST_SESSION  = 16'h0040;
  localparam logic [15:0] A_LAST_RATE     = 16'h0044;
  localparam logic [15:0] A_LAST_INVERSE  = 16'h0048;
  localparam logic [31:0] ID_VALUE        = 32'h5348_5002;
  localparam logic [31:0] CEILING_MAX     = 32'd67_108_863;

  // Outputs launched by the edges before a synchronized reset acts are not
  // judged: the reset reaches the logic two edges after the pin, and the
  // third edge clears the flops.
  localparam int RESET_GRACE = 3;
  localparam int REG_TIMEOUT = 400;

  // STATUS fields
  localparam logic [31:0] NO_POLICY = 32'h1;
  localparam logic [31:0] CLEARING  = 32'h2;
  localparam logic [31:0] CLEARED   = 32'h4;
  localparam int SWEEP_CYCLES = 256;
  localparam int CREDITS = 16;

  // run options
  string test_name;
  int unsigned seed;
  real core_period;
  real ctl_period;
  real ctl_phase;
  int unsigned random_state;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = 16'h0;
  logic [31:0] reg_wdata = 32'h0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         reg_err;

  // queue manager streams
  logic [3:0]  ev_valid = 4'h0;
  logic [27:0] ev_data [4];
  wire  [3:0]  ev_ready;
  wire  [3:0]  gr_valid;
  wire  [11:0] gr_data [4];
  logic [3:0]  gr_credit = 4'h0;

  // scan held off
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [35:0] scan_in = 36'h0;
  wire  [35:0] scan_out;

  smilax_shp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .qm0_ev_valid  (ev_valid[0]),
    .qm0_ev_ready  (ev_ready[0]),
    .qm0_ev_data   (ev_data[0]),
    .qm0_gr_valid  (gr_valid[0]),
    .qm0_gr_data   (gr_data[0]),
    .qm0_gr_credit (gr_credit[0]),
    .qm1_ev_valid  (ev_valid[1]),
    .qm1_ev_ready  (ev_ready[1]),
    .qm1_ev_data   (ev_data[1]),
    .qm1_gr_valid  (gr_valid[1]),
    .qm1_gr_data   (gr_data[1]),
    .qm1_gr_credit (gr_credit[1]),
    .qm2_ev_valid  (ev_valid[2]),
    .qm2_ev_ready  (ev_ready[2]),
    .qm2_ev_data   (ev_data[2]),
    .qm2_gr_valid  (gr_valid[2]),
    .qm2_gr_data   (gr_data[2]),
    .qm2_gr_credit (gr_credit[2]),
    .qm3_ev_valid  (ev_valid[3]),
    .qm3_ev_ready  (ev_ready[3]),
    .qm3_ev_data   (ev_data[3]),
    .qm3_gr_valid  (gr_valid[3]),
    .qm3_gr_data   (gr_data[3]),
    .qm3_gr_credit (gr_credit[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------

  longint core_cycle = 0;
  longint ctl_cycle = 0;
  longint test_start_cycle = 0;
  bit     failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL core cycle %0d ctl cycle %0d (%0.3f ns): %s", core_cycle, ctl_cycle, $realtime, message);
    end
    $finish;
  endtask

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random32() % limit;
  endfunction

  // ---------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "regs";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.12;
    ctl_period = 4.0;
    ctl_phase = 0.17 + 0.23 * real'(seed % 17);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1234_5);
    if (random_state == 0) random_state = 1;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ctl_phase);
        forever #(ctl_period / 2.0) ctl_clk = ~ctl_clk;
      end
    join_none
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ctl_clk) ctl_cycle <= ctl_cycle + 1;

  // ---------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------

  // edges sampled with each reset low, and since it rose
  int  core_low_edges = 0;
  int  core_high_edges = 1000;
  int  ctl_low_edges = 0;
  int  ctl_high_edges = 1000;
  bit  checks_armed = 1'b0;
  bit  core_quiet = 1'b0;
  bit  ctl_quiet = 1'b0;
  real core_rise_time = -1000.0;
  real core_fall_time = -1000.0;

  always @(negedge core_rst_n) core_fall_time = $realtime;
  always @(posedge core_rst_n) core_rise_time = $realtime;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == RESET_GRACE + 1) begin
        core_quiet = 1'b1;
        core_reset_flush();
      end
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000) core_high_edges++;
      if (core_high_edges >= RESET_GRACE) core_quiet = 1'b0;
    end
  end

  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ctl_low_edges++;
      ctl_high_edges = 0;
      if (ctl_low_edges == RESET_GRACE + 1) begin
        ctl_quiet = 1'b1;
      end
    end else begin
      ctl_low_edges = 0;
      if (ctl_high_edges < 1000) ctl_high_edges++;
      if (ctl_high_edges >= RESET_GRACE) ctl_quiet = 1'b0;
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ctl(input int cycles);
    repeat (cycles) @(posedge ctl_clk);
  endtask

  // Resets change a fraction of a period after an edge of their own clock,
  // so each one is asynchronous to the other domain.
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic ctl_reset_assert();
    @(posedge ctl_clk);
    #(ctl_period * 0.3);
    ctl_rst_n = 1'b0;
  endtask

  task automatic ctl_reset_release();
    @(posedge ctl_clk);
    #(ctl_period * 0.3);
    ctl_rst_n = 1'b1;
  endtask

  // low for exactly the given number of core_clk cycles
  task automatic core_reset_pulse(input int cycles);
    core_reset_assert();
    repeat (cycles - 1) @(posedge core_clk);
    core_reset_release();
  endtask

  task automatic ctl_reset_pulse(input int cycles);
    ctl_reset_assert();
    repeat (cycles - 1) @(posedge ctl_clk);
    ctl_reset_release();
  endtask

  // ---------------------------------------------------------------------
  // Queue manager model and scoreboard, one per stream
  // ---------------------------------------------------------------------

  // explicit events, offered first
  logic [27:0] event_queue [4][0:2047];
  int          event_read [4];
  int          event_write [4];

  // workload: granted sessions waiting for their departure, by bank
  logic [11:0] bank_pool [4][8][0:255];
  int          pool_read [4][8];
  int          pool_write [4][8];
  int          last_bank [4];
  bit          workload_on [4];
  bit          workload_mix [4];
  int          workload_lengths [4];

  // offer register
  bit          offer_valid [4];
  logic [27:0] offer_data [4];

  // session states as the queue manager sees them
  int          session_state [4][0:2047];
  longint      link_cycle [4][0:2047];
  longint      charge_cycle [4][0:2047];
  longint      grant_cycle [4][0:2047];
  int          grant_count [4][0:2047];
  bit          grant_late [4][0:2047];
  int          linked_count [4];

  // grant order for sessions eligible at once
  bit          order_check [4];
  logic [10:0] order_queue [4][0:2047];
  int          order_read [4];
  int          order_write [4];

  // credits
  bit          credit_enable [4];
  int          credit_delay [4];
  longint      credit_due [4][0:63];
  int          credit_read [4];
  int          credit_write [4];
  int          credits_held [4];
  bit          extra_credit [4];

  // counts since the last core reset
  int          events_taken [4];
  int          grants_seen [4];
  int          late_grants [4];
  logic [7:0]  expected_flags [4];

  // latency probe
  bit          probe_armed [4];
  logic [10:0] probe_session [4];
  longint      probe_accept [4];
  int          probe_latency [4];
  int          worst_latency = 0;

  function automatic logic [27:0] make_event(input logic [2:0] kind, input int length, input int session);
    return {kind, length[13:0], session[10:0]};
  endfunction

  task automatic push_event(input int stream, input logic [2:0] kind, input int length, input int session);
    if (event_write[stream] - event_read[stream] >= 2048) fail("bench event queue overflow");
    event_queue[stream][event_write[stream] % 2048] = make_event(kind, length, session);
    event_write[stream]++;
  endtask

  function automatic bit events_pending(input int stream);
    return (event_write[stream] != event_read[stream]) || offer_valid[stream];
  endfunction

  function automatic void pool_push(input int stream, input int session, input bit idle);
    int bank;
    bank = session % 8;
    bank_pool[stream][bank][pool_write[stream][bank] % 256] = {idle, session[10:0]};
    pool_write[stream][bank]++;
  endfunction

  task automatic scoreboard_clear(input int stream);
    for (int session = 0; session < 2048; session++) begin
      session_state[stream][session] = IDLE;
      grant_count[stream][session] = 0;
    end
    linked_count[stream] = 0;
    order_read[stream] = 0;
    order_write[stream] = 0;
    credit_read[stream] = 0;
    credit_write[stream] = 0;
    credits_held[stream] = 0;
    events_taken[stream] = 0;
    grants_seen[stream] = 0;
    late_grants[stream] = 0;
    expected_flags[stream] = 8'h00;
    probe_armed[stream] = 1'b0;
    extra_credit[stream] = 1'b0;
  endtask

  task automatic stream_flush(input int stream);
    event_read[stream] = event_write[stream];
    offer_valid[stream] = 1'b0;
    for (int bank = 0; bank < 8; bank++) pool_read[stream][bank] = pool_write[stream][bank];
    workload_on[stream] = 1'b0;
  endtask

  // A core reset in effect clears the queue manager too: events not yet
  // taken, credits owed and the session states all start again.
  task automatic core_reset_flush();
    for (int stream = 0; stream < 4; stream++) begin
      stream_flush(stream);
      scoreboard_clear(stream);
    end
  endtask

  initial begin
    for (int stream = 0; stream < 4; stream++) begin
      event_read[stream] = 0;
      event_write[stream] = 0;
      for (int bank = 0; bank < 8; bank++) begin
        pool_read[stream][bank] = 0;
        pool_write[stream][bank] = 0;
      end
      last_bank[stream] = 0;
      workload_on[stream] = 1'b0;
      workload_mix[stream] = 1'b0;
      workload_lengths[stream] = 64;
      offer_valid[stream] = 1'b0;
      offer_data[stream] = 28'h0;
      order_check[stream] = 1'b0;
      credit_enable[stream] = 1'b1;
      credit_delay[stream] = 3;
      ev_data[stream] = 28'h0;
      scoreboard_clear(stream);
    end
  end

  // scoreboard update for an event taken at the port
  task automatic event_taken(input int stream, input logic [27:0] data);
    int kind;
    int session;
    kind = data[27:25];
    session = data[10:0];
    events_taken[stream]++;
    if (probe_armed[stream] && session == probe_session[stream] && kind == DEPART_MORE) probe_accept[stream] = core_cycle;
    case (kind)
      ARRIVE: begin
        if (session_state[stream][session] == IDLE) begin
          session_state[stream][session] = LINKED;
          link_cycle[stream][session] = core_cycle;
          linked_count[stream]++;
          if (order_check[stream]) begin
            order_queue[stream][order_write[stream] % 2048] = session[10:0];
            order_write[stream]++;
          end
        end else expected_flags[stream][0] = 1'b1;
      end
      DEPART_MORE: begin
        if (session_state[stream][session] == GRANTED) begin
          session_state[stream][session] = LINKED;
          link_cycle[stream][session] = core_cycle;
          linked_count[stream]++;
          if (order_check[stream]) begin
            order_queue[stream][order_write[stream] % 2048] = session[10:0];
            order_write[stream]++;
          end
        end else expected_flags[stream][1] = 1'b1;
      end
      DEPART_EMPTY: begin
        if (session_state[stream][session] == GRANTED) session_state[stream][session] = IDLE;
        else expected_flags[stream][1] = 1'b1;
      end
      CHARGE: begin
        if (session_state[stream][session] != IDLE) expected_flags[stream][2] = 1'b1;
        else charge_cycle[stream][session] = core_cycle;
      end
      default: expected_flags[stream][3] = 1'b1;
    endcase
  endtask

  // scoreboard update for a grant seen at the port
  task automatic grant_seen(input int stream, input logic [11:0] data);
    int session;
    session = data[10:0];
    grants_seen[stream]++;
    if (data[11]) late_grants[stream]++;
    if (session_state[stream][session] != LINKED)
      fail($sformatf("stream %0d: grant for session %0d, which is not linked (state %0d)", stream, session, session_state[stream][session]));
    session_state[stream][session] = GRANTED;
    grant_cycle[stream][session] = core_cycle;
    grant_late[stream][session] = data[11];
    grant_count[stream][session]++;
    linked_count[stream]--;
    if (order_check[stream]) begin
      if (order_read[stream] == order_write[stream])
        fail($sformatf("stream %0d: grant for session %0d with no linked event in order", stream, session));
      if (order_queue[stream][order_read[stream] % 2048] != session[10:0])
        fail($sformatf("stream %0d: grant out of order, session %0d granted, %0d expected first", stream, session,
                       order_queue[stream][order_read[stream] % 2048]));
      order_read[stream]++;
    end
    if (probe_armed[stream] && session == probe_session[stream]) begin
      probe_latency[stream] = int'(core_cycle - 1 - probe_accept[stream]);
      probe_armed[stream] = 1'b0;
      if (data[11]) fail($sformatf("stream %0d: uncontended grant of session %0d has the late bit set", stream, session));
    end
    credits_held[stream]++;
    if (credits_held[stream] > CREDITS)
      fail($sformatf("stream %0d: %0d grants outstanding, more than the %0d credits", stream, credits_held[stream], CREDITS));
    credit_due[stream][credit_write[stream] % 64] = core_cycle + credit_delay[stream];
    credit_write[stream]++;
    if (workload_on[stream]) pool_push(stream, session, 1'b0);
  endtask

  // Next workload event, taken round robin over the banks so that two
  // consecutive events never share a session bank. A pool entry is either a
  // granted session (its departure) or an idle one (its next ARRIVE).
  function automatic bit workload_pick(input int stream, output logic [27:0] data);
    int bank;
    int session;
    int length;
    logic [11:0] entry;
    for (int step = 1; step <= 8; step++) begin
      bank = (last_bank[stream] + step) % 8;
      if (pool_read[stream][bank] != pool_write[stream][bank]) begin
        entry = bank_pool[stream][bank][pool_read[stream][bank] % 256];
        session = entry[10:0];
        pool_read[stream][bank]++;
        last_bank[stream] = bank;
        length = workload_lengths[stream] == 0 ? 64 + random_below(1455) : workload_lengths[stream];
        if (entry[11]) data = make_event(ARRIVE, 0, session);
        else if (workload_mix[stream] && random_below(10) == 0) begin
          data = make_event(DEPART_EMPTY, length, session);
          pool_push(stream, session, 1'b1);
        end else data = make_event(DEPART_MORE, length, session);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // random activity at every input before the first reset
  bit random_inputs = 1'b0;
  bit trace_stalls = 1'b0;
  initial trace_stalls = $test$plusargs("trace_stalls");

  always @(posedge core_clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (random_inputs) begin
        ev_valid[stream] <= random32()[0];
        ev_data[stream] <= random32()[27:0];
        gr_credit[stream] <= random32()[0];
        continue;
      end

      // transfers and grants at this edge
      if (trace_stalls && ev_valid[stream] && !ev_ready[stream] && core_rst_n)
        $display("stall stream %0d cycle %0d (mod 3 = %0d) event %07h", stream, core_cycle, core_cycle % 3, ev_data[stream]);
      if (ev_valid[stream] && ev_ready[stream]) begin
        if (checks_armed && core_quiet)
          fail($sformatf("stream %0d: event taken while the core domain is in reset", stream));
        if (trace_stalls) $display("event stream %0d cycle %0d: type %0d length %0d session %0d bank %0d", stream, core_cycle,
                                   ev_data[stream][27:25], ev_data[stream][24:11], ev_data[stream][10:0], ev_data[stream][2:0]);
        if (offer_valid[stream]) event_taken(stream, offer_data[stream]);
        offer_valid[stream] = 1'b0;
      end
      if (gr_valid[stream] && checks_armed) begin
        if (core_quiet) fail($sformatf("stream %0d: grant while the core domain is in reset", stream));
        grant_seen(stream, gr_data[stream]);
      end
      if (checks_armed && core_quiet && ev_ready[stream])
        fail($sformatf("stream %0d: qm%0d_ev_ready is 1 while the core domain is in reset", stream, stream));

      // next offer, held until it is taken
      if (!offer_valid[stream] && core_rst_n) begin
        if (event_read[stream] != event_write[stream]) begin
          offer_data[stream] = event_queue[stream][event_read[stream] % 2048];
          event_read[stream]++;
          offer_valid[stream] = 1'b1;
        end else if (workload_on[stream]) begin
          offer_valid[stream] = workload_pick(stream, offer_data[stream]);
        end
      end
      ev_valid[stream] <= offer_valid[stream];
      ev_data[stream] <= offer_valid[stream] ? offer_data[stream] : 28'h0;

      // credit return, one per cycle at most
      if (extra_credit[stream]) begin
        gr_credit[stream] <= 1'b1;
        extra_credit[stream] = 1'b0;
      end else if (credit_enable[stream] && credit_read[stream] != credit_write[stream]
                   && credit_due[stream][credit_read[stream] % 64] <= core_cycle) begin
        gr_credit[stream] <= 1'b1;
        credit_read[stream]++;
        credits_held[stream]--;
      end else gr_credit[stream] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Register port driver and checker
  // ---------------------------------------------------------------------

  localparam int ACKED = 0;
  localparam int ABANDONED = 1;

  bit     ack_last = 1'b0;
  int     transfers_done = 0;
  int     transfers_at_core_reset = 0;
  int     transfers_at_ctl_reset = 0;
  real    last_reset_edge_time = -1000.0;

  always @(posedge core_rst_n) transfers_at_core_reset = transfers_done;
  always @(posedge ctl_rst_n) transfers_at_ctl_reset = transfers_done;
  always @(negedge core_rst_n) last_reset_edge_time = $realtime;
  always @(posedge core_rst_n) last_reset_edge_time = $realtime;
  always @(negedge ctl_rst_n) last_reset_edge_time = $realtime;
  always @(posedge ctl_rst_n) last_reset_edge_time = $realtime;
  int     last_transfer_cycles = 0;
  real    request_start_time = 0.0;
  longint request_start_cycle = 0;

  // A RATE_NET write held by a policy clear waits up to 574 ctl_clk cycles,
  // and POLICY_CMD writes may be refused while a clear runs, so the clear
  // tests widen the timeout and check those refusals themselves.
  int     reg_timeout = REG_TIMEOUT;
  bit     policy_refusal_ok = 1'b0;

  function automatic bit address_error(input logic [15:0] address, input bit write);
    int offset;
    if (address[1:0] != 2'b00) return 1'b1;
    if (address >= 16'h0100 && address < 16'h0140) begin
      offset = address[3:0];
      if (offset == 4'hC) return 1'b1;
      return write;
    end
    case (address)
      A_ID, A_LAST_SESSION, A_LAST_RATE, A_LAST_INVERSE: return write;
      A_STATUS, A_POLICY_INDEX, A_POLICY_LO, A_POLICY_HI, A_POLICY_CMD, A_RATE_SESSION, A_RATE_NET,
      A_PROFILE_WRITE, A_FLAG_CLEAR: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // Tasks wake on ctl_tick, after the monitor below has sampled the port at
  // the edge, because a task resumed by the edge itself can see the values
  // launched at that edge.
  event        ctl_tick;
  logic        sampled_ack = 1'b0;
  logic        sampled_err = 1'b0;
  logic [31:0] sampled_rdata = 32'h0;
  logic        sampled_ctl_rst_n = 1'b0;

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // one transfer; the caller owns the port
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output int status);
    int waited;
    bit start_quiet;
    bit core_ended_long_ago;
    @(ctl_tick);
    while (!sampled_ctl_rst_n || !ctl_rst_n) @(ctl_tick);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    request_start_time = $realtime;
    request_start_cycle = core_cycle;
    start_quiet = core_quiet && !core_rst_n;
    core_ended_long_ago = core_rst_n && ($realtime - core_rise_time > 5.0 * ctl_period)
                          && ($realtime - core_fall_time > 5.0 * ctl_period);
    waited = 0;
    rdata = 32'h0;
    err = 1'b0;
    forever begin
      @(ctl_tick);
      waited++;
      if (sampled_ack) begin
        rdata = sampled_rdata;
        err = sampled_err;
        status = ACKED;
        break;
      end
      if (!sampled_ctl_rst_n) begin
        status = ABANDONED;
        break;
      end
      if (waited > reg_timeout)
        fail($sformatf("register request at 0x%04h left hanging for %0d ctl_clk cycles", address, waited));
    end
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    reg_addr <= 16'h0;
    reg_wdata <= 32'h0;
    last_transfer_cycles = waited;
    if (status == ACKED) begin
      transfers_done++;
      if (start_quiet && !err)
        fail($sformatf("request at 0x%04h raised %0.1f ns after core_rst_n fell, acknowledged without reg_err (core_rst_n %s)",
                       address, request_start_time - core_fall_time,
                       core_rst_n ? $sformatf("rose %0.1f ns before the ack", $realtime - core_rise_time) : "still low"));
      if (core_ended_long_ago && core_rst_n && ($realtime - core_fall_time > ($realtime - request_start_time) + 2.0)
          && err != address_error(address, write) && !(policy_refusal_ok && write && address == A_POLICY_CMD))
        fail($sformatf("request %s 0x%04h: reg_err %0d, expected %0d", access_name(write), address, err,
                       address_error(address, write)));
      if ((write || err) && rdata != 32'h0)
        fail($sformatf("reg_rdata 0x%08h with the ack of a %s, expected 0", rdata, err ? string'("refused request") : string'("write")));
    end
  endtask

  bit trace_registers = 1'b0;
  initial trace_registers = $test$plusargs("trace_registers");

  // port checks at every edge; reg_req here is the value the design sampled
  always @(posedge ctl_clk) begin
    sampled_ack = reg_ack;
    sampled_err = reg_err;
    sampled_rdata = reg_rdata;
    sampled_ctl_rst_n = ctl_rst_n;
    if (trace_registers && (reg_req || reg_ack))
      $display("ctl %0d: req %b we %b addr %04h wdata %08h ack %b err %b rdata %08h", ctl_cycle, reg_req, reg_we, reg_addr,
               reg_wdata, reg_ack, reg_err, reg_rdata);
    if (checks_armed) begin
      if (reg_ack && ack_last) fail("reg_ack high for more than one ctl_clk cycle");
      if (reg_ack && !ctl_rst_n) fail("reg_ack while ctl_rst_n is asserted");
      if (reg_ack && !reg_req && !ack_last) fail("reg_ack without a request");
    end
    ack_last = reg_ack;
    -> ctl_tick;
  end

  // checked accesses
  task automatic reg_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit err;
    int status;
    reg_access(1'b1, address, wdata, rdata, err, status);
    if (status != ACKED) fail($sformatf("write to 0x%04h abandoned", address));
    if (err) fail($sformatf("write of 0x%08h to 0x%04h refused with reg_err", wdata, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    bit err;
    int status;
    reg_access(1'b0, address, 32'h0, rdata, err, status);
    if (status != ACKED) fail($sformatf("read of 0x%04h abandoned", address));
    if (err) fail($sformatf("read of 0x%04h refused with reg_err", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if (rdata != expected) fail($sformatf("%s: read 0x%08h at 0x%04h, expected 0x%08h", what, rdata, address, expected));
  endtask

  task automatic reg_expect_err(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit err;
    int status;
    reg_access(write, address, wdata, rdata, err, status);
    if (status != ACKED) fail($sformatf("access to 0x%04h abandoned", address));
    if (!err) fail($sformatf("%s at 0x%04h acknowledged without reg_err, expected a refusal", access_name(write), address));
    if (rdata != 32'h0) fail($sformatf("refused access at 0x%04h returned 0x%08h, expected 0", address, rdata));
  endtask

  // retried after a core reset until the bridge serves it
  task automatic reg_read_retry(input logic [15:0] address, output logic [31:0] rdata, output int refusals);
    bit err;
    int status;
    refusals = 0;
    forever begin
      reg_access(1'b0, address, 32'h0, rdata, err, status);
      if (status == ACKED && !err) break;
      refusals++;
      if (refusals > 20) fail($sformatf("read of 0x%04h refused %0d times after the core reset ended", address, refusals));
    end
  endtask

  // policy window
  function automatic logic [38:0] policy_word(input int ceiling, input int percent, input int profile, input bit valid);
    return {valid, profile[3:0], percent[7:0], ceiling[25:0]};
  endfunction

  task automatic policy_write(input int session, input logic [38:0] word);
    reg_write(A_POLICY_INDEX, session);
    reg_write(A_POLICY_LO, word[31:0]);
    reg_write(A_POLICY_HI, {25'h0, word[38:32]});
    reg_write(A_POLICY_CMD, 32'd1);
  endtask

  task automatic policy_read(input int session, output logic [38:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(A_POLICY_INDEX, session);
    reg_write(A_POLICY_CMD, 32'd2);
    reg_read(A_POLICY_LO, low);
    reg_read(A_POLICY_HI, high);
    if (high[31:7] != 0) fail($sformatf("POLICY_HI reads 0x%08h, bits [31:7] must be 0", high));
    word = {high[6:0], low};
  endtask

  task automatic policy_expect(input int session, input logic [38:0] expected, input string what);
    logic [38:0] word;
    policy_read(session, word);
    if (word != expected) fail($sformatf("%s: policy entry %0d is 0x%010h, expected 0x%010h", what, session, word, expected));
  endtask

  // rate update and its read-back
  task automatic rate_update(input int session, input int net);
    reg_write(A_RATE_SESSION, session);
    reg_write(A_RATE_NET, net);
  endtask

  task automatic last_update_expect(input int session, input int eff, input int code, input string what);
    logic [31:0] rdata;
    int polls;
    polls = 0;
    forever begin
      reg_read(A_LAST_SESSION, rdata);
      if (rdata == session) break;
      polls++;
      if (polls > 40) fail($sformatf("%s: LAST_SESSION stays 0x%08h, expected %0d", what, rdata, session));
    end
    reg_expect(A_LAST_RATE, eff, {what, ", LAST_RATE"});
    reg_expect(A_LAST_INVERSE, code, {what, ", LAST_INVERSE"});
  endtask

  // rate engine arithmetic, as in the reference model
  function automatic int effective_rate(input longint net, input longint percent, input longint ceiling);
    longint product;
    product = net * percent / 100;
    return int'(product < ceiling ? product : ceiling);
  endfunction

  function automatic int inverse_code(input longint eff);
    longint q;
    int p;
    if (eff == 0) return (31 << 9) | 511;
    q = 64'd468_084_326_400 / eff;
    if (q < 512) return 1;
    p = 0;
    for (int bit_index = 0; bit_index < 40; bit_index++) if (q[bit_index]) p = bit_index;
    return ((p - 9) << 9) | int'((q >> (p - 9)) & 511);
  endfunction

  // ---------------------------------------------------------------------
  // Common sequences
  // ---------------------------------------------------------------------

  // power-up with both resets low, then the sweep
  task automatic bring_up();
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    wait_ctl(10);
    checks_armed = 1'b1;
    ctl_reset_release();
    core_reset_release();
    wait_core(SWEEP_CYCLES + 24);
  endtask

  task automatic wait_drained(input int stream, input int limit, input string what);
    int waited;
    waited = 0;
    while (linked_count[stream] != 0 || events_pending(stream)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: stream %0d still has %0d linked sessions and %0d events waiting after %0d cycles", what, stream,
                       linked_count[stream], event_write[stream] - event_read[stream], limit));
    end
  endtask

  task automatic wait_all_drained(input int limit, input string what);
    for (int stream = 0; stream < 4; stream++) wait_drained(stream, limit, what);
    wait_core(24);
  endtask

  task automatic flags_expect(input string what);
    for (int stream = 0; stream < 4; stream++)
      reg_expect(16'h0108 + 16'h10 * stream, {24'h0, expected_flags[stream]}, $sformatf("%s, FLAGS_%0d", what, stream));
  endtask

  task automatic counters_expect(input string what);
    for (int stream = 0; stream < 4; stream++) begin
      reg_expect(16'h0100 + 16'h10 * stream, events_taken[stream], $sformatf("%s, EVENTS_%0d", what, stream));
      reg_expect(16'h0104 + 16'h10 * stream, grants_seen[stream], $sformatf("%s, GRANTS_%0d", what, stream));
    end
  endtask

  // sessions linked with ARRIVE, spread over the banks
  task automatic arrive_sessions(input int stream, input int first, input int count);
    for (int index = 0; index < count; index++) push_event(stream, ARRIVE, 0, first + index);
  endtask

  task automatic start_workload(input int stream, input int first, input int count, input int length, input bit mix);
    workload_lengths[stream] = length;
    workload_mix[stream] = mix;
    workload_on[stream] = 1'b1;
    arrive_sessions(stream, first, count);
  endtask

  task automatic stop_workload();
    for (int stream = 0; stream < 4; stream++) workload_on[stream] = 1'b0;
  endtask

  // a grant expected for a session within a window of cycles
  task automatic wait_grant(input int stream, input int session, input longint after, input int limit, output longint cycle);
    int waited;
    waited = 0;
    while (!(session_state[stream][session] == GRANTED && grant_cycle[stream][session] > after)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) fail($sformatf("stream %0d: no grant for session %0d within %0d cycles", stream, session, limit));
    end
    cycle = grant_cycle[stream][session];
  endtask

  // ---------------------------------------------------------------------
  // Register tests
  // ---------------------------------------------------------------------

  task automatic test_regs();
    logic [31:0] rdata;
    logic [38:0] words [8];
    int indices [8];
    logic [15:0] bad [19];

    bring_up();

    // identity and reset values
    reg_expect(A_ID, ID_VALUE, "ID");
    reg_expect(A_STATUS, 0, "STATUS after reset");
    reg_expect(A_POLICY_INDEX, 0, "POLICY_INDEX after reset");
    reg_expect(A_POLICY_LO, 0, "POLICY_LO after reset");
    reg_expect(A_POLICY_HI, 0, "POLICY_HI after reset");
    reg_expect(A_RATE_SESSION, 0, "RATE_SESSION after reset");
    reg_expect(A_LAST_SESSION, 0, "LAST_SESSION after reset");
    reg_expect(A_LAST_RATE, 0, "LAST_RATE after reset");
    reg_expect(A_LAST_INVERSE, 0, "LAST_INVERSE after reset");
    counters_expect("after reset");
    flags_expect("after reset");

    // read-write fields, undefined bits read 0
    reg_write(A_POLICY_INDEX, 32'hFFFF_FFFF);
    reg_expect(A_POLICY_INDEX, 32'h0000_1FFF, "POLICY_INDEX field");
    reg_write(A_POLICY_LO, 32'hA5C3_3C5A);
    reg_expect(A_POLICY_LO, 32'hA5C3_3C5A, "POLICY_LO");
    reg_write(A_POLICY_HI, 32'hFFFF_FFD5);
    reg_expect(A_POLICY_HI, 32'h0000_0055, "POLICY_HI field");
    reg_write(A_RATE_SESSION, 32'hFFFF_F123);
    reg_expect(A_RATE_SESSION, 32'h0000_1123, "RATE_SESSION field");
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 0, "STATUS after writing ones with no_policy clear");

    // write-only registers read 0
    reg_expect(A_POLICY_CMD, 0, "POLICY_CMD read");
    reg_expect(A_RATE_NET, 0, "RATE_NET read");
    reg_expect(A_PROFILE_WRITE, 0, "PROFILE_WRITE read");
    reg_expect(A_FLAG_CLEAR, 0, "FLAG_CLEAR read");

    // refused addresses, reads and writes
    bad = '{16'h0001, 16'h0002, 16'h0003, 16'h0008, 16'h000C, 16'h0016, 16'h0028, 16'h002C, 16'h0038, 16'h003C,
            16'h004C, 16'h0050, 16'h00FC, 16'h010C, 16'h011C, 16'h012C, 16'h013C, 16'h0140, 16'hFFFC};
    foreach (bad[index]) begin
      reg_expect_err(1'b0, bad[index], 32'h0);
      reg_expect_err(1'b1, bad[index], 32'hDEAD_BEEF);
    end
    reg_expect_err(1'b0, 16'h8010, 32'h0);
    reg_expect_err(1'b1, 16'h4014, 32'h1111_1111);
    reg_expect(A_POLICY_LO, 32'hA5C3_3C5A, "POLICY_LO after refused writes near it");
    reg_expect(A_POLICY_INDEX, 32'h0000_1FFF, "POLICY_INDEX after refused writes");

    // writes to read-only registers
    reg_expect_err(1'b1, A_ID, 32'h0);
    reg_expect_err(1'b1, A_LAST_SESSION, 32'h55);
    reg_expect_err(1'b1, A_LAST_RATE, 32'h55);
    reg_expect_err(1'b1, A_LAST_INVERSE, 32'h55);
    for (int slice_index = 0; slice_index < 4; slice_index++) begin
      reg_expect_err(1'b1, 16'h0100 + 16'h10 * slice_index, 32'h1234);
      reg_expect_err(1'b1, 16'h0104 + 16'h10 * slice_index, 32'h1234);
      reg_expect_err(1'b1, 16'h0108 + 16'h10 * slice_index, 32'hFF);
    end
    reg_expect(A_ID, ID_VALUE, "ID after a refused write");
    reg_expect(A_LAST_SESSION, 0, "LAST_SESSION after a refused write");
    counters_expect("after refused writes");
    flags_expect("after refused writes");

    // policy window over all four macros
    indices = '{0, 1, 2047, 2048, 4095, 4096, 6143, 8191};
    foreach (indices[index]) begin
      words[index] = {random32()[6:0], random32()};
      policy_write(indices[index], words[index]);
    end
    foreach (indices[index]) policy_expect(indices[index], words[index], "policy read-back");
    reg_expect(A_POLICY_CMD, 0, "POLICY_CMD read after commands");

    // other command values do nothing
    reg_write(A_POLICY_INDEX, indices[3]);
    reg_write(A_POLICY_LO, 32'h0F0F_0F0F);
    reg_write(A_POLICY_HI, 32'h0000_0011);
    reg_write(A_POLICY_CMD, 32'd4);
    reg_write(A_POLICY_CMD, 32'd0);
    reg_write(A_POLICY_CMD, 32'h0000_0101);
    reg_expect(A_POLICY_LO, 32'h0F0F_0F0F, "POLICY_LO after command values that do nothing");
    policy_expect(indices[3], words[3], "policy entry after command values that do nothing");

    // the policy table survives a core reset, the registers do not
    core_reset_pulse(20);
    wait_core(8);
    reg_read_retry(A_POLICY_LO, rdata, indices[0]);
    if (rdata != 0) fail($sformatf("POLICY_LO reads 0x%08h after a core reset, expected 0", rdata));
    reg_expect(A_POLICY_INDEX, 0, "POLICY_INDEX after a core reset");
    foreach (indices[index]) policy_expect(indices[index], words[index], "policy entry after a core reset");

    // no_policy: nothing is sent and STATUS is sticky until a 1 is written
    words[0] = policy_word(446_400, 100, 3, 1'b0);
    policy_write(100, words[0]);
    rate_update(100, 446_400);
    wait_ctl(60);
    reg_expect(A_STATUS, 1, "STATUS.no_policy after an update of an invalid entry");
    reg_expect(A_LAST_SESSION, 0, "LAST_SESSION after an update of an invalid entry");
    reg_expect(A_LAST_INVERSE, 0, "LAST_INVERSE after an update of an invalid entry");
    reg_write(A_STATUS, 0);
    reg_expect(A_STATUS, 1, "STATUS after writing 0");
    reg_write(A_STATUS, 1);
    reg_expect(A_STATUS, 0, "STATUS after writing 1");

    // a valid entry is sent and read back
    words[1] = policy_word(CEILING_MAX, 100, 2, 1'b1);
    policy_write(8191, words[1]);
    rate_update(8191, 7_142_400);
    last_update_expect(8191, 7_142_400, 7 << 9, "rate update of session 8191");
    reg_expect(A_STATUS, 0, "STATUS after a valid update");
    reg_expect(A_ID, ID_VALUE, "ID at the end");
  endtask

  // ---------------------------------------------------------------------
  // Rate engine vectors
  // ---------------------------------------------------------------------

  localparam int COLLIDE_SESSION = 700;

  task automatic test_rate();
    int file;
    int count;
    int fields;
    string line;
    int session;
    int ceiling;
    int percent;
    int profile;
    longint net;
    longint eff;
    int code;
    logic [31:0] rdata;

    bring_up();
    file = $fopen("tests/cases/top_rate_vectors.txt", "r");
    if (file == 0) fail("cannot open tests/cases/top_rate_vectors.txt");
    count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) == "#") continue;
      fields = $sscanf(line, "%d %d %d %d %d %d %d", session, ceiling, percent, profile, net, eff, code);
      if (fields != 7) continue;

      // the bench's own arithmetic agrees with the model
      if (effective_rate(net, percent, ceiling) != eff || inverse_code(eff) != code)
        fail($sformatf("vector %0d: bench arithmetic gives %0d kb/s code %0d, the model %0d kb/s code %0d", count,
                       effective_rate(net, percent, ceiling), inverse_code(eff), eff, code));

      policy_write(session, policy_word(ceiling, percent, profile, 1'b1));
      rate_update(session, int'(net));
      last_update_expect(session, int'(eff), code, $sformatf("vector %0d (net %0d kb/s, %0d%%, ceiling %0d)", count, net, percent, ceiling));
      count++;
    end
    $fclose(file);
    if (count < 20) fail($sformatf("only %0d rate vectors read", count));
    reg_expect(A_STATUS, 0, "STATUS after the vectors");

    // back to back: the second ack means the first update has left
    policy_write(300, policy_word(CEILING_MAX, 100, 1, 1'b1));
    policy_write(2048 + 301, policy_word(CEILING_MAX, 50, 2, 1'b1));
    rate_update(300, 1_000_000);
    rate_update(2048 + 301, 1_000_000);
    reg_read(A_LAST_SESSION, rdata);
    if (rdata != 300 && rdata != 2048 + 301)
      fail($sformatf("LAST_SESSION is %0d after two back-to-back updates, expected 300 or 2349", rdata));
    last_update_expect(2048 + 301, 500_000, inverse_code(500_000), "second of two back-to-back updates");
    $display("rate vectors checked: %0d", count);

    // A rate result and a profile broadcast meet on the update links. The
    // broadcast is moved one ctl_clk cycle later each time, across the whole
    // of the rate engine's run, so one of them waits for the other.
    // Two sessions take turns, so that LAST_SESSION shows each update leave.
    policy_write(COLLIDE_SESSION, policy_word(CEILING_MAX, 100, 0, 1'b1));
    policy_write(COLLIDE_SESSION + 1, policy_word(CEILING_MAX, 100, 0, 1'b1));
    for (int delay = 0; delay < 40; delay++) begin
      session = COLLIDE_SESSION + delay % 2;
      net = 100_000 + 1_000 * delay;
      rate_update(session, int'(net));
      wait_ctl(delay);
      reg_write(A_PROFILE_WRITE, {4'h0, 4'd9, 7'h0, 1'b0, 8'(delay), 8'd0});
      last_update_expect(session, int'(net), inverse_code(net), $sformatf("rate update against a broadcast %0d cycles later", delay));
    end
    reg_expect(A_STATUS, 0, "STATUS after the collisions");

    // The message registers keep the last rate message through a core
    // reset, so a broadcast after it must still leave LAST_* at 0.
    core_reset_pulse(16);
    core_reset_flush();
    wait_core(SWEEP_CYCLES + 24);
    reg_write(A_PROFILE_WRITE, {4'h0, 4'd9, 7'h0, 1'b0, 8'd1, 8'd0});
    wait_core(40);
    reg_expect(A_LAST_SESSION, 0, "LAST_SESSION after a broadcast behind a core reset");
    reg_expect(A_LAST_RATE, 0, "LAST_RATE after a broadcast behind a core reset");
    reg_expect(A_LAST_INVERSE, 0, "LAST_INVERSE after a broadcast behind a core reset");
  endtask

  // ---------------------------------------------------------------------
  // PROFILE_WRITE broadcast and RATE routing, seen in grant spacing
  // ---------------------------------------------------------------------

  // 16 cycles per byte, code {11, 0}
  localparam int SLOW_KBPS = 446_400;
  localparam int CYCLES_PER_BYTE = 16;
  localparam int PROBE = 37;

  function automatic int wire_bytes(input int length, input int vlan, input int pppoe, input bit atm);
    if (atm) return 53 * ((length + vlan + pppoe + 8 + 47) / 48);
    return length + vlan + pppoe;
  endfunction

  // E is tracked in bench cycles: the charge stage sees an event about 5
  // cycles after the top takes it, and a wheel grant comes at most one slot
  // (64 cycles) before E and a few cycles after it.
  longint probe_eligible [4];
  longint probe_granted [4];

  task automatic shaped_push(input logic [2:0] kind, input int length);
    for (int stream = 0; stream < 4; stream++) push_event(stream, kind, length, PROBE);
  endtask

  task automatic shaped_expect(input int charge_cycles [4], input string what);
    longint cycle;
    longint eligible;
    for (int stream = 0; stream < 4; stream++) begin
      wait_grant(stream, PROBE, probe_granted[stream], charge_cycles[stream] + 2000, cycle);
      eligible = probe_eligible[stream] + charge_cycles[stream];
      if (eligible < link_cycle[stream][PROBE] + 5) eligible = link_cycle[stream][PROBE] + 5;
      if (cycle < eligible - 68 || cycle > eligible + 24)
        fail($sformatf("slice %0d, %s: granted at cycle %0d, expected about %0d (charge %0d cycles, window -68..+24)", stream,
                       what, cycle, eligible, charge_cycles[stream]));
      probe_eligible[stream] = eligible;
      probe_granted[stream] = cycle;
    end
  endtask

  task automatic test_profile();
    int charge [4];
    int vlan;
    int pppoe;
    bit atm;
    longint cycle;

    bring_up();

    // profile 3 plain with 12 bytes, profile 7 ATM with 8 PPPoE bytes
    reg_write(A_PROFILE_WRITE, {4'h0, 4'd3, 7'h0, 1'b0, 8'd8, 8'd4});
    reg_write(A_PROFILE_WRITE, {4'h0, 4'd7, 7'h0, 1'b1, 8'd8, 8'd0});

    // one session per slice at 16 cycles per byte, even slices on profile 3
    for (int stream = 0; stream < 4; stream++) begin
      policy_write(2048 * stream + PROBE, policy_word(SLOW_KBPS, 100, stream % 2 == 0 ? 3 : 7, 1'b1));
      rate_update(2048 * stream + PROBE, SLOW_KBPS);
      last_update_expect(2048 * stream + PROBE, SLOW_KBPS, 11 << 9, $sformatf("rate of slice %0d", stream));
    end

    // linked at once, and a neighbour of the same local number stays unshaped
    for (int stream = 0; stream < 4; stream++) begin
      probe_eligible[stream] = 0;
      probe_granted[stream] = 0;
      charge[stream] = 0;
      push_event(stream, ARRIVE, 0, PROBE + 1);
    end
    shaped_push(ARRIVE, 0);
    shaped_expect(charge, "ARRIVE");
    for (int stream = 0; stream < 4; stream++) begin
      wait_grant(stream, PROBE + 1, 0, 100, cycle);
      push_event(stream, DEPART_MORE, 500, PROBE + 1);
    end

    // length 0 charges the overhead alone, then a 20-byte packet
    for (int stream = 0; stream < 4; stream++) begin
      vlan = stream % 2 == 0 ? 4 : 0;
      pppoe = 8;
      atm = stream % 2 == 1;
      charge[stream] = CYCLES_PER_BYTE * wire_bytes(0, vlan, pppoe, atm);
    end
    shaped_push(DEPART_MORE, 0);
    shaped_expect(charge, "overhead alone");
    for (int stream = 0; stream < 4; stream++) begin
      if (grant_cycle[stream][PROBE + 1] - link_cycle[stream][PROBE + 1] > 20)
        fail($sformatf("slice %0d: unshaped session %0d granted %0d cycles after its departure", stream, PROBE + 1,
                       grant_cycle[stream][PROBE + 1] - link_cycle[stream][PROBE + 1]));
      vlan = stream % 2 == 0 ? 4 : 0;
      atm = stream % 2 == 1;
      charge[stream] = CYCLES_PER_BYTE * wire_bytes(20, vlan, 8, atm);
    end
    shaped_push(DEPART_MORE, 20);
    shaped_expect(charge, "20-byte packet");

    // ATM in every slice, with a whole overhead cell in the odd ones, and a
    // packet of several cells
    reg_write(A_PROFILE_WRITE, {4'h0, 4'd3, 7'h0, 1'b1, 8'd8, 8'd4});
    reg_write(A_PROFILE_WRITE, {4'h0, 4'd7, 7'h0, 1'b1, 8'd60, 8'd0});
    wait_core(40);
    for (int stream = 0; stream < 4; stream++) begin
      vlan = stream % 2 == 0 ? 4 : 0;
      pppoe = stream % 2 == 0 ? 8 : 60;
      charge[stream] = CYCLES_PER_BYTE * wire_bytes(300, vlan, pppoe, 1'b1);
    end
    shaped_push(DEPART_MORE, 300);
    shaped_expect(charge, "300 bytes over ATM");

    // both entries rewritten to no overhead and no ATM, seen by every slice
    reg_write(A_PROFILE_WRITE, {4'h0, 4'd3, 7'h0, 1'b0, 8'd0, 8'd0});
    reg_write(A_PROFILE_WRITE, {4'h0, 4'd7, 7'h0, 1'b0, 8'd0, 8'd0});
    wait_core(40);
    for (int stream = 0; stream < 4; stream++) charge[stream] = CYCLES_PER_BYTE * 20;
    shaped_push(DEPART_MORE, 20);
    shaped_expect(charge, "20 bytes after the profile write");

    // 40 bytes and the 8-byte trailer fill one ATM cell exactly, the edge of
    // the cell count, which a plain entry must not see
    for (int stream = 0; stream < 4; stream++) charge[stream] = CYCLES_PER_BYTE * 40;
    shaped_push(DEPART_MORE, 40);
    shaped_expect(charge, "40 bytes after the profile write");

    // ATM cell edge with the overhead rest at an even and an odd count: 30
    // bytes, the trailer and 10 overhead bytes fill one cell exactly, and 11
    // overhead bytes need a second cell
    for (int pppoe = 10; pppoe <= 11; pppoe++) begin
      reg_write(A_PROFILE_WRITE, {4'h0, 4'd3, 7'h0, 1'b1, 8'(pppoe), 8'd0});
      reg_write(A_PROFILE_WRITE, {4'h0, 4'd7, 7'h0, 1'b1, 8'(pppoe), 8'd0});
      wait_core(40);
      for (int stream = 0; stream < 4; stream++) charge[stream] = CYCLES_PER_BYTE * wire_bytes(30, 0, pppoe, 1'b1);
      shaped_push(DEPART_MORE, 30);
      shaped_expect(charge, $sformatf("30 bytes over ATM with %0d overhead bytes", pppoe));
    end

    shaped_push(DEPART_EMPTY, 0);
    for (int stream = 0; stream < 4; stream++) push_event(stream, DEPART_EMPTY, 0, PROBE + 1);
    wait_all_drained(200, "profile test");
    charge_stream();
    flags_expect("after the profile test");
    counters_expect("after the profile test");
  endtask

  // R4 and R5 at the pins, with back-to-back events of one session.
  // Unshaped charges of length 0 leave T at now, so the ARRIVE behind
  // them is granted at once. A shaped stream of 1-byte charges in every slice
  // has its rate doubled by an update while it runs, so its ARRIVE must wait
  // between 8 and 16 cycles per charge.
  localparam int STREAM_CHARGES = 480;
  localparam int STREAM_SESSION = PROBE + 1;
  localparam int UNSHAPED_SESSION = PROBE + 3;

  task automatic charge_stream();
    longint start;
    longint cycle;
    longint low;
    longint high;

    for (int stream = 0; stream < 4; stream++) begin
      for (int index = 0; index < 6; index++) push_event(stream, CHARGE, 0, UNSHAPED_SESSION);
      push_event(stream, ARRIVE, 0, UNSHAPED_SESSION);
    end
    for (int stream = 0; stream < 4; stream++) begin
      wait_grant(stream, UNSHAPED_SESSION, 0, 100, cycle);
      if (cycle - link_cycle[stream][UNSHAPED_SESSION] > 12)
        fail($sformatf("slice %0d: ARRIVE behind unshaped charges granted %0d cycles after it was taken", stream,
                       cycle - link_cycle[stream][UNSHAPED_SESSION]));
      push_event(stream, DEPART_EMPTY, 0, UNSHAPED_SESSION);
    end

    policy_write(STREAM_SESSION, policy_word(CEILING_MAX, 100, 0, 1'b1));
    for (int stream = 0; stream < 4; stream++) begin
      reg_write(A_POLICY_INDEX, 2048 * stream + STREAM_SESSION);
      reg_write(A_POLICY_CMD, 1);
      rate_update(2048 * stream + STREAM_SESSION, SLOW_KBPS);
    end
    last_update_expect(2048 * 3 + STREAM_SESSION, SLOW_KBPS, 11 << 9, "stream sessions at 16 cycles per byte");
    wait_all_drained(200, "unshaped charges");
    start = core_cycle;
    for (int stream = 0; stream < 4; stream++) begin
      for (int index = 0; index < STREAM_CHARGES; index++) push_event(stream, CHARGE, 1, STREAM_SESSION);
      push_event(stream, ARRIVE, 0, STREAM_SESSION);
    end
    for (int stream = 0; stream < 4; stream++) rate_update(2048 * stream + STREAM_SESSION, 2 * SLOW_KBPS);
    low = start + STREAM_CHARGES * CYCLES_PER_BYTE / 2;
    high = start + 20 + STREAM_CHARGES * CYCLES_PER_BYTE;
    for (int stream = 0; stream < 4; stream++) begin
      wait_grant(stream, STREAM_SESSION, start, STREAM_CHARGES * CYCLES_PER_BYTE + 600, cycle);
      $display("charge stream in slice %0d: granted %0d cycles after the first charge, %0d to %0d allowed", stream,
               cycle - start, low - start, high - start);
      if (cycle < low - 68 || cycle > high + 24)
        fail($sformatf("slice %0d: ARRIVE behind %0d charges granted %0d cycles after the first, expected %0d to %0d", stream,
                       STREAM_CHARGES, cycle - start, low - start, high - start));
      push_event(stream, DEPART_EMPTY, 0, STREAM_SESSION);
    end
    last_update_expect(2048 * 3 + STREAM_SESSION, 2 * SLOW_KBPS, 10 << 9, "stream sessions at 8 cycles per byte");
    wait_all_drained(200, "charge stream");
  endtask

  // ---------------------------------------------------------------------
  // Slice errors, FLAGS_i, FLAG_CLEAR and the counters
  // ---------------------------------------------------------------------

  localparam int SHAPED_KBPS = 1_785_600;

  task automatic test_flags();
    bring_up();

    // a very slow session in slice 1 for the saturated flag
    policy_write(2048 + 900, policy_word(CEILING_MAX, 100, 0, 1'b1));
    rate_update(2048 + 900, 1);
    last_update_expect(2048 + 900, 1, (29 << 9) | 359, "1 kb/s session");

    // slice 0: ARRIVE twice
    push_event(0, ARRIVE, 64, 100);
    push_event(0, ARRIVE, 64, 100);

    // slice 1: DEPART for idle sessions, two CHARGEs at 1 kb/s
    push_event(1, DEPART_MORE, 64, 101);
    push_event(1, DEPART_EMPTY, 64, 102);
    push_event(1, CHARGE, 16000, 900);
    push_event(1, CHARGE, 16000, 900);

    // slice 2: CHARGE of a linked or granted session, invalid types
    push_event(2, ARRIVE, 0, 103);
    push_event(2, CHARGE, 64, 103);
    push_event(2, 3'd0, 64, 104);
    push_event(2, 3'd5, 64, 105);
    push_event(2, 3'd6, 64, 106);
    push_event(2, 3'd7, 64, 107);

    // slice 3: ARRIVE twice, then a credit returned with none outstanding
    push_event(3, ARRIVE, 64, 108);
    push_event(3, ARRIVE, 64, 108);
    wait_all_drained(200, "error events");
    for (int stream = 0; stream < 4; stream++) begin
      if (grant_count[stream][100] > 1 || grant_count[stream][108] > 1)
        fail($sformatf("stream %0d: a session granted twice after ARRIVE twice", stream));
    end
    if (session_state[1][101] != IDLE || session_state[1][102] != IDLE) fail("DEPART for an idle session changed the bench state");
    wait_core(40);
    extra_credit[3] = 1'b1;
    expected_flags[3][5] = 1'b1;
    expected_flags[1][7] = 1'b1;
    wait_core(40);
    flags_expect("after the error events");
    counters_expect("after the error events");

    // no grant from the dropped events
    if (grants_seen[1] != 0) fail($sformatf("slice 1 granted %0d times after dropped events only", grants_seen[1]));
    if (grants_seen[2] != 1) fail($sformatf("slice 2 granted %0d times, expected 1", grants_seen[2]));

    // FLAG_CLEAR clears its own slice and mask only
    reg_write(A_FLAG_CLEAR, {22'h0, 2'd2, 8'h04});
    expected_flags[2][2] = 1'b0;
    wait_core(40);
    flags_expect("after clearing bit 2 of slice 2");
    reg_write(A_FLAG_CLEAR, {22'h0, 2'd1, 8'h02});
    expected_flags[1][1] = 1'b0;
    reg_write(A_FLAG_CLEAR, {22'h0, 2'd3, 8'h20});
    expected_flags[3][5] = 1'b0;
    wait_core(40);
    flags_expect("after clearing bit 1 of slice 1 and bit 5 of slice 3");
    for (int stream = 0; stream < 4; stream++) begin
      reg_write(A_FLAG_CLEAR, {22'h0, stream[1:0], 8'hFF});
      expected_flags[stream] = 8'h00;
    end
    wait_core(40);
    flags_expect("after clearing all flags");

    // a flag set again after its clear
    push_event(0, DEPART_MORE, 64, 110);
    wait_all_drained(100, "second error event");
    wait_core(20);
    flags_expect("after a new error in slice 0");

    // Normal traffic sets nothing and the counters follow it. A third of the
    // sessions are shaped at 4 cycles per byte, so their lists fill future
    // slots in every slot bank of every slice.
    reg_write(A_POLICY_LO, 32'(policy_word(CEILING_MAX, 100, 0, 1'b1)));
    reg_write(A_POLICY_HI, 32'(policy_word(CEILING_MAX, 100, 0, 1'b1) >> 32));
    for (int stream = 0; stream < 4; stream++)
      for (int index = 0; index < 14; index++) begin
        reg_write(A_POLICY_INDEX, 2048 * stream + 200 + 3 * index);
        reg_write(A_POLICY_CMD, 1);
        rate_update(2048 * stream + 200 + 3 * index, SHAPED_KBPS);
      end
    last_update_expect(2048 * 3 + 200 + 3 * 13, SHAPED_KBPS, 9 << 9, "shaped traffic rate");
    for (int stream = 0; stream < 4; stream++) start_workload(stream, 200, 40, 0, 1'b1);
    wait_core(3000);
    stop_workload();
    wait_all_drained(8000, "traffic after the error events");
    counters_expect("after traffic");
    flags_expect("after traffic");
    one_bank_bursts();
    counters_expect("after the one-bank bursts");
    flags_expect("after the one-bank bursts");
  endtask

  // Events back to back in one session bank, bank by bank in every slice.
  // Each waits for the bank, and the outcome is as if they had come apart:
  // every ARRIVE is granted once and every DEPART_EMPTY leaves its session
  // idle for the next ARRIVE.
  localparam int BURST_SESSION = 1200;
  localparam int BURST_LENGTH = 24;

  task automatic one_bank_bursts();
    for (int stream = 0; stream < 4; stream++) begin
      reg_write(A_FLAG_CLEAR, {22'h0, stream[1:0], 8'hFF});
      expected_flags[stream] = 8'h00;
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int round = 0; round < 2; round++) begin
        for (int stream = 0; stream < 4; stream++)
          for (int index = 0; index < BURST_LENGTH; index++)
            push_event(stream, ARRIVE, 0, BURST_SESSION + 8 * index + bank);
        wait_all_drained(400, $sformatf("ARRIVE burst in bank %0d", bank));
        for (int stream = 0; stream < 4; stream++)
          for (int index = 0; index < BURST_LENGTH; index++)
            push_event(stream, DEPART_EMPTY, 64, BURST_SESSION + 8 * index + bank);
        wait_all_drained(400, $sformatf("DEPART_EMPTY burst in bank %0d", bank));
      end
    end
  endtask

  // One credit too many at each slice's qm port in turn, with all 16 credits
  // back and no grant in flight. FLAGS_i must show credit_error for that
  // slice only, and the extra credit must not raise the limit of 16 grants.
  localparam int OVERFLOW_SESSION = 300;

  task automatic test_credit_overflow();
    bring_up();

    // some grants taken and returned
    for (int stream = 0; stream < 4; stream++) arrive_sessions(stream, OVERFLOW_SESSION, 8);
    wait_all_drained(200, "grants before the extra credits");
    for (int stream = 0; stream < 4; stream++)
      if (credits_held[stream] != 0)
        fail($sformatf("slice %0d: %0d credits still owed before the extra credit", stream, credits_held[stream]));
    flags_expect("before the extra credits");

    // extra credit, slice by slice
    for (int stream = 0; stream < 4; stream++) begin
      extra_credit[stream] = 1'b1;
      expected_flags[stream][5] = 1'b1;
      wait_core(20);
      flags_expect($sformatf("extra credit at slice %0d", stream));
      reg_write(A_FLAG_CLEAR, {22'h0, stream[1:0], 8'h20});
      expected_flags[stream][5] = 1'b0;
      wait_core(40);
    end
    flags_expect("after clearing credit_error");

    // Credits held back with 17 sessions linked. A 17th grant fails in
    // grant_seen, so only the count left over is checked here.
    for (int stream = 0; stream < 4; stream++) credit_enable[stream] = 1'b0;
    for (int stream = 0; stream < 4; stream++) arrive_sessions(stream, OVERFLOW_SESSION + 8, CREDITS + 1);
    wait_core(200);
    for (int stream = 0; stream < 4; stream++)
      if (credits_held[stream] != CREDITS || linked_count[stream] != 1)
        fail($sformatf("slice %0d: %0d grants outstanding and %0d sessions waiting with credits held back, expected %0d and 1",
                       stream, credits_held[stream], linked_count[stream], CREDITS));
    for (int stream = 0; stream < 4; stream++) credit_enable[stream] = 1'b1;
    wait_all_drained(200, "credit release after the extra credits");
    counters_expect("after the extra credits");
    flags_expect("after the extra credits");
  endtask

  // Sustained traffic in one session bank per slice. Events, pops, tail
  // appends and rate updates all write that bank, so its write queue runs
  // deep, and a write lost or merged into the wrong entry shows as a grant
  // of a session that is not linked, a session never granted or a flag.
  localparam int QUEUE_SESSION = 1600;
  localparam int QUEUE_SESSIONS = 24;
  localparam int QUEUE_RATED = 6;

  task automatic test_bank_queue();
    int banks [4];
    int session;

    bring_up();
    banks = '{4, 2, 6, 3};
    reg_write(A_POLICY_LO, 32'(policy_word(CEILING_MAX, 100, 0, 1'b1)));
    reg_write(A_POLICY_HI, 32'(policy_word(CEILING_MAX, 100, 0, 1'b1) >> 32));
    for (int stream = 0; stream < 4; stream++) begin
      credit_delay[stream] = 2;
      workload_lengths[stream] = 64;
      workload_mix[stream] = 1'b1;
      workload_on[stream] = 1'b1;
      for (int index = 0; index < QUEUE_SESSIONS; index++)
        push_event(stream, ARRIVE, 0, QUEUE_SESSION + 8 * index + banks[stream]);
    end
    wait_core(600);

    // rate updates into the busy bank while the traffic runs
    for (int index = 0; index < QUEUE_RATED; index++)
      for (int stream = 0; stream < 4; stream++) begin
        session = 2048 * stream + QUEUE_SESSION + 8 * index + banks[stream];
        reg_write(A_POLICY_INDEX, session);
        reg_write(A_POLICY_CMD, 1);
        rate_update(session, index % 2 == 0 ? SHAPED_KBPS : CEILING_MAX);
      end
    last_update_expect(2048 * 3 + QUEUE_SESSION + 8 * (QUEUE_RATED - 1) + banks[3], CEILING_MAX, inverse_code(CEILING_MAX),
                       "last rate update into the busy bank");
    wait_core(300);
    stop_workload();
    wait_all_drained(4000, "one-bank traffic");
    for (int stream = 0; stream < 4; stream++)
      if (grants_seen[stream] < 4 * QUEUE_SESSIONS)
        fail($sformatf("slice %0d: %0d grants in the one-bank traffic", stream, grants_seen[stream]));
    counters_expect("after the one-bank traffic");
    flags_expect("after the one-bank traffic");
  endtask

  // One-bank traffic in the banks that bank_queue leaves alone, and rate
  // updates into the loaded bank of slices 0 and 2 while it runs. The first
  // update finds a bank 0 queue that has been full of complete entries, and
  // the rewrites of four slice 2 sessions come every few frames, so that a
  // queue entry lost, stuck or taken twice shows as a session never granted
  // again, a grant of a session that is not linked or a flag.
  localparam int RATES_UPDATES = 24;
  localparam int RATES_SESSIONS = 4;

  task automatic test_bank_rates();
    int banks [4];
    int session;

    bring_up();
    banks = '{0, 5, 6, 1};
    reg_write(A_POLICY_LO, 32'(policy_word(CEILING_MAX, 100, 0, 1'b1)));
    reg_write(A_POLICY_HI, 32'(policy_word(CEILING_MAX, 100, 0, 1'b1) >> 32));
    for (int index = 0; index < RATES_SESSIONS; index++) begin
      reg_write(A_POLICY_INDEX, 2048 * 2 + QUEUE_SESSION + 8 * index + banks[2]);
      reg_write(A_POLICY_CMD, 1);
    end
    reg_write(A_POLICY_INDEX, QUEUE_SESSION + banks[0]);
    reg_write(A_POLICY_CMD, 1);

    for (int stream = 0; stream < 4; stream++) begin
      credit_delay[stream] = 2;
      workload_lengths[stream] = 64;
      workload_mix[stream] = 1'b1;
      workload_on[stream] = 1'b1;
      for (int index = 0; index < QUEUE_SESSIONS; index++)
        push_event(stream, ARRIVE, 0, QUEUE_SESSION + 8 * index + banks[stream]);
    end
    wait_core(600);

    rate_update(QUEUE_SESSION + banks[0], SHAPED_KBPS);
    for (int index = 0; index < RATES_UPDATES; index++) begin
      session = 2048 * 2 + QUEUE_SESSION + 8 * (index % RATES_SESSIONS) + banks[2];
      rate_update(session, index % 2 == 0 ? SHAPED_KBPS : CEILING_MAX);
    end
    last_update_expect(session, CEILING_MAX, inverse_code(CEILING_MAX), "last rate update into slice 2 bank 6");
    stop_workload();
    wait_all_drained(4000, "one-bank traffic with rate updates");
    for (int stream = 0; stream < 4; stream++)
      if (grants_seen[stream] < 4 * QUEUE_SESSIONS)
        fail($sformatf("slice %0d: %0d grants in the one-bank traffic with rate updates", stream, grants_seen[stream]));
    counters_expect("after the one-bank traffic with rate updates");
    flags_expect("after the one-bank traffic with rate updates");
  endtask

  // Rate updates for a busy bank. Sixty unshaped sessions of bank 7 of slice
  // 0 are granted in turn and answered at once, so that bank serves an event
  // read and a pop in nearly every frame. Twelve RATE_SESSION and RATE_NET
  // pairs for other sessions of that bank follow, and every RATE_NET must be
  // acknowledged within RATE_ACK_LIMIT ctl_clk cycles.
  localparam int BUSY_SESSION = 1063;
  localparam int BUSY_SESSIONS = 60;
  localparam int BUSY_UPDATES = 12;
  localparam int RATE_ACK_LIMIT = 40;

  task automatic test_rate_busy_bank();
    int session;
    int worst;

    bring_up();
    for (int index = 0; index < BUSY_UPDATES; index++)
      policy_write(BUSY_SESSION + 8 * index, policy_word(CEILING_MAX, 100, 0, 1'b1));
    credit_delay[0] = 0;
    workload_lengths[0] = 64;
    workload_mix[0] = 1'b0;
    workload_on[0] = 1'b1;
    for (int index = 0; index < BUSY_SESSIONS; index++)
      push_event(0, ARRIVE, 0, 8 * index + 7);
    wait_core(600);

    worst = 0;
    for (int index = 0; index < BUSY_UPDATES; index++) begin
      session = BUSY_SESSION + 8 * index;
      reg_write(A_RATE_SESSION, session);
      reg_write(A_RATE_NET, 1_000_000 + 1000 * index);
      if (last_transfer_cycles > worst) worst = last_transfer_cycles;
      if (last_transfer_cycles > RATE_ACK_LIMIT)
        fail($sformatf("RATE_NET for session %0d acknowledged after %0d ctl_clk cycles under bank 7 load, expected at most %0d",
                       session, last_transfer_cycles, RATE_ACK_LIMIT));
    end
    $display("rate_busy_bank: slowest RATE_NET acknowledged after %0d ctl_clk cycles", worst);
    last_update_expect(session, 1_000_000 + 1000 * (BUSY_UPDATES - 1), inverse_code(1_000_000 + 1000 * (BUSY_UPDATES - 1)),
                       "last rate update into the busy bank");
    stop_workload();
    wait_all_drained(4000, "bank 7 traffic");
    counters_expect("after the bank 7 traffic");
    flags_expect("after the bank 7 traffic");
  endtask

  // ---------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------

  localparam int WINDOW_CYCLES = 3000;

  task automatic test_workload();
    int window_events [4];
    int start_events [4];
    int total;
    real mpps;
    real start_ns;
    real end_ns;
    int session;

    bring_up();
    for (int stream = 0; stream < 4; stream++) begin
      credit_delay[stream] = 2;
      start_workload(stream, 0, 128, 0, 1'b1);
    end

    // rate updates while traffic flows: the fastest shaped rate on a quarter of the sessions
    fork
      begin
        reg_write(A_POLICY_LO, policy_word(CEILING_MAX, 100, 1, 1'b1) & 39'hFFFF_FFFF);
        reg_write(A_POLICY_HI, {25'h0, policy_word(CEILING_MAX, 100, 1, 1'b1) >> 32});
        reg_write(A_PROFILE_WRITE, {4'h0, 4'd1, 7'h0, 1'b0, 8'd8, 8'd4});
        for (int index = 0; index < 32; index++) begin
          session = 2048 * (index % 4) + 4 * (index / 4) + 1;
          reg_write(A_POLICY_INDEX, session);
          reg_write(A_POLICY_CMD, 1);
          rate_update(session, CEILING_MAX);
        end
      end
      begin
        wait_core(400);
        for (int stream = 0; stream < 4; stream++) start_events[stream] = events_taken[stream];
        start_ns = $realtime;
        wait_core(WINDOW_CYCLES);
        end_ns = $realtime;
        for (int stream = 0; stream < 4; stream++) window_events[stream] = events_taken[stream] - start_events[stream];
      end
    join
    stop_workload();

    total = 0;
    for (int stream = 0; stream < 4; stream++) begin
      total += window_events[stream];
      $display("stream %0d: %0d events in %0d cycles, %0d late grants", stream, window_events[stream], WINDOW_CYCLES,
               late_grants[stream]);
    end
    mpps = real'(total) / (real'(WINDOW_CYCLES) * core_period) * 1000.0;
    $display("FIGURE mpps %0.1f", mpps);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);

    wait_all_drained(3000, "workload drain");
    last_update_expect(2048 * 3 + 4 * 7 + 1, CEILING_MAX, inverse_code(CEILING_MAX), "last update of the workload");
    counters_expect("after the workload");
    flags_expect("after the workload");
    if (mpps < 2380.8) fail($sformatf("workload %0.1f Mpps, below the specification's 2,380.8", mpps));
    for (int stream = 0; stream < 4; stream++)
      if (window_events[stream] * 3 < WINDOW_CYCLES * 2)
        fail($sformatf("stream %0d took %0d events in %0d cycles, below two in three", stream, window_events[stream], WINDOW_CYCLES));
  endtask

  // ---------------------------------------------------------------------
  // Grant latency, full rate on reset credits, order
  // ---------------------------------------------------------------------

  task automatic latency_probe(input int session, input int length, input int phase, input string what);
    longint target;
    int limit;
    for (int stream = 0; stream < 4; stream++) wait_drained(stream, 200, what);
    wait_core(30);
    target = core_cycle + 3;
    while (target % 3 != phase) target++;
    while (core_cycle < target - 1) @(posedge core_clk);
    for (int stream = 0; stream < 4; stream++) begin
      if (session_state[stream][session] != GRANTED) fail($sformatf("%s: probe session %0d not granted", what, session));
      probe_session[stream] = session[10:0];
      probe_latency[stream] = -1;
      probe_armed[stream] = 1'b1;
      push_event(stream, DEPART_MORE, length, session);
    end
    limit = 0;
    while (probe_armed[0] || probe_armed[1] || probe_armed[2] || probe_armed[3]) begin
      @(posedge core_clk);
      if (++limit > 100) fail($sformatf("%s: no grant within 100 cycles of the departure", what));
    end
    for (int stream = 0; stream < 4; stream++) begin
      $display("latency slice %0d %s phase %0d: %0d cycles", stream, what, phase, probe_latency[stream]);
      if (probe_latency[stream] > worst_latency) worst_latency = probe_latency[stream];
      if (probe_latency[stream] > 8)
        fail($sformatf("slice %0d %s phase %0d: grant latency %0d cycles, the limit is 8", stream, what, phase, probe_latency[stream]));
    end
  endtask

  task automatic test_latency();
    int first_grants [4];
    int first_events [4];
    longint cycle;

    bring_up();

    // fast shaped probes, rate set during the idle time
    for (int stream = 0; stream < 4; stream++) begin
      policy_write(2048 * stream + 500, policy_word(CEILING_MAX, 100, 0, 1'b1));
      rate_update(2048 * stream + 500, CEILING_MAX);
    end
    last_update_expect(2048 * 3 + 500, CEILING_MAX, inverse_code(CEILING_MAX), "fast probe rate");

    // full rate on the 16 reset credits, grants in order
    for (int stream = 0; stream < 4; stream++) begin
      order_check[stream] = 1'b1;
      credit_delay[stream] = 4;
      start_workload(stream, 0, 64, 64, 1'b0);
    end
    wait_core(200);
    for (int stream = 0; stream < 4; stream++) begin
      first_grants[stream] = grants_seen[stream];
      first_events[stream] = events_taken[stream];
    end
    wait_core(600);
    for (int stream = 0; stream < 4; stream++) begin
      if ((grants_seen[stream] - first_grants[stream]) * 3 < 600 * 2 - 3)
        fail($sformatf("slice %0d: %0d grants in 600 cycles on the reset credits, expected 400", stream,
                       grants_seen[stream] - first_grants[stream]));
      if ((events_taken[stream] - first_events[stream]) * 3 < 600 * 2 - 3)
        fail($sformatf("slice %0d: %0d events in 600 cycles on the reset credits, expected 400", stream,
                       events_taken[stream] - first_events[stream]));
    end
    stop_workload();
    wait_all_drained(200, "full-rate drain");
    for (int stream = 0; stream < 4; stream++) order_check[stream] = 1'b0;

    // unshaped probe in every frame phase, twice
    for (int round = 0; round < 2; round++)
      for (int phase = 0; phase < 3; phase++) latency_probe(7, 64, phase, "zero code");

    // fast shaped probe, eligible again at once
    for (int stream = 0; stream < 4; stream++) push_event(stream, ARRIVE, 0, 500);
    for (int stream = 0; stream < 4; stream++) wait_grant(stream, 500, 0, 100, cycle);
    for (int phase = 0; phase < 3; phase++) latency_probe(500, 64, phase, "fast rate");

    $display("FIGURE grant_latency_cycles %0d", worst_latency);

    // Credits held back: grants stop at 16 outstanding and the rest wait more
    // than a slot past their E, so they resume with the late bit set. Shaped
    // sessions in the next few slots wait behind them, and the search must
    // find each of those slots once S moves again.
    reg_write(A_POLICY_LO, 32'(policy_word(SLOW_KBPS, 100, 0, 1'b1)));
    reg_write(A_POLICY_HI, 32'(policy_word(SLOW_KBPS, 100, 0, 1'b1) >> 32));
    for (int stream = 0; stream < 4; stream++)
      for (int index = 0; index < 3; index++) begin
        reg_write(A_POLICY_INDEX, 2048 * stream + 640 + index);
        reg_write(A_POLICY_CMD, 1);
        rate_update(2048 * stream + 640 + index, SLOW_KBPS);
      end
    last_update_expect(2048 * 3 + 642, SLOW_KBPS, 11 << 9, "rate of the sessions behind the held credits");
    wait_core(20);
    for (int stream = 0; stream < 4; stream++)
      if (credits_held[stream] != 0) fail($sformatf("slice %0d: credits still owed before the held-credit case", stream));
    for (int stream = 0; stream < 4; stream++) credit_enable[stream] = 1'b0;
    for (int stream = 0; stream < 4; stream++) arrive_sessions(stream, 600, 24);
    for (int stream = 0; stream < 4; stream++)
      for (int index = 0; index < 3; index++) begin
        push_event(stream, CHARGE, 5 + 4 * index, 640 + index);
        push_event(stream, ARRIVE, 0, 640 + index);
      end
    wait_core(200);
    for (int stream = 0; stream < 4; stream++)
      if (credits_held[stream] != CREDITS)
        fail($sformatf("slice %0d: %0d grants outstanding with credits held back, expected %0d", stream, credits_held[stream], CREDITS));
    for (int stream = 0; stream < 4; stream++) credit_enable[stream] = 1'b1;
    wait_all_drained(200, "credit release");
    for (int stream = 0; stream < 4; stream++)
      for (int session = 600; session < 624; session++)
        if (grant_late[stream][session] != (session >= 600 + CREDITS))
          fail($sformatf("slice %0d: session %0d granted %0d cycles after its ARRIVE with late %0d, expected %0d", stream, session,
                         grant_cycle[stream][session] - link_cycle[stream][session], grant_late[stream][session],
                         session >= 600 + CREDITS));
    counters_expect("after the latency test");
    flags_expect("after the latency test");

    // S held while sessions due at once are linked at R every third slot for
    // 72 slots. After the hold S jumps from slot to slot across bitmap words,
    // and each session must be granted in this turn of the wheel.
    hold_credits(700);
    for (int index = 0; index < 24; index++) begin
      for (int stream = 0; stream < 4; stream++) push_event(stream, ARRIVE, 0, 720 + index);
      wait_core(3 * 64);
    end
    for (int stream = 0; stream < 4; stream++) credit_enable[stream] = 1'b1;
    wait_all_drained(1000, "sessions linked every third slot behind held credits");

    // the same slot linked through the link cache before and after a core reset
    slot_after_reset(1'b1);
    slot_after_reset(1'b0);
    counters_expect("after the slot linked across a core reset");
    flags_expect("after the slot linked across a core reset");
  endtask

  // 16 grants outstanding in every slice, from sessions first to first + 15
  task automatic hold_credits(input int first);
    int waited;
    for (int stream = 0; stream < 4; stream++) credit_enable[stream] = 1'b0;
    for (int stream = 0; stream < 4; stream++) arrive_sessions(stream, first, CREDITS);
    waited = 0;
    while (credits_held[0] != CREDITS || credits_held[1] != CREDITS || credits_held[2] != CREDITS
           || credits_held[3] != CREDITS) begin
      @(posedge core_clk);
      if (++waited > 400) fail($sformatf("credits not all taken within 400 cycles from session %0d on", first));
    end
  endtask

  // A core reset empties the wheel. After each reset a session is held on S
  // and later ones are linked at R into slots that S has not reached, which
  // puts their slot words into the link cache. Both rounds run at the same
  // times from the end of their reset, so the session linked after the
  // second reset meets the slot that held a session before it, and it must
  // be the only one granted from that slot.
  task automatic slot_after_reset(input bit first_round);
    longint reset_end;
    core_reset_pulse(16);
    reset_end = core_cycle;
    wait_core(300);
    hold_credits(760);
    while (core_cycle < reset_end + 500) @(posedge core_clk);
    for (int stream = 0; stream < 4; stream++) push_event(stream, ARRIVE, 0, 780);
    if (first_round) begin
      while (core_cycle < reset_end + 700) @(posedge core_clk);
      for (int stream = 0; stream < 4; stream++) push_event(stream, ARRIVE, 0, 781);
    end
    while (core_cycle < reset_end + 900) @(posedge core_clk);
    for (int stream = 0; stream < 4; stream++) push_event(stream, ARRIVE, 0, first_round ? 782 : 783);
    while (core_cycle < reset_end + 1100) @(posedge core_clk);
    for (int stream = 0; stream < 4; stream++) credit_enable[stream] = 1'b1;
    wait_all_drained(600, first_round ? "slots linked after a core reset" : "the same slot linked after a second core reset");
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  // pulses placed at an arbitrary point of the other clock
  task automatic core_pulse_now(input int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic ctl_pulse_now(input int cycles);
    ctl_rst_n = 1'b0;
    repeat (cycles) @(posedge ctl_clk);
    #(ctl_period * 0.3);
    ctl_rst_n = 1'b1;
  endtask

  // Events offered in the first cycle after the core reset ends, one per
  // stream: held off or taken, then granted once the sweep is over.
  localparam int FIRST_SESSION = 2001;
  longint core_release_cycle;

  task automatic first_cycle_events();
    core_release_cycle = core_cycle;
    for (int stream = 0; stream < 4; stream++) push_event(stream, ARRIVE, 0, FIRST_SESSION);
  endtask

  task automatic first_cycle_events_expect(input string what);
    longint cycle;
    for (int stream = 0; stream < 4; stream++) begin
      wait_grant(stream, FIRST_SESSION, core_release_cycle, SWEEP_CYCLES + 80, cycle);
      if (cycle < core_release_cycle + SWEEP_CYCLES)
        fail($sformatf("%s: slice %0d granted the first-cycle event %0d cycles after the reset ended, inside the %0d-cycle sweep",
                       what, stream, cycle - core_release_cycle, SWEEP_CYCLES));
    end
  endtask

  // a request raised in the first ctl_clk cycle after a core reset ends
  task automatic first_access_after_core_reset(input string what);
    logic [31:0] rdata;
    int refusals;
    reg_read_retry(A_ID, rdata, refusals);
    if (rdata != ID_VALUE) fail($sformatf("%s: ID reads 0x%08h", what, rdata));
  endtask

  // all sessions idle, unshaped, 16 credits, no flags, counters at 0
  task automatic fresh_state_expect(input string what);
    longint cycle;
    for (int stream = 0; stream < 4; stream++) credit_enable[stream] = 1'b0;
    for (int stream = 0; stream < 4; stream++) arrive_sessions(stream, 1000, 24);
    wait_core(160);
    for (int stream = 0; stream < 4; stream++)
      if (credits_held[stream] != CREDITS)
        fail($sformatf("%s: slice %0d has %0d grants outstanding with credits held back, expected %0d", what, stream,
                       credits_held[stream], CREDITS));
    for (int stream = 0; stream < 4; stream++) credit_enable[stream] = 1'b1;
    wait_all_drained(200, what);
    flags_expect(what);
    counters_expect(what);
    for (int stream = 0; stream < 4; stream++)
      for (int session = 1000; session < 1024; session++) push_event(stream, DEPART_EMPTY, 0, session);
    wait_all_drained(100, what);
  endtask

  // a register loop that judges values only where no reset came near it
  bit     register_loop_on = 1'b0;
  bit     register_loop_busy = 1'b0;
  int     register_loop_checked = 0;

  task automatic register_loop();
    logic [31:0] rdata;
    bit err;
    int status;
    real start;
    logic [31:0] value;
    register_loop_busy = 1'b1;
    while (register_loop_on) begin
      start = $realtime;
      value = random32();
      reg_access(1'b1, A_POLICY_LO, value, rdata, err, status);
      reg_access(1'b0, A_POLICY_LO, 32'h0, rdata, err, status);
      if (start - last_reset_edge_time > 8.0 * ctl_period && core_rst_n && ctl_rst_n) begin
        if (status != ACKED || err)
          fail($sformatf("register loop: read refused or abandoned (status %0d, err %0d), started %0.1f ns after the last reset edge",
                         status, err, start - last_reset_edge_time));
        if (rdata != value) fail($sformatf("register loop: POLICY_LO reads 0x%08h, 0x%08h written", rdata, value));
        register_loop_checked++;
      end
    end
    register_loop_busy = 1'b0;
  endtask

  // credits returned while the core domain is in reset must be ignored
  task automatic credits_during_reset();
    while (!core_quiet) @(posedge core_clk);
    repeat (6) begin
      @(posedge core_clk);
      for (int stream = 0; stream < 4; stream++) extra_credit[stream] = 1'b1;
    end
  endtask

  task automatic test_reset_mid();
    int taken_before [4];
    logic [31:0] rdata;
    bit err;
    int status;
    logic [31:0] known;
    logic [31:0] pending;
    longint cycle;

    bring_up();
    policy_write(5000, policy_word(1234, 56, 7, 1'b1));
    for (int stream = 0; stream < 4; stream++) start_workload(stream, 0, 128, 0, 1'b1);
    wait_core(400);

    // core reset alone while events, grants and register requests are in flight
    register_loop_on = 1'b1;
    fork
      register_loop();
      begin
        wait_core(200 + random_below(40));
        register_loop_on = 1'b0;
        core_reset_assert();
        repeat (23) @(posedge core_clk);

        // held until the loop's last request is answered, so that the next
        // request rises in the first ctl_clk cycle after the reset
        while (register_loop_busy) @(posedge core_clk);
        core_reset_release();
        first_cycle_events();
      end
    join
    first_access_after_core_reset("first request after a core reset in traffic");
    reg_expect(A_POLICY_LO, 0, "POLICY_LO after a core reset");
    for (int stream = 0; stream < 4; stream++) if (grants_seen[stream] != 0)
      fail($sformatf("slice %0d: a grant during the sweep after the core reset", stream));
    first_cycle_events_expect("core reset in traffic");
    policy_expect(5000, policy_word(1234, 56, 7, 1'b1), "policy entry after a core reset in traffic");
    for (int stream = 0; stream < 4; stream++) start_workload(stream, 0, 128, 0, 1'b1);
    wait_core(300);

    // control reset alone: the core side carries on, a pending write lands at most once
    reg_write(A_POLICY_LO, 32'h1357_9BDF);
    known = 32'h1357_9BDF;
    pending = 32'h2468_ACE0;
    for (int stream = 0; stream < 4; stream++) taken_before[stream] = events_taken[stream];
    fork
      begin
        reg_access(1'b1, A_POLICY_LO, pending, rdata, err, status);
        if (status == ACKED && !err) known = pending;
      end
      begin
        wait_ctl(1 + random_below(3));
        ctl_reset_assert();
        repeat (9) @(posedge ctl_clk);
        ctl_reset_release();
      end
    join
    for (int stream = 0; stream < 4; stream++)
      if (events_taken[stream] - taken_before[stream] < 20)
        fail($sformatf("slice %0d took %0d events during the control reset, the core side must carry on", stream,
                       events_taken[stream] - taken_before[stream]));
    reg_access(1'b0, A_POLICY_LO, 32'h0, rdata, err, status);
    if (status != ACKED || err) fail("first request after a control reset not served normally");
    if (rdata != known && rdata != pending)
      fail($sformatf("POLICY_LO reads 0x%08h after a control reset, expected 0x%08h or the abandoned 0x%08h", rdata, known, pending));
    wait_ctl(12);
    reg_expect(A_POLICY_LO, rdata, "POLICY_LO later, nothing replayed");
    policy_expect(5000, policy_word(1234, 56, 7, 1'b1), "policy entry after a control reset");

    // traffic still clean
    stop_workload();
    wait_all_drained(3000, "after both resets");
    counters_expect("after both resets in traffic");
    flags_expect("after both resets in traffic");
    $display("register loop values checked: %0d", register_loop_checked);
  endtask

  // minimum lengths, alone and together, from a random start
  task automatic min_resets_together(input bit core_first, input string what);
    real core_delay;
    real ctl_delay;
    core_delay = core_first ? 0.0 : real'(random_below(2000)) / 100.0;
    ctl_delay = core_first ? real'(random_below(1000)) / 100.0 : 0.0;
    fork
      begin
        #(core_delay);
        core_reset_assert();
        repeat (15) @(posedge core_clk);
        core_reset_release();
        first_cycle_events();
      end
      begin
        #(ctl_delay);
        ctl_reset_assert();
        repeat (7) @(posedge ctl_clk);
        ctl_reset_release();
        first_access_after_core_reset({what, ", first request"});
      end
    join
    checks_armed = 1'b1;
    first_cycle_events_expect(what);
    fresh_state_expect(what);
  endtask

  task automatic test_reset_min();
    int cycles;
    logic [31:0] rdata;
    bit err;
    int status;

    // random start: every input toggles with both resets high
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    random_inputs = 1'b1;
    cycles = 100 + random_below(300);
    fork
      repeat (cycles) @(posedge core_clk);
      repeat (cycles / 3) begin
        @(posedge ctl_clk);
        reg_req <= random32()[0];
        reg_we <= random32()[0];
        reg_addr <= {random32()[9:2] == 0 ? 8'h00 : 8'h01, random32()[7:2], 2'b00};
        reg_wdata <= random32();
      end
    join
    @(posedge ctl_clk);
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    random_inputs = 1'b0;
    @(posedge core_clk);
    for (int stream = 0; stream < 4; stream++) begin
      ev_valid[stream] <= 1'b0;
      gr_credit[stream] <= 1'b0;
    end

    // both at their minimum, then the design must be as after power-up
    min_resets_together(random_below(2), "both resets at minimum length from a random start");

    // core alone at minimum, in traffic
    for (int stream = 0; stream < 4; stream++) start_workload(stream, 0, 64, 0, 1'b1);
    wait_core(200);
    fork
      begin
        core_reset_assert();
        repeat (15) @(posedge core_clk);
        core_reset_release();
        first_cycle_events();
      end
      credits_during_reset();
    join
    first_access_after_core_reset("core reset at minimum length");
    first_cycle_events_expect("core reset at minimum length");
    fresh_state_expect("core reset at minimum length");

    // control alone at minimum, with a request pending and traffic running
    reg_write(A_POLICY_LO, 32'h0BAD_F00D);
    for (int stream = 0; stream < 4; stream++) start_workload(stream, 0, 64, 0, 1'b1);
    fork
      reg_access(1'b0, A_ID, 32'h0, rdata, err, status);
      begin
        wait_ctl(1 + random_below(4));
        ctl_reset_assert();
        repeat (7) @(posedge ctl_clk);
        ctl_reset_release();
      end
    join
    reg_access(1'b0, A_POLICY_LO, 32'h0, rdata, err, status);
    if (status != ACKED || err || rdata != 32'h0BAD_F00D)
      fail($sformatf("first request after a control reset at minimum length: status %0d err %0d data 0x%08h, expected 0x0BADF00D",
                     status, err, rdata));
    stop_workload();
    wait_all_drained(2000, "control reset at minimum length");
    counters_expect("control reset at minimum length");
    flags_expect("control reset at minimum length");

    // both again, the other one first
    min_resets_together(random_below(2), "both resets at minimum length again");
  endtask

  // a core reset pulse in each ctl_clk cycle of a POLICY_CMD write
  localparam int SWEEP_INDEX = 4100;
  localparam logic [38:0] CANARY = 39'h55_AA55_AA55;

  task automatic test_sweep_core();
    logic [38:0] current;
    logic [38:0] written;
    logic [38:0] word;
    logic [31:0] rdata;
    bit err;
    int status;
    int length;
    int refusals;
    int dropped;
    int acked;
    int parity;
    real phase;

    bring_up();
    policy_write(0, CANARY);
    current = 39'h12_3456_789A;
    policy_write(SWEEP_INDEX, current);
    length = last_transfer_cycles;
    $display("POLICY_CMD write takes %0d ctl_clk cycles", length);
    dropped = 0;
    acked = 0;

    for (int pass = 0; pass < 4; pass++) begin
      parity = pass % 2;
      phase = pass < 2 ? 1.0 : 2.9;
      for (int offset = -2; offset <= length + 1; offset++) begin
        written = {parity[0], offset[5:0], random32()};
        reg_write(A_POLICY_INDEX, SWEEP_INDEX);
        reg_write(A_POLICY_LO, written[31:0]);
        reg_write(A_POLICY_HI, {25'h0, written[38:32]});
        while ((transfers_done - transfers_at_core_reset) % 2 != parity) reg_expect(A_ID, ID_VALUE, "filler read");

        fork
          begin
            if (offset < 0) repeat (-offset) @(ctl_tick);
            reg_access(1'b1, A_POLICY_CMD, 32'd1, rdata, err, status);
          end
          begin
            if (offset >= 0) begin
              @(ctl_tick);
              repeat (offset) @(ctl_tick);
            end
            #(phase);
            core_pulse_now(16);
          end
        join
        if (status != ACKED) fail($sformatf("offset %0d: POLICY_CMD write abandoned with no control reset", offset));

        // registers back at their reset values
        reg_read_retry(A_POLICY_INDEX, rdata, refusals);
        if (rdata != 0) fail($sformatf("offset %0d: POLICY_INDEX reads %0d after the core reset, expected 0", offset, rdata));

        // an acknowledged write stands, a refused one has no effect
        policy_read(SWEEP_INDEX, word);
        if (!err) begin
          acked++;
          if (word != written)
            fail($sformatf("offset %0d parity %0d: acknowledged POLICY_CMD write lost, entry 0x%010h, written 0x%010h", offset,
                           parity, word, written));
        end else begin
          dropped++;
          if (word != current)
            fail($sformatf("offset %0d parity %0d: refused POLICY_CMD write took effect, entry 0x%010h, expected 0x%010h", offset,
                           parity, word, current));
        end
        current = word;
        if (offset == length / 2 || offset == length + 1) policy_expect(0, CANARY, "entry 0, untouched by the sweep");
      end
    end
    $display("core reset sweep over %0d cycles at two phases: %0d acknowledged, %0d refused", length + 4, acked, dropped);
    if (acked == 0 || dropped == 0) fail("the core reset sweep never hit both outcomes");
  endtask

  // a control reset pulse in each ctl_clk cycle of a register write
  task automatic test_sweep_ctl();
    logic [31:0] current;
    logic [31:0] written;
    logic [31:0] rdata;
    bit err;
    int status;
    int length;
    int abandoned;
    int landed;
    int swept_status;
    int parity;
    real phase;

    bring_up();
    start_workload(0, 0, 32, 0, 1'b1);
    current = 32'hC0DE_0000;
    reg_write(A_POLICY_LO, current);
    length = last_transfer_cycles;
    $display("POLICY_LO write takes %0d ctl_clk cycles", length);
    abandoned = 0;
    landed = 0;

    for (int pass = 0; pass < 4; pass++) begin
      parity = pass % 2;
      phase = pass < 2 ? 1.0 : 2.9;
      for (int offset = 0; offset <= length + 1; offset++) begin
        while ((transfers_done - transfers_at_ctl_reset) % 2 != parity) reg_expect(A_POLICY_LO, current, "filler read");
        written = {parity[0], offset[6:0], random32()[23:0]};
        fork
          reg_access(1'b1, A_POLICY_LO, written, rdata, err, status);
          begin
            @(ctl_tick);
            repeat (offset) @(ctl_tick);
            #(phase);
            ctl_pulse_now(8);
          end
        join
        swept_status = status;
        if (status == ACKED && err) fail($sformatf("offset %0d: write refused with the core domain running", offset));

        // raised in the first cycle after the reset, served normally
        reg_access(1'b0, A_POLICY_LO, 32'h0, rdata, err, status);
        if (status != ACKED || err)
          fail($sformatf("offset %0d: first request after the control reset not served normally (status %0d, err %0d)", offset,
                         status, err));
        if (status == ACKED && !err && rdata != written && rdata != current)
          fail($sformatf("offset %0d: POLICY_LO reads 0x%08h, expected 0x%08h or 0x%08h", offset, rdata, current, written));
        if (swept_status == ACKED && rdata != written)
          fail($sformatf("offset %0d: acknowledged write of 0x%08h lost, POLICY_LO reads 0x%08h", offset, written, rdata));
        if (swept_status == ABANDONED) abandoned++;
        if (rdata == written) landed++;
        current = rdata;
        wait_ctl(6);
        reg_expect(A_POLICY_LO, current, $sformatf("offset %0d: POLICY_LO later, nothing replayed", offset));
      end
    end
    $display("control reset sweep over %0d cycles at two phases: %0d abandoned, %0d landed", length + 2, abandoned, landed);
    if (abandoned == 0) fail("the control reset sweep never hit a transfer in progress");
    read_command_sweep();
    stop_workload();
    wait_all_drained(400, "control reset sweep");
    counters_expect("after the control reset sweep");
    flags_expect("after the control reset sweep");
  endtask

  // A control reset moved in 0.4 ns steps across a POLICY_CMD read, so that
  // the core side also sees it while the policy macro read is in flight. An
  // abandoned read may fill POLICY_LO and POLICY_HI, but only both together.
  task automatic read_command_sweep();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] rdata;
    bit err;
    int status;
    int filled;

    policy_write(SWEEP_INDEX, CANARY);
    filled = 0;
    for (int step = 0; step < 40; step++) begin
      reg_write(A_POLICY_LO, 32'h0);
      reg_write(A_POLICY_HI, 32'h0);
      fork
        reg_access(1'b1, A_POLICY_CMD, 32'd2, rdata, err, status);
        begin
          @(ctl_tick);
          #(10.0 + 0.4 * real'(step));
          ctl_pulse_now(8);
        end
      join
      reg_access(1'b0, A_POLICY_LO, 32'h0, low, err, status);
      if (status != ACKED || err) fail($sformatf("step %0d: POLICY_LO read after the control reset not served", step));
      reg_read(A_POLICY_HI, high);
      if (low == CANARY[31:0] && high == {25'h0, CANARY[38:32]}) filled++;
      else if (low != 0 || high != 0)
        fail($sformatf("step %0d: POLICY_LO 0x%08h and POLICY_HI 0x%08h after a read command cut by a control reset", step, low, high));
    end
    $display("read command cut by a control reset: %0d of 40 filled the window", filled);
    if (filled == 40) fail("no read command was cut by the control reset");
  endtask

  // ---------------------------------------------------------------------
  // Rate updates against a core reset and the sweep
  // ---------------------------------------------------------------------

  // Session 2047 of slice 0 sits in the last row that the sweep writes.
  localparam int LAST_ROW_SESSION = 2047;
  localparam int SPARE_SESSION = 2046;
  localparam int SPACING_LENGTH = 20;

  // retried after a core reset until the bridge serves it
  task automatic reg_write_retry(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit err;
    int status;
    int refusals;
    refusals = 0;
    forever begin
      reg_access(1'b1, address, wdata, rdata, err, status);
      if (status == ACKED && !err) break;
      refusals++;
      if (refusals > 20) fail($sformatf("write to 0x%04h refused %0d times after the core reset ended", address, refusals));
    end
  endtask

  // One DEPART_MORE after a grant that came at once, so E was about 3 cycles
  // before it, and the next grant must come a whole charge at 16 cycles per
  // byte after that E.
  task automatic spacing_expect(input int stream, input int session, input string what);
    longint granted;
    longint cycle;
    longint eligible;
    granted = grant_cycle[stream][session];
    push_event(stream, DEPART_MORE, SPACING_LENGTH, session);
    wait_grant(stream, session, granted, CYCLES_PER_BYTE * SPACING_LENGTH + 400, cycle);
    eligible = granted - 3 + CYCLES_PER_BYTE * SPACING_LENGTH;
    if (eligible < link_cycle[stream][session] + 5) eligible = link_cycle[stream][session] + 5;
    if (cycle < eligible - 68 || cycle > eligible + 24)
      fail($sformatf("slice %0d, %s: session %0d granted at cycle %0d, expected about %0d (window -68..+24)", stream, what,
                     session, cycle, eligible));
    push_event(stream, DEPART_EMPTY, 0, session);
  endtask

  task automatic test_sweep_update();
    logic [31:0] rdata;
    bit err;
    int status;
    int length;
    int acked;
    int refused;
    longint release_cycle;
    longint cycle;

    bring_up();
    policy_write(LAST_ROW_SESSION, policy_word(CEILING_MAX, 100, 0, 1'b1));
    policy_write(SPARE_SESSION, policy_word(CEILING_MAX, 100, 0, 1'b1));
    reg_write(A_RATE_SESSION, SPARE_SESSION);
    reg_write(A_RATE_NET, 2 * SLOW_KBPS);
    length = last_transfer_cycles;
    $display("RATE_NET write takes %0d ctl_clk cycles", length);
    acked = 0;
    refused = 0;

    // core reset alone in each ctl_clk cycle of a RATE_NET write
    for (int offset = -2; offset <= length + 1; offset++) begin
      reg_write(A_RATE_SESSION, SPARE_SESSION);
      fork
        begin
          if (offset < 0) repeat (-offset) @(ctl_tick);
          reg_access(1'b1, A_RATE_NET, 2 * SLOW_KBPS, rdata, err, status);
        end
        begin
          if (offset >= 0) begin
            @(ctl_tick);
            repeat (offset) @(ctl_tick);
          end
          #(1.3);
          core_pulse_now(16);
          first_cycle_events();
        end
      join
      if (status != ACKED) fail($sformatf("offset %0d: RATE_NET write abandoned with no control reset", offset));
      if (err) refused++;
      else acked++;
      first_access_after_core_reset($sformatf("offset %0d, first request after the core reset", offset));
      first_cycle_events_expect($sformatf("offset %0d", offset));

      // the update was either done before the reset or not at all
      reg_expect(A_LAST_SESSION, 0, $sformatf("offset %0d, LAST_SESSION after the core reset", offset));
      for (int stream = 0; stream < 4; stream++) push_event(stream, DEPART_EMPTY, 0, FIRST_SESSION);
      wait_all_drained(200, $sformatf("offset %0d", offset));
    end
    $display("core reset over %0d cycles of a RATE_NET write: %0d acknowledged, %0d refused", length + 4, acked, refused);
    if (acked == 0 || refused == 0) fail("the core reset never hit both outcomes of a RATE_NET write");
    counters_expect("after the RATE_NET resets");
    flags_expect("after the RATE_NET resets");

    // An update written during the sweep waits at the slice pins for the first
    // up_ready, and an ARRIVE waits for the first ev_ready beside it.
    core_reset_pulse(16);
    release_cycle = core_cycle;
    push_event(0, ARRIVE, 0, LAST_ROW_SESSION);
    reg_write_retry(A_RATE_SESSION, LAST_ROW_SESSION);
    reg_write_retry(A_RATE_NET, SLOW_KBPS);
    $display("RATE_NET for session %0d acknowledged %0d cycles into the sweep", LAST_ROW_SESSION, core_cycle - release_cycle);
    if (core_cycle - release_cycle > SWEEP_CYCLES - 140)
      fail($sformatf("RATE_NET acknowledged %0d cycles after the core reset, too late to meet the end of the sweep",
                     core_cycle - release_cycle));
    wait_grant(0, LAST_ROW_SESSION, release_cycle, SWEEP_CYCLES + 80, cycle);
    if (cycle < release_cycle + SWEEP_CYCLES)
      fail($sformatf("session %0d granted %0d cycles after the reset ended, inside the sweep", LAST_ROW_SESSION, cycle - release_cycle));
    spacing_expect(0, LAST_ROW_SESSION, "rate update taken at the end of the sweep");
    last_update_expect(LAST_ROW_SESSION, SLOW_KBPS, 11 << 9, "rate update during the sweep");
    wait_all_drained(200, "rate update during the sweep");
    counters_expect("after the rate update during the sweep");
    flags_expect("after the rate update during the sweep");
  endtask

  // ---------------------------------------------------------------------
  // CHARGE after a long idle time
  // ---------------------------------------------------------------------

  // The idle time matters only through max(T, now), so any idle time longer
  // than the old T's lead plus the charge shows a CHARGE that skips the max.
  // +idle_cycles=8928000 gives the 10 ms case.
  localparam int IDLE_SESSION = 1500;
  localparam int IDLE_CHARGE_LENGTH = 200;
  localparam int IDLE_LAST_LENGTH = 100;

  task automatic test_charge_idle();
    longint idle_cycles;
    longint idle_start;
    longint cycle;
    longint eligible;
    int charge;

    bring_up();
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 8000;
    for (int stream = 0; stream < 4; stream++) begin
      policy_write(2048 * stream + IDLE_SESSION, policy_word(SLOW_KBPS, 100, 0, 1'b1));
      rate_update(2048 * stream + IDLE_SESSION, SLOW_KBPS);
    end
    last_update_expect(2048 * 3 + IDLE_SESSION, SLOW_KBPS, 11 << 9, "idle sessions at 16 cycles per byte");

    // slices 0 and 1 leave T a packet ahead of their last grant, slices 2
    // and 3 keep T from the sweep
    for (int stream = 0; stream < 2; stream++) push_event(stream, ARRIVE, 0, IDLE_SESSION);
    for (int stream = 0; stream < 2; stream++) begin
      wait_grant(stream, IDLE_SESSION, 0, 200, cycle);
      push_event(stream, DEPART_EMPTY, IDLE_LAST_LENGTH, IDLE_SESSION);
    end
    wait_all_drained(200, "last packet before the idle time");
    idle_start = core_cycle;
    while (core_cycle < idle_start + idle_cycles) @(posedge core_clk);

    // ARRIVE right behind the CHARGE in slices 0 and 2, 50 cycles later in 1 and 3
    for (int stream = 0; stream < 4; stream++) begin
      push_event(stream, CHARGE, IDLE_CHARGE_LENGTH, IDLE_SESSION);
      if (stream % 2 == 0) push_event(stream, ARRIVE, 0, IDLE_SESSION);
    end
    wait_core(50);
    for (int stream = 1; stream < 4; stream += 2) push_event(stream, ARRIVE, 0, IDLE_SESSION);
    charge = CYCLES_PER_BYTE * IDLE_CHARGE_LENGTH;
    for (int stream = 0; stream < 4; stream++) begin
      wait_grant(stream, IDLE_SESSION, idle_start, charge + 400, cycle);
      eligible = charge_cycle[stream][IDLE_SESSION] + 5 + charge;
      $display("slice %0d: ARRIVE granted %0d cycles after the CHARGE, charged time %0d cycles, idle %0d cycles", stream,
               cycle - charge_cycle[stream][IDLE_SESSION], charge, charge_cycle[stream][IDLE_SESSION] - idle_start);
      if (cycle < eligible - 68 || cycle > eligible + 24)
        fail($sformatf("slice %0d: ARRIVE after a CHARGE on a session idle for %0d cycles granted at %0d, expected about %0d",
                       stream, charge_cycle[stream][IDLE_SESSION] - idle_start, cycle, eligible));
      push_event(stream, DEPART_EMPTY, 0, IDLE_SESSION);
    end
    wait_all_drained(200, "charge after the idle time");
    counters_expect("after the charge after the idle time");
    flags_expect("after the charge after the idle time");
  endtask

  // ---------------------------------------------------------------------
  // Policy table clear
  // ---------------------------------------------------------------------

  // The clear runs 2,048 core_clk cycles from the cycle after the core domain
  // carries out the command, and that cycle comes before the acknowledge by
  // the return of the handshake through the ctl_clk synchronizer. An end
  // measured from the acknowledge is therefore accepted from CLEAR_EARLY to
  // CLEAR_LATE cycles after it.
  localparam int CLEAR_ROWS = 2048;
  localparam int ACK_LEAD = 22;
  localparam int CLEAR_EARLY = CLEAR_ROWS - ACK_LEAD;
  localparam int CLEAR_LATE = CLEAR_ROWS + 1;
  localparam int CLEAR_TIMEOUT = 800;
  localparam int QUICK_ACK = 40;

  longint clear_ack_cycle;
  longint clear_end_low;
  longint clear_end_high;

  function automatic logic [38:0] valid_word();
    return {1'b1, random32()[5:0], random32()};
  endfunction

  task automatic clear_start(input string what);
    logic [31:0] rdata;
    bit err;
    int status;
    reg_access(1'b1, A_POLICY_CMD, 32'd3, rdata, err, status);
    if (status != ACKED || err) fail($sformatf("%s: POLICY_CMD write of 3 not taken (status %0d, err %0d)", what, status, err));
    clear_ack_cycle = core_cycle;
  endtask

  // STATUS polled until clearing falls. The end lies after the start of the
  // last poll that saw clearing and before the acknowledge of the first one
  // that did not.
  task automatic clear_wait(input string what, input bit check_length);
    logic [31:0] rdata;
    longint last_busy_start;
    last_busy_start = clear_ack_cycle;
    forever begin
      reg_read(A_STATUS, rdata);
      if (!rdata[1]) break;
      if (rdata[2]) fail($sformatf("%s: STATUS 0x%08h, cleared reads 1 while clearing is 1", what, rdata));
      last_busy_start = request_start_cycle;
      if (core_cycle - clear_ack_cycle > CLEAR_ROWS + 400)
        fail($sformatf("%s: clearing still 1 %0d cycles after the clear command", what, core_cycle - clear_ack_cycle));
    end
    if (rdata[2:1] != 2'b10) fail($sformatf("%s: STATUS 0x%08h after the clear, expected cleared 1 and clearing 0", what, rdata));
    clear_end_low = last_busy_start - clear_ack_cycle;
    clear_end_high = core_cycle - clear_ack_cycle;
    if (check_length && (clear_end_high < CLEAR_EARLY || clear_end_low > CLEAR_LATE))
      fail($sformatf("%s: clear ended %0d to %0d cycles after its acknowledge, expected %0d to %0d (2,048 cycles, the ack up to %0d behind the start)",
                     what, clear_end_low, clear_end_high, CLEAR_EARLY, CLEAR_LATE, ACK_LEAD));
  endtask

  task automatic policy_fill(input int session, input logic [38:0] word);
    reg_write(A_POLICY_LO, word[31:0]);
    reg_write(A_POLICY_HI, {25'h0, word[38:32]});
    reg_write(A_POLICY_INDEX, session);
    reg_write(A_POLICY_CMD, 32'd1);
  endtask

  task automatic last_read(output logic [31:0] last [3]);
    reg_read(A_LAST_SESSION, last[0]);
    reg_read(A_LAST_RATE, last[1]);
    reg_read(A_LAST_INVERSE, last[2]);
  endtask

  task automatic last_expect(input logic [31:0] last [3], input string what);
    reg_expect(A_LAST_SESSION, last[0], {what, ", LAST_SESSION unchanged"});
    reg_expect(A_LAST_RATE, last[1], {what, ", LAST_RATE unchanged"});
    reg_expect(A_LAST_INVERSE, last[2], {what, ", LAST_INVERSE unchanged"});
  endtask

  // a valid update, so that LAST_* hold values of our own
  task automatic last_mark(input int session, output logic [31:0] last [3]);
    policy_write(session, policy_word(CEILING_MAX, 100, 1, 1'b1));
    rate_update(session, 1_000_000 + session);
    last_update_expect(session, 1_000_000 + session, inverse_code(1_000_000 + session), "marking update");
    last_read(last);
  endtask

  // A RATE_NET of a cleared entry sets no_policy and sends nothing, which
  // LAST_* show, since they follow every RATE payload handed to a link.
  task automatic no_policy_expect(input int session, input logic [31:0] last [3], input logic [31:0] status, input string what);
    wait_ctl(40);
    reg_expect(A_STATUS, status | NO_POLICY, {what, ", STATUS.no_policy"});
    last_expect(last, what);
  endtask

  task automatic clear_setup();
    bring_up();
    reg_timeout = CLEAR_TIMEOUT;
    policy_refusal_ok = 1'b1;
  endtask

  task automatic clear_teardown();
    reg_timeout = REG_TIMEOUT;
    policy_refusal_ok = 1'b0;
  endtask

  // Reading all 8,192 entries takes about 33,000 register accesses, so the
  // entries are sampled: the first two and last two rows of every macro and
  // four random rows between.
  task automatic test_clear_basic();
    int sessions [32];
    logic [38:0] words [32];
    logic [31:0] last [3];
    int count;

    clear_setup();
    count = 0;
    for (int macro = 0; macro < 4; macro++) begin
      sessions[count++] = 2048 * macro;
      sessions[count++] = 2048 * macro + 1;
      sessions[count++] = 2048 * macro + 2046;
      sessions[count++] = 2048 * macro + 2047;
      for (int index = 0; index < 4; index++) sessions[count++] = 2048 * macro + 2 + random_below(2044);
    end
    last_mark(2048 * 3 + 5, last);
    foreach (sessions[index]) begin
      words[index] = valid_word();
      policy_fill(sessions[index], words[index]);
    end
    for (int macro = 0; macro < 4; macro++) policy_expect(sessions[8 * macro + 3], words[8 * macro + 3], "entry before the clear");
    reg_expect(A_STATUS, 0, "STATUS before the clear");

    clear_start("clear_basic");
    clear_wait("clear_basic", 1'b1);
    $display("FIGURE clear_cycles %0d", clear_end_high);
    $display("clear_basic: clear ended %0d to %0d core cycles after its acknowledge, first STATUS read with clearing 0 acknowledged at %0d",
             clear_end_low, clear_end_high, clear_end_high);
    foreach (sessions[index]) policy_expect(sessions[index], 39'h0, "entry after the clear");
    reg_expect(A_STATUS, CLEARED, "STATUS after the clear");

    // every slice's update finds valid = 0
    for (int macro = 0; macro < 4; macro++) begin
      rate_update(sessions[8 * macro + 4 + macro], 2_000_000);
      no_policy_expect(sessions[8 * macro + 4 + macro], last, CLEARED, $sformatf("RATE_NET of cleared session %0d",
                       sessions[8 * macro + 4 + macro]));
      reg_write(A_STATUS, 32'hFFFF_FFFF);
      reg_expect(A_STATUS, CLEARED, "STATUS after writing ones, cleared stays");
    end
    flags_expect("after the clear");
    clear_teardown();
  endtask

  // requests that meet a running clear
  localparam int MEET_ENTRY = 2048 * 2 + 321;
  localparam int MEET_RATED = 2048 + 77;
  localparam int MEET_HELD = 2048 * 3 + 1500;
  localparam int MEET_INVALID = 900;
  localparam logic [31:0] MARK_LO = 32'hC1EA_5A5A;
  localparam logic [31:0] MARK_HI = 32'h0000_0033;

  task automatic meet_expect_err(input logic [31:0] command);
    logic [31:0] rdata;
    bit err;
    int status;
    reg_access(1'b1, A_POLICY_CMD, command, rdata, err, status);
    if (status != ACKED) fail($sformatf("POLICY_CMD write of %0d during a clear abandoned", command));
    if (!err) fail($sformatf("POLICY_CMD write of %0d during a clear acknowledged without reg_err, expected a refusal", command));
  endtask

  task automatic meet_expect_quick(input logic [15:0] address, input logic [31:0] wdata, input string what);
    reg_write(address, wdata);
    if (last_transfer_cycles > QUICK_ACK)
      fail($sformatf("%s during a clear took %0d ctl_clk cycles, it must not wait for the clear", what, last_transfer_cycles));
  endtask

  task automatic test_clear_meet();
    logic [31:0] last [3];
    logic [31:0] rdata;
    logic [38:0] rated_word;
    int net;
    longint held_ack;

    clear_setup();
    last_mark(3 * 2048 + 9, last);
    policy_write(MEET_ENTRY, valid_word());
    policy_write(MEET_HELD, policy_word(CEILING_MAX, 100, 2, 1'b1));
    rated_word = policy_word(20_000, 50, 3, 1'b1);
    policy_write(MEET_RATED, rated_word);

    // no_policy set beforehand, a flag in slice 1 to clear
    policy_write(MEET_INVALID, policy_word(1000, 100, 0, 1'b0));
    rate_update(MEET_INVALID, 5000);
    wait_ctl(40);
    reg_expect(A_STATUS, NO_POLICY, "STATUS after an update of an invalid entry");
    push_event(1, ARRIVE, 0, 100);
    push_event(1, ARRIVE, 0, 100);
    wait_drained(1, 200, "flag events");
    wait_core(30);
    reg_write(A_POLICY_INDEX, MEET_ENTRY);
    reg_write(A_POLICY_LO, MARK_LO);
    reg_write(A_POLICY_HI, MARK_HI);

    // an update acknowledged just before the clear command uses the old word
    net = 24_000;
    rate_update(MEET_RATED, net);
    clear_start("clear_meet");

    reg_expect(A_ID, ID_VALUE, "ID during a clear");
    reg_expect(A_STATUS, NO_POLICY | CLEARING, "STATUS during a clear");
    meet_expect_err(32'd1);
    meet_expect_err(32'd2);
    meet_expect_err(32'd3);
    meet_expect_quick(A_POLICY_CMD, 32'd0, "POLICY_CMD write of 0");
    meet_expect_quick(A_POLICY_CMD, 32'd5, "POLICY_CMD write of 5");
    reg_expect(A_POLICY_LO, MARK_LO, "POLICY_LO after refused commands");
    reg_expect(A_POLICY_HI, MARK_HI, "POLICY_HI after refused commands");
    last_update_expect(MEET_RATED, 12_000, (16 << 9) | 83, "update acknowledged before the clear command");
    meet_expect_quick(A_PROFILE_WRITE, {4'h0, 4'd9, 7'h0, 1'b0, 8'd4, 8'd4}, "PROFILE_WRITE");
    meet_expect_quick(A_FLAG_CLEAR, {22'h0, 2'd1, 8'hFF}, "FLAG_CLEAR");
    expected_flags[1] = 8'h00;
    wait_core(40);
    reg_expect(16'h0118, 32'h0, "FLAGS_1 after a FLAG_CLEAR during a clear");
    reg_expect(16'h0110, events_taken[1], "EVENTS_1 during a clear");
    reg_expect(16'h0114, grants_seen[1], "GRANTS_1 during a clear");
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, CLEARING, "STATUS during a clear after writing ones, only no_policy clears");
    if (core_cycle - clear_ack_cycle > CLEAR_EARLY - 200)
      fail($sformatf("clear_meet: requests during the clear ran %0d cycles past its acknowledge", core_cycle - clear_ack_cycle));

    // a RATE_NET write waits for the end
    last_read(last);
    rate_update(MEET_HELD, 3_000_000);
    held_ack = core_cycle - clear_ack_cycle;
    $display("clear_meet: RATE_NET during the clear acknowledged %0d cycles after the clear command", held_ack);
    if (held_ack < CLEAR_EARLY + 1)
      fail($sformatf("RATE_NET write during a clear acknowledged %0d cycles after the clear command, before the clear ends (%0d at the earliest)",
                     held_ack, CLEAR_EARLY + 1));
    if (held_ack > CLEAR_LATE + 60)
      fail($sformatf("RATE_NET write during a clear acknowledged %0d cycles after the clear command, the clear ends by %0d", held_ack, CLEAR_LATE));
    reg_read(A_STATUS, rdata);
    if (rdata[2:1] != 2'b10)
      fail($sformatf("STATUS 0x%08h right after the held RATE_NET, expected clearing 0 and cleared 1 (the running clear ends at its time)", rdata));
    no_policy_expect(MEET_HELD, last, CLEARED, "RATE_NET held by the clear");
    policy_expect(MEET_ENTRY, 39'h0, "entry written by a refused POLICY_CMD 1 during the clear");
    policy_expect(MEET_HELD, 39'h0, "entry of the held update");
    push_event(1, DEPART_EMPTY, 0, 100);
    wait_all_drained(200, "clear_meet");
    flags_expect("after clear_meet");
    clear_teardown();
  endtask

  // core reset alone during a clear: rows 0 to k are zero, the rest old
  localparam int WINDOW_BELOW = 4;
  localparam int WINDOW_ABOVE = 28;

  task automatic clear_core_reset_round(input int delay, input string what);
    logic [38:0] window [64];
    logic [38:0] outside [12];
    int outside_rows [12];
    logic [38:0] word;
    logic [31:0] rdata;
    int first;
    int count;
    int boundary;
    int refusals;
    longint reset_delay;

    // rows around the expected stop in every macro, and rows far from it
    first = delay - WINDOW_BELOW < 0 ? 0 : delay - WINDOW_BELOW;
    count = delay + WINDOW_ABOVE - first + 1;
    for (int row = 0; row < count; row++) begin
      window[row] = valid_word();
      reg_write(A_POLICY_LO, window[row][31:0]);
      reg_write(A_POLICY_HI, {25'h0, window[row][38:32]});
      for (int macro = 0; macro < 4; macro++) begin
        reg_write(A_POLICY_INDEX, 2048 * macro + first + row);
        reg_write(A_POLICY_CMD, 32'd1);
      end
    end
    for (int index = 0; index < 12; index++) begin
      if (index < 4 && first > 2) outside_rows[index] = 2048 * index + random_below(first);
      else outside_rows[index] = 2048 * (index % 4) + first + count + random_below(2047 - first - count);
      if (index >= 8) outside_rows[index] = 2048 * (index % 4) + 2047;
      outside[index] = valid_word();
      policy_fill(outside_rows[index], outside[index]);
    end

    clear_start(what);
    while (core_cycle < clear_ack_cycle + delay) @(posedge core_clk);
    core_reset_assert();
    reset_delay = core_cycle - clear_ack_cycle;
    repeat (15) @(posedge core_clk);
    core_reset_release();
    wait_core(8);
    reg_read_retry(A_STATUS, rdata, refusals);
    if (rdata != 0) fail($sformatf("%s: STATUS 0x%08h after the core reset, expected clearing and cleared 0", what, rdata));

    // boundary in macro 0, then the same rows in the others
    boundary = -1;
    for (int row = 0; row < count; row++) begin
      policy_read(first + row, word);
      if (word == window[row]) begin
        if (boundary < 0) boundary = first + row;
      end else if (word == 0) begin
        if (boundary >= 0)
          fail($sformatf("%s: row %0d is zero above row %0d, which kept its contents, rows must clear from row 0", what, first + row, boundary));
      end else fail($sformatf("%s: row %0d holds 0x%010h, neither zero nor its old 0x%010h", what, first + row, word, window[row]));
    end
    if (boundary < 0) boundary = first + count;
    $display("%s: reset asserted %0d cycles after the clear acknowledge, rows 0 to %0d cleared", what, reset_delay, boundary - 1);
    if (boundary < reset_delay || boundary > reset_delay + ACK_LEAD + 2)
      fail($sformatf("%s: reset asserted %0d cycles after the clear acknowledge left rows 0 to %0d cleared, expected the last cleared row between %0d and %0d (ack lead and a cycle of reset synchronizer)",
                     what, reset_delay, boundary - 1, reset_delay - 1, reset_delay + ACK_LEAD + 1));
    for (int macro = 1; macro < 4; macro++) begin
      if (boundary > first)
        policy_expect(2048 * macro + boundary - 1, 39'h0, $sformatf("%s, macro %0d below the boundary", what, macro));
      if (boundary < first + count)
        policy_expect(2048 * macro + boundary, window[boundary - first],
                      $sformatf("%s, macro %0d at the boundary", what, macro));
    end
    for (int index = 0; index < 12; index++)
      policy_expect(outside_rows[index], (outside_rows[index] % 2048) < first ? 39'h0 : outside[index],
                    $sformatf("%s, row far from the boundary", what));

    // a new clear runs to its end
    clear_start({what, ", new clear"});
    clear_wait({what, ", new clear"}, 1'b1);
    for (int macro = 0; macro < 4; macro++) begin
      policy_expect(2048 * macro + first + count - 1, 39'h0, {what, ", new clear, window top"});
      policy_expect(2048 * macro + 2047, 39'h0, {what, ", new clear, last row"});
    end
    if (boundary < first + count) policy_expect(boundary, 39'h0, {what, ", new clear, boundary row"});
  endtask

  task automatic test_clear_core_reset();
    clear_setup();
    clear_core_reset_round(700 + random_below(600), "core reset in the middle of a clear");
    clear_core_reset_round(0, "core reset right after the clear acknowledge");
    clear_teardown();
  endtask

  // control reset alone during a clear, with a RATE_NET held by it
  localparam int HELD_SESSION = 2048 * 2 + 1999;

  task automatic test_clear_ctl_reset();
    logic [31:0] last [3];
    logic [31:0] rdata;
    bit err;
    int status;

    clear_setup();
    last_mark(2048 + 44, last);
    policy_write(HELD_SESSION, policy_word(CEILING_MAX, 100, 0, 1'b1));
    reg_write(A_RATE_SESSION, HELD_SESSION);
    clear_start("clear_ctl_reset");
    wait_ctl(40);
    fork
      reg_access(1'b1, A_RATE_NET, 1_500_000, rdata, err, status);
      begin
        wait_ctl(60);
        ctl_reset_pulse(8);
      end
    join
    if (status != ABANDONED)
      fail($sformatf("RATE_NET held by the clear not abandoned by the control reset (status %0d, err %0d)", status, err));

    // served at once, while the clear still runs
    reg_access(1'b0, A_STATUS, 32'h0, rdata, err, status);
    if (status != ACKED || err) fail($sformatf("first request after the control reset not served (status %0d, err %0d)", status, err));
    if (rdata != CLEARING) fail($sformatf("STATUS 0x%08h after the control reset, expected clearing only", rdata));
    clear_wait("clear across a control reset", 1'b1);
    for (int macro = 0; macro < 4; macro++) policy_expect(2048 * macro + 2047, 39'h0, "last row after a clear across a control reset");

    // The dropped update must not come back: its entry is valid again, so a
    // replay would send a message, and one before the write would set no_policy.
    policy_write(HELD_SESSION, policy_word(CEILING_MAX, 100, 0, 1'b1));
    wait_ctl(100);
    reg_expect(A_STATUS, CLEARED, "STATUS after a RATE_NET dropped by the control reset, no_policy must stay 0");
    last_expect(last, "RATE_NET dropped by the control reset");
    rate_update(HELD_SESSION, 1_500_000);
    last_update_expect(HELD_SESSION, 1_500_000, inverse_code(1_500_000), "update after the control reset");
    clear_teardown();
  endtask

  // Requests moved across the end of a clear, one ctl_clk cycle at a time.
  // A request decoded in the last clear cycle meets the clear, and one in
  // the next is served, so each step accepts either outcome, checked for
  // its effect, and the outcomes must change once and stay changed.
  localparam int AFTER_ENTRY = 2048 * 3 + 600;
  localparam int AFTER_STEPS = 6;

  task automatic test_clear_after();
    logic [31:0] last [3];
    logic [31:0] rdata;
    logic [38:0] word;
    logic [38:0] entry;
    bit err;
    int status;
    int taken [4];
    int refused [4];
    bit seen_taken;
    longint ack_delay;
    string what;

    clear_setup();
    last_mark(2048 + 45, last);
    for (int kind = 0; kind < 4; kind++) begin
      // about 20,000 cycles a kind, so the watchdog counts from each kind
      test_start_cycle = core_cycle;
      seen_taken = 1'b0;
      taken[kind] = 0;
      refused[kind] = 0;
      for (int step = 0; step < AFTER_STEPS; step++) begin
        what = $sformatf("%s decoded near the end of a clear, step %0d", kind == 3 ? "RATE_NET" :
                         $sformatf("POLICY_CMD %0d", kind + 1), step);
        word = valid_word();
        policy_write(AFTER_ENTRY, word);
        reg_write(A_POLICY_LO, MARK_LO);
        reg_write(A_POLICY_HI, MARK_HI);
        reg_write(A_RATE_SESSION, AFTER_ENTRY);
        reg_write(A_STATUS, 1);
        clear_start(what);
        while (core_cycle < clear_ack_cycle + CLEAR_ROWS - 36 + 4 * step) @(posedge core_clk);
        if (kind == 3) reg_access(1'b1, A_RATE_NET, 2_000_000, rdata, err, status);
        else reg_access(1'b1, A_POLICY_CMD, kind + 1, rdata, err, status);
        ack_delay = core_cycle - clear_ack_cycle;
        if (status != ACKED) fail({what, ": abandoned"});
        if (kind == 3) begin
          if (err) fail({what, ": refused"});
          no_policy_expect(AFTER_ENTRY, last, CLEARED, what);
          if (ack_delay > CLEAR_LATE + 60) fail($sformatf("%s: acknowledged %0d cycles after the clear command", what, ack_delay));
          taken[kind]++;
          continue;
        end
        if (err) refused[kind]++;
        else taken[kind]++;
        if (err && seen_taken) fail({what, ": refused after an earlier step was served"});
        seen_taken |= !err;
        case (kind)
          0: policy_expect(AFTER_ENTRY, err ? 39'h0 : {MARK_HI[6:0], MARK_LO},
                           {what, err ? ": refused, the entry stays zero" : ": served, the entry holds the new word"});
          1: begin
            reg_read(A_POLICY_LO, rdata);
            reg_read(A_POLICY_HI, entry[31:0]);
            if (err && (rdata != MARK_LO || entry[31:0] != MARK_HI))
              fail($sformatf("%s: refused, yet POLICY_LO 0x%08h POLICY_HI 0x%08h changed", what, rdata, entry[31:0]));
            if (!err && (rdata != 0 || entry[31:0] != 0))
              fail($sformatf("%s: served, POLICY_LO 0x%08h POLICY_HI 0x%08h, expected the zero word", what, rdata, entry[31:0]));
          end
          2: begin
            reg_read(A_STATUS, rdata);
            if (err && rdata[2:1] != 2'b10) fail($sformatf("%s: refused, yet STATUS reads 0x%08h", what, rdata));
            if (!err) begin
              if (rdata[2:1] != 2'b01) fail($sformatf("%s: served, STATUS 0x%08h, expected a new clear with cleared 0", what, rdata));
              clear_ack_cycle = clear_ack_cycle + ack_delay;
              clear_wait({what, ", new clear"}, 1'b1);
              policy_expect(AFTER_ENTRY, 39'h0, {what, ", entry after the new clear"});
            end
          end
        endcase
        clear_wait(what, 1'b0);
      end
      $display("clear_after: %s, %0d served and %0d refused over %0d steps", kind == 3 ? "RATE_NET" :
               $sformatf("POLICY_CMD %0d", kind + 1), taken[kind], refused[kind], AFTER_STEPS);
      if (!seen_taken && kind != 3) fail($sformatf("clear_after: POLICY_CMD %0d never served near the end of a clear", kind + 1));
    end
    if (refused[0] + refused[1] + refused[2] == 0) fail("clear_after: no step reached inside the clear, the sweep missed its end");
    clear_teardown();
  endtask

  // ---------------------------------------------------------------------
  // Core reset skew at a policy command
  // ---------------------------------------------------------------------

  // In this zero-delay bench the core reset reaches every flop at one
  // instant, while in silicon it asserts anywhere in the cycle and each flop
  // sees it at its own time. The policy table's reset input is forced one
  // edge ahead of or behind the bridge and the register block at the edge
  // where a POLICY_CMD write commits. The write must stand and be
  // acknowledged, or be refused with reg_err and leave the table as it was.
  // A clear that stands stops at the reset, so row 0 of every macro is either
  // zero in all four or old in all four, and the entry at POLICY_INDEX never
  // takes POLICY_LO and POLICY_HI.
  localparam int SKEW_ENTRY = 2048 * 2 + 700;

  // Skew hook. The skew needs the commit and the policy table's reset inside
  // the design, which a sign-off bench does not name, so this test runs only
  // under the wrapper of tests/policy_reset_skew. The wrapper sets
  // skew_hooked at time 0. For each skew_request it forces the table's reset
  // around the commit, drives core_rst_n low and clears skew_request.
  bit skew_hooked = 1'b0;
  bit skew_request = 1'b0;
  bit skew_table_first = 1'b0;

  task automatic reset_skew_round(input logic [31:0] command, input bit table_first, input string what);
    logic [38:0] old_word;
    logic [38:0] new_word;
    logic [38:0] row_zero [4];
    logic [38:0] word;
    logic [31:0] rdata;
    bit err;
    int status;
    int refusals;
    int zero_rows;

    for (int macro = 0; macro < 4; macro++) begin
      row_zero[macro] = valid_word();
      policy_fill(2048 * macro, row_zero[macro]);
    end
    old_word = valid_word();
    new_word = valid_word();
    policy_fill(SKEW_ENTRY, old_word);
    reg_write(A_POLICY_LO, new_word[31:0]);
    reg_write(A_POLICY_HI, {25'h0, new_word[38:32]});

    fork
      reg_access(1'b1, A_POLICY_CMD, command, rdata, err, status);
      begin
        skew_table_first = table_first;
        skew_request = 1'b1;
        wait (!skew_request);
        repeat (15) @(posedge core_clk);
        core_reset_release();
      end
    join
    if (status != ACKED) fail($sformatf("%s: POLICY_CMD write of %0d abandoned", what, command));
    $display("%s: POLICY_CMD write of %0d %s", what, command, err ? "refused with reg_err" : "acknowledged");

    wait_core(8);
    reg_read_retry(A_STATUS, rdata, refusals);
    if (rdata != 0) fail($sformatf("%s: STATUS 0x%08h after the core reset, expected 0", what, rdata));
    policy_read(SKEW_ENTRY, word);
    if (command == 32'd1 && !err && word != new_word)
      fail($sformatf("%s: POLICY_CMD 1 acknowledged without reg_err, but entry %0d holds 0x%010h, not the written 0x%010h",
                     what, SKEW_ENTRY, word, new_word));
    if ((command != 32'd1 || err) && word != old_word)
      fail($sformatf("%s: POLICY_CMD %0d %s, but entry %0d holds 0x%010h, expected its old 0x%010h", what, command,
                     err ? "refused with reg_err" : "acknowledged", SKEW_ENTRY, word, old_word));
    zero_rows = 0;
    for (int macro = 0; macro < 4; macro++) begin
      policy_read(2048 * macro, word);
      if (word == 39'h0) zero_rows++;
      else if (word != row_zero[macro])
        fail($sformatf("%s: row 0 of macro %0d holds 0x%010h, neither zero nor its old 0x%010h", what, macro, word,
                       row_zero[macro]));
    end
    if (zero_rows != 0 && (command != 32'd3 || err))
      fail($sformatf("%s: POLICY_CMD %0d %s, but row 0 is zero in %0d of the four macros", what, command,
                     err ? "refused with reg_err" : "acknowledged", zero_rows));
    if (zero_rows != 0 && zero_rows != 4)
      fail($sformatf("%s: the clear left row 0 zero in %0d of the four macros", what, zero_rows));
  endtask

  task automatic test_policy_reset_skew();
    if (!skew_hooked)
      fail("policy_reset_skew runs only under tests/policy_reset_skew/run.sh, whose wrapper skews the policy table's reset");
    bring_up();
    reset_skew_round(32'd1, 1'b0, "POLICY_CMD 1, table reset an edge late");
    reset_skew_round(32'd1, 1'b1, "POLICY_CMD 1, table reset an edge early");
    reset_skew_round(32'd3, 1'b0, "POLICY_CMD 3, table reset an edge late");
    reset_skew_round(32'd3, 1'b1, "POLICY_CMD 3, table reset an edge early");
  endtask

  // ---------------------------------------------------------------------
  // Top
  // ---------------------------------------------------------------------

  longint watchdog_cycles;

  // counted from the start of each test of a list
  initial begin
    #1;
    watchdog_cycles = 60_000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (core_cycle > test_start_cycle + watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
  end

  initial begin
    #0.01;
    $display("test %s, seed %0d, core_clk %0.3f ns, ctl_clk %0.3f ns at phase %0.3f ns", test_name, seed, core_period,
             ctl_period, ctl_phase);
    // a comma-separated list runs its tests one after another
    begin
      string name;
      int first;
      first = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index < test_name.len() && test_name[index] != ",") continue;
        name = test_name.substr(first, index - 1);
        first = index + 1;
        test_start_cycle = core_cycle;
        case (name)
          "regs": test_regs();
          "rate": test_rate();
          "profile": test_profile();
          "flags": test_flags();
          "credit_overflow": test_credit_overflow();
          "workload": test_workload();
          "latency": test_latency();
          "reset_mid": test_reset_mid();
          "reset_min": test_reset_min();
          "sweep_core": test_sweep_core();
          "sweep_ctl": test_sweep_ctl();
          "sweep_update": test_sweep_update();
          "charge_idle": test_charge_idle();
          "bank_queue": test_bank_queue();
          "bank_rates": test_bank_rates();
          "rate_busy_bank": test_rate_busy_bank();
          "clear_basic": test_clear_basic();
          "clear_meet": test_clear_meet();
          "clear_core_reset": test_clear_core_reset();
          "clear_ctl_reset": test_clear_ctl_reset();
          "clear_after": test_clear_after();
          "policy_reset_skew": test_policy_reset_skew();
          default: fail($sformatf("unknown test %s", name));
        endcase
        wait_core(20);
      end
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
