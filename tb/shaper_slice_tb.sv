// Self-checking testbench of shaper_slice
`timescale 1ns/1ps

module slice_tb_core #(
  parameter int WHEEL
) (
  output logic        core_clk,
  output logic        core_rst_n,
  output logic        ev_valid,
  output logic [27:0] ev_data,
  input  logic        ev_ready,
  input  logic        gr_valid,
  input  logic [11:0] gr_data,
  output logic        gr_credit,
  output logic        up_valid,
  output logic [31:0] up_data,
  input  logic        up_ready,
  input  logic [7:0]  st_flags,
  output logic        scan_en,
  output logic        scan_mode,
  output logic [7:0]  scan_in,
  input  logic [7:0]  scan_out
);

  // encodings
  localparam int SESSIONS = 2048;
  localparam int ARRIVE = 1;
  localparam int DEPART_MORE = 2;
  localparam int DEPART_EMPTY = 3;
  localparam int CHARGE = 4;
  localparam int IDLE = 0;
  localparam int LINKED = 1;
  localparam int GRANTED = 2;
  localparam int KIND_RATE = 1;
  localparam int KIND_PROFILE = 2;
  localparam int KIND_CLEAR = 3;
  localparam int FLAG_ARRIVE = 0;
  localparam int FLAG_DEPART = 1;
  localparam int FLAG_CHARGE = 2;
  localparam int FLAG_TYPE = 3;
  localparam int FLAG_OVERRUN = 4;
  localparam int FLAG_CREDIT = 5;
  localparam int FLAG_UPDATE = 6;
  localparam int FLAG_SATURATED = 7;
  localparam int CREDITS = 16;
  localparam int SWEEP_CYCLES = 256;
  localparam longint LIMIT16 = 64'd1 << 31;
  localparam longint NEVER = -64'd1 << 40;

  // timing allowances, in cycles
  // CHARGE_EARLY and CHARGE_LATE bound `now` at the charge stage around the
  // accept edge; LINK_LATE adds the link stages; PIPE covers search, slot
  // read, pop and the grant register. An event can wait in the input skid
  // buffer, which the pins do not show, so after ev_ready was low the late
  // bound grows by SKID_PER_LOW cycles per low edge among the last 12.
  localparam int SLOT = 64;
  localparam int HORIZON = WHEEL - 1;
  localparam int SLACK = 3;
  localparam int CHARGE_EARLY = 1;
  localparam int CHARGE_LATE = 6;
  // The slice's now may lead the bench's time base (the first cycle with
  // ev_ready high) by up to NOW_LEAD cycles, which moves slot edges.
  localparam int NOW_LEAD = 4;
  localparam int SKID_PER_LOW = 2;
  localparam int SKID_MAX = 18;
  // The skid queue holds four events, so an accepted event has at most three
  // ahead of it, and the frame issues two in three cycles.
  localparam int QUEUE_AHEAD = 3;
  localparam int QUEUE_SPAN = 5;
  localparam int TABLE_EARLY = 4;
  localparam int TABLE_LATE = 1;
  localparam int LINK_LATE = 8;
  localparam int PIPE = 20;
  localparam int ORDER_MARGIN = 16;
  localparam int FLAG_SETTLE = 12;
  localparam int SWEEP_LATE = 12;

  // Exact times for the directed late tests. The slice's now is 1 in the
  // first cycle of ev_ready high, so a grant seen at an edge was decided at
  // now_of() of that edge. A CHARGE taken with the skid queue empty reads
  // now CHARGE_NOW cycles after its edge, a cycle more in frame cycle 2.
  // A credit seen at an edge lets a waiting pop out as a grant CREDIT_GRANT
  // edges on, and a RATE payload is written UPDATE_WRITE edges after its own.
  localparam int CHARGE_NOW = 4;
  localparam int CREDIT_GRANT = 4;
  localparam int UPDATE_WRITE = 1;
  localparam longint LATE_AGE = 1024;

  // run control
  string  test_name;
  int     seed;
  real    period_ns;
  longint cycle;
  longint watchdog_cycles;
  int     failures;
  int     max_messages;
  string  first_failure;
  longint fail_cycle;

  // reset and time base
  logic   ready_seen;
  longint time_zero;
  longint release_cycle;
  longint reset_cycles;

  // scoreboard: sessions
  int     session_state [SESSIONS];
  longint time_low [SESSIONS];
  longint time_high [SESSIONS];
  int     code_new [SESSIONS];
  int     code_old [SESSIONS];
  int     profile_new [SESSIONS];
  int     profile_old [SESSIONS];
  longint code_cycle [SESSIONS];
  longint link_accept [SESSIONS];
  int     link_wait [SESSIONS];
  longint link_order [SESSIONS];
  longint slot_low [SESSIONS];
  longint slot_high [SESSIONS];
  longint due_base [SESSIONS];
  longint blocked_mark [SESSIONS];
  longint grants_mark [SESSIONS];
  bit     fifo_free [SESSIONS];
  bit     order_free [SESSIONS];
  bit     loose [SESSIONS];
  bit     unbounded [SESSIONS];
  int     link_epoch [SESSIONS];
  longint last_grant [SESSIONS];
  int     grant_count [SESSIONS];
  int     pending [SESSIONS];
  bit     overdue [SESSIONS];
  int     linked_list [SESSIONS];
  int     linked_position [SESSIONS];
  longint exact_time [SESSIONS];
  longint exact_age [SESSIONS];

  // scoreboard: profile table, flags, credits
  int     table_new [16];
  int     table_old [16];
  longint table_cycle [16];
  bit     flag_expect [8];
  bit     flag_free [8];
  longint flag_settle [8];
  longint flag_cause [8];
  int     outstanding;
  longint blocked_total;
  longint grants_total;
  longint links_total;
  int     linked_count;
  int     blocked_history;
  int     ready_history;
  longint ready_log;
  longint accept_log;
  int     skid_wait;
  int     epoch;
  bit     loose_mode;
  bit     hold_mode;
  bit     bank_mode;
  int     late_grants;
  longint max_lateness;

  // Charges whose bank read may still lie ahead. An update accepted before
  // that read may have reached the event, so it widens the charge.
  typedef struct {
    int     session;
    int     kind;
    int     length;
    longint at;
    longint read_late;
    int     versions;
    int     codes [4];
    int     profiles [4];
    longint scaled_low;
    longint scaled_high;
    longint base_low;
    longint base_high;
    longint limit_low;
    longint limit_high;
    longint finish_low;
    longint finish_high;
  } charge_entry_t;

  charge_entry_t recent_charges [$];
  longint        read_mark;

  // queue manager model
  bit     qm_on [SESSIONS];
  int     qm_backlog [SESSIONS];
  int     qm_length [SESSIONS];
  int     qm_delay;
  bit     qm_random_length;

  // stimulus queues
  typedef struct {
    logic [27:0] data;
    longint      not_before;
    int          id;
  } event_entry_t;
  typedef struct {
    logic [31:0] data;
    longint      not_before;
  } beat_entry_t;

  event_entry_t event_queue [$];
  beat_entry_t  beat_queue [$];
  longint       credit_queue [$];
  event_entry_t presented;
  bit           presenting;
  bit           presenting_filler;
  bit           beat_presenting;
  int           event_id_next;
  int           events_accepted;
  longint       accept_time [int];
  longint       accepted_total;
  bit           filler_on;
  int           filler_first;
  int           filler_count;
  int           filler_next;
  bit           credit_auto;
  bit           credit_hold;
  int           credit_delay;
  int           extra_credits;
  longint       credit_edge;
  bit           update_header_seen;
  logic [31:0]  update_header;
  longint       update_payload_cycle;
  bit           drive_during_reset;
  bit           pace_check;
  longint       last_beat;

  // workload window
  bit     window_open;
  longint window_events;

  // charge vectors
  logic [159:0] vectors [0:2047];
  int     vector_count;

  // session traces for debugging (+trace=N, +trace2=N)
  int     trace_session [2];

  function automatic bit traced(int session);
    return session == trace_session[0] || session == trace_session[1];
  endfunction

  // pseudo-random numbers, independent of $urandom
  longint unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // failure report
  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
      fail_cycle = cycle;
    end
    if (failures <= max_messages)
      $display("BENCH FAIL cycle %0d now %0d: %s", cycle, now_of(cycle), message);
  endfunction

  function automatic longint now_of(longint at);
    return ready_seen ? at - time_zero : -1;
  endfunction

  // charge arithmetic
  function automatic longint wire_length(int length, int entry);
    int overhead;
    overhead = (entry & 255) + ((entry >> 8) & 255);
    if (entry[16])
      return 53 * ((length + overhead + 8 + 47) / 48);
    return length + overhead;
  endfunction

  function automatic longint scaled_length(longint wire_bytes, int code);
    int exponent;
    longint product;
    if (code == 0)
      return 0;
    exponent = (code >> 9) & 31;
    product = wire_bytes * (512 + (code & 511));
    if (exponent >= 12)
      product = product << (exponent - 12);
    else
      product = product >> (12 - exponent);
    return product > LIMIT16 ? LIMIT16 : product;
  endfunction

  function automatic int inverse_code(int exponent, int mantissa);
    return (exponent << 9) | mantissa;
  endfunction

  function automatic int profile_entry(int vlan, int pppoe, int atm);
    return (atm << 16) | (pppoe << 8) | vlan;
  endfunction

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint floor_div(longint a, longint b);
    return a >= 0 ? a / b : -((-a + b - 1) / b);
  endfunction

  // Scaled length at one word version. Near a PROFILE write the table
  // entry may be the old or the new one.
  function automatic void version_range(int length, longint at, int code, int index, inout longint low, inout longint high);
    longint value;
    value = scaled_length(wire_length(length, table_new[index]), code);
    low = min2(low, value);
    high = max2(high, value);
    if (table_cycle[index] != NEVER && at <= table_cycle[index] + TABLE_EARLY) begin
      value = scaled_length(wire_length(length, table_old[index]), code);
      low = min2(low, value);
      high = max2(high, value);
    end
  endfunction

  // Latest bank read of an event accepted at `at`, from the events that may
  // still be ahead of it. Stalls are added later from ev_ready.
  function automatic longint latest_read(longint at);
    int issues;
    issues = 1 + $countones(accept_log[QUEUE_SPAN:1]);
    if (issues > QUEUE_AHEAD + 1)
      issues = QUEUE_AHEAD + 1;
    return at + issues + (issues + 1) / 2 - 1;
  endfunction

  function automatic int stall_wait(longint at, longint later);
    longint span;
    int lows;
    span = later - at + 12;
    lows = span >= 64 ? $countones(ready_log) : $countones(ready_log & ((64'd1 << span) - 1));
    return SKID_PER_LOW * lows > SKID_MAX ? SKID_MAX : SKID_PER_LOW * lows;
  endfunction

  // Word versions known at the accept edge. A RATE payload taken at the
  // same edge may or may not reach the event. Later ones are added by
  // widen_charge as they come.
  function automatic charge_entry_t open_charge(int session, int kind, int length, longint at);
    charge_entry_t entry;
    entry.session = session;
    entry.kind = kind;
    entry.length = length;
    entry.at = at;
    entry.read_late = latest_read(at);
    entry.codes[0] = code_new[session];
    entry.profiles[0] = profile_new[session];
    entry.versions = 1;
    if (code_cycle[session] == at) begin
      entry.codes[1] = code_old[session];
      entry.profiles[1] = profile_old[session];
      entry.versions = 2;
    end
    entry.scaled_low = 64'h7fff_ffff_ffff;
    entry.scaled_high = -1;
    for (int v = 0; v < entry.versions; v++)
      version_range(length, at, entry.codes[v], entry.profiles[v], entry.scaled_low, entry.scaled_high);
    return entry;
  endfunction

  // When the event may have read another version, we widen its charge and
  // move the session's time and link bounds by the same amount. Every later
  // step on T is monotonic and moves by at most what its input moved, so the
  // shift keeps the range sound.
  function automatic void widen_charge(int position, int code, int index);
    charge_entry_t entry;
    longint low;
    longint high;
    longint finish_low;
    longint finish_high;
    longint shift_low;
    longint shift_high;
    int session;
    bit known;
    entry = recent_charges[position];
    session = entry.session;
    known = 0;
    for (int v = 0; v < entry.versions; v++)
      if (entry.codes[v] == code && entry.profiles[v] == index)
        known = 1;
    if (!known && entry.versions < 4) begin
      entry.codes[entry.versions] = code;
      entry.profiles[entry.versions] = index;
      entry.versions++;
    end
    low = entry.scaled_low;
    high = entry.scaled_high;
    version_range(entry.length, entry.at, code, index, low, high);
    if (low == entry.scaled_low && high == entry.scaled_high) begin
      recent_charges[position] = entry;
      return;
    end
    finish_low = min2(entry.base_low + low, entry.limit_low);
    finish_high = min2(entry.base_high + high, entry.limit_high);
    if (entry.base_high + high > entry.limit_low || high >= LIMIT16)
      flag_maybe(FLAG_SATURATED);
    shift_low = finish_low - entry.finish_low;
    shift_high = finish_high - entry.finish_high;
    if (traced(session))
      $display("trace %0d: charge accepted at now %0d widened to %0d..%0d by code %04x profile %0d", session,
               now_of(entry.at), low, high, code, index);
    entry.scaled_low = low;
    entry.scaled_high = high;
    entry.finish_low = finish_low;
    entry.finish_high = finish_high;
    recent_charges[position] = entry;
    time_low[session] += shift_low;
    time_high[session] += shift_high;
    for (int i = position + 1; i < recent_charges.size(); i++) begin
      if (recent_charges[i].session == session) begin
        recent_charges[i].base_low += shift_low;
        recent_charges[i].base_high += shift_high;
        recent_charges[i].finish_low += shift_low;
        recent_charges[i].finish_high += shift_high;
      end
    end
    if (session_state[session] == LINKED && link_accept[session] >= entry.at)
      link_bounds(session);
  endfunction

  function automatic void trim_charges(longint at);
    while (recent_charges.size() > 0 && recent_charges[0].at + QUEUE_SPAN + SKID_MAX + TABLE_LATE < at)
      void'(recent_charges.pop_front());
  endfunction

  // Offer an update to the charges that may not have been read yet. A grant
  // proves that every event accepted up to its own link was read.
  function automatic void update_recent(int kind, int session, int index, int code, longint at);
    trim_charges(at);
    for (int i = 0; i < recent_charges.size(); i++) begin
      charge_entry_t entry;
      int versions;
      entry = recent_charges[i];
      if (entry.at >= at || entry.at <= read_mark)
        continue;
      if (kind == KIND_RATE && entry.session == session && at <= entry.read_late + stall_wait(entry.at, at))
        widen_charge(i, code, index);
      if (kind == KIND_PROFILE && at <= entry.read_late + stall_wait(entry.at, at) + TABLE_LATE) begin
        versions = entry.versions;
        for (int v = 0; v < versions; v++)
          if (entry.profiles[v] == index)
            widen_charge(i, entry.codes[v], index);
      end
    end
  endfunction

  // flag expectations
  function automatic void flag_set(int bit_index);
    flag_expect[bit_index] = 1;
    flag_settle[bit_index] = cycle + FLAG_SETTLE;
    flag_cause[bit_index] = cycle;
  endfunction

  function automatic void flag_maybe(int bit_index);
    flag_free[bit_index] = 1;
    flag_cause[bit_index] = cycle;
  endfunction

  function automatic void flag_clear(int mask);
    for (int b = 0; b < 8; b++) begin
      if (mask[b]) begin
        if (cycle - flag_cause[b] < 2 * FLAG_SETTLE) begin
          flag_free[b] = 1;
        end else begin
          flag_free[b] = 0;
          flag_expect[b] = 0;
          flag_settle[b] = cycle + FLAG_SETTLE;
        end
      end
    end
  endfunction

  // session links
  function automatic void link_session(int session, longint at);
    if (traced(session))
      $display("trace %0d: linked, E %0d..%0d", session, time_low[session], time_high[session]);
    session_state[session] = LINKED;
    link_accept[session] = at;
    link_wait[session] = skid_wait;
    link_order[session] = links_total;
    links_total++;
    linked_list[linked_count] = session;
    linked_position[session] = linked_count;
    linked_count++;
    fifo_free[session] = hold_mode;
    link_bounds(session);
    blocked_mark[session] = blocked_total;
    grants_mark[session] = grants_total;
    loose[session] = loose_mode;
    unbounded[session] = bank_mode;
    order_free[session] = hold_mode;
    link_epoch[session] = epoch;
    overdue[session] = 0;
  endfunction

  // slot and deadline of a link, again after its charge was widened
  function automatic void link_bounds(int session);
    longint now_low;
    longint now_high;
    longint eligible_low;
    longint eligible_high;
    now_low = now_of(link_accept[session]) + CHARGE_EARLY;
    now_high = now_of(link_accept[session]) + CHARGE_LATE + link_wait[session] + LINK_LATE;
    eligible_low = max2(time_low[session] >>> 4, now_low);
    eligible_high = max2((time_high[session] + 15) >>> 4, now_high);
    slot_low[session] = floor_div(eligible_low - SLACK, SLOT);
    slot_high[session] = floor_div(eligible_high + NOW_LEAD, SLOT);
    due_base[session] = eligible_high + SLOT + PIPE;
    // A link near or past the horizon may be parked and relinked later, so
    // its place within a slot is not known.
    if (eligible_high - now_low >= (HORIZON - 2) * SLOT)
      fifo_free[session] = 1;
  endfunction

  function automatic void unlink_session(int session);
    int position;
    position = linked_position[session];
    linked_count--;
    linked_list[position] = linked_list[linked_count];
    linked_position[linked_list[position]] = position;
  endfunction

  function automatic longint deadline(int session);
    longint value;
    value = due_base[session] + (blocked_total - blocked_mark[session]);
    if (loose[session])
      value += 2 * (grants_total - grants_mark[session]);
    return value;
  endfunction

  // event at the accept edge
  function automatic void model_event(logic [27:0] data, longint at);
    int kind;
    int length;
    int session;
    longint now_low;
    longint now_high;
    longint finish_low;
    longint finish_high;
    longint limit_low;
    longint limit_high;
    charge_entry_t charge;
    kind = data[27:25];
    length = data[24:11];
    session = data[10:0];
    if (traced(session))
      $display("trace %0d: event %0d length %0d accepted at now %0d, state %0d, T %0d..%0d", session, kind, length,
               now_of(at), session_state[session], time_low[session], time_high[session]);
    now_low = (now_of(at) + CHARGE_EARLY) * 16;
    now_high = (now_of(at) + CHARGE_LATE + skid_wait) * 16;
    limit_low = now_low + LIMIT16;
    limit_high = now_high + LIMIT16;
    case (kind)
      ARRIVE: begin
        if (session_state[session] != IDLE) begin
          flag_set(FLAG_ARRIVE);
        end else begin
          time_low[session] = max2(time_low[session], now_low);
          time_high[session] = max2(time_high[session], now_high);
          link_session(session, at);
        end
      end
      DEPART_MORE, DEPART_EMPTY: begin
        if (session_state[session] != GRANTED) begin
          flag_set(FLAG_DEPART);
        end else begin
          charge = open_charge(session, kind, length, at);
          finish_low = time_low[session] + charge.scaled_low;
          finish_high = time_high[session] + charge.scaled_high;
          // a saturated scaled length flags even when the limit cuts nothing
          if (finish_low > limit_high || charge.scaled_low >= LIMIT16)
            flag_set(FLAG_SATURATED);
          else if (finish_high > limit_low || charge.scaled_high >= LIMIT16)
            flag_maybe(FLAG_SATURATED);
          finish_low = min2(finish_low, limit_low);
          finish_high = min2(finish_high, limit_high);
          charge.base_low = time_low[session];
          charge.base_high = time_high[session];
          charge.limit_low = limit_low;
          charge.limit_high = limit_high;
          charge.finish_low = finish_low;
          charge.finish_high = finish_high;
          trim_charges(at);
          recent_charges.push_back(charge);
          if (kind == DEPART_EMPTY) begin
            time_low[session] = finish_low;
            time_high[session] = finish_high;
            session_state[session] = IDLE;
          end else begin
            time_low[session] = max2(finish_low, now_low);
            time_high[session] = max2(finish_high, now_high);
            link_session(session, at);
          end
        end
      end
      CHARGE: begin
        if (session_state[session] != IDLE) begin
          flag_set(FLAG_CHARGE);
        end else begin
          charge = open_charge(session, kind, length, at);
          charge.base_low = max2(time_low[session], now_low);
          charge.base_high = max2(time_high[session], now_high);
          finish_low = charge.base_low + charge.scaled_low;
          finish_high = charge.base_high + charge.scaled_high;
          // the limit moves with now, so compare each end at its own now
          if (max2(time_low[session] - now_high, 0) + charge.scaled_low > LIMIT16 || charge.scaled_low >= LIMIT16)
            flag_set(FLAG_SATURATED);
          else if (max2(time_high[session] - now_low, 0) + charge.scaled_high > LIMIT16 || charge.scaled_high >= LIMIT16)
            flag_maybe(FLAG_SATURATED);
          time_low[session] = min2(finish_low, limit_low);
          time_high[session] = min2(finish_high, limit_high);
          charge.limit_low = limit_low;
          charge.limit_high = limit_high;
          charge.finish_low = time_low[session];
          charge.finish_high = time_high[session];
          trim_charges(at);
          recent_charges.push_back(charge);
        end
      end
      default: flag_set(FLAG_TYPE);
    endcase
  endfunction

  // update message at the payload edge
  function automatic void model_update(logic [31:0] header, logic [31:0] payload, longint at);
    int kind;
    int session;
    int index;
    kind = header[31:28];
    session = header[27:17];
    index = header[16:13];
    if (kind == KIND_RATE && traced(session))
      $display("trace %0d: rate %04x profile %0d at now %0d", session, payload[13:0], index, now_of(at));
    case (kind)
      KIND_RATE: begin
        code_old[session] = code_new[session];
        profile_old[session] = profile_new[session];
        code_new[session] = payload[13:0];
        profile_new[session] = index;
        code_cycle[session] = at;
        update_recent(KIND_RATE, session, index, payload[13:0], at);
      end
      KIND_PROFILE: begin
        table_old[index] = table_new[index];
        table_new[index] = payload[16:0];
        table_cycle[index] = at;
        update_recent(KIND_PROFILE, 0, index, 0, at);
      end
      KIND_CLEAR: flag_clear(payload[7:0]);
      default: flag_set(FLAG_UPDATE);
    endcase
  endfunction

  // grant at its edge
  function automatic void model_grant(logic [11:0] data, longint at);
    int session;
    bit late;
    longint now_value;
    longint decided_low;
    longint decided_high;
    session = data[10:0];
    late = data[11];
    now_value = now_of(at);
    if (traced(session))
      $display("trace %0d: granted at now %0d late %0d, state %0d, E %0d..%0d", session, now_value, late,
               session_state[session], time_low[session] >>> 4, time_high[session] >>> 4);
    if (outstanding >= CREDITS)
      fail($sformatf("grant of session %0d with no credit left (%0d outstanding)", session, outstanding));
    outstanding++;
    grants_total++;
    if (session_state[session] != LINKED) begin
      fail($sformatf("grant of session %0d, which is %s", session,
           session_state[session] == GRANTED ? "already granted" : "idle"));
      return;
    end
    if (now_value < (time_low[session] >>> 4) - SLOT - SLACK)
      fail($sformatf("session %0d granted at %0d, before the start of the slot of E = %0d (expected not before %0d)",
           session, now_value, time_low[session] >>> 4, (time_low[session] >>> 4) - SLOT));
    if (now_value > deadline(session) && !overdue[session] && !unbounded[session])
      fail($sformatf("session %0d granted at %0d, later than its bound %0d (E = %0d, linked at %0d)",
           session, now_value, deadline(session), time_high[session] >>> 4, now_of(link_accept[session])));
    decided_low = (now_value - 4) * 16;
    decided_high = (now_value + 1) * 16;
    if (late && decided_high - time_low[session] <= 16 * SLOT)
      fail($sformatf("session %0d granted at %0d with late set, E = %0d", session, now_value, time_low[session] >>> 4));
    if (!late && decided_low - time_high[session] > 16 * SLOT)
      fail($sformatf("session %0d granted at %0d without late, E = %0d", session, now_value, time_high[session] >>> 4));
    if (exact_time[session] != NEVER) begin
      exact_age[session] = 16 * now_value - exact_time[session];
      if (late != (exact_age[session] > LATE_AGE))
        fail($sformatf("session %0d decided at age %0d sixteenths with late %0d", session, exact_age[session], late));
      exact_time[session] = NEVER;
    end
    if (late)
      late_grants++;
    max_lateness = max2(max_lateness, now_value - (time_high[session] >>> 4));
    check_order(session, now_value);
    read_mark = max2(read_mark, link_accept[session]);
    session_state[session] = GRANTED;
    unlink_session(session);
    last_grant[session] = at;
    grant_count[session]++;
  endfunction

  // Grant order: a session still waiting in a slot that is certainly
  // earlier, and linked well before this slot began, must go first. Within
  // one certain slot the link order holds.
  function automatic void check_order(int session, longint now_value);
    if (order_free[session])
      return;
    for (int i = 0; i < linked_count; i++) begin
      int other;
      other = linked_list[i];
      if (other == session || order_free[other])
        continue;
      if (link_epoch[other] != link_epoch[session])
        continue;
      if (slot_high[other] < slot_low[session] &&
          now_of(link_accept[other]) + link_wait[other] + ORDER_MARGIN < slot_low[session] * SLOT) begin
        fail($sformatf("session %0d granted from slot %0d while session %0d waits in earlier slot %0d (E = %0d, linked at %0d)",
             session, slot_low[session], other, slot_high[other], time_high[other] >>> 4, now_of(link_accept[other])));
        return;
      end
      if (!fifo_free[session] && !fifo_free[other] && link_order[other] < link_order[session] &&
          slot_low[other] == slot_high[other] && slot_low[session] == slot_high[session] &&
          slot_low[other] == slot_low[session]) begin
        fail($sformatf("session %0d (E = %0d, linked at %0d) granted ahead of session %0d (E = %0d, linked at %0d), both in slot %0d",
             session, time_high[session] >>> 4, now_of(link_accept[session]), other, time_high[other] >>> 4,
             now_of(link_accept[other]), slot_low[session]));
        return;
      end
    end
  endfunction

  function automatic void credit_return(longint at);
    if (outstanding == 0)
      flag_set(FLAG_CREDIT);
    else
      outstanding--;
  endfunction

  // model reset
  function automatic void model_reset();
    for (int s = 0; s < SESSIONS; s++) begin
      session_state[s] = IDLE;
      time_low[s] = 0;
      time_high[s] = 0;
      code_new[s] = 0;
      code_old[s] = 0;
      profile_new[s] = 0;
      profile_old[s] = 0;
      code_cycle[s] = NEVER;
      link_accept[s] = 0;
      link_wait[s] = 0;
      link_order[s] = 0;
      slot_low[s] = 0;
      slot_high[s] = 0;
      due_base[s] = 0;
      blocked_mark[s] = 0;
      grants_mark[s] = 0;
      fifo_free[s] = 0;
      order_free[s] = 0;
      overdue[s] = 0;
      loose[s] = 0;
      unbounded[s] = 0;
      link_epoch[s] = 0;
      last_grant[s] = NEVER;
      grant_count[s] = 0;
      pending[s] = 0;
      exact_time[s] = NEVER;
      exact_age[s] = NEVER;
      qm_on[s] = 0;
      qm_backlog[s] = 0;
      qm_length[s] = 64;
    end
    for (int i = 0; i < 16; i++) begin
      table_new[i] = 0;
      table_old[i] = 0;
      table_cycle[i] = NEVER;
    end
    for (int b = 0; b < 8; b++) begin
      flag_expect[b] = 0;
      flag_free[b] = 0;
      flag_settle[b] = 0;
      flag_cause[b] = NEVER;
    end
    outstanding = 0;
    linked_count = 0;
    blocked_history = 0;
    ready_history = 0;
    ready_log = 0;
    accept_log = 0;
    skid_wait = 0;
    recent_charges.delete();
    read_mark = NEVER;
    // queued events die with the reset
    events_accepted = event_id_next;
    event_queue.delete();
    beat_queue.delete();
    credit_queue.delete();
    presenting = 0;
    presenting_filler = 0;
    beat_presenting = 0;
    update_header_seen = 0;
    extra_credits = 0;
    ready_seen = 0;
    epoch++;
  endfunction

  // clock
  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.12;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // monitor and scoreboard
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    monitor_edge();
  end

  task automatic monitor_edge();
    // reset checks
    if (!core_rst_n) begin
      reset_cycles++;
      if (reset_cycles > 4) begin
        if (ev_ready)
          fail("ev_ready high during reset");
        if (up_ready)
          fail("up_ready high during reset");
        if (gr_valid)
          fail("gr_valid high during reset");
        if (st_flags != 0)
          fail($sformatf("st_flags %02x during reset", st_flags));
      end
      return;
    end
    reset_cycles = 0;
    if (!ready_seen) begin
      if (gr_valid && cycle - release_cycle > 4)
        fail("gr_valid high during the sweep");
      if (up_ready && !ev_ready)
        fail("up_ready high before ev_ready after reset");
      if (ev_ready) begin
        if (cycle - release_cycle < SWEEP_CYCLES)
          fail($sformatf("ev_ready high %0d cycles after reset, before the %0d-cycle sweep", cycle - release_cycle, SWEEP_CYCLES));
        if (cycle - release_cycle > SWEEP_CYCLES + SWEEP_LATE)
          fail($sformatf("ev_ready high only %0d cycles after reset", cycle - release_cycle));
        ready_seen = 1;
        time_zero = cycle;
      end else begin
        if (cycle - release_cycle > SWEEP_CYCLES + SWEEP_LATE + 4 && cycle - release_cycle < SWEEP_CYCLES + SWEEP_LATE + 6)
          fail("ev_ready still low after the sweep");
        return;
      end
    end

    // input skid wait after ev_ready was low
    ready_history = ((ready_history << 1) | (ev_ready ? 0 : 1)) & 12'hfff;
    skid_wait = SKID_PER_LOW * $countones(ready_history);
    if (skid_wait > SKID_MAX)
      skid_wait = SKID_MAX;
    ready_log = (ready_log << 1) | (ev_ready ? 0 : 1);
    accept_log = accept_log << 1;

    // credits blocked in this edge or the last three
    blocked_history = ((blocked_history << 1) | (outstanding >= CREDITS ? 1 : 0)) & 15;
    if (blocked_history != 0)
      blocked_total++;

    if (gr_valid)
      model_grant(gr_data, cycle);
    if (gr_credit)
      credit_return(cycle);
    if (gr_valid && qm_on[gr_data[10:0]])
      queue_departure(gr_data[10:0]);
    if (gr_valid && credit_auto)
      credit_queue.push_back(cycle + credit_delay);

    // an update and an event at one edge: the event may see either word
    if (up_valid && up_ready) begin
      if (pace_check && last_beat != NEVER && cycle - last_beat != 3)
        fail($sformatf("update beat taken %0d cycles after the last one, expected 3", cycle - last_beat));
      last_beat = cycle;
      if (!update_header_seen) begin
        update_header = up_data;
        update_header_seen = 1;
      end else begin
        model_update(update_header, up_data, cycle);
        update_header_seen = 0;
        update_payload_cycle = cycle;
      end
      void'(beat_queue.pop_front());
      beat_presenting = 0;
    end

    if (ev_valid && ev_ready) begin
      model_event(ev_data, cycle);
      accept_log[0] = 1;
      accepted_total++;
      if (window_open)
        window_events++;
      if (!presenting_filler) begin
        accept_time[presented.id] = cycle;
        events_accepted++;
        if (pending[ev_data[10:0]] > 0)
          pending[ev_data[10:0]]--;
        void'(event_queue.pop_front());
      end
      presenting = 0;
    end

    // the credit at credit_edge is the test's own and owes nothing
    if (gr_credit && cycle != credit_edge) begin
      if (credit_queue.size() > 0 && extra_credits == 0)
        void'(credit_queue.pop_front());
      else if (extra_credits > 0)
        extra_credits--;
    end

    // flags
    for (int b = 0; b < 8; b++)
      if (!flag_free[b] && cycle > flag_settle[b] && st_flags[b] != flag_expect[b])
        fail($sformatf("st_flags bit %0d is %0d, expected %0d", b, st_flags[b], flag_expect[b]));

    // bound on every linked session
    if (cycle % 8 == 0)
      for (int i = linked_count - 1; i >= 0; i--) begin
        int s;
        s = linked_list[i];
        if (!overdue[s] && !unbounded[s] && now_of(cycle) > deadline(s) + 1) begin
          fail($sformatf("session %0d not granted by its bound %0d (E = %0d, linked at %0d)",
               s, deadline(s), time_high[s] >>> 4, now_of(link_accept[s])));
          overdue[s] = 1;
        end
      end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end
  endtask

  // queue manager reaction to a grant
  function automatic void queue_departure(int session);
    int kind;
    int length;
    length = qm_random_length ? random_length() : qm_length[session];
    kind = qm_backlog[session] > 0 ? DEPART_MORE : DEPART_EMPTY;
    if (qm_backlog[session] > 0 && qm_backlog[session] < 1000000)
      qm_backlog[session]--;
    push_event(kind, length, session, cycle + qm_delay);
  endfunction

  function automatic int random_length();
    int pick;
    pick = random_range(0, 7);
    if (pick == 0)
      return random_range(0, 16383);
    if (pick < 3)
      return random_range(40, 100);
    return random_range(0, 1600);
  endfunction

  function automatic int push_event(int kind, int length, int session, longint not_before);
    event_entry_t entry;
    entry.data = {kind[2:0], length[13:0], session[10:0]};
    entry.not_before = not_before;
    entry.id = event_id_next;
    event_id_next++;
    pending[session]++;
    event_queue.push_back(entry);
    return entry.id;
  endfunction

  function automatic void push_update(int kind, int session, int index, logic [31:0] payload, longint not_before);
    beat_entry_t entry;
    entry.data = {kind[3:0], session[10:0], index[3:0], 13'd0};
    entry.not_before = not_before;
    beat_queue.push_back(entry);
    entry.data = payload;
    entry.not_before = 0;
    beat_queue.push_back(entry);
  endfunction

  // drivers, away from the sampling edge
  always @(negedge core_clk) begin
    if (!presenting) begin
      if (event_queue.size() > 0 && event_queue[0].not_before <= cycle && (core_rst_n || drive_during_reset)) begin
        presented = event_queue[0];
        presenting = 1;
        presenting_filler = 0;
      end else if (filler_on && core_rst_n) begin
        presented.data = {3'(CHARGE), 14'd64, 11'(filler_first + filler_next)};
        presented.id = -1;
        presenting = 1;
        presenting_filler = 1;
        filler_next = (filler_next + 1) % filler_count;
      end
    end
    ev_valid <= presenting;
    ev_data <= presenting ? presented.data : 28'(next_random());
    if (!beat_presenting && beat_queue.size() > 0 && beat_queue[0].not_before <= cycle && (core_rst_n || drive_during_reset))
      beat_presenting = 1;
    up_valid <= beat_presenting;
    up_data <= beat_presenting ? beat_queue[0].data : next_random();
    gr_credit <= ((core_rst_n || drive_during_reset) && !credit_hold &&
                  ((credit_queue.size() > 0 && credit_queue[0] <= cycle) || extra_credits > 0))
                 || credit_edge == cycle + 1;
  end

  // helpers for directed runs
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_now(longint value);
    // long idle stretches pass by delay rather than edge by edge
    if (value - now_of(cycle) > 1000)
      #(real'(value - now_of(cycle) - 100) * period_ns);
    while (now_of(cycle) < value)
      @(posedge core_clk);
  endtask

  task automatic send_event(int kind, int length, int session, longint not_before = 0);
    void'(push_event(kind, length, session, not_before));
  endtask

  task automatic send_wait(int kind, int length, int session, output longint at);
    int id;
    id = push_event(kind, length, session, 0);
    while (events_accepted <= id)
      @(posedge core_clk);
    at = accept_time[id];
  endtask

  task automatic update_wait();
    while (beat_queue.size() > 0)
      @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic set_rate(int session, int code, int index);
    push_update(KIND_RATE, session, index, 32'(code), 0);
  endtask

  task automatic set_profile(int index, int entry);
    push_update(KIND_PROFILE, 0, index, 32'(entry), 0);
  endtask

  task automatic clear_flags(int mask);
    push_update(KIND_CLEAR, 0, 0, 32'(mask), 0);
  endtask

  task automatic wait_state(int session, int state, int limit);
    int count;
    count = 0;
    while (session_state[session] != state && count < limit) begin
      @(posedge core_clk);
      count++;
    end
    if (session_state[session] != state)
      fail($sformatf("session %0d did not reach state %0d within %0d cycles", session, state, limit));
  endtask

  task automatic wait_grants(int session, int count, longint limit);
    longint waited;
    waited = 0;
    while (grant_count[session] < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (grant_count[session] < count)
      fail($sformatf("session %0d had %0d grants after %0d cycles, expected %0d", session, grant_count[session], limit, count));
  endtask

  task automatic wait_events_done(int limit);
    int count;
    count = 0;
    while ((event_queue.size() > 0 || beat_queue.size() > 0 || presenting) && count < limit) begin
      @(posedge core_clk);
      count++;
    end
  endtask

  // Stop the queue manager's backlog and wait for every linked session to be
  // granted and every departure to be taken.
  task automatic drain(int limit);
    int count;
    for (int s = 0; s < SESSIONS; s++)
      qm_backlog[s] = 0;
    count = 0;
    while ((linked_count > 0 || event_queue.size() > 0 || beat_queue.size() > 0 || presenting) && count < limit) begin
      @(posedge core_clk);
      count++;
    end
    if (linked_count > 0)
      fail($sformatf("%0d sessions still linked after the %0d-cycle drain", linked_count, limit));
    credit_hold = 0;
    count = 0;
    while (outstanding > 0 && count < 200) begin
      @(posedge core_clk);
      count++;
    end
  endtask

  task automatic apply_reset_only(int length);
    core_rst_n = 0;
    model_reset();
    repeat (length) @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  task automatic release_reset();
    core_rst_n = 1;
    release_cycle = cycle + 1;
  endtask

  task automatic apply_reset(int length);
    apply_reset_only(length);
    release_reset();
  endtask

  task automatic wait_ready(int limit);
    int count;
    count = 0;
    while (!ready_seen && count < limit) begin
      @(posedge core_clk);
      count++;
    end
    if (!ready_seen)
      fail("ev_ready never rose after reset");
  endtask

  task automatic finish_run();
    $display("%s: %0d cycles, %0d events, %0d grants, %0d late", test_name, cycle, accepted_total, grants_total, late_grants);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures, first at cycle %0d", failures, fail_cycle);
      $display("BENCH FAIL %s", first_failure);
    end
    $finish;
  endtask

  // test bodies follow

  // sustained workload: equal rates, minimum frames, ev_valid held high
  task automatic test_workload();
    int sessions;
    int code;
    longint window_start;
    longint window_cycles;
    real mpps;
    sessions = 1536;
    // 442/16 cycles per byte, 84-byte wire frames: 2,320.5 cycles per packet
    code = inverse_code(11, 372);
    set_profile(1, profile_entry(4, 8, 0));
    qm_delay = 2;
    filler_first = sessions;
    filler_count = SESSIONS - sessions;
    filler_on = 1;
    for (int s = 0; s < sessions; s++) begin
      set_rate(s, code, s % 2);
      qm_on[s] = 1;
      qm_backlog[s] = 1000000;
      qm_length[s] = s % 2 ? 72 : 84;
    end
    for (int s = 0; s < sessions; s++) begin
      while (code_new[s] != code)
        @(posedge core_clk);
      send_event(ARRIVE, 0, s, cycle + 6);
    end
    wait_events_done(20000);
    wait_cycles(2400);
    window_cycles = 3000;
    window_start = cycle;
    window_events = 0;
    window_open = 1;
    wait_cycles(int'(window_cycles));
    window_open = 0;
    mpps = real'(window_events) / (real'(window_cycles) * period_ns) * 1000.0;
    $display("FIGURE mpps %.1f", mpps);
    $display("FIGURE late_grants %0d", late_grants);
    $display("FIGURE max_lateness_cycles %0d", max_lateness);
    if (window_events * 3 < window_cycles * 2)
      fail($sformatf("%0d events taken in %0d cycles, below two every three cycles", window_events, window_cycles));

    // R5 and R14 under load: every rate rewritten unchanged at full traffic,
    // so the updates meet event reads, pops and tail writes in every bank
    for (int s = 0; s < sessions; s++)
      set_rate(s, code, s % 2);
    update_wait();
    filler_on = 0;
    drain(8000);
  endtask

  // R1, R5, R14 and the charge vectors
  task automatic test_rates();
    int slow_code;
    int old_code;
    int new_code;
    int background [8];
    int lengths [8];
    longint at;
    longint park_slot;
    int offsets_seen [int];
    int driven;
    int picked;
    int stride;
    int index_used [16];
    int parked_length;

    // 10 Mb/s is 714 cycles per byte, so these lengths land just past the
    // horizon
    parked_length = (HORIZON * SLOT + 713) / 714 + 1;
    slow_code = inverse_code(16, 202);
    old_code = inverse_code(9, 0);
    new_code = inverse_code(7, 0);
    set_profile(4, profile_entry(255, 255, 0));
    set_rate(10, slow_code, 0);
    set_rate(21, slow_code, 0);
    qm_on[10] = 1;
    qm_backlog[10] = 2;
    qm_length[10] = parked_length;
    qm_on[21] = 1;
    qm_backlog[21] = 1;
    qm_length[21] = parked_length + 4;
    lengths = '{64, 300, 700, 1500, 90, 1000, 500, 200};
    for (int i = 0; i < 8; i++) begin
      background[i] = 100 + i * 9;
      set_rate(background[i], old_code, 0);
      qm_on[background[i]] = 1;
      qm_backlog[background[i]] = 1000000;
      qm_length[background[i]] = lengths[i];
    end
    update_wait();

    // R1 and R3: links exactly WHEEL slots past R, taken while S steps on.
    // They park at S - 1 and must not be granted before E, whatever S passes
    // while they are in flight.
    for (int delta = -12; delta <= 4; delta++)
      set_rate(1700 + delta + 12, inverse_code(12, 0), 0);
    update_wait();
    for (int delta = -12; delta <= 4; delta++) begin
      longint boundary;
      boundary = (floor_div(now_of(cycle), SLOT) + 2) * SLOT;
      wait_now(boundary + delta - 12);
      send_event(CHARGE, 2 * WHEEL, 1700 + delta + 12);
      send_event(ARRIVE, 0, 1700 + delta + 12);
    end

    send_event(ARRIVE, 0, 10);
    send_event(ARRIVE, 0, 21);
    for (int i = 0; i < 8; i++)
      send_event(ARRIVE, 0, background[i], cycle + 40 * i);

    // update 8 cycles before to 8 cycles after an event of its session
    for (int k = 0; k < 17; k++) begin
      int session;
      session = 200 + 8 * k + (k % 8);
      set_rate(session, old_code, 0);
    end
    update_wait();
    for (int k = 0; k < 17; k++)
      send_event(ARRIVE, 0, 200 + 8 * k + (k % 8));
    for (int k = 0; k < 17; k++)
      wait_state(200 + 8 * k + (k % 8), GRANTED, 200);
    for (int k = 0; k < 17; k++) begin
      int session;
      int offset;
      longint start;
      session = 200 + 8 * k + (k % 8);
      offset = k - 8;
      // the payload follows the header by about one frame
      start = cycle + 16;
      push_update(KIND_RATE, session, 4, 32'(new_code), start - 3);
      send_event(DEPART_MORE, 100, session, start + offset);
      while (beat_queue.size() > 0 || pending[session] > 0)
        @(posedge core_clk);
      offsets_seen[int'(link_accept[session] - update_payload_cycle)] = 1;
      qm_on[session] = 1;
      qm_backlog[session] = 3;
      qm_length[session] = 100;
      wait_cycles(12);
    end
    $write("update offsets covered:");
    foreach (offsets_seen[o])
      $write(" %0d", o);
    $write("\n");

    // charge vectors through the slice
    driven = 0;
    for (int i = 0; i < vector_count; i++)
      if (vectors[i][159])
        driven++;
    stride = driven / 40 > 0 ? driven / 40 : 1;
    picked = 0;
    for (int i = 0; i < 16; i++)
      index_used[i] = 0;
    for (int i = 0, n = 0; i < vector_count && picked < 40; i++) begin
      if (!vectors[i][159])
        continue;
      n++;
      if (n % stride != 0)
        continue;
      if (!index_used[vectors[i][158:155]]) begin
        set_profile(vectors[i][158:155], vectors[i][112:96]);
        index_used[vectors[i][158:155]] = 1;
      end
      set_rate(600 + picked, vectors[i][77:64], vectors[i][158:155]);
      picked++;
    end
    update_wait();
    picked = 0;
    for (int i = 0, n = 0; i < vector_count && picked < 40; i++) begin
      if (!vectors[i][159])
        continue;
      n++;
      if (n % stride != 0)
        continue;
      send_event(CHARGE, vectors[i][141:128], 600 + picked);
      send_event(ARRIVE, 0, 600 + picked);
      picked++;
    end

    // a due session joins the slot that holds the parked 10 Mb/s session
    wait_grants(10, 1, 400);
    wait_state(10, LINKED, 400);
    park_slot = floor_div(now_of(link_accept[10]), SLOT) + HORIZON;
    set_rate(31, inverse_code(12, 0), 0);
    update_wait();
    send_wait(CHARGE, int'((park_slot * SLOT + 30 - now_of(cycle) - 4) / 32), 31, at);
    send_event(ARRIVE, 0, 31);
    wait_now(park_slot * SLOT + 8);
    send_event(ARRIVE, 0, 30);
    wait_grants(30, 1, 200);
    wait_grants(10, 2, 2 * SLOT * WHEEL);
    wait_grants(10, 3, 2 * SLOT * WHEEL);
    for (int i = 0; i < 8; i++)
      qm_backlog[background[i]] = 0;
    drain(2 * SLOT * WHEEL);
    for (int k = 0; k < 17; k++)
      if (grant_count[200 + 8 * k + (k % 8)] != 5)
        fail($sformatf("session %0d had %0d grants, expected 5", 200 + 8 * k + (k % 8), grant_count[200 + 8 * k + (k % 8)]));
    for (int j = 0; j < 17; j++)
      if (grant_count[1700 + j] != 1)
        fail($sformatf("session %0d, linked a whole wheel ahead, had %0d grants", 1700 + j, grant_count[1700 + j]));
    if (grant_count[10] != 3 || grant_count[21] != 2)
      fail($sformatf("10 Mb/s sessions had %0d and %0d grants, expected 3 and 2", grant_count[10], grant_count[21]));
    for (int j = 0; j < picked; j++)
      if (grant_count[600 + j] != 1)
        fail($sformatf("vector session %0d had %0d grants", 600 + j, grant_count[600 + j]));
    atm_cells();
  endtask

  // ATM entries with whole overhead cells in all 16 indices, each unlike the
  // one eight away. Length 35 carries a cell from the two rests and 100 does
  // not. At 8 cycles a byte a wrong cell moves E by over six slots.
  task automatic atm_cells();
    for (int i = 0; i < 16; i++) begin
      int overhead;
      overhead = 48 * (1 + i / 2) + 12;
      set_profile(i, profile_entry(overhead > 255 ? 255 : overhead, overhead > 255 ? overhead - 255 : 0, 1));
      set_rate(1000 + 2 * i, inverse_code(10, 0), i);
      set_rate(1001 + 2 * i, inverse_code(10, 0), i);
    end
    update_wait();
    for (int i = 0; i < 16; i++) begin
      send_event(CHARGE, 35, 1000 + 2 * i);
      send_event(ARRIVE, 0, 1000 + 2 * i);
      send_event(CHARGE, 100, 1001 + 2 * i);
      send_event(ARRIVE, 0, 1001 + 2 * i);
    end
    for (int s = 1000; s < 1032; s++)
      wait_grants(s, 1, 8000);
    drain(8000);
  endtask

  // R4, R11, R14 and the link in flight across a slot boundary
  task automatic test_hazards();
    int code;
    int session;
    longint at;
    longint boundary;
    code = inverse_code(12, 0);

    // R4: events of one idle session adjacent and a few cycles apart
    for (int gap = 0; gap < 4; gap++) begin
      set_rate(500 + gap, code, 0);
      set_rate(520 + gap, code, 0);
      set_rate(540 + gap, code, 0);
    end
    update_wait();
    for (int gap = 0; gap < 4; gap++) begin
      send_wait(CHARGE, 50, 500 + gap, at);
      send_event(ARRIVE, 0, 500 + gap, at + gap);
      send_wait(CHARGE, 30, 520 + gap, at);
      send_event(CHARGE, 20, 520 + gap, at + gap);
      send_event(ARRIVE, 0, 520 + gap, at + 2 * gap);
      send_wait(ARRIVE, 0, 540 + gap, at);
      wait_state(540 + gap, GRANTED, 100);
      send_wait(DEPART_EMPTY, 40, 540 + gap, at);
      send_event(ARRIVE, 0, 540 + gap, at + gap);
      wait_cycles(7);
    end

    // Slice share of the grant latency: a DEPART_MORE that leaves the
    // session eligible now, with nothing else eligible, is granted 4 edges
    // after it is taken, 5 when it meets frame cycle 2.
    drain(4000);
    begin
      int worst;
      int best;
      worst = 0;
      best = 1000;
      send_wait(ARRIVE, 0, 1800, at);
      for (int trial = 0; trial < 12; trial++) begin
        int latency;
        wait_grants(1800, trial + 1, 100);
        wait_cycles(20 + trial % 3);
        send_wait(DEPART_MORE, 64, 1800, at);
        while (grant_count[1800] < trial + 2 && cycle - at < 100)
          @(posedge core_clk);
        latency = int'(last_grant[1800] - at);
        worst = latency > worst ? latency : worst;
        best = latency < best ? latency : best;
      end
      $display("FIGURE slice_grant_latency_cycles %0d", worst);
      if (worst > 5 || best > 4)
        fail($sformatf("direct grant %0d to %0d edges after the event was taken, expected 4 (5 in frame cycle 2)", best, worst));
      send_event(DEPART_EMPTY, 0, 1800);
    end

    // R11: pops of the list in service against appends, with credits held
    drain(4000);
    credit_auto = 0;
    for (int s = 0; s < CREDITS; s++)
      send_event(ARRIVE, 0, 1900 + s);
    while (outstanding < CREDITS)
      @(posedge core_clk);
    for (int delta = -4; delta <= 8; delta++) begin
      int head_session;
      int tail_session;
      head_session = 700 + 2 * (delta + 4);
      tail_session = 701 + 2 * (delta + 4);
      send_wait(ARRIVE, 0, head_session, at);
      wait_cycles(30);
      extra_credits = 1;
      send_event(ARRIVE, 0, tail_session, cycle + 4 + delta);
      wait_state(head_session, GRANTED, 100);
      wait_cycles(30);
      extra_credits = 1;
      wait_state(tail_session, GRANTED, 100);
    end
    for (int delta = -6; delta <= 6; delta++) begin
      int base;
      base = 740 + 32 * (delta + 6);
      for (int j = 0; j < 4; j++)
        send_event(ARRIVE, 0, base + 8 * j);
      wait_cycles(20);
      extra_credits = 3;
      for (int j = 4; j < 8; j++)
        send_event(ARRIVE, 0, base + 8 * j - 32 + 1, cycle + 6 + delta);
      wait_cycles(40);
      extra_credits = 5;
      wait_cycles(40);
    end
    extra_credits = 0;
    credit_auto = 1;
    for (int s = 0; s < outstanding; s++)
      credit_queue.push_back(cycle + s);
    drain(2000);

    // R11: links into a future slot as it becomes the slot in service
    for (int delta = -8; delta <= 4; delta++) begin
      set_rate(1200 + 2 * (delta + 8), inverse_code(8, 0), 0);
      set_rate(1201 + 2 * (delta + 8), inverse_code(8, 0), 0);
    end
    update_wait();
    for (int delta = -8; delta <= 4; delta++) begin
      int early;
      int late_link;
      early = 1200 + 2 * (delta + 8);
      late_link = 1201 + 2 * (delta + 8);
      boundary = (floor_div(now_of(cycle), SLOT) + 3) * SLOT;
      // E in the slot after the boundary, 2 cycles per byte
      send_wait(CHARGE, int'((boundary + 20 - now_of(cycle) - 4) / 2), early, at);
      send_event(ARRIVE, 0, early);
      wait_now(boundary + delta - 4 - 8);
      send_wait(CHARGE, 10, late_link, at);
      send_event(ARRIVE, 0, late_link);
      wait_state(late_link, GRANTED, 400);
      wait_state(early, GRANTED, 400);
    end

    // R14: a link into the slot in service popped at once, over and over
    for (int j = 0; j < 4; j++) begin
      set_rate(1300 + 8 * j, inverse_code(3, 0), 0);
      qm_on[1300 + 8 * j] = 1;
      qm_backlog[1300 + 8 * j] = 30;
      qm_length[1300 + 8 * j] = 64;
    end
    update_wait();
    for (int j = 0; j < 4; j++)
      send_event(ARRIVE, 0, 1300 + 8 * j, cycle + j);
    for (int j = 0; j < 4; j++)
      wait_grants(1300 + 8 * j, 31, 4000);
    for (int j = 0; j < 4; j++)
      if (grant_count[1300 + 8 * j] != 31)
        fail($sformatf("session %0d had %0d grants, expected 31", 1300 + 8 * j, grant_count[1300 + 8 * j]));

    // Links whose target is the current slot, in flight while R moves on to
    // a slot that holds another session: they must not wait a turn. The
    // first is headed for the wheel (E a few cycles ahead), so the second,
    // due now, is linked behind it rather than granted directly.
    for (int delta = -12; delta <= 4; delta++) begin
      int waiting;
      int ahead;
      int racing;
      waiting = 1400 + 3 * (delta + 12);
      ahead = 1401 + 3 * (delta + 12);
      racing = 1402 + 3 * (delta + 12);
      set_rate(waiting, inverse_code(8, 0), 0);
      set_rate(ahead, inverse_code(8, 0), 0);
      update_wait();
      boundary = (floor_div(now_of(cycle), SLOT) + 4) * SLOT;
      send_wait(CHARGE, int'((boundary + 24 - now_of(cycle) - 4) / 2), waiting, at);
      send_event(ARRIVE, 0, waiting);
      wait_now(boundary + delta - 8);
      send_event(CHARGE, 6, ahead);
      send_event(ARRIVE, 0, ahead);
      send_event(ARRIVE, 0, racing);
      wait_state(racing, GRANTED, 300);
      wait_state(ahead, GRANTED, 300);
      wait_state(waiting, GRANTED, 300);
    end

    // R11: two sessions in each of four neighbouring slots, linked back to
    // back in a different slot order each round, so that the slots in service
    // are loaded from every entry of the recent-link cache
    for (int round = 0; round < 4; round++) begin
      for (int j = 0; j < 8; j++)
        set_rate(1500 + 8 * round + j, inverse_code(8, 0), 0);
      update_wait();
      boundary = (floor_div(now_of(cycle), SLOT) + 3) * SLOT;
      for (int j = 0; j < 8; j++) begin
        int neighbour;
        neighbour = (j / 2 + round) % 4;
        if (round % 2 == 1)
          neighbour = 3 - neighbour;
        send_wait(CHARGE, int'((boundary + neighbour * SLOT + 20 - now_of(cycle) - 4) / 2), 1500 + 8 * round + j, at);
        send_event(ARRIVE, 0, 1500 + 8 * round + j);
      end
      for (int j = 0; j < 8; j++)
        wait_state(1500 + 8 * round + j, GRANTED, 600);
    end
    drain(4000);
  endtask

  // every error flag and its clearing
  task automatic test_errors();
    longint at;
    int code;
    code = inverse_code(12, 0);

    // arrive_not_idle: a second ARRIVE for a linked session changes nothing
    set_rate(50, code, 0);
    update_wait();
    send_wait(CHARGE, 100, 50, at);
    send_wait(ARRIVE, 0, 50, at);
    send_wait(ARRIVE, 0, 50, at);
    wait_cycles(40);
    clear_flags(8'h01);
    update_wait();
    wait_cycles(30);

    // depart_not_granted: DEPART for an idle and for a linked session
    send_wait(DEPART_MORE, 100, 51, at);
    wait_cycles(40);
    clear_flags(8'h02);
    update_wait();
    wait_cycles(30);
    send_wait(DEPART_EMPTY, 100, 50, at);
    wait_cycles(40);
    clear_flags(8'h02);
    update_wait();
    wait_state(50, GRANTED, 4000);

    // charge_not_idle: CHARGE for a granted and for a linked session
    send_wait(CHARGE, 100, 50, at);
    wait_cycles(40);
    clear_flags(8'h04);
    update_wait();
    wait_cycles(30);
    send_wait(DEPART_MORE, 100, 50, at);
    send_wait(CHARGE, 100, 50, at);
    wait_cycles(40);
    clear_flags(8'h04);
    update_wait();
    wait_state(50, GRANTED, 4000);
    send_wait(DEPART_EMPTY, 10, 50, at);

    // bad_type for each unused code
    for (int kind = 0; kind < 8; kind++) begin
      if (kind >= 1 && kind <= 4)
        continue;
      send_wait(kind, 10, 52, at);
      wait_cycles(40);
      clear_flags(8'h08);
      update_wait();
      wait_cycles(30);
    end

    // bad_update: both beats go, the next message still applies
    for (int kind = 0; kind < 16; kind += 4) begin
      if (kind >= 1 && kind <= 3)
        continue;
      push_update(kind, 53, 0, 32'(code), 0);
      update_wait();
      wait_cycles(40);
      clear_flags(8'h40);
      update_wait();
      wait_cycles(30);
    end
    push_update(15, 53, 0, 32'(code), 0);
    set_rate(53, code, 0);
    update_wait();
    wait_cycles(30);
    clear_flags(8'h40);
    update_wait();
    send_wait(CHARGE, 100, 53, at);
    send_wait(ARRIVE, 0, 53, at);
    wait_state(53, GRANTED, 4000);

    // credit_error: a credit returned with none outstanding
    drain(4000);
    wait_cycles(20);
    extra_credits = 1;
    wait_cycles(40);
    clear_flags(8'h20);
    update_wait();
    wait_cycles(30);

    // saturated: a charge of 2^27 cycles from now, then a second one that
    // passes the limit
    set_rate(54, (31 << 9) | 511, 0);
    update_wait();
    send_wait(CHARGE, 16383, 54, at);
    wait_cycles(40);
    clear_flags(8'h80);
    update_wait();
    wait_cycles(30);
    send_wait(CHARGE, 16383, 54, at);
    wait_cycles(40);

    // partial clears leave the other flags set
    send_wait(0, 0, 55, at);
    send_wait(DEPART_MORE, 0, 55, at);
    wait_cycles(40);
    clear_flags(8'h08);
    update_wait();
    wait_cycles(40);
    clear_flags(8'hff);
    update_wait();
    wait_cycles(40);
  endtask

  // R3: credits held back for 300 and for WHEEL + 76 slot times
  task automatic probe_horizon(longint stuck, ref int next_session, input bit after_overrun);
    longint real_slot;
    longint critical;
    longint at;
    int offsets [6];
    real_slot = floor_div(now_of(cycle), SLOT);
    critical = HORIZON - (real_slot - stuck);
    offsets = after_overrun ? '{1, 10, 100, 300, 2, 5} : '{-2, -1, 0, 1, 2, 200};
    for (int j = 0; j < 6; j++) begin
      longint distance;
      distance = after_overrun ? offsets[j] : critical + offsets[j];
      if (distance < 1)
        continue;
      // 2 bytes per slot at 32 cycles per byte
      send_wait(CHARGE, int'(2 * distance), next_session, at);
      send_event(ARRIVE, 0, next_session);
      next_session++;
    end
  endtask

  task automatic test_horizon();
    int code;
    int next_session;
    longint stuck;
    longint wrap_slot;
    code = inverse_code(12, 0);
    loose_mode = 1;
    for (int s = 1000; s < 1100; s++)
      set_rate(s, code, 0);
    update_wait();
    next_session = 1000;

    // hold 1: S stays on the slot of four due sessions
    credit_auto = 0;
    for (int s = 0; s < CREDITS; s++)
      send_event(ARRIVE, 0, 1900 + s);
    while (outstanding < CREDITS)
      @(posedge core_clk);
    hold_mode = 1;
    for (int s = 0; s < 4; s++)
      send_event(ARRIVE, 0, 1600 + s);
    wait_state(1603, LINKED, 100);
    stuck = slot_low[1600];
    for (int k = 1; k <= 5; k++) begin
      wait_now((stuck + 50 * k) * SLOT + 10);
      probe_horizon(stuck, next_session, 0);
    end
    wait_now((stuck + 300) * SLOT);
    hold_mode = 0;
    for (int s = 0; s < 12; s++)
      send_event(ARRIVE, 0, 1920 + s);
    extra_credits = CREDITS;

    // Links just past the horizon while S jumps 300 slots on to R. A link
    // parked at S - 1 must stay parked, whatever S passes while it is in flight.
    for (int k = 0; k < 3; k++)
      probe_horizon(stuck, next_session, 0);
    while (outstanding < CREDITS || extra_credits > 0)
      @(posedge core_clk);
    wait_cycles(8);

    // hold 2: R reaches S + W - 1 and waits, overrun is set
    hold_mode = 1;
    send_event(ARRIVE, 0, 1604);
    wait_state(1604, LINKED, 100);
    stuck = slot_low[1604];
    for (int k = 1; k <= 3; k++) begin
      wait_now((stuck + 100 + (WHEEL * 2 / 5) * (k - 1)) * SLOT + 10);
      probe_horizon(stuck, next_session, 0);
    end
    wait_now((stuck + WHEEL - 24) * SLOT);
    flag_maybe(FLAG_OVERRUN);
    wait_now((stuck + WHEEL + 6) * SLOT);
    if (!st_flags[FLAG_OVERRUN])
      fail($sformatf("overrun not set with S held at slot %0d for %0d slot times", stuck, WHEEL + 6));
    flag_free[FLAG_OVERRUN] = 0;
    flag_expect[FLAG_OVERRUN] = 1;
    wait_now((stuck + WHEEL + 16) * SLOT + 10);
    probe_horizon(stuck, next_session, 1);
    wait_now((stuck + WHEEL + 76) * SLOT);
    hold_mode = 0;
    epoch++;
    credit_auto = 1;
    extra_credits = CREDITS;
    while (extra_credits > 0)
      @(posedge core_clk);
    wait_cycles(400);
    clear_flags(1 << FLAG_OVERRUN);
    update_wait();
    drain(400 * SLOT);

    // hold 3: S is held in the last bitmap word while R passes the end of the
    // wheel, and the sessions due behind it sit in the second word. The
    // search that wraps must find them past an empty first word.
    wrap_slot = (floor_div(now_of(cycle), SLOT) / WHEEL + 1) * WHEEL;
    if (wrap_slot - floor_div(now_of(cycle), SLOT) < 24)
      wrap_slot += WHEEL;
    wait_now((wrap_slot - 20) * SLOT + 10);
    credit_auto = 0;
    for (int s = 0; s < CREDITS; s++)
      send_event(ARRIVE, 0, 1940 + s);
    while (outstanding < CREDITS)
      @(posedge core_clk);
    hold_mode = 1;
    send_event(ARRIVE, 0, 1960);
    wait_now((wrap_slot + 40) * SLOT + 30);
    send_event(ARRIVE, 0, 1961);
    wait_now((wrap_slot + 50) * SLOT + 30);
    send_event(ARRIVE, 0, 1962);
    wait_now((wrap_slot + 70) * SLOT);
    hold_mode = 0;
    epoch++;
    credit_auto = 1;
    extra_credits = CREDITS;
    while (extra_credits > 0)
      @(posedge core_clk);
    drain(4000);
  endtask

  // random legal traffic from the queue manager model
  int random_sessions [64];
  int random_count;
  longint random_update_at [SESSIONS];

  task automatic random_setup(int count);
    random_count = count;
    for (int i = 0; i < count; i++) begin
      random_sessions[i] = (i * 37 + seed * 11) % SESSIONS;
      random_update_at[random_sessions[i]] = NEVER;
    end
    for (int p = 0; p < 4; p++)
      set_profile(p, profile_entry(random_range(0, 30), random_range(0, 1) * 8, random_range(0, 3) == 0));
    for (int i = 0; i < count; i++)
      set_rate(random_sessions[i], random_code(), random_range(0, 3));
    update_wait();
  endtask

  function automatic int random_code();
    int pick;
    pick = random_range(0, 15);
    if (pick == 0)
      return 0;
    if (pick == 1)
      return 1;
    return inverse_code(random_range(3, 9), random_range(0, 511));
  endfunction

  task automatic random_traffic(int duration);
    qm_random_length = 1;
    loose_mode = 1;
    for (int t = 0; t < duration; t++) begin
      int pick;
      int session;
      @(posedge core_clk);
      if (!core_rst_n)
        continue;
      if (random_range(0, 3) == 0 && event_queue.size() < 8) begin
        session = random_sessions[random_range(0, random_count - 1)];
        if (session_state[session] == IDLE && pending[session] == 0) begin
          pick = random_range(0, 3);
          if (pick == 0) begin
            send_event(CHARGE, random_length(), session);
          end else begin
            qm_on[session] = 1;
            qm_backlog[session] = random_range(0, 3);
            send_event(ARRIVE, 0, session);
          end
        end
      end
      if (random_range(0, 199) == 0 && beat_queue.size() == 0) begin
        session = random_sessions[random_range(0, random_count - 1)];
        if (cycle - random_update_at[session] > 64) begin
          random_update_at[session] = cycle;
          set_rate(session, random_code(), random_range(0, 3));
        end
      end
      if (random_range(0, 999) == 0 && beat_queue.size() == 0)
        set_profile(random_range(0, 3), profile_entry(random_range(0, 255), random_range(0, 255), random_range(0, 1)));
      if (random_range(0, 499) == 0) begin
        credit_delay = random_range(1, 30);
        qm_delay = random_range(1, 12);
      end
      if (random_range(0, 3999) == 0 && !credit_hold)
        credit_hold = 1;
      else if (credit_hold && random_range(0, 299) == 0)
        credit_hold = 0;
    end
    credit_hold = 0;
    qm_random_length = 0;
  endtask

  task automatic test_random();
    random_setup(48);
    random_traffic(70000);
    drain(200000);
  endtask

  // reset in mid-traffic, at minimum length, and the first cycle after the sweep
  task automatic reset_in_traffic(int length);
    longint at;
    int session;
    session = random_sessions[0];
    drive_during_reset = 1;
    #(period_ns / 4.0);
    apply_reset_only(length - 3);
    // offered through the reset and taken in the first ready cycle
    send_event(ARRIVE, 0, 77);
    push_update(KIND_RATE, 78, 0, 32'(inverse_code(12, 0)), 0);
    extra_credits = 3;
    repeat (3) @(posedge core_clk);
    #(period_ns / 4.0);
    extra_credits = 0;
    release_reset();
    wait_ready(SWEEP_CYCLES + 100);
    drive_during_reset = 0;
    if (accept_time.exists(event_id_next - 1) && accept_time[event_id_next - 1] != time_zero)
      fail($sformatf("event offered through reset taken %0d cycles after ev_ready rose", accept_time[event_id_next - 1] - time_zero));
    wait_state(77, GRANTED, 100);
    update_wait();
    send_wait(CHARGE, 40, 78, at);
    send_event(ARRIVE, 0, 78);
    wait_grants(78, 1, 2000);

    // credits restart at 16 even with returns during reset
    credit_auto = 0;
    for (int s = 0; s < CREDITS + 3; s++)
      send_event(ARRIVE, 0, 1700 + s);
    wait_cycles(200);
    if (outstanding != CREDITS)
      fail($sformatf("%0d grants with no credit returned after reset, expected %0d", outstanding, CREDITS));
    credit_auto = 1;
    extra_credits = CREDITS;
    while (extra_credits > 0)
      @(posedge core_clk);
    drain(1000);
    random_setup(24);
  endtask

  task automatic test_resets();
    random_setup(24);
    random_traffic(3000 + random_range(0, 500));
    reset_in_traffic(random_range(16, 40));
    random_traffic(2000 + random_range(0, 500));
    reset_in_traffic(16);
    random_traffic(1000);
    drain(200000);
  endtask

  // R8 and R12: every session linked into one slot, then equal rates with
  // minimum frames relinking into one slot again
  task automatic test_equal_rate();
    int code;
    longint target;
    longint start;
    longint granted_before;
    longint window_grants;
    // 585/16 cycles per byte: 84-byte frames are 3,071.25 cycles, 48 slots
    code = inverse_code(12, 73);
    loose_mode = 1;
    credit_delay = 6;
    qm_delay = 2;
    target = (floor_div(now_of(cycle), SLOT) + 260) * SLOT + 32;
    for (int s = 0; s < SESSIONS; s++)
      set_rate(s, code, 0);
    for (int s = 0; s < SESSIONS; s++) begin
      longint estimate;
      while (code_new[s] != code)
        @(posedge core_clk);
      estimate = now_of(cycle) + 10;
      send_event(CHARGE, int'(((target - estimate) * 16 + 292) / 585), s, cycle + 6);
      send_event(ARRIVE, 0, s, cycle + 6);
      qm_on[s] = 1;
      qm_backlog[s] = 2;
      qm_length[s] = 84;
    end
    wait_events_done(20000);
    if (now_of(cycle) > target - 2 * SLOT)
      fail("setup of the one-slot run took too long");
    for (int s = 0; s < SESSIONS; s++)
      if (session_state[s] != LINKED || (time_low[s] >>> 4) < floor_div(target, SLOT) * SLOT + 3 ||
          (time_high[s] >>> 4) > floor_div(target, SLOT) * SLOT + SLOT - 1)
        fail($sformatf("session %0d not linked into slot %0d as planned (state %0d, slots %0d to %0d, E %0d to %0d, accepted at %0d)",
             s, floor_div(target, SLOT), session_state[s], slot_low[s], slot_high[s], time_low[s] >>> 4, time_high[s] >>> 4, now_of(link_accept[s])));

    // the pop keeps two grants every three cycles while the slot drains
    wait_now(target + 100);
    granted_before = grants_total;
    start = cycle;
    wait_cycles(1500);
    window_grants = grants_total - granted_before;
    $display("FIGURE one_slot_grants_per_1500_cycles %0d", window_grants);
    if (window_grants < 1000 - 4)
      fail($sformatf("%0d grants in 1,500 cycles from one slot, below two every three cycles", window_grants));

    // two more rounds relink into one slot 48 slots on
    for (int waited = 0; waited < 16000 && grants_total - granted_before < 3 * SESSIONS - 1500; waited++)
      @(posedge core_clk);
    if (grants_total - granted_before < 3 * SESSIONS - 1500)
      fail($sformatf("only %0d of %0d grants in the relink rounds", grants_total - granted_before, 3 * SESSIONS));
    drain(30000);
  endtask

  // Finish time and scrub with now near the edges of the 2^29-cycle window.
  // This run lasts 2^29 cycles and more, so it is a unit run only.
  task automatic test_window();
    int code;
    longint at;
    longint window_edge;
    code = inverse_code(12, 0);
    for (int s = 10; s < 40; s++)
      set_rate(s, code, 0);
    set_rate(13, (31 << 9) | 511, 0);
    update_wait();
    qm_delay = 3;

    // an idle session with T a little ahead keeps it through the scrub
    send_wait(CHARGE, 1000, 12, at);
    wait_now(20000);
    send_event(ARRIVE, 0, 12);
    wait_grants(12, 1, 40000);
    send_event(DEPART_EMPTY, 0, 12);

    // idle since reset, older than 2^27 and 2^28 cycles: eligible at once
    window_edge = 64'd1 << 27;
    wait_now(window_edge + 5000);
    send_event(ARRIVE, 0, 10);
    wait_grants(10, 1, 200);
    send_event(DEPART_EMPTY, 100, 10);
    window_edge = 64'd1 << 28;
    wait_now(window_edge - 3000);
    send_event(ARRIVE, 0, 16);
    wait_grants(16, 1, 200);
    wait_now(window_edge + 5000);
    send_event(ARRIVE, 0, 11);
    wait_grants(11, 1, 200);
    send_event(DEPART_EMPTY, 100, 11);
    $display("window: past 2^28 at now %0d", now_of(cycle));

    // saturated charges just before the wrap, eligible after it
    window_edge = 64'd1 << 29;
    wait_now(window_edge - (64'd1 << 27) + 10000);
    send_wait(CHARGE, 16383, 13, at);
    send_wait(CHARGE, 16383, 13, at);
    send_event(ARRIVE, 0, 13);
    wait_cycles(100);
    clear_flags(1 << FLAG_SATURATED);

    // a backlogged session across the wrap
    wait_now(window_edge - 40000);
    qm_on[14] = 1;
    qm_backlog[14] = 12;
    qm_length[14] = 200;
    send_event(ARRIVE, 0, 14);

    // idle since reset, just before the wrap
    wait_now(window_edge - 1000);
    send_event(ARRIVE, 0, 15);
    wait_grants(15, 1, 200);

    // grants held across the wrap come out late
    credit_auto = 0;
    for (int s = 0; s < CREDITS; s++)
      send_event(ARRIVE, 0, 40 + s);
    while (outstanding < CREDITS)
      @(posedge core_clk);
    wait_now(window_edge - 150);
    for (int s = 20; s < 26; s++)
      send_event(ARRIVE, 0, s);
    wait_now(window_edge + 100);
    credit_auto = 1;
    extra_credits = CREDITS;
    for (int s = 20; s < 26; s++)
      wait_grants(s, 1, 400);
    if (late_grants < 6)
      fail($sformatf("%0d late grants after a hold across the wrap, expected 6", late_grants));

    // after the wrap
    wait_now(window_edge + 1000);
    send_event(ARRIVE, 0, 17);
    wait_grants(17, 1, 200);
    send_event(DEPART_EMPTY, 100, 17);
    wait_grants(14, 13, 200000);
    wait_grants(13, 1, 100000);
    $display("window: saturated session granted at now %0d", now_of(last_grant[13]));
    drain(100000);
  endtask

  // Update beats offered back to back are taken one per frame. Each RATE
  // payload rewrites the rate of a session in a future slot while a second
  // session links behind it there, so the payload can meet the next pointer
  // write of its session and the store takes it a cycle late. One or two
  // links to a far slot go first to shift the append by a cycle or two. The
  // bank queues are nearly empty, so no payload holds the link.
  task automatic test_update_pace();
    int code;
    longint first;
    longint boundary;
    code = inverse_code(12, 0);
    for (int k = 0; k < 36; k++) begin
      set_rate(300 + k, code, 0);
      set_rate(400 + k, code, 0);
      set_rate(500 + k, code, 0);
      set_rate(600 + k, code, 0);
    end
    update_wait();

    // pair k ends in slot 20 + k from here at 2 bytes a slot, the others
    // in slot 100
    boundary = (floor_div(now_of(cycle), SLOT) + 1) * SLOT;
    wait_now(boundary + 8);
    for (int k = 0; k < 36; k++) begin
      send_event(CHARGE, 40 + 2 * k, 300 + k);
      send_event(CHARGE, 40 + 2 * k, 400 + k);
      send_event(ARRIVE, 0, 300 + k);
      send_event(CHARGE, 200, 500 + k);
      send_event(CHARGE, 200, 600 + k);
    end
    wait_events_done(1000);

    // two messages ahead give the events time to be queued
    set_rate(398, code, 0);
    set_rate(399, code, 0);
    for (int k = 0; k < 36; k++)
      set_rate(300 + k, code, 0);
    pace_check = 1;
    last_beat = NEVER;
    while (last_beat == NEVER)
      @(posedge core_clk);
    first = last_beat;
    for (int k = 0; k < 36; k++) begin
      if (k % 3 > 0)
        send_event(ARRIVE, 0, 500 + k, first + 6 * k + 4 - k % 6);
      if (k % 3 > 1)
        send_event(ARRIVE, 0, 600 + k, first + 6 * k + 4 - k % 6);
      send_event(ARRIVE, 0, 400 + k, first + 6 * k + 4 - k % 6);
    end
    update_wait();
    pace_check = 0;
    for (int k = 0; k < 36; k++) begin
      wait_grants(300 + k, 1, 4000);
      wait_grants(400 + k, 1, 4000);
    end
    drain(8000);
  endtask

  // Rate rewrites into a deep write queue. Sixteen backlogged sessions of
  // bank 6 ask for about one packet every 8 cycles, near what one bank can
  // take, so their event, pop and next pointer writes fill that bank's queue
  // while every rate is rewritten unchanged eight times. The traffic then
  // goes on, so a rate field that a merge damaged shows in the grant times.
  task automatic test_deep_queue();
    int code;
    code = inverse_code(8, 0);
    loose_mode = 1;
    credit_delay = 2;
    qm_delay = 2;
    for (int j = 0; j < 16; j++) begin
      set_rate(8 * j + 6, code, 0);
      qm_on[8 * j + 6] = 1;
      qm_backlog[8 * j + 6] = 1000000;
      qm_length[8 * j + 6] = 64;
    end
    update_wait();
    for (int j = 0; j < 16; j++)
      send_event(ARRIVE, 0, 8 * j + 6);
    wait_cycles(200);

    for (int round = 0; round < 8; round++)
      for (int j = 0; j < 16; j++)
        set_rate(8 * j + 6, code, 0);
    update_wait();
    wait_cycles(1000);
    drain(4000);
  endtask

  // A link beyond the horizon is parked at S - 1 and leaves the wheel idle,
  // so direct grants go on while it waits. A session linked a whole wheel
  // and 4 slots ahead must not come round early in slot R + 4.
  task automatic test_parking();
    int parked;
    int direct;
    int worst;
    longint at;
    parked = 40;
    direct = 41;
    set_rate(parked, inverse_code(12, 0), 0);
    update_wait();

    // 2 bytes a slot, so 2,056 bytes end 1,028 slots on
    send_wait(CHARGE, 2 * (WHEEL + 4), parked, at);
    send_event(ARRIVE, 0, parked);
    send_wait(ARRIVE, 0, direct, at);
    worst = 0;
    for (int trial = 0; trial < 40; trial++) begin
      int latency;
      wait_grants(direct, trial + 1, 100);
      wait_cycles(10 + trial % 3);
      send_wait(DEPART_MORE, 64, direct, at);
      while (grant_count[direct] < trial + 2 && cycle - at < 100)
        @(posedge core_clk);
      latency = int'(last_grant[direct] - at);
      worst = latency > worst ? latency : worst;
    end
    if (worst > 5)
      fail($sformatf("direct grant %0d edges after the event with a parked session on the wheel, expected at most 5", worst));
    send_event(DEPART_EMPTY, 0, direct);
    wait_grants(parked, 1, (WHEEL + 8) * SLOT);
    send_event(DEPART_EMPTY, 0, parked);
    drain(400);
  endtask

  // Credits all taken by direct grants, so that pops wait on the wheel
  task automatic hold_credits(int first);
    credit_auto = 0;
    for (int s = 0; s < CREDITS; s++)
      send_event(ARRIVE, 0, first + s);
    while (outstanding < CREDITS)
      @(posedge core_clk);
  endtask

  task automatic return_credits();
    credit_auto = 1;
    for (int s = 0; s < outstanding; s++)
      credit_queue.push_back(cycle + s);
  endtask

  // CHARGE and ARRIVE of an idle session whose T is past, taken with the
  // skid queue empty, so the bench knows E to the sixteenth
  task automatic exact_link(int session, int length);
    longint at;
    longint charge_now;
    wait_events_done(200);
    wait_cycles(4);
    if (session_state[session] != IDLE || time_high[session] >= 16 * now_of(cycle))
      fail($sformatf("session %0d is not idle with T in the past for an exact link", session));
    send_wait(CHARGE, length, session, at);
    charge_now = now_of(at) + CHARGE_NOW + (now_of(at) % 3 == 2 ? 1 : 0);
    send_wait(ARRIVE, 0, session, at);
    exact_time[session] = 16 * charge_now + scaled_length(wire_length(length, table_new[profile_new[session]]),
                                                          code_new[session]);
  endtask

  // Between the given edge and the next falling one, once the monitor has
  // counted the edge. A task woken by the edge may run before the monitor.
  task automatic after_edge(longint at);
    #(period_ns / 8.0);
    while (cycle < at) begin
      @(posedge core_clk);
      #(period_ns / 4.0);
    end
  endtask

  // One credit, so that the pop at the head of the wheel is granted at
  // now_of() = grant_now and decided at 16 x grant_now - E sixteenths
  task automatic release_pop(int session, longint age);
    longint grant_now;
    int count;
    grant_now = (exact_time[session] + age) / 16;
    count = grant_count[session];
    if ((exact_time[session] + age) % 16 != 0 || now_of(cycle) >= grant_now - CREDIT_GRANT - 1)
      fail($sformatf("session %0d cannot be decided at age %0d", session, age));
    after_edge(time_zero + grant_now - CREDIT_GRANT - 1);
    extra_credits = 1;
    wait_grants(session, count + 1, 40);
  endtask

  // A pop whose issue cycle meets the scrub of its bank leaves a cycle late,
  // so a session that missed its age is let go idle and linked again.
  task automatic late_edge(int session, int length, longint age);
    for (int attempt = 0; attempt < 4; attempt++) begin
      wait_cycles(attempt);
      exact_link(session, length);
      release_pop(session, age);
      if (exact_age[session] == age)
        return;
      send_event(DEPART_EMPTY, 0, session);
      wait_state(session, IDLE, 40);
    end
    fail($sformatf("session %0d never decided at age %0d sixteenths", session, age));
  endtask

  // Lengths 14 to 17 at 513 sixteenths a byte leave 14, 15, 0 and 1
  // sixteenths in E, for ages 1,026 and 1,025 (late) and 1,024 and 1,023.
  task automatic test_late_edge();
    hold_credits(1900);
    for (int k = 0; k < 4; k++)
      set_rate(1400 + k, inverse_code(12, 1), 0);
    update_wait();
    for (int k = 0; k < 4; k++)
      late_edge(1400 + k, 14 + k, LATE_AGE + 2 - k);
    return_credits();
    drain(2000);
  endtask

  // Reset in the pop pipeline with 40 sessions due and credits coming back.
  // Each round asserts core_rst_n a cycle later after the first credit edge,
  // so the first pop meets it in issue, return, decide and the grant
  // register. After the sweep nothing may be granted until new events come,
  // every credit is back and every session is idle.
  task automatic test_pop_reset();
    for (int offset = 0; offset < 4; offset++) begin
      hold_credits(1900);
      for (int s = 0; s < 40; s++)
        send_event(ARRIVE, 0, 1200 + s);
      wait_events_done(400);
      wait_cycles(40);
      after_edge(cycle + 1);
      extra_credits = CREDITS;
      after_edge(cycle + 1 + offset);
      apply_reset(16);
      wait_ready(SWEEP_CYCLES + 100);
      credit_auto = 1;
      wait_cycles(300);
      for (int s = 0; s < 40; s++)
        send_event(ARRIVE, 0, 1200 + s);
      for (int s = 0; s < 40; s++)
        wait_grants(1200 + s, 1, 400);
      credit_auto = 0;
      for (int s = 0; s < CREDITS + 3; s++)
        send_event(ARRIVE, 0, 1700 + s);
      wait_cycles(200);
      if (outstanding != CREDITS)
        fail($sformatf("%0d grants with no credit returned after a reset in the pop, expected %0d", outstanding, CREDITS));
      return_credits();
      extra_credits = 3;
      drain(1000);
      restart_slice();
    end
  endtask

  // A RATE update written in the return cycle of its session's pop is merged
  // into the held word. The pop is decided just past age 1,024, so late is
  // set, and a session linked behind it must still follow it. The DEPART_MORE
  // after the grant must be charged at the new rate, 4 cycles a byte instead
  // of 32, so E moves by 400 cycles and not by 3,200. Beats are taken only in
  // frame cycle 2, so the pop is moved to the update instead, from 3 cycles
  // before the return cycle to 3 after.
  task automatic test_pop_update();
    longint at;
    longint header;
    longint credit_at;
    int session;
    int behind;
    for (int shift = -3; shift <= 3; shift++) begin
      session = 1500 + 2 * (shift + 3);
      behind = session + 1;
      hold_credits(1800 + 16 * (shift + 3));
      set_rate(session, inverse_code(12, 1), 0);
      set_rate(behind, inverse_code(12, 1), 0);
      update_wait();
      exact_link(session, 15);
      exact_link(behind, 15);
      header = time_zero + (exact_time[session] + LATE_AGE) / 16 + 1 - 6 - shift;
      while (now_of(header) % 3 != 2)
        header++;
      after_edge(header - 2);
      push_update(KIND_RATE, session, 0, 32'(inverse_code(9, 0)), header - 1);
      credit_at = header + 3 + UPDATE_WRITE - 2 + shift;
      after_edge(credit_at - 1);
      extra_credits = 1;
      wait_grants(session, 1, 40);
      if (update_payload_cycle != header + 3)
        fail($sformatf("RATE payload taken at now %0d, expected %0d", now_of(update_payload_cycle), now_of(header + 3)));
      extra_credits = 1;
      wait_grants(behind, 1, 40);
      if (last_grant[behind] <= last_grant[session])
        fail($sformatf("session %0d granted ahead of session %0d after the update", behind, session));
      return_credits();
      send_wait(DEPART_MORE, 100, session, at);
      wait_grants(session, 2, 4000);
      send_event(DEPART_EMPTY, 0, session);
      drain(4000);
    end
  endtask

  // A RATE payload and a CHARGE of its session whose bank read issues in the
  // cycle in which the update is written to the store. The CHARGE is taken at
  // the payload edge (it waits in the skid buffer) or one edge later. From
  // the third round on, a zero-length CHARGE of the same session goes 1 to 5
  // edges ahead, so the second one also takes T from its leader. Every such
  // read comes after the payload beat, so it must be charged at the new rate
  // of 8 cycles a byte and not at the sweep's zero code, which would make the
  // ARRIVE behind it eligible at once.
  task automatic test_rate_meet();
    longint header;
    longint at;
    longint charged;
    int session;
    int ahead;
    for (int round = 0; round < 7; round++) begin
      session = 1600 + 8 * round;
      ahead = round - 1;
      header = cycle + 20;
      while (now_of(header) % 3 != 2)
        header++;
      push_update(KIND_RATE, session, 0, 32'(inverse_code(10, 0)), header - 1);
      if (round > 1)
        send_event(CHARGE, 0, session, header + 3 - ahead);
      send_event(CHARGE, 100, session, header + 2 + (round == 0 ? 0 : 1));
      send_wait(ARRIVE, 0, session, at);
      if (update_payload_cycle != header + 3)
        fail($sformatf("RATE payload taken at now %0d, expected %0d", now_of(update_payload_cycle), now_of(header + 3)));
      charged = accept_time[event_id_next - 2];
      if (charged != header + 3 + (round == 0 ? 0 : 1))
        fail($sformatf("CHARGE taken at now %0d, expected %0d", now_of(charged), now_of(header + 3 + (round == 0 ? 0 : 1))));

      // 100 bytes put E 800 cycles on
      while (grant_count[session] == 0 && cycle < charged + 700)
        @(posedge core_clk);
      if (grant_count[session] != 0)
        fail($sformatf("session %0d granted %0d cycles after a CHARGE read with its RATE due in the store, expected about 800",
             session, last_grant[session] - charged));
    end

    // CHARGE events of bank 0 keep its write queue too full for the update,
    // so the update waits while the CHARGE of its session issues
    session = 1600 + 8 * 7;
    for (int k = 0; k < 24; k++)
      send_event(CHARGE, 64, 1000 + 8 * k);
    header = cycle;
    push_update(KIND_RATE, session, 0, 32'(inverse_code(10, 0)), cycle + 12);
    while (update_payload_cycle < header)
      @(posedge core_clk);
    send_event(CHARGE, 100, session);
    for (int k = 24; k < 40; k++)
      send_event(CHARGE, 64, 1000 + 8 * k);
    send_wait(ARRIVE, 0, session, at);
    charged = accept_time[event_id_next - 18];
    while (grant_count[session] == 0 && cycle < charged + 700)
      @(posedge core_clk);
    if (grant_count[session] != 0)
      fail($sformatf("session %0d granted %0d cycles after a CHARGE taken behind its RATE payload, expected about 800",
           session, last_grant[session] - charged));

    for (int round = 0; round < 8; round++)
      wait_grants(1600 + 8 * round, 1, 400);
    drain(1000);
  endtask

  // The longest ATM packet at 500 kb/s (code 0x297C) is 18,126 bytes on the
  // wire and scales past 2^31 sixteenths. Its charge is held at 2^31 and must
  // set saturated, for a CHARGE from now (which lands exactly on the limit)
  // and for a DEPART_EMPTY whose E is behind now (which stays short of it).
  task automatic test_saturated_length();
    longint at;
    set_profile(1, profile_entry(0, 0, 1));
    set_rate(60, 16'h297C, 1);
    set_rate(61, 16'h297C, 1);
    update_wait();
    if (scaled_length(wire_length(16383, table_new[1]), 16'h297C) != LIMIT16)
      fail("the 500 kb/s ATM charge does not saturate in the bench arithmetic");

    send_wait(CHARGE, 16383, 60, at);
    wait_cycles(40);
    clear_flags(1 << FLAG_SATURATED);
    update_wait();
    wait_cycles(30);

    send_wait(ARRIVE, 0, 61, at);
    wait_state(61, GRANTED, 200);
    wait_cycles(10);
    send_wait(DEPART_EMPTY, 16383, 61, at);
    wait_cycles(40);
    if (time_high[61] > 16 * now_of(at) + LIMIT16 - 16)
      fail("the DEPART_EMPTY of the saturation test was not charged from an E behind now");
    clear_flags(1 << FLAG_SATURATED);
    update_wait();
    wait_cycles(30);
  endtask

  // Edge of the direct grant of an ARRIVE for an idle unshaped session, which
  // must be taken at the edge `accept`
  task automatic direct_grant_at(int session, longint accept, output longint granted);
    int count;
    count = grant_count[session];
    send_event(ARRIVE, 0, session, accept - 1);
    wait_grants(session, count + 1, 40);
    if (accept_time[event_id_next - 1] != accept)
      fail($sformatf("ARRIVE of session %0d taken at now %0d, expected %0d", session,
           now_of(accept_time[event_id_next - 1]), now_of(accept)));
    granted = last_grant[session];
  endtask

  // Grants that follow with no credit returned: 17 ARRIVEs, of which
  // `expected` must be granted.
  task automatic grants_left(int first, int expected, string what);
    int held;
    credit_auto = 0;
    held = outstanding;
    for (int s = 0; s < CREDITS + 1; s++)
      send_event(ARRIVE, 0, first + s);
    wait_cycles(200);
    if (outstanding - held != expected)
      fail($sformatf("%0d grants with no credit returned %s, expected %0d", outstanding - held, what, expected));
    return_credits();
    drain(1000);
  endtask

  // A return is paired with the grant at the pins, the cycle with gr_valid
  // at 1. With all 16 credits back, one returned with gr_valid leaves the
  // count at 16, and one returned in the cycle before gr_valid is refused,
  // sets credit_error and leaves 15 for the grants that follow.
  task automatic test_credit_before_grant();
    longint accept;
    longint granted;
    longint latency;
    credit_auto = 1;
    while (outstanding > 0)
      @(posedge core_clk);
    wait_cycles(10);

    // the direct grant's latency from an accept edge in frame phase 0
    accept = cycle + 4;
    while (now_of(accept) % 3 != 0)
      accept++;
    direct_grant_at(1740, accept, granted);
    latency = granted - accept;
    while (outstanding > 0)
      @(posedge core_clk);
    credit_auto = 0;
    wait_cycles(10);

    // returned with gr_valid
    accept = cycle + 4;
    while (now_of(accept) % 3 != 0)
      accept++;
    credit_edge = accept + latency;
    direct_grant_at(1741, accept, granted);
    if (granted != accept + latency)
      fail($sformatf("grant %0d edges after its ARRIVE, expected %0d", granted - accept, latency));
    wait_cycles(2);
    grants_left(1700, CREDITS, "after a return with gr_valid");

    // returned in the cycle before gr_valid
    while (outstanding > 0)
      @(posedge core_clk);
    credit_auto = 0;
    wait_cycles(10);
    accept = cycle + 4;
    while (now_of(accept) % 3 != 0)
      accept++;
    credit_edge = accept + latency - 1;
    direct_grant_at(1742, accept, granted);
    if (granted != accept + latency)
      fail($sformatf("grant %0d edges after its ARRIVE, expected %0d", granted - accept, latency));
    wait_cycles(2);
    if (st_flags[FLAG_CREDIT] != 1)
      fail("credit_error not set by a return in the cycle before gr_valid with 16 credits held");
    credit_edge = NEVER;
    grants_left(1720, CREDITS - 1, "after a return in the cycle before gr_valid");
    clear_flags(1 << FLAG_CREDIT);
    update_wait();
    wait_cycles(30);
  endtask

  // One credit in a single cycle near the sweep and no grant. At the last
  // reset edge it is ignored. In the first cycle after reset, within the
  // sweep and in its last two cycles it must set credit_error, while st_flags
  // stays 0 up to the first cycle with ev_ready high and shows the flag by
  // the second, and the count stays at 16. The first case measures the edges
  // from release_cycle to ev_ready, which place the last sweep cycles.
  task automatic test_sweep_credit();
    longint span;
    longint offsets [5];
    logic [7:0] seen;
    bit expected;
    span = 0;
    offsets = '{1, 2, 130, 0, 0};
    for (int k = 0; k < 5; k++) begin
      if (k >= 3)
        offsets[k] = span - 5 + k;
      apply_reset_only(20);
      release_reset();
      credit_edge = release_cycle + offsets[k];
      expected = offsets[k] >= 2;
      // seen holds st_flags as the monitor samples it at the next edge
      seen = 0;
      flag_settle[FLAG_CREDIT] = release_cycle + SWEEP_CYCLES + SWEEP_LATE + 16;
      forever begin
        after_edge(cycle + 1);
        if (ready_seen)
          break;
        if (seen != 0)
          fail($sformatf("st_flags %02x during the sweep, %0d edges after reset", seen, cycle - release_cycle));
        seen = st_flags;
        if (cycle > release_cycle + SWEEP_CYCLES + SWEEP_LATE + 8)
          break;
      end
      credit_edge = NEVER;
      if (k == 0)
        span = time_zero - release_cycle;
      else if (time_zero - release_cycle != span)
        fail($sformatf("ev_ready rose %0d edges after reset, %0d before", time_zero - release_cycle, span));
      if (st_flags[FLAG_CREDIT] != expected)
        fail($sformatf("st_flags bit %0d is %0d in the second cycle after the sweep, expected %0d, for a credit %0d edges after reset",
             FLAG_CREDIT, st_flags[FLAG_CREDIT], expected, offsets[k]));
      flag_expect[FLAG_CREDIT] = expected;
      flag_settle[FLAG_CREDIT] = cycle;
      flag_cause[FLAG_CREDIT] = cycle;
      grants_left(1700, CREDITS, $sformatf("after a credit %0d edges after reset", offsets[k]));
    end
  endtask

  // RATE messages for a loaded bank. Sixty unshaped sessions of bank 5 are
  // granted in turn and answered at once, so bank 5 serves an event read and
  // a pop in nearly every frame. Four RATE messages for other sessions of
  // bank 5 are then offered back to back, and each payload must be taken
  // within RATE_WAIT cycles of the one before: two frames for the beats, up
  // to four frames for the merge and one to meet frame cycle 2 again.
  localparam int RATE_WAIT = 3 * 7;

  task automatic test_rate_bank_load();
    longint offered;
    longint last;
    longint seen;
    int taken;
    loose_mode = 1;
    qm_delay = 1;
    credit_delay = 0;
    for (int j = 0; j < 60; j++) begin
      qm_on[8 * j + 5] = 1;
      qm_backlog[8 * j + 5] = 1000000;
      qm_length[8 * j + 5] = 64;
      send_event(ARRIVE, 0, 8 * j + 5);
    end
    wait_cycles(400);

    offered = cycle;
    for (int k = 0; k < 4; k++)
      set_rate(8 * (200 + k) + 5, inverse_code(12, k), 0);
    last = offered;
    seen = update_payload_cycle;
    taken = 0;
    while (taken < 4 && cycle - last <= 2000) begin
      @(posedge core_clk);
      if (update_payload_cycle != seen) begin
        seen = update_payload_cycle;
        if (taken > 0 && seen - last > RATE_WAIT)
          fail($sformatf("RATE payload %0d taken %0d cycles after the one before, expected at most %0d",
               taken + 1, seen - last, RATE_WAIT));
        last = seen;
        taken++;
      end
    end
    if (taken < 4)
      fail($sformatf("%0d of 4 RATE messages taken in %0d cycles under bank 5 load", taken, cycle - offered));
    else
      $display("rate_bank_load: 4 RATE messages taken in %0d cycles", last - offered);
    drain(8000);
  endtask

  // Sessions eligible at once must be granted before sessions whose E lies in
  // a later slot, also when bank pressure holds their link in the link
  // queue across a slot boundary. Sixty unshaped sessions of bank 3 are kept
  // backlogged as in rate_bank_load. In frame cycle 2 near the start of a
  // slot, four markers of bank 3 at 2 sixteenths a byte are charged 94 to
  // 142 cycles ahead and linked, and two idle unshaped probes of bank 3
  // arrive 18 to 56 cycles into the slot. Every probe must be granted
  // before every marker that lies in a later slot for certain. One bank
  // carries the whole load, well below the rated throughput, so the grant
  // bounds are not checked here, and the order checks are.
  task automatic test_eligible_first();
    int markers [4];
    int probes [2];
    longint slot_start;
    int checked;
    loose_mode = 1;
    bank_mode = 1;
    qm_delay = 1;
    credit_delay = 0;
    for (int t = 0; t < 20; t++)
      for (int i = 0; i < 4; i++)
        set_rate(8 * (100 + 6 * t + i) + 3, inverse_code(4, 0), 0);
    update_wait();
    for (int j = 0; j < 60; j++) begin
      qm_on[8 * j + 3] = 1;
      qm_backlog[8 * j + 3] = 1000000;
      qm_length[8 * j + 3] = 64;
      send_event(ARRIVE, 0, 8 * j + 3);
    end
    wait_cycles(400);

    checked = 0;
    for (int t = 0; t < 20; t++) begin
      for (int i = 0; i < 4; i++)
        markers[i] = 8 * (100 + 6 * t + i) + 3;
      for (int i = 0; i < 2; i++)
        probes[i] = 8 * (100 + 6 * t + 4 + i) + 3;
      slot_start = (floor_div(now_of(cycle), SLOT) + 2) * SLOT;
      while ((slot_start + 2) % 3 != 2)
        slot_start += SLOT;
      for (int i = 0; i < 4; i++) begin
        send_event(CHARGE, 8 * (94 + 16 * i), markers[i], time_zero + slot_start + 2);
        send_event(ARRIVE, 0, markers[i], time_zero + slot_start + 2);
      end
      send_event(ARRIVE, 0, probes[0], time_zero + slot_start + 18 + 2 * t);
      send_event(ARRIVE, 0, probes[1], time_zero + slot_start + 18 + 2 * t);
      for (int i = 0; i < 4; i++)
        wait_grants(markers[i], 1, 2000);
      for (int i = 0; i < 2; i++)
        wait_grants(probes[i], 1, 2000);
      foreach (probes[p])
        foreach (markers[m])
          if (floor_div(time_high[probes[p]] >>> 4, SLOT) < floor_div(time_low[markers[m]] >>> 4, SLOT)) begin
            checked++;
            if (last_grant[probes[p]] > last_grant[markers[m]])
              fail($sformatf("probe %0d (E = %0d) granted at now %0d after marker %0d (E = %0d) at now %0d",
                   probes[p], time_high[probes[p]] >>> 4, now_of(last_grant[probes[p]]), markers[m],
                   time_low[markers[m]] >>> 4, now_of(last_grant[markers[m]])));
          end
      for (int i = 0; i < 4; i++)
        send_event(DEPART_EMPTY, 0, markers[i]);
      for (int i = 0; i < 2; i++)
        send_event(DEPART_EMPTY, 0, probes[i]);
    end
    if (checked < 100)
      fail($sformatf("only %0d probe and marker pairs lay in certainly ordered slots", checked));
    $display("eligible_first: %0d probe and marker pairs checked", checked);
    drain(8000);
  endtask

  // A link parked at S - 1 must not land in the cached word of another
  // slot. With every credit held, two sessions stop S in slot X while R runs
  // on; two more wait in slot Y = X + 4, one in Y + 15 and four in later
  // slots, so the word of Y + 15 has left the slot cache. Two credits then let
  // S jump to Y, where it stops again and prefetches the word of Y + 15 while
  // a stream of sessions charged past the horizon is parked at Y - 1. Each
  // round starts the stream a cycle later, so that a parked link meets the
  // prefetch fill in some round. Every session in Y + 15 and later must then
  // be granted, and no parked one.
  task automatic test_park_prefetch();
    int stopped [2];
    int waiting [2];
    int ahead;
    int later [4];
    int parked [24];
    longint slot_x;
    longint slot_y;
    longint start;
    stopped = '{600, 601};
    waiting = '{610, 611};
    ahead = 620;
    later = '{630, 631, 632, 633};
    foreach (parked[i])
      parked[i] = 700 + i;
    for (int round = 0; round < 8; round++) begin
      if (round > 0)
        restart_slice();
      foreach (parked[i])
        set_rate(parked[i], inverse_code(12, 0), 0);
      update_wait();
      foreach (parked[i])
        send_event(CHARGE, 2 * (WHEEL + 100), parked[i]);
      wait_events_done(400);
      hold_credits(1900);
      // Y - 1 lies in the lower half of a 32-slot word
      slot_x = floor_div(now_of(cycle), SLOT) + 2;
      while ((slot_x + 3) % 32 < 4 || (slot_x + 3) % 32 > 11)
        slot_x++;
      slot_y = slot_x + 4;
      wait_now(slot_x * SLOT + SLOT / 2);
      foreach (stopped[i])
        send_event(ARRIVE, 0, stopped[i]);
      wait_now(slot_y * SLOT + SLOT / 2);
      foreach (waiting[i])
        send_event(ARRIVE, 0, waiting[i]);
      wait_now((slot_y + 15) * SLOT + SLOT / 2);
      send_event(ARRIVE, 0, ahead);
      foreach (later[i]) begin
        wait_now((slot_y + 17 + i) * SLOT + SLOT / 2);
        send_event(ARRIVE, 0, later[i]);
      end
      wait_now((slot_y + 22) * SLOT);
      start = cycle + round;
      foreach (parked[i])
        send_event(ARRIVE, 0, parked[i], start + 5 * i);
      extra_credits = 2;
      wait_cycles(200);
      foreach (parked[i])
        if (session_state[parked[i]] != LINKED)
          fail($sformatf("parked session %0d is not linked", parked[i]));
      return_credits();
      foreach (waiting[i])
        wait_grants(waiting[i], 1, 400);
      wait_grants(ahead, 1, 2000);
      foreach (later[i])
        wait_grants(later[i], 1, 2000);
      wait_cycles(100);
    end
  endtask

  // Chained tests each start from a reset
  task automatic restart_slice();
    loose_mode = 0;
    hold_mode = 0;
    bank_mode = 0;
    filler_on = 0;
    credit_auto = 1;
    credit_hold = 0;
    credit_delay = 8;
    qm_delay = 4;
    qm_random_length = 0;
    apply_reset(20);
    wait_ready(SWEEP_CYCLES + 100);
  endtask

  task automatic run_one(string name);
    case (name)
      "workload": test_workload();
      "rates": test_rates();
      "hazards": test_hazards();
      "errors": test_errors();
      "horizon": test_horizon();
      "random": test_random();
      "resets": test_resets();
      "equal_rate": test_equal_rate();
      "window": test_window();
      "update_pace": test_update_pace();
      "parking": test_parking();
      "deep_queue": test_deep_queue();
      "late_edge": test_late_edge();
      "pop_reset": test_pop_reset();
      "pop_update": test_pop_update();
      "rate_meet": test_rate_meet();
      "saturated_length": test_saturated_length();
      "credit_before_grant": test_credit_before_grant();
      "sweep_credit": test_sweep_credit();
      "rate_bank_load": test_rate_bank_load();
      "eligible_first": test_eligible_first();
      "park_prefetch": test_park_prefetch();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test= takes one name or several separated by commas
  task automatic run_test();
    string name;
    int from;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        name = test_name.substr(from, i - 1);
        if (from > 0)
          restart_slice();
        run_one(name);
        from = i + 1;
      end
    end
  endtask

  // vectors self check against the model's file
  task automatic check_vectors();
    int errors;
    errors = 0;
    for (int i = 0; i < vector_count; i++) begin
      logic [159:0] line;
      int length;
      int entry;
      int code;
      longint wire_bytes;
      longint scaled;
      line = vectors[i];
      length = line[141:128];
      entry = line[112:96];
      code = line[77:64];
      wire_bytes = wire_length(length, entry);
      scaled = scaled_length(wire_bytes, code);
      if (wire_bytes != longint'(line[63:32]) || scaled != longint'(line[31:0])) begin
        if (errors < 4)
          fail($sformatf("bench arithmetic differs from the model for vector %0d: wire %0d/%0d scaled %0d/%0d",
               i, wire_bytes, line[63:32], scaled, line[31:0]));
        errors++;
      end
    end
  endtask

  initial begin
    cycle = 0;
    failures = 0;
    first_failure = "";
    fail_cycle = 0;
    epoch = 0;
    links_total = 0;
    grants_total = 0;
    blocked_total = 0;
    accepted_total = 0;
    event_id_next = 0;
    events_accepted = 0;
    late_grants = 0;
    max_lateness = 0;
    loose_mode = 0;
    hold_mode = 0;
    bank_mode = 0;
    window_open = 0;
    window_events = 0;
    filler_on = 0;
    filler_first = 0;
    filler_count = 1;
    filler_next = 0;
    credit_auto = 1;
    credit_hold = 0;
    credit_delay = 8;
    qm_delay = 4;
    qm_random_length = 0;
    drive_during_reset = 0;
    reset_cycles = 0;
    release_cycle = 0;
    time_zero = 0;
    update_payload_cycle = NEVER;
    credit_edge = NEVER;
    pace_check = 0;
    last_beat = NEVER;
    core_rst_n = 0;
    ev_valid = 0;
    ev_data = 0;
    up_valid = 0;
    up_data = 0;
    gr_credit = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("messages=%d", max_messages))
      max_messages = 8;
    if (!$value$plusargs("trace=%d", trace_session[0]))
      trace_session[0] = -1;
    if (!$value$plusargs("trace2=%d", trace_session[1]))
      trace_session[1] = -1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed) * 64'h2545_f491_4f6c_dd1d;
    if (random_state == 0)
      random_state = 1;
    watchdog_cycles = 400000;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 400000;
    for (int i = 0; i < 2048; i++)
      vectors[i] = '0;
    $readmemh("tests/cases/charge_vectors.hex", vectors);
    vector_count = 0;
    while (vector_count < 2048 && vectors[vector_count] != 0)
      vector_count++;
    if (vector_count == 0)
      fail("no charge vectors read from tests/cases/charge_vectors.hex");
    check_vectors();
    apply_reset(20);
    wait_ready(SWEEP_CYCLES + 100);
    run_test();
    wait_cycles(20);
    finish_run();
  end

endmodule

module shaper_slice_tb;

  logic        core_clk;
  logic        core_rst_n;
  logic        ev_valid;
  logic        ev_ready;
  logic [27:0] ev_data;
  logic        gr_valid;
  logic [11:0] gr_data;
  logic        gr_credit;
  logic        up_valid;
  logic        up_ready;
  logic [31:0] up_data;
  logic [7:0]  st_flags;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // the RTL default, which the bench does not override
  localparam int WHEEL_SLOTS = 1024;

  slice_tb_core #(.WHEEL(WHEEL_SLOTS)) bench (.*);

  shaper_slice dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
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
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
