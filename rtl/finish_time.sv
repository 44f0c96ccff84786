// Event pipeline from the bank read to the write-back.
// Stage 1 returns the session word, stage 2 forms E - now, stage 3 charges
// VFT' = E + scaled length, decides eligibility and chooses between a direct
// grant and a link, and stage 4 holds the result for the write-back and the
// wheel. An event whose session matches an operation ahead of it takes time
// and state from the newest such operation at stage 4, so a follower one cycle
// behind its leader charges from the leader's fresh result (the one-cycle loop).
// Only an operation that writes its word can lead: one that changed nothing
// may hold a state that a pop has rewritten since its read.
module finish_time (
  input  logic        clk,
  input  logic        rst,
  input  logic [28:0] now,
  input  logic [28:0] now_next,
  // issue
  input  logic        issue_valid,
  input  logic [2:0]  issue_type,
  input  logic        issue_scrub,
  input  logic        issue_read,
  input  logic [10:0] issue_session,
  input  logic        issue_fresh,
  input  logic [17:0] fresh_fields,
  // stage 1 word and operands for the length scaler
  input  logic [63:0] read_word,
  output logic [3:0]  profile_index,
  output logic [13:0] scaler_rate,
  input  logic [31:0] scaled,
  // rate update written this cycle
  input  logic        update_valid,
  input  logic [10:0] update_session,
  input  logic [17:0] update_fields,
  // grant choice
  input  logic        wheel_idle,
  input  logic        credit_ok,
  output logic        direct_grant,
  output logic [10:0] direct_session,
  // write-back
  output logic        write_valid,
  output logic [10:0] write_session,
  output logic [63:0] write_word,
  output logic        release_valid,
  output logic [2:0]  release_bank,
  // wheel link
  output logic        link_valid,
  output logic [10:0] link_session,
  output logic [32:0] link_time,
  output logic        link_release,
  // st_flags bits 0 to 3 and 7
  output logic [7:0]  flag_set
);

  localparam logic [2:0] ARRIVE = 3'd1;
  localparam logic [2:0] DEPART_MORE = 3'd2;
  localparam logic [2:0] DEPART_EMPTY = 3'd3;
  localparam logic [2:0] CHARGE = 3'd4;
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LINKED = 2'd1;
  localparam logic [1:0] GRANTED = 2'd2;

  // stage 1
  logic        stage1_valid;
  logic [2:0]  stage1_type;
  logic        stage1_scrub;
  logic        stage1_read;
  logic [10:0] stage1_session;
  logic        stage1_fresh;

  // stage 2
  logic        stage2_valid;
  logic [2:0]  stage2_type;
  logic        stage2_scrub;
  logic        stage2_match;
  logic        stage2_leader_session;
  logic        stage2_read;
  logic [10:0] stage2_session;
  logic [63:0] stage2_word;

  // stage 3
  logic        stage3_valid;
  logic [2:0]  stage3_type;
  logic        stage3_scrub;
  logic        stage3_match;
  logic        stage3_read;
  logic [10:0] stage3_session;
  logic [63:0] stage3_word;
  logic [32:0] stage3_base;
  logic [32:0] stage3_ahead;
  logic        stage3_arrive_eligible;
  logic        stage3_scrub_old;
  logic        stage3_depend;

  // stage 4
  logic        stage4_match;
  logic        stage4_read;
  logic [10:0] stage4_session;
  logic [63:0] stage4_word;
  logic        stage4_write;
  logic        stage4_link;
  logic        stage4_link_reserved;

  logic [32:0] now16;
  logic [32:0] now16_next;
  logic [32:0] now16_limit;
  logic [32:0] now16_scrub;

  assign now16 = {now, 4'd0};
  assign now16_next = {now_next, 4'd0};
  assign now16_limit = {now[28:27] + 2'd1, now[26:0], 4'd0};
  assign now16_scrub = {now[28:27] - 2'd1, now[26:0], 4'd0};

  // stage 1 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_type <= issue_type;
    stage1_scrub <= issue_scrub;
    stage1_read <= issue_valid && issue_read;
    stage1_session <= issue_session;
    stage1_fresh <= issue_fresh;
  end

  // stage 1: word view and scaler operands
  logic        stage1_from_leader;
  logic        stage1_cancel;
  logic [63:0] stage1_view;

  assign stage1_from_leader = stage4_write && (stage4_session == stage1_session);
  assign stage1_cancel = stage1_scrub && ((stage2_match && (stage2_session == stage1_session))
                                          || (stage3_match && (stage3_session == stage1_session))
                                          || (stage4_match && (stage4_session == stage1_session)));

  // An update whose payload beat came before this read but which is not yet
  // in the bank queue is forwarded here, so events need not wait for it.
  always_comb begin
    stage1_view = read_word;
    if (stage1_fresh) begin
      stage1_view[30:13] = fresh_fields;
    end
    if (stage1_from_leader) begin
      stage1_view[63:31] = stage4_word[63:31];
      stage1_view[1:0] = stage4_word[1:0];
    end
    if (update_valid && (update_session == stage1_session)) begin
      stage1_view[30:13] = update_fields;
    end
  end

  assign profile_index = stage1_fresh ? fresh_fields[3:0] : read_word[16:13];
  assign scaler_rate = stage1_fresh ? fresh_fields[17:4] : read_word[30:17];

  // stage 2 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // stage 2 and stage 4 move together, so their session match is registered
  always_ff @(posedge clk) begin
    stage2_leader_session <= (stage3_session == stage1_session);
    stage2_type <= stage1_type;
    stage2_scrub <= stage1_scrub;
    stage2_match <= stage1_valid && stage1_read && !stage1_cancel;
    stage2_read <= stage1_valid && stage1_read;
    stage2_session <= stage1_session;
    stage2_word <= stage1_view;
  end

  // stage 2: E - now against the charge cycle's now
  logic        stage2_from_leader;
  logic [32:0] stage2_time;
  logic [1:0]  stage2_state;
  logic [32:0] stage2_delta;
  logic [32:0] stage2_word_delta;
  logic [32:0] stage2_leader_delta;
  // only the top two bits of the age are needed for the scrub window
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] stage2_age;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        stage2_depart;
  logic        stage2_time_ahead;
  logic [63:0] stage2_view;

  assign stage2_from_leader = stage4_write && stage2_leader_session;
  assign stage2_time = stage2_from_leader ? stage4_word[63:31] : stage2_word[63:31];
  assign stage2_state = stage2_from_leader ? stage4_word[1:0] : stage2_word[1:0];
  // Both differences are formed before the leader match selects one, so the
  // session compare stays off the carry chain. A scrub never has a leader (it
  // is cancelled instead), so its age comes from the word alone.
  assign stage2_word_delta = stage2_word[63:31] - now16_next;
  assign stage2_leader_delta = stage4_word[63:31] - now16_next;
  assign stage2_delta = stage2_from_leader ? stage2_leader_delta : stage2_word_delta;
  assign stage2_age = now16_next - stage2_word[63:31];
  assign stage2_depart = (stage2_type == DEPART_MORE) || (stage2_type == DEPART_EMPTY);
  assign stage2_time_ahead = !stage2_delta[32];

  always_comb begin
    stage2_view = stage2_word;
    stage2_view[63:31] = stage2_time;
    stage2_view[1:0] = stage2_state;
    if (update_valid && (update_session == stage2_session)) begin
      stage2_view[30:13] = update_fields;
    end
  end

  // stage 3 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_type <= stage2_type;
    stage3_scrub <= stage2_scrub;
    stage3_match <= stage2_match;
    stage3_read <= stage2_read;
    stage3_session <= stage2_session;
    stage3_word <= stage2_view;
    stage3_base <= (stage2_depart || stage2_time_ahead) ? stage2_time : now16_next;
    stage3_ahead <= (stage2_depart || stage2_time_ahead) ? stage2_delta : 33'd0;
    stage3_arrive_eligible <= stage2_delta[32] || (stage2_delta == 33'd0);
    stage3_scrub_old <= (stage2_age[32:31] == 2'b01);
    stage3_depend <= stage2_match && stage3_match && (stage3_session == stage2_session);
  end

  // stage 3: charge
  logic        leader;
  logic [32:0] scaled33;
  logic [32:0] leader_time;
  logic [1:0]  leader_state;
  logic [32:0] leader_delta;
  logic        leader_ahead;
  logic [32:0] leader_sum;
  logic [32:0] now_sum;
  logic [32:0] carry_sum;
  logic [32:0] carry_bits;
  logic [32:0] leader_excess;
  logic [32:0] plain_vft;
  logic [32:0] plain_excess;
  logic [32:0] vft;
  logic [32:0] excess;
  logic        saturate;
  logic        later;
  logic [32:0] vft_limited;
  logic [32:0] eligible_time;
  logic        charge_eligible;
  logic        stage3_depart;
  logic [1:0]  state;
  logic [32:0] view_time;
  logic [32:0] arrive_time;
  logic        arrive_eligible;

  assign leader = stage3_depend && stage4_write;
  assign scaled33 = {1'b0, scaled};
  assign stage3_depart = (stage3_type == DEPART_MORE) || (stage3_type == DEPART_EMPTY);

  // leader one cycle ahead, held at stage 4
  assign leader_time = stage4_word[63:31];
  assign leader_state = stage4_word[1:0];
  assign leader_delta = leader_time - now16;
  assign leader_ahead = !leader_delta[32];
  assign leader_sum = leader_time + scaled33;
  assign now_sum = now16 + scaled33;

  // leader + scaled - now in carry-save form, so the loop has one carry chain
  assign carry_sum = leader_time ^ scaled33 ^ ~now16;
  assign carry_bits = {(leader_time[31:0] & scaled33[31:0]) | (leader_time[31:0] & ~now16[31:0])
                       | (scaled33[31:0] & ~now16[31:0]), 1'b1};
  assign leader_excess = carry_sum + carry_bits;

  // operands prepared in stage 2
  assign plain_vft = stage3_base + scaled33;
  assign plain_excess = stage3_ahead + scaled33;

  always_comb begin
    if (!leader) begin
      vft = plain_vft;
      excess = plain_excess;
    end else if (stage3_depart || leader_ahead) begin
      vft = leader_sum;
      excess = leader_excess;
    end else begin
      vft = now_sum;
      excess = scaled33;
    end
  end

  // excess = VFT' - now: saturate above 2^31, later than now when in (0, 2^32)
  assign saturate = (excess[32:31] == 2'b10) || ((excess[32:31] == 2'b01) && (excess[30:0] != 31'd0));
  assign later = !excess[32] && (excess != 33'd0);
  assign vft_limited = saturate ? now16_limit : vft;
  assign eligible_time = (saturate || later) ? vft_limited : now16;
  assign charge_eligible = !saturate && !later;

  assign state = leader ? leader_state : stage3_word[1:0];
  assign view_time = leader ? leader_time : stage3_word[63:31];
  assign arrive_time = leader ? (leader_ahead ? leader_time : now16) : stage3_base;
  assign arrive_eligible = leader ? (leader_delta[32] || (leader_delta == 33'd0)) : stage3_arrive_eligible;

  // outcome
  logic        legal;
  logic        links;
  logic        eligible;
  logic        grant_now;
  logic        writes;
  logic [32:0] time_next;
  logic [1:0]  state_next;
  logic        type_valid;
  logic [63:0] word_next;

  assign type_valid = (stage3_type == ARRIVE) || (stage3_type == DEPART_MORE) || (stage3_type == DEPART_EMPTY)
                    || (stage3_type == CHARGE);

  always_comb begin
    legal = 1'b0;
    links = 1'b0;
    eligible = 1'b0;
    writes = 1'b0;
    time_next = view_time;
    state_next = state;
    if (stage3_scrub) begin
      if (stage3_match && (state == IDLE) && stage3_scrub_old) begin
        writes = 1'b1;
        time_next = now16_scrub;
      end
    end else begin
      case (stage3_type)
        ARRIVE: begin
          legal = (state == IDLE);
          links = legal;
          eligible = arrive_eligible;
          time_next = legal ? arrive_time : view_time;
        end
        DEPART_MORE: begin
          legal = (state == GRANTED);
          links = legal;
          eligible = charge_eligible;
          time_next = legal ? eligible_time : view_time;
        end
        DEPART_EMPTY: begin
          legal = (state == GRANTED);
          time_next = legal ? vft_limited : view_time;
          state_next = legal ? IDLE : state;
        end
        CHARGE: begin
          legal = (state == IDLE);
          time_next = legal ? vft_limited : view_time;
        end
        default: begin
          legal = 1'b0;
        end
      endcase
      writes = legal;
    end
  end

  // a direct grant only when nothing else is eligible, including a link at stage 4
  assign grant_now = stage3_valid && links && eligible && wheel_idle && !stage4_link && credit_ok;

  always_comb begin
    word_next = stage3_word;
    word_next[63:31] = time_next;
    word_next[1:0] = links ? (grant_now ? GRANTED : LINKED) : state_next;
    if (update_valid && (update_session == stage3_session)) begin
      word_next[30:13] = update_fields;
    end
  end

  assign direct_grant = grant_now;
  assign direct_session = stage3_session;

  // flags
  always_comb begin
    flag_set = 8'd0;
    if (stage3_valid && !stage3_scrub) begin
      flag_set[0] = (stage3_type == ARRIVE) && !legal;
      flag_set[1] = stage3_depart && !legal;
      flag_set[2] = (stage3_type == CHARGE) && !legal;
      flag_set[3] = !type_valid;
      // bit 31 of the scaled length is set only by its saturation
      flag_set[7] = legal && (stage3_type != ARRIVE) && (saturate || scaled[31]);
    end
  end

  // stage 4 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_match <= 1'b0;
      stage4_read <= 1'b0;
      stage4_write <= 1'b0;
      stage4_link <= 1'b0;
      stage4_link_reserved <= 1'b0;
    end else begin
      stage4_match <= stage3_valid && stage3_match;
      stage4_read <= stage3_valid && stage3_read;
      stage4_write <= stage3_valid && stage3_match && writes;
      stage4_link <= stage3_valid && links && !grant_now;
      stage4_link_reserved <= stage3_valid && !stage3_scrub && ((stage3_type == ARRIVE) || (stage3_type == DEPART_MORE));
    end
  end

  always_ff @(posedge clk) begin
    stage4_session <= stage3_session;
    stage4_word <= word_next;
  end

  assign write_valid = stage4_write;
  assign write_session = stage4_session;
  assign write_word = stage4_word;
  assign release_valid = stage4_read;
  assign release_bank = stage4_session[2:0];
  assign link_valid = stage4_link;
  assign link_session = stage4_session;
  assign link_time = stage4_word[63:31];
  assign link_release = stage4_link_reserved;

endmodule
