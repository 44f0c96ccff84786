diff --git a/model/top_model.py b/model/top_model.py
index efbde76..e3a59f3 100644
--- a/model/top_model.py
+++ b/model/top_model.py
@@ -14,10 +14,10 @@ FASTEST_CODE = (0 << 9) | 1
 CEILING_MAX = (1 << 26) - 1
 
 # register map
-ID_VALUE = 0x5348_5001
+ID_VALUE = 0x5348_5002
 REGISTERS = {
     0x0000: ("ID", "RO", 0xFFFF_FFFF),
-    0x0004: ("STATUS", "RW1C", 0x0000_0001),
+    0x0004: ("STATUS", "RW1C", 0x0000_0007),
     0x0010: ("POLICY_INDEX", "RW", 0x0000_1FFF),
     0x0014: ("POLICY_LO", "RW", 0xFFFF_FFFF),
     0x0018: ("POLICY_HI", "RW", 0x0000_007F),
@@ -36,6 +36,22 @@ for slice_index in range(4):
     REGISTERS[base + 0x4] = (f"GRANTS_{slice_index}", "RO", 0xFFFF_FFFF)
     REGISTERS[base + 0x8] = (f"FLAGS_{slice_index}", "RO", 0x0000_00FF)
 
+# policy table clear: STATUS bits and its length in core_clk cycles
+STATUS_NO_POLICY = 0x1
+STATUS_CLEARING = 0x2
+STATUS_CLEARED = 0x4
+CLEAR_ROWS = 2048
+
+
+def policy_command(value, clearing):
+    """Outcome of a POLICY_CMD write: "write", "read", "clear", "refused" or "none"."""
+    if value in (1, 2, 3):
+        if clearing:
+            return "refused"
+        return {1: "write", 2: "read", 3: "clear"}[value]
+    return "none"
+
+
 # update link
 KIND_RATE = 1
 KIND_PROFILE = 2
@@ -256,6 +272,9 @@ def selftest():
     check("RO write", register_access(0x0000, True), True)
     check("WO read", register_access(0x001C, False), False)
     check("FLAGS_3 read", register_access(0x0138, False), False)
+    check("clear refused while clearing", policy_command(3, True), "refused")
+    check("command 5 while clearing", policy_command(5, True), "none")
+    check("clear length", CLEAR_ROWS * 1000 / 892.8 // 10, 229)
 
     # the committed vectors match this model
     if VECTOR_FILE.exists():
diff --git a/tb/smilax_shp_tb.sv b/tb/smilax_shp_tb.sv
index 807404e..24de62a 100644
--- a/tb/smilax_shp_tb.sv
+++ b/tb/smilax_shp_tb.sv
@@ -26,7 +26,7 @@ module smilax_shp_tb;
   localparam logic [15:0] A_LAST_SESSION  = 16'h0040;
   localparam logic [15:0] A_LAST_RATE     = 16'h0044;
   localparam logic [15:0] A_LAST_INVERSE  = 16'h0048;
-  localparam logic [31:0] ID_VALUE        = 32'h5348_5001;
+  localparam logic [31:0] ID_VALUE        = 32'h5348_5002;
   localparam logic [31:0] CEILING_MAX     = 32'd67_108_863;
 
   // Outputs launched by the edges before a synchronized reset acts are not
@@ -34,6 +34,11 @@ module smilax_shp_tb;
   // third edge clears the flops.
   localparam int RESET_GRACE = 3;
   localparam int REG_TIMEOUT = 400;
+
+  // STATUS fields
+  localparam logic [31:0] NO_POLICY = 32'h1;
+  localparam logic [31:0] CLEARING  = 32'h2;
+  localparam logic [31:0] CLEARED   = 32'h4;
   localparam int SWEEP_CYCLES = 256;
   localparam int CREDITS = 16;
 
@@ -122,6 +127,7 @@ module smilax_shp_tb;
 
   longint core_cycle = 0;
   longint ctl_cycle = 0;
+  longint test_start_cycle = 0;
   bit     failed = 1'b0;
 
   task automatic fail(input string message);
@@ -581,6 +587,13 @@ module smilax_shp_tb;
   always @(posedge ctl_rst_n) last_reset_edge_time = $realtime;
   int     last_transfer_cycles = 0;
   real    request_start_time = 0.0;
+  longint request_start_cycle = 0;
+
+  // A RATE_NET write held by a policy clear waits up to 574 ctl_clk cycles,
+  // and POLICY_CMD writes may be refused while a clear runs, so the clear
+  // tests widen the timeout and check those refusals themselves.
+  int     reg_timeout = REG_TIMEOUT;
+  bit     policy_refusal_ok = 1'b0;
 
   function automatic bit address_error(input logic [15:0] address, input bit write);
     int offset;
@@ -625,6 +638,7 @@ module smilax_shp_tb;
     reg_addr <= address;
     reg_wdata <= wdata;
     request_start_time = $realtime;
+    request_start_cycle = core_cycle;
     start_quiet = core_quiet && !core_rst_n;
     core_ended_long_ago = core_rst_n && ($realtime - core_rise_time > 5.0 * ctl_period)
                           && ($realtime - core_fall_time > 5.0 * ctl_period);
@@ -644,7 +658,7 @@ module smilax_shp_tb;
         status = ABANDONED;
         break;
       end
-      if (waited > REG_TIMEOUT)
+      if (waited > reg_timeout)
         fail($sformatf("register request at 0x%04h left hanging for %0d ctl_clk cycles", address, waited));
     end
     reg_req <= 1'b0;
@@ -659,7 +673,7 @@ module smilax_shp_tb;
                        address, request_start_time - core_fall_time,
                        core_rst_n ? $sformatf("rose %0.1f ns before the ack", $realtime - core_rise_time) : "still low"));
       if (core_ended_long_ago && core_rst_n && ($realtime - core_fall_time > ($realtime - request_start_time) + 2.0)
-          && err != address_error(address, write))
+          && err != address_error(address, write) && !(policy_refusal_ok && write && address == A_POLICY_CMD))
         fail($sformatf("request %s 0x%04h: reg_err %0d, expected %0d", access_name(write), address, err,
                        address_error(address, write)));
       if ((write || err) && rdata != 32'h0)
@@ -957,7 +971,7 @@ module smilax_shp_tb;
     reg_write(A_POLICY_INDEX, indices[3]);
     reg_write(A_POLICY_LO, 32'h0F0F_0F0F);
     reg_write(A_POLICY_HI, 32'h0000_0011);
-    reg_write(A_POLICY_CMD, 32'd3);
+    reg_write(A_POLICY_CMD, 32'd4);
     reg_write(A_POLICY_CMD, 32'd0);
     reg_write(A_POLICY_CMD, 32'h0000_0101);
     reg_expect(A_POLICY_LO, 32'h0F0F_0F0F, "POLICY_LO after command values that do nothing");
@@ -2324,17 +2338,484 @@ module smilax_shp_tb;
     flags_expect("after the charge after the idle time");
   endtask
 
+  // ---------------------------------------------------------------------
+  // Policy table clear
+  // ---------------------------------------------------------------------
+
+  // The clear runs 2,048 core_clk cycles from the cycle after the core domain
+  // carries out the command, and that cycle comes before the acknowledge by
+  // the return of the handshake through the ctl_clk synchronizer. An end
+  // measured from the acknowledge is therefore accepted from CLEAR_EARLY to
+  // CLEAR_LATE cycles after it.
+  localparam int CLEAR_ROWS = 2048;
+  localparam int ACK_LEAD = 22;
+  localparam int CLEAR_EARLY = CLEAR_ROWS - ACK_LEAD;
+  localparam int CLEAR_LATE = CLEAR_ROWS + 1;
+  localparam int CLEAR_TIMEOUT = 800;
+  localparam int QUICK_ACK = 40;
+
+  longint clear_ack_cycle;
+  longint clear_end_low;
+  longint clear_end_high;
+
+  function automatic logic [38:0] valid_word();
+    return {1'b1, random32()[5:0], random32()};
+  endfunction
+
+  task automatic clear_start(input string what);
+    logic [31:0] rdata;
+    bit err;
+    int status;
+    reg_access(1'b1, A_POLICY_CMD, 32'd3, rdata, err, status);
+    if (status != ACKED || err) fail($sformatf("%s: POLICY_CMD write of 3 not taken (status %0d, err %0d)", what, status, err));
+    clear_ack_cycle = core_cycle;
+  endtask
+
+  // STATUS polled until clearing falls. The end lies after the start of the
+  // last poll that saw clearing and before the acknowledge of the first one
+  // that did not.
+  task automatic clear_wait(input string what, input bit check_length);
+    logic [31:0] rdata;
+    longint last_busy_start;
+    last_busy_start = clear_ack_cycle;
+    forever begin
+      reg_read(A_STATUS, rdata);
+      if (!rdata[1]) break;
+      if (rdata[2]) fail($sformatf("%s: STATUS 0x%08h, cleared reads 1 while clearing is 1", what, rdata));
+      last_busy_start = request_start_cycle;
+      if (core_cycle - clear_ack_cycle > CLEAR_ROWS + 400)
+        fail($sformatf("%s: clearing still 1 %0d cycles after the clear command", what, core_cycle - clear_ack_cycle));
+    end
+    if (rdata[2:1] != 2'b10) fail($sformatf("%s: STATUS 0x%08h after the clear, expected cleared 1 and clearing 0", what, rdata));
+    clear_end_low = last_busy_start - clear_ack_cycle;
+    clear_end_high = core_cycle - clear_ack_cycle;
+    if (check_length && (clear_end_high < CLEAR_EARLY || clear_end_low > CLEAR_LATE))
+      fail($sformatf("%s: clear ended %0d to %0d cycles after its acknowledge, expected %0d to %0d (2,048 cycles, the ack up to %0d behind the start)",
+                     what, clear_end_low, clear_end_high, CLEAR_EARLY, CLEAR_LATE, ACK_LEAD));
+  endtask
+
+  task automatic policy_fill(input int session, input logic [38:0] word);
+    reg_write(A_POLICY_LO, word[31:0]);
+    reg_write(A_POLICY_HI, {25'h0, word[38:32]});
+    reg_write(A_POLICY_INDEX, session);
+    reg_write(A_POLICY_CMD, 32'd1);
+  endtask
+
+  task automatic last_read(output logic [31:0] last [3]);
+    reg_read(A_LAST_SESSION, last[0]);
+    reg_read(A_LAST_RATE, last[1]);
+    reg_read(A_LAST_INVERSE, last[2]);
+  endtask
+
+  task automatic last_expect(input logic [31:0] last [3], input string what);
+    reg_expect(A_LAST_SESSION, last[0], {what, ", LAST_SESSION unchanged"});
+    reg_expect(A_LAST_RATE, last[1], {what, ", LAST_RATE unchanged"});
+    reg_expect(A_LAST_INVERSE, last[2], {what, ", LAST_INVERSE unchanged"});
+  endtask
+
+  // a valid update, so that LAST_* hold values of our own
+  task automatic last_mark(input int session, output logic [31:0] last [3]);
+    policy_write(session, policy_word(CEILING_MAX, 100, 1, 1'b1));
+    rate_update(session, 1_000_000 + session);
+    last_update_expect(session, 1_000_000 + session, inverse_code(1_000_000 + session), "marking update");
+    last_read(last);
+  endtask
+
+  // A RATE_NET of a cleared entry sets no_policy and sends nothing, which
+  // LAST_* show, since they follow every RATE payload handed to a link.
+  task automatic no_policy_expect(input int session, input logic [31:0] last [3], input logic [31:0] status, input string what);
+    wait_ctl(40);
+    reg_expect(A_STATUS, status | NO_POLICY, {what, ", STATUS.no_policy"});
+    last_expect(last, what);
+  endtask
+
+  task automatic clear_setup();
+    bring_up();
+    reg_timeout = CLEAR_TIMEOUT;
+    policy_refusal_ok = 1'b1;
+  endtask
+
+  task automatic clear_teardown();
+    reg_timeout = REG_TIMEOUT;
+    policy_refusal_ok = 1'b0;
+  endtask
+
+  // Reading all 8,192 entries takes about 33,000 register accesses, so the
+  // entries are sampled: the first two and last two rows of every macro and
+  // four random rows between.
+  task automatic test_clear_basic();
+    int sessions [32];
+    logic [38:0] words [32];
+    logic [31:0] last [3];
+    int count;
+
+    clear_setup();
+    count = 0;
+    for (int macro = 0; macro < 4; macro++) begin
+      sessions[count++] = 2048 * macro;
+      sessions[count++] = 2048 * macro + 1;
+      sessions[count++] = 2048 * macro + 2046;
+      sessions[count++] = 2048 * macro + 2047;
+      for (int index = 0; index < 4; index++) sessions[count++] = 2048 * macro + 2 + random_below(2044);
+    end
+    last_mark(2048 * 3 + 5, last);
+    foreach (sessions[index]) begin
+      words[index] = valid_word();
+      policy_fill(sessions[index], words[index]);
+    end
+    for (int macro = 0; macro < 4; macro++) policy_expect(sessions[8 * macro + 3], words[8 * macro + 3], "entry before the clear");
+    reg_expect(A_STATUS, 0, "STATUS before the clear");
+
+    clear_start("clear_basic");
+    clear_wait("clear_basic", 1'b1);
+    $display("FIGURE clear_cycles %0d", clear_end_high);
+    $display("clear_basic: clear ended %0d to %0d core cycles after its acknowledge, first STATUS read with clearing 0 acknowledged at %0d",
+             clear_end_low, clear_end_high, clear_end_high);
+    foreach (sessions[index]) policy_expect(sessions[index], 39'h0, "entry after the clear");
+    reg_expect(A_STATUS, CLEARED, "STATUS after the clear");
+
+    // every slice's update finds valid = 0
+    for (int macro = 0; macro < 4; macro++) begin
+      rate_update(sessions[8 * macro + 4 + macro], 2_000_000);
+      no_policy_expect(sessions[8 * macro + 4 + macro], last, CLEARED, $sformatf("RATE_NET of cleared session %0d",
+                       sessions[8 * macro + 4 + macro]));
+      reg_write(A_STATUS, 32'hFFFF_FFFF);
+      reg_expect(A_STATUS, CLEARED, "STATUS after writing ones, cleared stays");
+    end
+    flags_expect("after the clear");
+    clear_teardown();
+  endtask
+
+  // requests that meet a running clear
+  localparam int MEET_ENTRY = 2048 * 2 + 321;
+  localparam int MEET_RATED = 2048 + 77;
+  localparam int MEET_HELD = 2048 * 3 + 1500;
+  localparam int MEET_INVALID = 900;
+  localparam logic [31:0] MARK_LO = 32'hC1EA_5A5A;
+  localparam logic [31:0] MARK_HI = 32'h0000_0033;
+
+  task automatic meet_expect_err(input logic [31:0] command);
+    logic [31:0] rdata;
+    bit err;
+    int status;
+    reg_access(1'b1, A_POLICY_CMD, command, rdata, err, status);
+    if (status != ACKED) fail($sformatf("POLICY_CMD write of %0d during a clear abandoned", command));
+    if (!err) fail($sformatf("POLICY_CMD write of %0d during a clear acknowledged without reg_err, expected a refusal", command));
+  endtask
+
+  task automatic meet_expect_quick(input logic [15:0] address, input logic [31:0] wdata, input string what);
+    reg_write(address, wdata);
+    if (last_transfer_cycles > QUICK_ACK)
+      fail($sformatf("%s during a clear took %0d ctl_clk cycles, it must not wait for the clear", what, last_transfer_cycles));
+  endtask
+
+  task automatic test_clear_meet();
+    logic [31:0] last [3];
+    logic [31:0] rdata;
+    logic [38:0] rated_word;
+    int net;
+    longint held_ack;
+
+    clear_setup();
+    last_mark(3 * 2048 + 9, last);
+    policy_write(MEET_ENTRY, valid_word());
+    policy_write(MEET_HELD, policy_word(CEILING_MAX, 100, 2, 1'b1));
+    rated_word = policy_word(20_000, 50, 3, 1'b1);
+    policy_write(MEET_RATED, rated_word);
+
+    // no_policy set beforehand, a flag in slice 1 to clear
+    policy_write(MEET_INVALID, policy_word(1000, 100, 0, 1'b0));
+    rate_update(MEET_INVALID, 5000);
+    wait_ctl(40);
+    reg_expect(A_STATUS, NO_POLICY, "STATUS after an update of an invalid entry");
+    push_event(1, ARRIVE, 0, 100);
+    push_event(1, ARRIVE, 0, 100);
+    wait_drained(1, 200, "flag events");
+    wait_core(30);
+    reg_write(A_POLICY_INDEX, MEET_ENTRY);
+    reg_write(A_POLICY_LO, MARK_LO);
+    reg_write(A_POLICY_HI, MARK_HI);
+
+    // an update acknowledged just before the clear command uses the old word
+    net = 24_000;
+    rate_update(MEET_RATED, net);
+    clear_start("clear_meet");
+
+    reg_expect(A_ID, ID_VALUE, "ID during a clear");
+    reg_expect(A_STATUS, NO_POLICY | CLEARING, "STATUS during a clear");
+    meet_expect_err(32'd1);
+    meet_expect_err(32'd2);
+    meet_expect_err(32'd3);
+    meet_expect_quick(A_POLICY_CMD, 32'd0, "POLICY_CMD write of 0");
+    meet_expect_quick(A_POLICY_CMD, 32'd5, "POLICY_CMD write of 5");
+    reg_expect(A_POLICY_LO, MARK_LO, "POLICY_LO after refused commands");
+    reg_expect(A_POLICY_HI, MARK_HI, "POLICY_HI after refused commands");
+    last_update_expect(MEET_RATED, 12_000, (16 << 9) | 83, "update acknowledged before the clear command");
+    meet_expect_quick(A_PROFILE_WRITE, {4'h0, 4'd9, 7'h0, 1'b0, 8'd4, 8'd4}, "PROFILE_WRITE");
+    meet_expect_quick(A_FLAG_CLEAR, {22'h0, 2'd1, 8'hFF}, "FLAG_CLEAR");
+    expected_flags[1] = 8'h00;
+    wait_core(40);
+    reg_expect(16'h0118, 32'h0, "FLAGS_1 after a FLAG_CLEAR during a clear");
+    reg_expect(16'h0110, events_taken[1], "EVENTS_1 during a clear");
+    reg_expect(16'h0114, grants_seen[1], "GRANTS_1 during a clear");
+    reg_write(A_STATUS, 32'hFFFF_FFFF);
+    reg_expect(A_STATUS, CLEARING, "STATUS during a clear after writing ones, only no_policy clears");
+    if (core_cycle - clear_ack_cycle > CLEAR_EARLY - 200)
+      fail($sformatf("clear_meet: requests during the clear ran %0d cycles past its acknowledge", core_cycle - clear_ack_cycle));
+
+    // a RATE_NET write waits for the end
+    last_read(last);
+    rate_update(MEET_HELD, 3_000_000);
+    held_ack = core_cycle - clear_ack_cycle;
+    $display("clear_meet: RATE_NET during the clear acknowledged %0d cycles after the clear command", held_ack);
+    if (held_ack < CLEAR_EARLY + 1)
+      fail($sformatf("RATE_NET write during a clear acknowledged %0d cycles after the clear command, before the clear ends (%0d at the earliest)",
+                     held_ack, CLEAR_EARLY + 1));
+    if (held_ack > CLEAR_LATE + 60)
+      fail($sformatf("RATE_NET write during a clear acknowledged %0d cycles after the clear command, the clear ends by %0d", held_ack, CLEAR_LATE));
+    reg_read(A_STATUS, rdata);
+    if (rdata[2:1] != 2'b10)
+      fail($sformatf("STATUS 0x%08h right after the held RATE_NET, expected clearing 0 and cleared 1 (the running clear ends at its time)", rdata));
+    no_policy_expect(MEET_HELD, last, CLEARED, "RATE_NET held by the clear");
+    policy_expect(MEET_ENTRY, 39'h0, "entry written by a refused POLICY_CMD 1 during the clear");
+    policy_expect(MEET_HELD, 39'h0, "entry of the held update");
+    push_event(1, DEPART_EMPTY, 0, 100);
+    wait_all_drained(200, "clear_meet");
+    flags_expect("after clear_meet");
+    clear_teardown();
+  endtask
+
+  // core reset alone during a clear: rows 0 to k are zero, the rest old
+  localparam int WINDOW_BELOW = 4;
+  localparam int WINDOW_ABOVE = 28;
+
+  task automatic clear_core_reset_round(input int delay, input string what);
+    logic [38:0] window [64];
+    logic [38:0] outside [12];
+    int outside_rows [12];
+    logic [38:0] word;
+    logic [31:0] rdata;
+    int first;
+    int count;
+    int boundary;
+    int refusals;
+    longint reset_delay;
+
+    // rows around the expected stop in every macro, and rows far from it
+    first = delay - WINDOW_BELOW < 0 ? 0 : delay - WINDOW_BELOW;
+    count = delay + WINDOW_ABOVE - first + 1;
+    for (int row = 0; row < count; row++) begin
+      window[row] = valid_word();
+      reg_write(A_POLICY_LO, window[row][31:0]);
+      reg_write(A_POLICY_HI, {25'h0, window[row][38:32]});
+      for (int macro = 0; macro < 4; macro++) begin
+        reg_write(A_POLICY_INDEX, 2048 * macro + first + row);
+        reg_write(A_POLICY_CMD, 32'd1);
+      end
+    end
+    for (int index = 0; index < 12; index++) begin
+      if (index < 4 && first > 2) outside_rows[index] = 2048 * index + random_below(first);
+      else outside_rows[index] = 2048 * (index % 4) + first + count + random_below(2047 - first - count);
+      if (index >= 8) outside_rows[index] = 2048 * (index % 4) + 2047;
+      outside[index] = valid_word();
+      policy_fill(outside_rows[index], outside[index]);
+    end
+
+    clear_start(what);
+    while (core_cycle < clear_ack_cycle + delay) @(posedge core_clk);
+    core_reset_assert();
+    reset_delay = core_cycle - clear_ack_cycle;
+    repeat (15) @(posedge core_clk);
+    core_reset_release();
+    wait_core(8);
+    reg_read_retry(A_STATUS, rdata, refusals);
+    if (rdata != 0) fail($sformatf("%s: STATUS 0x%08h after the core reset, expected clearing and cleared 0", what, rdata));
+
+    // boundary in macro 0, then the same rows in the others
+    boundary = -1;
+    for (int row = 0; row < count; row++) begin
+      policy_read(first + row, word);
+      if (word == window[row]) begin
+        if (boundary < 0) boundary = first + row;
+      end else if (word == 0) begin
+        if (boundary >= 0)
+          fail($sformatf("%s: row %0d is zero above row %0d, which kept its contents, rows must clear from row 0", what, first + row, boundary));
+      end else fail($sformatf("%s: row %0d holds 0x%010h, neither zero nor its old 0x%010h", what, first + row, word, window[row]));
+    end
+    if (boundary < 0) boundary = first + count;
+    $display("%s: reset asserted %0d cycles after the clear acknowledge, rows 0 to %0d cleared", what, reset_delay, boundary - 1);
+    if (boundary < reset_delay || boundary > reset_delay + ACK_LEAD + 2)
+      fail($sformatf("%s: reset asserted %0d cycles after the clear acknowledge left rows 0 to %0d cleared, expected the last cleared row between %0d and %0d (ack lead and a cycle of reset synchronizer)",
+                     what, reset_delay, boundary - 1, reset_delay - 1, reset_delay + ACK_LEAD + 1));
+    for (int macro = 1; macro < 4; macro++) begin
+      if (boundary > first)
+        policy_expect(2048 * macro + boundary - 1, 39'h0, $sformatf("%s, macro %0d below the boundary", what, macro));
+      if (boundary < first + count)
+        policy_expect(2048 * macro + boundary, window[boundary - first],
+                      $sformatf("%s, macro %0d at the boundary", what, macro));
+    end
+    for (int index = 0; index < 12; index++)
+      policy_expect(outside_rows[index], (outside_rows[index] % 2048) < first ? 39'h0 : outside[index],
+                    $sformatf("%s, row far from the boundary", what));
+
+    // a new clear runs to its end
+    clear_start({what, ", new clear"});
+    clear_wait({what, ", new clear"}, 1'b1);
+    for (int macro = 0; macro < 4; macro++) begin
+      policy_expect(2048 * macro + first + count - 1, 39'h0, {what, ", new clear, window top"});
+      policy_expect(2048 * macro + 2047, 39'h0, {what, ", new clear, last row"});
+    end
+    if (boundary < first + count) policy_expect(boundary, 39'h0, {what, ", new clear, boundary row"});
+  endtask
+
+  task automatic test_clear_core_reset();
+    clear_setup();
+    clear_core_reset_round(700 + random_below(600), "core reset in the middle of a clear");
+    clear_core_reset_round(0, "core reset right after the clear acknowledge");
+    clear_teardown();
+  endtask
+
+  // control reset alone during a clear, with a RATE_NET held by it
+  localparam int HELD_SESSION = 2048 * 2 + 1999;
+
+  task automatic test_clear_ctl_reset();
+    logic [31:0] last [3];
+    logic [31:0] rdata;
+    bit err;
+    int status;
+
+    clear_setup();
+    last_mark(2048 + 44, last);
+    policy_write(HELD_SESSION, policy_word(CEILING_MAX, 100, 0, 1'b1));
+    reg_write(A_RATE_SESSION, HELD_SESSION);
+    clear_start("clear_ctl_reset");
+    wait_ctl(40);
+    fork
+      reg_access(1'b1, A_RATE_NET, 1_500_000, rdata, err, status);
+      begin
+        wait_ctl(60);
+        ctl_reset_pulse(8);
+      end
+    join
+    if (status != ABANDONED)
+      fail($sformatf("RATE_NET held by the clear not abandoned by the control reset (status %0d, err %0d)", status, err));
+
+    // served at once, while the clear still runs
+    reg_access(1'b0, A_STATUS, 32'h0, rdata, err, status);
+    if (status != ACKED || err) fail($sformatf("first request after the control reset not served (status %0d, err %0d)", status, err));
+    if (rdata != CLEARING) fail($sformatf("STATUS 0x%08h after the control reset, expected clearing only", rdata));
+    clear_wait("clear across a control reset", 1'b1);
+    for (int macro = 0; macro < 4; macro++) policy_expect(2048 * macro + 2047, 39'h0, "last row after a clear across a control reset");
+
+    // The dropped update must not come back: its entry is valid again, so a
+    // replay would send a message, and one before the write would set no_policy.
+    policy_write(HELD_SESSION, policy_word(CEILING_MAX, 100, 0, 1'b1));
+    wait_ctl(100);
+    reg_expect(A_STATUS, CLEARED, "STATUS after a RATE_NET dropped by the control reset, no_policy must stay 0");
+    last_expect(last, "RATE_NET dropped by the control reset");
+    rate_update(HELD_SESSION, 1_500_000);
+    last_update_expect(HELD_SESSION, 1_500_000, inverse_code(1_500_000), "update after the control reset");
+    clear_teardown();
+  endtask
+
+  // Requests moved across the end of a clear, one ctl_clk cycle at a time.
+  // A request decoded in the last clear cycle meets the clear, and one in
+  // the next is served, so each step accepts either outcome, checked for
+  // its effect, and the outcomes must change once and stay changed.
+  localparam int AFTER_ENTRY = 2048 * 3 + 600;
+  localparam int AFTER_STEPS = 6;
+
+  task automatic test_clear_after();
+    logic [31:0] last [3];
+    logic [31:0] rdata;
+    logic [38:0] word;
+    logic [38:0] entry;
+    bit err;
+    int status;
+    int taken [4];
+    int refused [4];
+    bit seen_taken;
+    longint ack_delay;
+    string what;
+
+    clear_setup();
+    last_mark(2048 + 45, last);
+    for (int kind = 0; kind < 4; kind++) begin
+      // about 20,000 cycles a kind, so the watchdog counts from each kind
+      test_start_cycle = core_cycle;
+      seen_taken = 1'b0;
+      taken[kind] = 0;
+      refused[kind] = 0;
+      for (int step = 0; step < AFTER_STEPS; step++) begin
+        what = $sformatf("%s decoded near the end of a clear, step %0d", kind == 3 ? "RATE_NET" :
+                         $sformatf("POLICY_CMD %0d", kind + 1), step);
+        word = valid_word();
+        policy_write(AFTER_ENTRY, word);
+        reg_write(A_POLICY_LO, MARK_LO);
+        reg_write(A_POLICY_HI, MARK_HI);
+        reg_write(A_RATE_SESSION, AFTER_ENTRY);
+        reg_write(A_STATUS, 1);
+        clear_start(what);
+        while (core_cycle < clear_ack_cycle + CLEAR_ROWS - 36 + 4 * step) @(posedge core_clk);
+        if (kind == 3) reg_access(1'b1, A_RATE_NET, 2_000_000, rdata, err, status);
+        else reg_access(1'b1, A_POLICY_CMD, kind + 1, rdata, err, status);
+        ack_delay = core_cycle - clear_ack_cycle;
+        if (status != ACKED) fail({what, ": abandoned"});
+        if (kind == 3) begin
+          if (err) fail({what, ": refused"});
+          no_policy_expect(AFTER_ENTRY, last, CLEARED, what);
+          if (ack_delay > CLEAR_LATE + 60) fail($sformatf("%s: acknowledged %0d cycles after the clear command", what, ack_delay));
+          taken[kind]++;
+          continue;
+        end
+        if (err) refused[kind]++;
+        else taken[kind]++;
+        if (err && seen_taken) fail({what, ": refused after an earlier step was served"});
+        seen_taken |= !err;
+        case (kind)
+          0: policy_expect(AFTER_ENTRY, err ? 39'h0 : {MARK_HI[6:0], MARK_LO},
+                           {what, err ? ": refused, the entry stays zero" : ": served, the entry holds the new word"});
+          1: begin
+            reg_read(A_POLICY_LO, rdata);
+            reg_read(A_POLICY_HI, entry[31:0]);
+            if (err && (rdata != MARK_LO || entry[31:0] != MARK_HI))
+              fail($sformatf("%s: refused, yet POLICY_LO 0x%08h POLICY_HI 0x%08h changed", what, rdata, entry[31:0]));
+            if (!err && (rdata != 0 || entry[31:0] != 0))
+              fail($sformatf("%s: served, POLICY_LO 0x%08h POLICY_HI 0x%08h, expected the zero word", what, rdata, entry[31:0]));
+          end
+          2: begin
+            reg_read(A_STATUS, rdata);
+            if (err && rdata[2:1] != 2'b10) fail($sformatf("%s: refused, yet STATUS reads 0x%08h", what, rdata));
+            if (!err) begin
+              if (rdata[2:1] != 2'b01) fail($sformatf("%s: served, STATUS 0x%08h, expected a new clear with cleared 0", what, rdata));
+              clear_ack_cycle = clear_ack_cycle + ack_delay;
+              clear_wait({what, ", new clear"}, 1'b1);
+              policy_expect(AFTER_ENTRY, 39'h0, {what, ", entry after the new clear"});
+            end
+          end
+        endcase
+        clear_wait(what, 1'b0);
+      end
+      $display("clear_after: %s, %0d served and %0d refused over %0d steps", kind == 3 ? "RATE_NET" :
+               $sformatf("POLICY_CMD %0d", kind + 1), taken[kind], refused[kind], AFTER_STEPS);
+      if (!seen_taken && kind != 3) fail($sformatf("clear_after: POLICY_CMD %0d never served near the end of a clear", kind + 1));
+    end
+    if (refused[0] + refused[1] + refused[2] == 0) fail("clear_after: no step reached inside the clear, the sweep missed its end");
+    clear_teardown();
+  endtask
+
   // ---------------------------------------------------------------------
   // Top
   // ---------------------------------------------------------------------
 
   longint watchdog_cycles;
 
+  // counted from the start of each test of a list
   initial begin
     #1;
     watchdog_cycles = 60_000;
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
-    wait (core_cycle > watchdog_cycles);
+    wait (core_cycle > test_start_cycle + watchdog_cycles);
     fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
   end
 
@@ -2351,6 +2832,7 @@ module smilax_shp_tb;
         if (index < test_name.len() && test_name[index] != ",") continue;
         name = test_name.substr(first, index - 1);
         first = index + 1;
+        test_start_cycle = core_cycle;
         case (name)
           "regs": test_regs();
           "rate": test_rate();
@@ -2365,6 +2847,11 @@ module smilax_shp_tb;
           "sweep_update": test_sweep_update();
           "charge_idle": test_charge_idle();
           "bank_queue": test_bank_queue();
+          "clear_basic": test_clear_basic();
+          "clear_meet": test_clear_meet();
+          "clear_core_reset": test_clear_core_reset();
+          "clear_ctl_reset": test_clear_ctl_reset();
+          "clear_after": test_clear_after();
           default: fail($sformatf("unknown test %s", name));
         endcase
         wait_core(20);
