// Session words of all 2,048 sessions in eight banks (bank = session[2:0]).
// Each bank has its own write queue; this level routes the reads and the four
// writers to the banks, returns the pipeline and pop read words, and keeps a
// count of reserved queue entries per bank so that the event pipeline and the
// pops, which cannot wait once issued, always find room for their write-back.
// A rate update that finds no room closes its bank to new reads until it is
// written, so its wait is bounded however busy the bank is.
module session_store #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        sweep_valid,
  input  logic [7:0]  sweep_row,
  // pipeline read, reserves a queue entry
  input  logic [7:0]  pipe_banks,
  input  logic [7:0]  pipe_row,
  output logic [63:0] pipe_word,
  // pop read, reserves a queue entry
  input  logic [7:0]  pop_banks,
  input  logic [10:0] pop_session,
  output logic [63:0] pop_word,
  // pipeline write-back and release
  input  logic        event_write,
  input  logic [10:0] event_session,
  input  logic [63:0] event_word,
  input  logic        event_release,
  input  logic [2:0]  event_release_bank,
  // pop write-back and release
  input  logic        pop_write,
  input  logic [10:0] pop_write_session,
  input  logic [63:0] pop_write_word,
  input  logic        pop_release,
  input  logic [2:0]  pop_release_bank,
  // tail next pointer
  input  logic        tail_valid,
  input  logic [10:0] tail_session,
  input  logic [10:0] tail_next,
  output logic        tail_accept,
  // rate and profile update
  input  logic        update_valid,
  input  logic [10:0] update_session,
  input  logic [17:0] update_fields,
  output logic        update_accept,
  // room for one reserved write per bank
  output logic [7:0]  bank_room
);

  localparam logic [3:0] MASK_ALL = 4'hf;
  localparam logic [3:0] MASK_RATE = 4'h4;
  localparam logic [3:0] MASK_NEXT = 4'h2;

  logic [7:0]        pipe_bank_last;
  logic [7:0]        pop_bank_last;
  logic [63:0]       bank_word [8];
  logic [2:0]        bank_used [8];
  logic [2:0]        reserved [8];
  logic [3:0]        room [8];
  logic [7:0]        update_room;
  logic [7:0]        held_banks;
  logic [2:0]        tail_bank;
  logic [2:0]        update_bank;
  logic              update_meets_write;

  // The update waits a cycle rather than meet another write of its session,
  // so a bank queue never has to merge two writers into one new entry.
  assign update_meets_write = (event_write && (event_session == update_session))
                            || (pop_write && (pop_write_session == update_session))
                            || (tail_valid && (tail_session == update_session));

  assign tail_bank = tail_session[2:0];
  assign update_bank = update_session[2:0];

  // room per bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      room[b] = 4'(DEPTH) - {1'b0, bank_used[b]} - {1'b0, reserved[b]};
      bank_room[b] = (room[b] != 4'd0) && !room[b][3] && !held_banks[b];
      update_room[b] = !room[b][3] && (room[b] >= (held_banks[b] ? 4'd2 : 4'd3));
    end
  end

  // The tail and update writes keep room for this cycle's read reservations
  // (at most one per bank) and for each other without looking at them, so
  // neither the event pins nor the pointer chase reach the queue allocation.
  // A held bank takes no read, so there the update needs room for itself and
  // the tail only.
  always_comb begin
    tail_accept = tail_valid && !room[tail_bank][3] && (room[tail_bank] >= 4'd2);
    update_accept = update_valid && update_room[update_bank] && !update_meets_write;
  end

  // An update that could not be written holds its bank from the next cycle.
  // The event reads, the pops and the scrub would otherwise take every entry
  // the queue frees. The hold is a register so the read decisions stay short.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_banks <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        held_banks[b] <= update_valid && !update_accept && (update_bank == 3'(b));
      end
    end
  end

  // reservations
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 8; b++) begin
        reserved[b] <= 3'd0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        reserved[b] <= reserved[b]
                     + {2'b00, pipe_banks[b]}
                     + {2'b00, pop_banks[b]}
                     - {2'b00, event_release && (event_release_bank == 3'(b))}
                     - {2'b00, pop_release && (pop_release_bank == 3'(b))};
      end
    end
  end

  // read return
  always_ff @(posedge clk) begin
    if (pipe_banks != 8'd0) begin
      pipe_bank_last <= pipe_banks;
    end
    if (pop_banks != 8'd0) begin
      pop_bank_last <= pop_banks;
    end
  end

  // one-hot bank selects, so no select bit drives all eight words
  always_comb begin
    pipe_word = 64'd0;
    pop_word = 64'd0;
    for (int b = 0; b < 8; b++) begin
      pipe_word = pipe_word | (bank_word[b] & {64{pipe_bank_last[b]}});
      pop_word = pop_word | (bank_word[b] & {64{pop_bank_last[b]}});
    end
  end

  // banks
  for (genvar b = 0; b < 8; b++) begin : bank
    logic [3:0]       write_valid;
    logic [3:0][7:0]  write_row;
    logic [3:0][3:0]  write_mask;
    logic [3:0][63:0] write_word;

    assign write_valid[0] = event_write && (event_session[2:0] == 3'(b));
    assign write_row[0] = event_session[10:3];
    assign write_mask[0] = MASK_ALL;
    assign write_word[0] = event_word;

    assign write_valid[1] = pop_write && (pop_write_session[2:0] == 3'(b));
    assign write_row[1] = pop_write_session[10:3];
    assign write_mask[1] = MASK_ALL;
    assign write_word[1] = pop_write_word;

    assign write_valid[2] = tail_accept && (tail_bank == 3'(b));
    assign write_row[2] = tail_session[10:3];
    assign write_mask[2] = MASK_NEXT;
    assign write_word[2] = {51'd0, tail_next, 2'b00};

    assign write_valid[3] = update_accept && (update_bank == 3'(b));
    assign write_row[3] = update_session[10:3];
    assign write_mask[3] = MASK_RATE;
    assign write_word[3] = {33'd0, update_fields, 13'd0};

    session_bank #(
      .DEPTH (DEPTH)
    ) unit (
      .clk         (clk),
      .rst         (rst),
      .sweep_valid (sweep_valid),
      .sweep_row   (sweep_row),
      .pipe_read   (pipe_banks[b]),
      .pipe_row    (pipe_row),
      .pop_read    (pop_banks[b]),
      .pop_row     (pop_session[10:3]),
      .write_valid (write_valid),
      .write_row   (write_row),
      .write_mask  (write_mask),
      .write_word  (write_word),
      .read_word   (bank_word[b]),
      .used        (bank_used[b])
    );
  end

`ifndef SYNTHESIS
  // The checks start after the first reset. From a random start state the
  // flops need not meet them until the synchronized reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      for (int b = 0; b < 8; b++) begin
        assert (!room[b][3]) else $error("session bank %0d write queue over-committed", b);
      end
      assert (!(event_write && pop_write && (event_session == pop_write_session)))
        else $error("event and pop write one session in one cycle");
      assert (!(event_write && tail_accept && (event_session == tail_session)))
        else $error("event and tail write one session in one cycle");
      assert (!(pop_write && tail_accept && (pop_write_session == tail_session)))
        else $error("pop and tail write one session in one cycle");
      for (int b = 0; b < 8; b++) begin
      end
    end
  end

  // The hold drains the bank within a few frames. A longer wait would hold
  // up_ready past the pace that the update link promises.
  localparam int UPDATE_WAIT_LIMIT = 12;
  int update_wait = 0;

  always_ff @(posedge clk) begin
    if (rst || !update_valid || update_accept) begin
      update_wait <= 0;
    end else begin
      update_wait <= update_wait + 1;
    end
    if (!rst && reset_seen) begin
      assert (update_wait < UPDATE_WAIT_LIMIT)
        else $error("rate update waited %0d cycles for its session bank", update_wait + 1);
    end
  end
`endif

endmodule
