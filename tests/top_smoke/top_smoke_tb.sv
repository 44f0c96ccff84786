// Directed smoke test of smilax_shp: register port, rate updates, profile
// and clear messages at the slice pins, counters, grant latency and resets
// of either domain during a register transfer.
`timescale 1ps / 1ps

module top_smoke_tb;

  localparam int CORE_HALF = 560;
  localparam int CTL_HALF  = 2000;

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_STATUS        = 16'h0004;
  localparam logic [15:0] ADDR_POLICY_INDEX  = 16'h0010;
  localparam logic [15:0] ADDR_POLICY_LO     = 16'h0014;
  localparam logic [15:0] ADDR_POLICY_HI     = 16'h0018;
  localparam logic [15:0] ADDR_POLICY_CMD    = 16'h001C;
  localparam logic [15:0] ADDR_RATE_SESSION  = 16'h0020;
  localparam logic [15:0] ADDR_RATE_NET      = 16'h0024;
  localparam logic [15:0] ADDR_PROFILE_WRITE = 16'h0030;
  localparam logic [15:0] ADDR_FLAG_CLEAR    = 16'h0034;
  localparam logic [15:0] ADDR_LAST_SESSION  = 16'h0040;
  localparam logic [15:0] ADDR_LAST_RATE     = 16'h0044;
  localparam logic [15:0] ADDR_LAST_INVERSE  = 16'h0048;

  logic core_clk = 1'b0;
  logic ctl_clk  = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n  = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  logic [3:0]       ev_valid = 4'd0;
  logic [3:0]       ev_ready;
  logic [27:0]      ev_data [4];
  logic [3:0]       gr_valid;
  logic [11:0]      gr_data [4];
  logic [3:0]       gr_credit = 4'd0;
  logic [35:0]      scan_out;

  int errors = 0;
  int checks = 0;
  int refused_count = 0;
  int served_count = 0;
  int abandoned_count = 0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(CTL_HALF) ctl_clk = ~ctl_clk;

  initial begin
    for (int i = 0; i < 4; i++) begin
      ev_data[i] = 28'd0;
    end
  end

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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // update link beats at the slice pins
  logic [31:0] beats [4][$];
  logic [3:0]  up_valid;
  logic [3:0]  up_ready;
  logic [31:0] up_data [4];

  assign up_valid[0] = dut.g_slice[0].u_slice.up_valid;
  assign up_valid[1] = dut.g_slice[1].u_slice.up_valid;
  assign up_valid[2] = dut.g_slice[2].u_slice.up_valid;
  assign up_valid[3] = dut.g_slice[3].u_slice.up_valid;
  assign up_ready[0] = dut.g_slice[0].u_slice.up_ready;
  assign up_ready[1] = dut.g_slice[1].u_slice.up_ready;
  assign up_ready[2] = dut.g_slice[2].u_slice.up_ready;
  assign up_ready[3] = dut.g_slice[3].u_slice.up_ready;
  assign up_data[0]  = dut.g_slice[0].u_slice.up_data;
  assign up_data[1]  = dut.g_slice[1].u_slice.up_data;
  assign up_data[2]  = dut.g_slice[2].u_slice.up_data;
  assign up_data[3]  = dut.g_slice[3].u_slice.up_data;

  always @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (core_rst_n && up_valid[i] && up_ready[i]) begin
        beats[i].push_back(up_data[i]);
      end
    end
  end

  // No acknowledge while the ctl reset pin is low, and none without a
  // request. reg_req is taken at the rising edge, as the bridge sees it.
  logic request_seen = 1'b0;
  int   ctl_low_edges = 0;

  always @(posedge ctl_clk) begin
    request_seen <= reg_req;
    ctl_low_edges = ctl_rst_n ? 0 : ctl_low_edges + 1;
  end

  always @(negedge ctl_clk) begin
    #1;
    if (reg_ack && (!ctl_rst_n || ctl_low_edges > 0)) begin
      $display("ERROR: reg_ack during ctl reset at %0t", $time);
      errors++;
    end
    if (reg_ack && !request_seen) begin
      $display("ERROR: reg_ack without a request at %0t", $time);
      errors++;
    end
  end

  // no transfer at the queue manager ports while the core domain is in reset;
  // the synchronizer and the flops take three edges to act
  int core_low_edges = 0;

  always @(posedge core_clk) begin
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges > 3 && (ev_ready != 4'd0 || gr_valid != 4'd0)) begin
      $display("ERROR: ev_ready %b gr_valid %b during core reset at %0t", ev_ready, gr_valid, $time);
      errors++;
    end
  end

  // rate engine occupancy per update, from the command to the hand-over
  int engine_cycles = 0;
  int engine_shortest = 1000;
  int engine_longest = 0;

  always @(posedge core_clk) begin
    if (dut.u_rate_engine.command_valid && dut.u_rate_engine.command_ready) begin
      engine_cycles = 1;
    end else if (engine_cycles > 0) begin
      engine_cycles++;
      if (dut.u_rate_engine.result_valid && dut.u_rate_engine.result_ready) begin
        engine_shortest = engine_cycles < engine_shortest ? engine_cycles : engine_shortest;
        engine_longest  = engine_cycles > engine_longest ? engine_cycles : engine_longest;
        engine_cycles = 0;
      end else if (dut.u_rate_engine.no_policy) begin
        engine_cycles = 0;
      end
    end
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR: %s at %0t", what, $time);
    end
  endtask

  // one register access; the requester works on the falling edge
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    int cycles = 0;
    @(negedge ctl_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = wdata;
    do begin
      @(negedge ctl_clk);
      cycles++;
    end while (!reg_ack && cycles < 2000);
    if (!reg_ack) begin
      $display("ERROR: no reg_ack for address %h at %0t", address, $time);
      errors++;
    end
    rdata   = reg_rdata;
    error   = reg_err;
    reg_req = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    access(1'b1, address, wdata, rdata, error);
    check(!error, $sformatf("write %h refused", address));
    check(rdata == 32'd0, $sformatf("write %h returned data %h", address, rdata));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] rdata);
    bit error;
    access(1'b0, address, 32'd0, rdata, error);
    check(!error, $sformatf("read %h refused", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    read_register(address, rdata);
    check(rdata == expected, $sformatf("read %h = %h, expected %h", address, rdata, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address);
    logic [31:0] rdata;
    bit error;
    access(write, address, 32'hFFFF_FFFF, rdata, error);
    check(error, $sformatf("%s %h not refused", write ? "write" : "read", address));
    check(rdata == 32'd0, $sformatf("refused %h returned data", address));
  endtask

  task automatic write_policy(input logic [12:0] session, input logic [38:0] word);
    write_register(ADDR_POLICY_INDEX, {19'd0, session});
    write_register(ADDR_POLICY_LO, word[31:0]);
    write_register(ADDR_POLICY_HI, {25'd0, word[38:32]});
    write_register(ADDR_POLICY_CMD, 32'd1);
  endtask

  function automatic logic [38:0] policy_word(input bit valid, input logic [3:0] profile,
                                              input logic [7:0] percent, input logic [25:0] ceiling);
    return {valid, profile, percent, ceiling};
  endfunction

  function automatic logic [31:0] effective_rate(input logic [31:0] net, input logic [7:0] percent,
                                                 input logic [25:0] ceiling);
    longint unsigned product = longint'(net) * longint'(percent) / 100;
    if (product > longint'(ceiling)) begin
      product = longint'(ceiling);
    end
    return product[31:0];
  endfunction

  function automatic logic [13:0] inverse_rate(input logic [31:0] effective);
    longint unsigned quotient;
    int leading;
    if (effective == 0) begin
      return {5'd31, 9'd511};
    end
    quotient = 64'd468084326400 / longint'(effective);
    if (quotient < 512) begin
      return {5'd0, 9'd1};
    end
    leading = 38;
    while (!quotient[leading]) begin
      leading--;
    end
    return {5'(leading - 9), 9'((quotient >> (leading - 9)) & 511)};
  endfunction

  task automatic wait_beats(input int slice, input int count);
    int cycles = 0;
    while (beats[slice].size() < count && cycles < 5000) begin
      @(posedge core_clk);
      cycles++;
    end
  endtask

  task automatic expect_message(input int slice, input logic [31:0] header, input logic [31:0] payload);
    wait_beats(slice, 2);
    check(beats[slice].size() >= 2, $sformatf("slice %0d: message missing", slice));
    if (beats[slice].size() >= 2) begin
      logic [31:0] got_header = beats[slice].pop_front();
      logic [31:0] got_payload = beats[slice].pop_front();
      check(got_header == header, $sformatf("slice %0d header %h, expected %h", slice, got_header, header));
      check(got_payload == payload, $sformatf("slice %0d payload %h, expected %h", slice, got_payload, payload));
    end
  endtask

  task automatic rate_update(input logic [12:0] session, input logic [31:0] net, input logic [3:0] profile,
                             input logic [7:0] percent, input logic [25:0] ceiling);
    logic [31:0] effective;
    logic [13:0] inverse;
    effective = effective_rate(net, percent, ceiling);
    inverse   = inverse_rate(effective);
    write_policy(session, policy_word(1'b1, profile, percent, ceiling));
    write_register(ADDR_RATE_SESSION, {19'd0, session});
    write_register(ADDR_RATE_NET, net);
    expect_message(int'(session[12:11]), {4'd1, session[10:0], profile, 13'd0}, {18'd0, inverse});
    expect_register(ADDR_LAST_SESSION, {19'd0, session});
    expect_register(ADDR_LAST_RATE, effective);
    expect_register(ADDR_LAST_INVERSE, {18'd0, inverse});
  endtask

  task automatic wait_ready(input int slice);
    int cycles = 0;
    while (!ev_ready[slice] && cycles < 5000) begin
      @(negedge core_clk);
      cycles++;
    end
  endtask

  // send one event and return the edges from the port register to qmN_gr_valid
  task automatic send_event(input int slice, input logic [2:0] kind, input logic [10:0] session,
                            output int latency);
    wait_ready(slice);
    @(negedge core_clk);
    ev_valid[slice] = 1'b1;
    ev_data[slice]  = {kind, 14'd64, session};
    @(negedge core_clk);
    ev_valid[slice] = 1'b0;
    latency = 0;
    while (!gr_valid[slice] && latency < 40) begin
      @(negedge core_clk);
      latency++;
    end
  endtask

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ctl_reset();
    @(negedge ctl_clk);
    ctl_rst_n = 1'b0;
    repeat (8) @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
  endtask

  // a policy write whose command meets a core reset after the given delay
  task automatic policy_write_under_core_reset(input int delay_ps, input logic [12:0] session,
                                               input logic [38:0] old_word, input logic [38:0] new_word);
    logic [31:0] rdata;
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    bit refused;
    write_register(ADDR_POLICY_INDEX, {19'd0, session});
    write_register(ADDR_POLICY_LO, new_word[31:0]);
    write_register(ADDR_POLICY_HI, {25'd0, new_word[38:32]});
    fork
      access(1'b1, ADDR_POLICY_CMD, 32'd1, rdata, error);
      begin
        #(delay_ps);
        pulse_core_reset();
      end
    join
    refused = error;
    if (refused) begin
      refused_count++;
    end else begin
      served_count++;
    end
    // read back, retrying while the core domain refuses
    for (int attempt = 0; attempt < 50; attempt++) begin
      write_register_retry(ADDR_POLICY_INDEX, {19'd0, session});
      access(1'b1, ADDR_POLICY_CMD, 32'd2, rdata, error);
      if (!error) begin
        break;
      end
    end
    read_register(ADDR_POLICY_LO, low);
    read_register(ADDR_POLICY_HI, high);
    if (refused) begin
      check({high[6:0], low} == old_word, $sformatf("delay %0d: refused write took effect", delay_ps));
    end else begin
      check({high[6:0], low} == new_word, $sformatf("delay %0d: acknowledged write lost", delay_ps));
    end
  endtask

  task automatic write_register_retry(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    for (int attempt = 0; attempt < 50; attempt++) begin
      access(1'b1, address, wdata, rdata, error);
      if (!error) begin
        return;
      end
    end
    check(1'b0, $sformatf("write %h refused 50 times", address));
  endtask

  // a rate update whose RATE_NET write meets a ctl reset; the requester drops
  // reg_req with the reset, as a requester in the same reset domain would
  task automatic rate_write_under_ctl_reset(input int delay_ps, input logic [12:0] session);
    int cycles = 0;
    int beats_before = beats[session[12:11]].size();
    bit acknowledged = 1'b0;
    write_register(ADDR_RATE_SESSION, {19'd0, session});
    @(negedge ctl_clk);
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = ADDR_RATE_NET;
    reg_wdata = 32'd1_000_000;
    fork
      begin
        while (reg_req && cycles < 100) begin
          @(negedge ctl_clk);
          cycles++;
          if (reg_ack) begin
            acknowledged = 1'b1;
            reg_req = 1'b0;
          end
        end
      end
      begin
        #(delay_ps);
        @(negedge ctl_clk);
        ctl_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (8) @(negedge ctl_clk);
        ctl_rst_n = 1'b1;
      end
    join
    reg_req = 1'b0;
    if (!acknowledged) begin
      abandoned_count++;
    end
    repeat (400) @(posedge core_clk);
    check(beats[session[12:11]].size() - beats_before <= 2, $sformatf("delay %0d: write done twice", delay_ps));
    if (acknowledged) begin
      check(beats[session[12:11]].size() - beats_before == 2, $sformatf("delay %0d: acknowledged update lost", delay_ps));
    end
    beats[session[12:11]].delete();
    // the next request is served at once
    expect_register(ADDR_ID, 32'h5348_5001);
  endtask

  initial begin
    logic [31:0] rdata;
    int latency;

    // power-up reset
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;

    // identification and plain registers
    expect_register(ADDR_ID, 32'h5348_5001);
    expect_register(ADDR_STATUS, 32'd0);
    write_register(ADDR_POLICY_INDEX, 32'hFFFF_FFFF);
    expect_register(ADDR_POLICY_INDEX, 32'h0000_1FFF);
    write_register(ADDR_POLICY_LO, 32'hDEAD_BEEF);
    expect_register(ADDR_POLICY_LO, 32'hDEAD_BEEF);
    write_register(ADDR_POLICY_HI, 32'hFFFF_FFFF);
    expect_register(ADDR_POLICY_HI, 32'h0000_007F);
    write_register(ADDR_RATE_SESSION, 32'h0000_1234);
    expect_register(ADDR_RATE_SESSION, 32'h0000_1234);
    expect_register(ADDR_POLICY_CMD, 32'd0);

    // refusals
    expect_error(1'b1, ADDR_ID);
    expect_error(1'b1, ADDR_LAST_RATE);
    expect_error(1'b1, 16'h0104);
    expect_error(1'b0, 16'h0008);
    expect_error(1'b0, 16'h0002);
    expect_error(1'b0, 16'h010C);
    expect_error(1'b0, 16'h0140);
    expect_error(1'b0, 16'hFFFC);

    // policy table write and read-back, one word in each macro
    for (int m = 0; m < 4; m++) begin
      logic [12:0] session = 13'(m * 2048 + 5 + m);
      logic [38:0] word = {7'(m + 1), 32'hA5A5_0000 + 32'(m)};
      write_policy(session, word);
    end
    for (int m = 0; m < 4; m++) begin
      logic [12:0] session = 13'(m * 2048 + 5 + m);
      logic [38:0] word = {7'(m + 1), 32'hA5A5_0000 + 32'(m)};
      write_register(ADDR_POLICY_LO, 32'd0);
      write_register(ADDR_POLICY_HI, 32'd0);
      write_register(ADDR_POLICY_INDEX, {19'd0, session});
      write_register(ADDR_POLICY_CMD, 32'd2);
      expect_register(ADDR_POLICY_LO, word[31:0]);
      expect_register(ADDR_POLICY_HI, {25'd0, word[38:32]});
    end

    // rate updates reaching each slice's update pins
    rate_update(13'h0007, 32'd10_000_000, 4'd5, 8'd80, 26'd50_000_000);
    rate_update(13'h0FFF, 32'd60_000_000, 4'd15, 8'd255, 26'd67_000_000);
    rate_update(13'h1002, 32'd1, 4'd0, 8'd100, 26'd1000);
    rate_update(13'h1FFE, 32'd4_000_000, 4'd3, 8'd0, 26'd1000);
    rate_update(13'h1800, 32'hFFFF_FFFF, 4'd9, 8'd37, 26'd3_999);
    rate_update(13'h0801, 32'd777_777, 4'd1, 8'd3, 26'h3FF_FFFF);

    // invalid policy word: no message, STATUS.no_policy set, then cleared
    write_policy(13'h0123, policy_word(1'b0, 4'd1, 8'd100, 26'd1000));
    write_register(ADDR_RATE_SESSION, 32'h0123);
    write_register(ADDR_RATE_NET, 32'd5000);
    repeat (300) @(posedge core_clk);
    check(beats[0].size() == 0, "message sent for an invalid policy");
    expect_register(ADDR_STATUS, 32'd1);
    write_register(ADDR_STATUS, 32'd1);
    expect_register(ADDR_STATUS, 32'd0);

    // profile broadcast
    write_register(ADDR_PROFILE_WRITE, {4'd0, 4'd11, 7'd0, 1'b1, 8'd8, 8'd4} | 32'h3000_0000);
    for (int i = 0; i < 4; i++) begin
      expect_message(i, {4'd2, 11'd0, 4'd11, 13'd0}, {15'd0, 1'b1, 8'd8, 8'd4});
    end

    // events, grants and latency
    for (int i = 0; i < 4; i++) begin
      send_event(i, 3'd1, 11'(100 + i), latency);
      check(latency <= 8, $sformatf("slice %0d: ARRIVE grant after %0d cycles", i, latency));
      send_event(i, 3'd2, 11'(100 + i), latency);
      check(latency <= 8, $sformatf("slice %0d: DEPART_MORE grant after %0d cycles", i, latency));
      $display("slice %0d: grant latency %0d cycles", i, latency);
      gr_credit[i] = 1'b1;
      @(negedge core_clk);
      gr_credit[i] = 1'b0;
      @(negedge core_clk);
      gr_credit[i] = 1'b1;
      @(negedge core_clk);
      gr_credit[i] = 1'b0;
    end
    repeat (20) @(negedge core_clk);
    for (int i = 0; i < 4; i++) begin
      expect_register(16'h0100 + 16'(i * 16), 32'd2);
      expect_register(16'h0104 + 16'(i * 16), 32'd2);
    end

    // a bad event type sets a flag, and FLAG_CLEAR clears it
    send_event(1, 3'd6, 11'd5, latency);
    repeat (20) @(negedge core_clk);
    read_register(16'h0118, rdata);
    check(rdata[3], $sformatf("FLAGS_1 = %h, bad_type not set", rdata));
    write_register(ADDR_FLAG_CLEAR, 32'h0000_0108);
    expect_message(1, {4'd3, 11'd0, 4'd0, 13'd0}, 32'h0000_0008);
    repeat (20) @(negedge core_clk);
    read_register(16'h0118, rdata);
    check(!rdata[3], $sformatf("FLAGS_1 = %h after clear", rdata));

    // core reset across a policy write, at many points of the transfer
    for (int step = 0; step < 24; step++) begin
      logic [38:0] old_word = {7'd1, 32'(step)};
      logic [38:0] new_word = {7'd2, 32'(step + 1000)};
      write_register_retry(ADDR_POLICY_INDEX, 13'h0400);
      write_register_retry(ADDR_POLICY_LO, old_word[31:0]);
      write_register_retry(ADDR_POLICY_HI, {25'd0, old_word[38:32]});
      write_register_retry(ADDR_POLICY_CMD, 32'd1);
      policy_write_under_core_reset(step * 1700, 13'h0400, old_word, new_word);
    end

    // wait for the slices' sweep after the last core reset
    repeat (400) @(posedge core_clk);
    for (int i = 0; i < 4; i++) begin
      beats[i].delete();
    end

    // ctl reset across a rate update, at many points of the transfer
    write_policy(13'h1005, policy_word(1'b1, 4'd2, 8'd100, 26'd2_000_000));
    for (int step = 0; step < 16; step++) begin
      rate_write_under_ctl_reset(step * 3100, 13'h1005);
    end

    $display("rate engine: %0d to %0d cycles per update", engine_shortest, engine_longest);
    $display("core reset sweep: %0d served, %0d refused", served_count, refused_count);
    check(served_count > 0 && refused_count > 0, "core reset sweep missed a case");
    $display("ctl reset sweep: %0d abandoned", abandoned_count);
    check(abandoned_count > 0, "ctl reset sweep never abandoned a request");

    // a request raised while the core reset is held is refused, and served after it
    begin
      logic [31:0] rdata;
      bit error;
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (60) @(negedge core_clk);
      access(1'b0, ADDR_ID, 32'd0, rdata, error);
      check(error && rdata == 32'd0, "request during core reset not refused");
      repeat (60) @(negedge core_clk);
      core_rst_n = 1'b1;
      repeat (2) @(negedge core_clk);
      access(1'b0, ADDR_ID, 32'd0, rdata, error);
      if (error) begin
        access(1'b0, ADDR_ID, 32'd0, rdata, error);
      end
      check(!error && rdata == 32'h5348_5001, "request after core reset not served");
    end

    // a rate update held high across a ctl reset is done at most once
    begin
      int acknowledges = 0;
      write_register(ADDR_RATE_SESSION, 32'h1005);
      beats[2].delete();
      @(negedge ctl_clk);
      reg_req   = 1'b1;
      reg_we    = 1'b1;
      reg_addr  = ADDR_RATE_NET;
      reg_wdata = 32'd123_456;
      @(negedge ctl_clk);
      ctl_rst_n = 1'b0;
      repeat (8) @(negedge ctl_clk);
      ctl_rst_n = 1'b1;
      repeat (100) begin
        @(negedge ctl_clk);
        if (reg_ack) begin
          acknowledges++;
        end
      end
      reg_req = 1'b0;
      check(acknowledges == 0, "request held across a ctl reset was served again");
      check(beats[2].size() <= 2, "request held across a ctl reset was replayed");
      $display("held request across ctl reset: %0d beats", beats[2].size());
      beats[2].delete();
      expect_register(ADDR_ID, 32'h5348_5001);
    end

    // back-to-back events through both skid stages
    begin
      int accepted = 0;
      int sent = 0;
      int cycles = 0;
      int start_count;
      logic [31:0] rdata;
      read_register(16'h0120, rdata);
      start_count = int'(rdata);
      wait_ready(2);
      @(negedge core_clk);
      while (accepted < 30 && cycles < 200) begin
        ev_valid[2] = 1'b1;
        ev_data[2]  = {3'd4, 14'd100, 11'(sent)};
        @(posedge core_clk);
        if (ev_ready[2]) begin
          accepted++;
          sent++;
        end
        @(negedge core_clk);
        cycles++;
      end
      ev_valid[2] = 1'b0;
      $display("30 events accepted in %0d cycles", cycles);
      repeat (20) @(negedge core_clk);
      expect_register(16'h0120, 32'(start_count + 30));
    end

    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("ERROR: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
