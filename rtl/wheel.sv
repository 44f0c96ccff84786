// Timing wheel: occupancy bitmap, slot lists, list in service and pops.
// A link's slot is chosen when it enters the link queue, and the link then
// passes a bitmap lookup and an apply step. S does not move past the slot of
// a link that waits. Slot words sit in WHEEL_SLOTS/256 banks behind a small
// write-through cache, so a link costs one slot-bank write and never appends
// behind a stale tail. The list of slot S is held in flops and popped by a
// one-cycle pointer chase through the session banks; a popped session is
// granted, or relinked when it was parked. When S lags R, a pipelined
// two-level search over the bitmap finds the first occupied slot after S, up
// to R, and S jumps straight to it.
module wheel #(
  parameter int WHEEL_SLOTS = 1024
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        active,
  input  logic [1:0]  frame,
  input  logic [28:0] now,
  input  logic        sweep_valid,
  input  logic [7:0]  sweep_row,
  // links from the event pipeline
  input  logic        event_link_valid,
  input  logic [10:0] event_link_session,
  input  logic [32:0] event_link_time,
  input  logic        link_reserve,
  input  logic        link_release,
  output logic        link_ok,
  // session store
  input  logic [7:0]  bank_room,
  input  logic [7:0]  pipe_claims,
  output logic [7:0]  pop_banks,
  output logic [10:0] pop_session,
  input  logic [63:0] pop_word,
  output logic        tail_valid,
  output logic [10:0] tail_session,
  output logic [10:0] tail_next,
  input  logic        tail_accept,
  output logic        pop_write,
  output logic [10:0] pop_write_session,
  output logic [63:0] pop_write_word,
  output logic        pop_release,
  output logic [2:0]  pop_release_bank,
  input  logic        update_valid,
  input  logic [10:0] update_session,
  input  logic [17:0] update_fields,
  // grants
  input  logic [4:0]  credits,
  output logic        grant_valid,
  output logic [10:0] grant_session,
  output logic        grant_late,
  output logic        grant_stage,
  output logic        idle,
  output logic        overrun
);

  localparam int W = WHEEL_SLOTS;
  localparam int SB = $clog2(W);
  localparam int NB = W / 256;
  localparam int LD = 12;
  localparam int CE = 4;
  localparam int BB = $clog2(NB);
  localparam int NW = W / 32;
  localparam int WB = $clog2(NW);
  localparam logic [1:0] GRANTED = 2'd2;

  // slot arithmetic modulo W
  function automatic logic [SB-1:0] add_mod(input logic [SB-1:0] a, input logic [SB-1:0] b);
    logic [SB:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= (SB + 1)'(W)) begin
      sum = sum - (SB + 1)'(W);
    end
    return sum[SB-1:0];
  endfunction

  function automatic logic [SB-1:0] sub_mod(input logic [SB-1:0] a, input logic [SB-1:0] b);
    logic [SB:0] diff;
    diff = {1'b0, a} - {1'b0, b};
    if (a < b) begin
      diff = diff + (SB + 1)'(W);
    end
    return diff[SB-1:0];
  endfunction

  function automatic logic [3:0] queue_index(input logic [3:0] index, input logic [1:0] step_count);
    logic [4:0] sum;
    sum = {1'b0, index} + {3'd0, step_count};
    if (sum >= 5'(LD)) begin
      sum = sum - 5'(LD);
    end
    return sum[3:0];
  endfunction

  function automatic logic [7:0] slot_row(input logic [SB-1:0] slot);
    return 8'(slot / SB'(NB));
  endfunction

  function automatic logic [BB-1:0] slot_bank(input logic [SB-1:0] slot);
    return BB'(slot % SB'(NB));
  endfunction

  logic [32:0] now16;
  assign now16 = {now, 4'd0};

  // wheel state
  logic [SB-1:0] r_slot;
  logic [SB-1:0] s_slot;
  // start of R in whole slots (now / 64); R always starts on a slot boundary
  logic [22:0]   r_start;
  logic [W-1:0]  bitmap;

  // list in service
  logic          head_reg;
  logic          head_flight;
  logic [10:0]   service_head;
  logic [10:0]   service_tail;
  logic          loading;
  logic [1:0]    load_phase;

  // pops
  logic          pop_return_valid;
  logic [10:0]   pop_return_session;
  logic          pop_decide_valid;
  logic [10:0]   pop_decide_session;
  // the state bits of the popped word are replaced
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]   pop_decide_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // link queue and link path
  logic [10:0]   queue_session [LD];
  logic [SB-1:0] queue_target [LD];
  logic          relink;
  logic [3:0]    queue_read;
  logic [3:0]    queue_write;
  logic [3:0]    queue_count;
  logic [3:0]    link_reserved;
  logic          link1_valid;
  logic [10:0]   link1_session;
  logic [SB-1:0] link1_target;
  logic          link2_valid;
  logic [10:0]   link2_session;
  logic [SB-1:0] link2_target;
  logic          link2_service;
  logic          link2_bit;
  logic          link2_set;
  logic          link2_read_wait;
  logic          link2_fill;

  // slot word cache
  logic [CE-1:0] cache_valid;
  logic [SB-1:0] cache_slot [CE];
  logic [10:0]   cache_head [CE];
  logic [10:0]   cache_tail [CE];
  logic [1:0]    cache_victim;

  // slot banks, driven from the request registers
  logic [NB-1:0] slot_ce;
  logic          slot_we;
  logic [7:0]    slot_addr;
  logic [31:0]   slot_wdata;
  logic [NB-1:0] slot_ce_q;
  logic          slot_we_q;
  logic [7:0]    slot_addr_q;
  logic [31:0]   slot_wdata_q;
  logic [BB-1:0] slot_request_bank;
  logic [31:0]   slot_rdata_bank [NB];
  // slot word bits 31:22 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]   slot_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BB-1:0] slot_read_bank;

  // real-time slot R
  // The age of R (now - r_start) is kept as its own counter, so the advance
  // decision needs no subtraction.
  logic [28:0]   r_age;
  logic          r_due;
  logic [SB-1:0] lag;
  logic          r_block;
  logic [SB-1:0] r_plus;
  logic          r_advance;

  assign r_due = (r_age[28:6] != 23'd0);
  assign lag = sub_mod(r_slot, s_slot);
  assign r_block = (r_plus == s_slot);
  assign r_advance = active && (frame == 2'd2) && r_due && !r_block;
  assign overrun = active && (frame == 2'd2) && r_due && r_block;

  // S steps one slot when the next one is R (or R is about to move on), and
  // otherwise jumps to the slot found by the search below
  logic          service_empty;
  logic          step;
  logic [SB-1:0] s_plus;
  logic          step_check;
  logic          step_load;
  logic          plus_known;
  logic          plus_bit;
  logic [SB-1:0] lookup_slot;
  logic          lookup_bit;
  logic          bitmap_write;
  logic [SB-1:0] bitmap_write_slot;
  logic          bitmap_write_value;
  logic          jump;
  logic          jump_wait;
  logic          jump_load;
  logic          result_valid;
  logic          result_load;
  logic [SB-1:0] result_slot;

  // Links whose slot was chosen before the last R advance hold S where it is
  // until they are applied, because their slot may lie behind R. A link that
  // is still to be applied in the advance cycle keeps S from following R.
  logic          links_waiting;
  logic          hold_start;
  logic          s_hold;

  assign links_waiting = (queue_count != 4'd0) || link1_valid || event_link_valid || relink;
  assign hold_start = r_advance && (links_waiting || link2_valid);

  assign service_empty = !head_reg && !head_flight;

  // The bitmap has one lookup and one write port. The lookup serves the check
  // of the slot that S has just stepped to, then link stage 1, and otherwise
  // slot S + 1. Its result only goes into registers: bitmap writes are
  // registered and bypassed to the lookup. The bit of slot S + 1 is kept from
  // the last lookup of it and from links to it, so a step usually decides the
  // load at once and needs no check cycle.
  assign lookup_slot = step_check ? s_slot : (link1_valid ? link1_target : s_plus);
  assign lookup_bit = (bitmap_write && (bitmap_write_slot == lookup_slot)) ? bitmap_write_value
                                                                           : bitmap[lookup_slot];
  assign step = active && service_empty && !loading && !link2_valid && !step_check && !s_hold
              && ((s_plus == r_slot) || ((s_slot == r_slot) && r_advance && !links_waiting));
  assign step_load = (step_check && lookup_bit) || (step && plus_known && plus_bit) || jump_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_slot <= '0;
      r_plus <= SB'(1);
      s_slot <= '0;
      s_plus <= SB'(1);
      step_check <= 1'b0;
      plus_known <= 1'b0;
      r_start <= 23'd0;
      r_age <= 29'd0;
    end else begin
      if (r_advance) begin
        r_slot <= r_plus;
        r_plus <= add_mod(r_plus, SB'(1));
        r_start <= r_start + 23'd1;
      end
      if (!active) begin
        r_age <= 29'd0;
      end else if (r_advance) begin
        r_age <= r_age - 29'd63;
      end else begin
        r_age <= r_age + 29'd1;
      end
      if (step) begin
        s_slot <= s_plus;
        s_plus <= add_mod(s_plus, SB'(1));
      end else if (jump) begin
        s_slot <= result_slot;
        s_plus <= add_mod(result_slot, SB'(1));
      end
      step_check <= step && !plus_known;
      if (step || jump) begin
        plus_known <= 1'b0;
      end else if (!link1_valid && !step_check) begin
        plus_known <= 1'b1;
      end
    end
  end

  // First occupied slot in (S, R]. Stage 1 takes the word of S + 1, masked
  // below S + 1, and from the word summary the next non-empty word after it
  // and the first non-empty word of all (for a range that wraps). Stage 2
  // fetches the word it needs, and stage 3 finds the bit and its offset from
  // S. S is fixed while a search runs, because only a jump moves it when it
  // lags R.
  //
  // Links set bits behind the search's back, so every set seen on the
  // bitmap write port from the first stage on is merged into the result,
  // which keeps the nearest slot. Without a hit the result is R as it was at
  // the start, with no load. The jump waits for link stage 2 to drain and for
  // its set to be merged. No search starts while links hold S. One started
  // before the hold ends at R as it was then, so its jump passes no held link.
  logic [NW-1:0] summary;
  logic [31:0]   bitmap_word [NW];
  logic          search_start;
  logic          search1_valid;
  logic          search2_valid;
  logic          search3_valid;
  logic [WB-1:0] start_word;
  logic [31:0]   start_bits;
  logic          next_found;
  logic [WB-1:0] next_word;
  logic          first_found;
  logic [WB-1:0] first_word;
  logic [31:0]   search1_start_bits;
  logic [WB-1:0] search1_start_word;
  logic          search1_next_found;
  logic [WB-1:0] search1_next_word;
  logic          search1_first_found;
  logic [WB-1:0] search1_first_word;
  logic [WB-1:0] fetch_word;
  logic [31:0]   start_word_bits;
  logic [31:0]   fetch_word_bits;
  logic          start_hit;
  logic [31:0]   search2_bits;
  logic [WB-1:0] search2_word;
  logic [4:0]    found_bit;
  logic          found_valid;
  logic [SB:0]   found_offset;
  logic [SB-1:0] found_slot;
  logic [SB:0]   result_offset;
  logic [SB:0]   set_offset;
  logic          set_seen;
  logic [SB:0]   merge_offset;
  logic [SB-1:0] merge_slot;
  logic          merge_load;

  for (genvar k = 0; k < NW; k++) begin : bitmap_words
    assign bitmap_word[k] = bitmap[32 * k +: 32];
    assign summary[k] = |bitmap_word[k];
  end

  assign search_start = active && (s_slot != r_slot) && (s_plus != r_slot) && !search1_valid && !search2_valid
                      && !search3_valid && !result_valid && !jump && !step && !s_hold;

  // stage 1
  assign start_word = s_plus[SB-1:5];
  assign start_bits = start_word_bits & ({32{1'b1}} << s_plus[4:0]);

  // Stage 1 and stage 2 never run in one cycle, so they share one word
  // select, written as a decoded AND-OR so that synthesis does not build a
  // shifter across the whole bitmap.
  logic [WB-1:0] select_word;
  logic [31:0]   select_bits;

  assign select_word = search1_valid ? fetch_word : start_word;

  always_comb begin
    select_bits = 32'd0;
    for (int k = 0; k < NW; k++) begin
      select_bits = select_bits | (bitmap_word[k] & {32{select_word == WB'(k)}});
    end
  end

  assign start_word_bits = select_bits;
  assign fetch_word_bits = select_bits;

  always_comb begin
    next_found = 1'b0;
    next_word = '0;
    first_found = 1'b0;
    first_word = '0;
    for (int k = NW - 1; k >= 0; k--) begin
      if (summary[k] && (WB'(k) > start_word)) begin
        next_found = 1'b1;
        next_word = WB'(k);
      end
      if (summary[k]) begin
        first_found = 1'b1;
        first_word = WB'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      search1_start_bits <= start_bits;
      search1_start_word <= start_word;
      search1_next_found <= next_found;
      search1_next_word <= next_word;
      search1_first_found <= first_found;
      search1_first_word <= first_word;
    end
  end

  // stage 2
  assign start_hit = (search1_start_bits != 32'd0);
  assign fetch_word = search1_next_found ? search1_next_word : search1_first_word;

  always_ff @(posedge clk) begin
    if (search1_valid) begin
      if (start_hit) begin
        search2_bits <= search1_start_bits;
        search2_word <= search1_start_word;
      end else if (search1_next_found || search1_first_found) begin
        search2_bits <= fetch_word_bits;
        search2_word <= fetch_word;
      end else begin
        search2_bits <= 32'd0;
        search2_word <= fetch_word;
      end
    end
  end

  // stage 3
  always_comb begin
    found_bit = 5'd0;
    for (int b = 31; b >= 0; b--) begin
      if (search2_bits[b]) begin
        found_bit = 5'(b);
      end
    end
  end

  assign found_valid = search3_valid && (search2_bits != 32'd0);
  assign found_slot = SB'({search2_word, found_bit});
  assign found_offset = (found_slot > s_slot) ? ({1'b0, found_slot} - {1'b0, s_slot})
                                             : ({1'b0, found_slot} + (SB + 1)'(W) - {1'b0, s_slot});

  // nearest of the result so far, the stage 3 hit and a link's set
  assign set_seen = bitmap_write && bitmap_write_value;
  assign set_offset = {1'b0, sub_mod(bitmap_write_slot, s_slot)};

  always_comb begin
    if (search_start) begin
      merge_offset = {1'b0, lag};
      merge_slot = r_slot;
      merge_load = 1'b0;
    end else begin
      merge_offset = result_offset;
      merge_slot = result_slot;
      merge_load = result_load;
    end
    if (found_valid && (found_offset < merge_offset)) begin
      merge_offset = found_offset;
      merge_slot = found_slot;
      merge_load = 1'b1;
    end else if (found_valid && (found_offset == merge_offset)) begin
      merge_load = 1'b1;
    end
    if (set_seen && (set_offset < merge_offset)) begin
      merge_offset = set_offset;
      merge_slot = bitmap_write_slot;
      merge_load = 1'b1;
    end else if (set_seen && (set_offset == merge_offset)) begin
      merge_load = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || step || jump) begin
      search1_valid <= 1'b0;
      search2_valid <= 1'b0;
      search3_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      search1_valid <= search_start;
      search2_valid <= search1_valid;
      search3_valid <= search2_valid;
      if (search3_valid) begin
        result_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    result_offset <= merge_offset;
    result_slot <= merge_slot;
    result_load <= merge_load;
  end

  // jump once the list in service is done
  assign jump_wait = result_valid && service_empty && !loading;
  assign jump = active && jump_wait && !link2_valid && !set_seen && !step_check;
  assign jump_load = jump && result_load;

  // load of the new slot in service, from the cache or the slot bank
  logic          load_hit;
  logic [1:0]    load_index;
  logic          load_port;
  logic          load_done;
  logic [10:0]   load_head;
  logic [10:0]   load_tail;

  always_comb begin
    load_hit = 1'b0;
    load_index = 2'd0;
    for (int e = 0; e < CE; e++) begin
      if (cache_valid[e] && (cache_slot[e] == s_slot)) begin
        load_hit = 1'b1;
        load_index = 2'(e);
      end
    end
  end

  // phase 0 takes a cache hit or requests the read, phase 2 has the word
  assign load_port = loading && (load_phase == 2'd0) && !load_hit;
  assign load_done = loading && (((load_phase == 2'd0) && load_hit) || (load_phase == 2'd2));
  assign load_head = (load_phase == 2'd2) ? slot_rdata[10:0] : cache_head[load_index];
  assign load_tail = (load_phase == 2'd2) ? slot_rdata[21:11] : cache_tail[load_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      load_phase <= 2'd0;
    end else begin
      if (step_load) begin
        loading <= 1'b1;
      end else if (load_done) begin
        loading <= 1'b0;
      end
      if (load_done) begin
        load_phase <= 2'd0;
      end else if (load_port || (load_phase == 2'd1)) begin
        load_phase <= load_phase + 2'd1;
      end
    end
  end

  // pop issue, from the head register or straight from the next pointer read
  logic          candidate_valid;
  logic [10:0]   candidate;
  logic          candidate_tail;
  logic [1:0]    pops_pending;
  logic          pop_issue;
  logic [3:0]    link_total;

  assign candidate_valid = head_flight || head_reg;
  assign candidate = head_flight ? pop_word[12:2] : service_head;
  assign candidate_tail = (candidate == service_tail);
  assign pops_pending = {1'b0, pop_return_valid} + {1'b0, pop_decide_valid};
  assign link_total = queue_count + link_reserved;
  assign link_ok = (link_total <= 4'(LD - 2));
  // The candidate comes straight from a bank read when the list is chased, so
  // it only decodes its bank against each bank's own conditions.
  logic          pop_allowed;

  assign pop_allowed = active && candidate_valid && (credits > {3'd0, pops_pending}) && link_ok;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pop_banks[b] = pop_allowed && (candidate[2:0] == 3'(b)) && bank_room[b] && !pipe_claims[b];
    end
  end

  assign pop_issue = |pop_banks;
  assign pop_session = candidate;

  // link path stage 0: the head of the link queue
  logic [10:0]   link0_session;
  logic [SB-1:0] link0_target;
  logic          link0_take;
  logic          link1_move;
  logic          link2_done;

  assign link0_session = queue_session[queue_read];
  assign link0_target = queue_target[queue_read];

  // link stage 1 holds while a jump waits, so stage 2 drains and S can move
  assign link1_move = link1_valid && !step && !step_check && !jump_wait && (!link2_valid || link2_done);
  assign link0_take = (queue_count != 4'd0) && (!link1_valid || link1_move);

  // link path stage 1: the bitmap bit of the target is looked up here
  always_ff @(posedge clk) begin
    if (rst) begin
      link1_valid <= 1'b0;
      link2_valid <= 1'b0;
    end else begin
      if (link0_take) begin
        link1_valid <= 1'b1;
      end else if (link1_move) begin
        link1_valid <= 1'b0;
      end
      if (link1_move) begin
        link2_valid <= 1'b1;
      end else if (link2_done) begin
        link2_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link0_take) begin
      link1_session <= link0_session;
      link1_target <= link0_target;
    end
    if (link1_move) begin
      link2_session <= link1_session;
      link2_target <= link1_target;
      link2_service <= (link1_target == s_slot);
      link2_bit <= lookup_bit || (link2_set && (link2_target == link1_target));
    end
  end

  // link path stage 2: apply
  logic          link2_hit;
  logic [1:0]    link2_index;
  logic          slot_port_busy;
  logic          need_tail;
  logic          append;
  logic          link2_slot_write;
  logic          link2_slot_read;
  logic          cache_write;
  logic [SB-1:0] cache_write_slot;
  logic [10:0]   cache_write_head;
  logic [10:0]   cache_write_tail;



  assign slot_port_busy = load_port || sweep_valid;

  // An append writes the old tail's next pointer even when that tail is being
  // popped in the same cycle, so the pop's outcome stays off the append path.
  // The popped session's next pointer is never read again.
  assign need_tail = candidate_valid;

  always_comb begin
    append = 1'b0;
    link2_done = 1'b0;
    link2_set = 1'b0;
    link2_slot_write = 1'b0;
    link2_slot_read = 1'b0;
    tail_valid = 1'b0;
    tail_session = service_tail;
    cache_write = 1'b0;
    cache_write_slot = link2_target;
    cache_write_head = link2_session;
    cache_write_tail = link2_session;
    if (link2_valid) begin
      if (link2_service) begin
        if (!loading) begin
          tail_valid = need_tail;
          if (!need_tail || tail_accept) begin
            append = 1'b1;
            link2_done = 1'b1;
          end
        end
      end else if (link2_read_wait) begin
        cache_write = 1'b0;
      end else if (link2_fill) begin
        cache_write = 1'b1;
        cache_write_head = slot_rdata[10:0];
        cache_write_tail = slot_rdata[21:11];
      end else if (!slot_port_busy) begin
        if (!link2_bit) begin
          link2_slot_write = 1'b1;
          link2_set = 1'b1;
          link2_done = 1'b1;
          cache_write = 1'b1;
        end else if (link2_hit) begin
          tail_valid = 1'b1;
          tail_session = cache_tail[link2_index];
          if (tail_accept) begin
            link2_slot_write = 1'b1;
            link2_done = 1'b1;
            cache_write = 1'b1;
            cache_write_head = cache_head[link2_index];
          end
        end else begin
          link2_slot_read = 1'b1;
        end
      end
    end
  end

  assign tail_next = link2_session;

  always_ff @(posedge clk) begin
    if (rst) begin
      link2_read_wait <= 1'b0;
      link2_fill <= 1'b0;
    end else begin
      link2_read_wait <= link2_slot_read;
      link2_fill <= link2_read_wait;
    end
  end

  // bit of slot S + 1
  always_ff @(posedge clk) begin
    if (!link1_valid && !step_check) begin
      plus_bit <= lookup_bit || (link2_set && (link2_target == s_plus));
    end else if (link2_set && (link2_target == s_plus)) begin
      plus_bit <= 1'b1;
    end
  end

  // bitmap
  always_ff @(posedge clk) begin
    if (rst) begin
      bitmap_write <= 1'b0;
    end else begin
      bitmap_write <= step_load || link2_set;
    end
  end

  always_ff @(posedge clk) begin
    if (step_check) begin
      bitmap_write_slot <= s_slot;
    end else if (step) begin
      bitmap_write_slot <= s_plus;
    end else if (jump) begin
      bitmap_write_slot <= result_slot;
    end else begin
      bitmap_write_slot <= link2_target;
    end
    bitmap_write_value <= link2_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bitmap <= '0;
    end else if (bitmap_write) begin
      bitmap[bitmap_write_slot] <= bitmap_write_value;
    end
  end

  // cache: a hit is updated in place, a miss replaces round robin
  // Prefetch: while slot S is popped, the word of the next slot to load (the
  // search result, or R when it is S + 1) is read into the cache, so the load
  // after the jump or step hits. A link to that slot meanwhile writes the
  // cache first, and the fill then finds the entry and is dropped.
  logic          prefetch_request;
  logic          prefetch_wait;
  logic          prefetch_fill;
  logic [SB-1:0] prefetch_slot;
  logic          prefetch_present;
  logic          prefetch_cached;
  logic          prefetch_want;
  logic [SB-1:0] prefetch_target;
  logic          fill_write;
  logic          cache_update;
  logic [SB-1:0] cache_update_slot;
  logic [10:0]   cache_update_head;
  logic [10:0]   cache_update_tail;
  logic          cache_hit;
  logic [1:0]    cache_hit_index;

  always_comb begin
    prefetch_present = 1'b0;
    prefetch_cached = 1'b0;
    for (int e = 0; e < CE; e++) begin
      if (cache_valid[e] && (cache_slot[e] == prefetch_slot)) begin
        prefetch_present = 1'b1;
      end
      if (cache_valid[e] && (cache_slot[e] == prefetch_target)) begin
        prefetch_cached = 1'b1;
      end
    end
  end

  assign prefetch_target = result_valid ? result_slot : s_plus;
  assign prefetch_want = result_valid ? result_load : ((s_plus == r_slot) && plus_known && plus_bit);
  assign prefetch_request = active && !link2_valid && !step_check && !loading && !service_empty
                          && prefetch_want && !prefetch_cached && !prefetch_wait && !prefetch_fill
                          && !sweep_valid;
  assign fill_write = prefetch_fill && !cache_write && !prefetch_present && !loading
                    && (prefetch_slot != s_slot);
  assign cache_update = cache_write || fill_write;
  assign cache_update_slot = cache_write ? cache_write_slot : prefetch_slot;
  assign cache_update_head = cache_write ? cache_write_head : slot_rdata[10:0];
  assign cache_update_tail = cache_write ? cache_write_tail : slot_rdata[21:11];

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_wait <= 1'b0;
      prefetch_fill <= 1'b0;
    end else begin
      prefetch_wait <= prefetch_request;
      prefetch_fill <= prefetch_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_request) begin
      prefetch_slot <= prefetch_target;
    end
  end

  // A fill only writes a slot that is not cached, so an update hits only
  // when it is a link's, at the entry that link stage 2 holds.
  assign cache_hit = cache_write && link2_hit;
  assign cache_hit_index = link2_index;

  logic [CE-1:0] cache_valid_next;
  logic [CE-1:0] cache_replace;

  always_comb begin
    cache_valid_next = cache_valid;
    cache_replace = '0;
    if (load_done && load_hit) begin
      cache_valid_next[load_index] = 1'b0;
    end
    if (cache_update) begin
      if (cache_hit) begin
        cache_valid_next[cache_hit_index] = 1'b1;
      end else begin
        cache_valid_next[cache_victim] = 1'b1;
        cache_replace[cache_victim] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_valid <= '0;
      cache_victim <= 2'd0;
    end else begin
      cache_valid <= cache_valid_next;
      if (cache_update && !cache_hit) begin
        cache_victim <= cache_victim + 2'd1;
      end
    end
  end

  // The cache entry of link stage 2's slot is looked up a cycle early, on the
  // slot that enters the stage or stays in it and on the cache as it will be
  // after this cycle's update, so the tail append starts from flops. Both
  // slots are compared with both the old entry and the new one, and the late
  // move and update decisions only choose among the results.
  logic          in_new;
  logic          stay_new;
  logic [CE-1:0] link2_match_next;
  logic          link2_hit_next;
  logic [1:0]    link2_index_next;

  assign in_new = cache_write ? (link2_target == link1_target) : (prefetch_slot == link1_target);
  assign stay_new = cache_write || (prefetch_slot == link2_target);

  always_comb begin
    link2_hit_next = 1'b0;
    link2_index_next = 2'd0;
    for (int e = 0; e < CE; e++) begin
      if (cache_replace[e]) begin
        link2_match_next[e] = link1_move ? in_new : stay_new;
      end else begin
        link2_match_next[e] = link1_move ? (cache_slot[e] == link1_target) : (cache_slot[e] == link2_target);
      end
      link2_match_next[e] = link2_match_next[e] && cache_valid_next[e];
      if (link2_match_next[e]) begin
        link2_hit_next = 1'b1;
        link2_index_next = 2'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link2_hit <= 1'b0;
      link2_index <= 2'd0;
    end else begin
      link2_hit <= link2_hit_next;
      link2_index <= link2_index_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cache_update) begin
      if (cache_hit) begin
        cache_head[cache_hit_index] <= cache_update_head;
        cache_tail[cache_hit_index] <= cache_update_tail;
      end else begin
        cache_slot[cache_victim] <= cache_update_slot;
        cache_head[cache_victim] <= cache_update_head;
        cache_tail[cache_victim] <= cache_update_tail;
      end
    end
  end

  // list in service
  always_ff @(posedge clk) begin
    if (rst) begin
      head_reg <= 1'b0;
      head_flight <= 1'b0;
    end else if (load_done) begin
      head_reg <= 1'b1;
      head_flight <= 1'b0;
    end else if (append) begin
      if (!candidate_valid || (pop_issue && candidate_tail)) begin
        head_reg <= 1'b1;
        head_flight <= 1'b0;
      end else if (pop_issue) begin
        head_reg <= 1'b0;
        head_flight <= 1'b1;
      end else begin
        head_reg <= 1'b1;
        head_flight <= 1'b0;
      end
    end else if (pop_issue) begin
      head_reg <= 1'b0;
      head_flight <= !candidate_tail;
    end else if (head_flight) begin
      head_reg <= 1'b1;
      head_flight <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      service_head <= load_head;
      service_tail <= load_tail;
    end else if (append) begin
      service_tail <= link2_session;
      if (!candidate_valid || (pop_issue && candidate_tail)) begin
        service_head <= link2_session;
      end else if (!pop_issue) begin
        service_head <= candidate;
      end
    end else if (!pop_issue && head_flight) begin
      service_head <= candidate;
    end
  end

  // pop stages
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_return_valid <= 1'b0;
      pop_decide_valid <= 1'b0;
    end else begin
      pop_return_valid <= pop_issue;
      pop_decide_valid <= pop_return_valid;
    end
  end

  // The grant decision is formed from the returned word, against R and now
  // as they will be in the decide cycle, so the grant register and the
  // write-back start from flops.
  logic [32:0] pop_return_time;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] pop_return_beyond;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [32:0] pop_decide_time;
  logic [32:0] pop_decide_age;
  logic        pop_decide_due;

  assign pop_return_time = pop_word[63:31];
  assign pop_return_beyond = pop_return_time[32:10] - r_start - (r_advance ? 23'd2 : 23'd1);

  always_ff @(posedge clk) begin
    if (pop_issue) begin
      pop_return_session <= candidate;
    end
    pop_decide_session <= pop_return_session;
    pop_decide_word <= pop_word;
    if (update_valid && (update_session == pop_return_session)) begin
      pop_decide_word[30:13] <= update_fields;
    end
    pop_decide_due <= pop_return_beyond[22];
  end

  // pop outcome: grant, or relink when E lies beyond the real-time slot
  assign pop_decide_time = pop_decide_word[63:31];

  // The late flag is decided from the held word rather than from the bank
  // read, because the age subtract behind the read mux did not fit the cycle.
  // now has moved on by exactly one step since the return cycle.
  assign pop_decide_age = now16 - pop_decide_time;

  assign grant_valid = pop_decide_valid && pop_decide_due;
  assign grant_session = pop_decide_session;
  assign grant_stage = pop_decide_valid;
  assign grant_late = !pop_decide_age[32] && (pop_decide_age > 33'd1024);
  assign pop_write = pop_decide_valid && pop_decide_due;
  assign pop_write_session = pop_decide_session;
  assign pop_write_word = {pop_decide_word[63:2], GRANTED};
  assign pop_release = pop_decide_valid;
  assign pop_release_bank = pop_decide_session[2:0];

  // Link target, chosen in the cycle the link is queued: R when E is due or
  // behind start(R), R + d within the horizon from S, else parked at S - 1.
  function automatic logic [SB-1:0] link_target(input logic [32:0] link_time);
    logic [32:0] wait_time;
    logic [22:0] distance;
    logic [SB:0] ahead;
    wait_time = now16 - link_time;
    distance = link_time[32:10] - r_start;
    ahead = {1'b0, lag} + {1'b0, distance[SB-1:0]};
    if (!wait_time[32] || distance[22]) begin
      return r_slot;
    end else if ((distance >= 23'(W - 1)) || (ahead >= (SB + 1)'(W - 1))) begin
      return sub_mod(s_slot, SB'(1));
    end
    return add_mod(r_slot, distance[SB-1:0]);
  endfunction

  // link queue: the event pipeline and the relink of a parked session
  logic [1:0]    pushes;
  logic [SB-1:0] event_link_target;
  logic [SB-1:0] relink_target;

  assign relink = pop_decide_valid && !pop_decide_due;
  assign pushes = {1'b0, event_link_valid} + {1'b0, relink};

  always_comb begin
    event_link_target = link_target(event_link_time);
    relink_target = link_target(pop_decide_time);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= 4'd0;
      queue_write <= 4'd0;
      queue_count <= 4'd0;
      link_reserved <= 4'd0;
    end else begin
      queue_write <= queue_index(queue_write, pushes);
      if (link0_take) begin
        queue_read <= queue_index(queue_read, 2'd1);
      end
      queue_count <= queue_count + {2'd0, pushes} - {3'd0, link0_take};
      link_reserved <= link_reserved + {3'd0, link_reserve} + {3'd0, pop_issue}
                     - {3'd0, link_release} - {3'd0, pop_decide_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (event_link_valid) begin
      queue_session[queue_write] <= event_link_session;
      queue_target[queue_write] <= event_link_target;
    end
    if (relink) begin
      queue_session[queue_index(queue_write, {1'b0, event_link_valid})] <= pop_decide_session;
      queue_target[queue_index(queue_write, {1'b0, event_link_valid})] <= relink_target;
    end
  end

  // The hold counts the links queued or in the link path at the R advance
  // and ends when the last of them is applied. Links leave in queue order.
  logic [3:0] hold_count;
  logic [3:0] hold_links;

  assign hold_links = queue_count + {2'd0, pushes} + {3'd0, link1_valid} + {3'd0, link2_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      s_hold <= 1'b0;
      hold_count <= 4'd0;
    end else if (hold_start) begin
      s_hold <= (hold_links != {3'd0, link2_done});
      hold_count <= hold_links - {3'd0, link2_done};
    end else if (s_hold && link2_done) begin
      s_hold <= (hold_count != 4'd1);
      hold_count <= hold_count - 4'd1;
    end
  end

  // Slot banks: sweep, load read, link write or link read, one per cycle. The
  // request is registered so the bitmap lookup and the slot bank have a cycle
  // each; a read word arrives two cycles after its request.
  always_comb begin
    slot_ce = '0;
    slot_we = 1'b0;
    slot_addr = slot_row(link2_target);
    slot_wdata = {10'd0, link2_session, (link2_bit ? cache_head[link2_index] : link2_session)};
    if (sweep_valid) begin
      slot_ce = '1;
      slot_we = 1'b1;
      slot_addr = sweep_row;
      slot_wdata = 32'd0;
    end else if (load_port) begin
      slot_ce[slot_bank(s_slot)] = 1'b1;
      slot_addr = slot_row(s_slot);
    end else if (link2_slot_write || link2_slot_read) begin
      slot_ce[slot_bank(link2_target)] = 1'b1;
      slot_we = link2_slot_write;
    end else if (prefetch_request) begin
      slot_ce[slot_bank(prefetch_target)] = 1'b1;
      slot_addr = slot_row(prefetch_target);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_ce_q <= '0;
      slot_we_q <= 1'b0;
    end else begin
      slot_ce_q <= slot_ce;
      slot_we_q <= slot_we;
    end
  end

  always_ff @(posedge clk) begin
    slot_addr_q <= slot_addr;
    slot_wdata_q <= slot_wdata;
    if (load_port) begin
      slot_request_bank <= slot_bank(s_slot);
    end else if (link2_slot_read) begin
      slot_request_bank <= slot_bank(link2_target);
    end else if (prefetch_request) begin
      slot_request_bank <= slot_bank(prefetch_target);
    end
    slot_read_bank <= slot_request_bank;
  end

  assign slot_rdata = slot_rdata_bank[slot_read_bank];

  for (genvar b = 0; b < NB; b++) begin : slot_bank_unit
    sram_256x32 ram (
      .clk   (clk),
      .ce    (slot_ce_q[b]),
      .we    (slot_we_q),
      .addr  (slot_addr_q),
      .wdata (slot_wdata_q),
      .rdata (slot_rdata_bank[b])
    );
  end

  // nothing on the wheel is due or on its way
  assign idle = (s_slot == r_slot) && service_empty && !step_check && !loading && !pop_return_valid
              && !pop_decide_valid
              && (queue_count == 4'd0) && !link1_valid && !link2_valid;

`ifndef SYNTHESIS
  // The checks start after the first reset. From a random start state the
  // flops need not meet them until the synchronized reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // S as it was when each link was queued
  logic [SB-1:0] queue_start [LD];
  logic [SB-1:0] link1_start;

  always_ff @(posedge clk) begin
    if (event_link_valid) begin
      queue_start[queue_write] <= s_slot;
    end
    if (relink) begin
      queue_start[queue_index(queue_write, {1'b0, event_link_valid})] <= s_slot;
    end
    if (link0_take) begin
      link1_start <= queue_start[queue_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (queue_count + {2'd0, pushes} <= 4'(LD)) else $error("link queue overflow");
      assert (!link1_valid || (sub_mod(s_slot, link1_start) <= sub_mod(link1_target, link1_start)))
        else $error("S passed the slot of a waiting link");
      assert (!(load_port && (link2_slot_write || link2_slot_read))) else $error("slot port conflict");
      assert (step_check || !(bitmap[s_slot] && !(bitmap_write && (bitmap_write_slot == s_slot))))
        else $error("bitmap bit of the slot in service is set");
      assert (!((step || jump) && append)) else $error("S moved while appending to the list in service");
      assert (!(jump && link2_valid)) else $error("S jumped with a link in stage 2");
    end
  end
`endif

endmodule
