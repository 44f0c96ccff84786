// One session bank: SRAM, field-merging write queue and port arbitration.
// Writes to one row merge into one queue entry, each writer changing only its
// own fields, so writers never undo one another. An event or pop write whose
// row has no entry goes straight to the SRAM when the port is free, and every
// other write is queued. A partial entry drains by a read of its row and, in
// the next free cycle, a write of the merged word. Reads take the port first,
// and the word read is returned merged with the queue entry of its row, which
// is matched in the cycle of the read.
module session_bank #(
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             sweep_valid,
  input  logic [7:0]       sweep_row,
  input  logic             pipe_read,
  input  logic [7:0]       pipe_row,
  input  logic             pop_read,
  input  logic [7:0]       pop_row,
  input  logic [3:0]       write_valid,
  input  logic [3:0][7:0]  write_row,
  input  logic [3:0][3:0]  write_mask,
  input  logic [3:0][63:0] write_word,
  output logic [63:0]      read_word,
  output logic [2:0]       used
);

  localparam int IW = $clog2(DEPTH);

  // field groups: time, rate and profile, next pointer, state
  function automatic logic [63:0] field_bits(input logic [3:0] mask);
    return {{33{mask[3]}}, {18{mask[2]}}, {11{mask[1]}}, {2{mask[0]}}};
  endfunction

  logic [DEPTH-1:0] entry_valid;
  logic [7:0]       entry_row [DEPTH];
  logic [3:0]       entry_mask [DEPTH];
  logic [63:0]      entry_word [DEPTH];
  logic [DEPTH-1:0] entry_read;

  logic             ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [63:0]      ram_wdata;
  logic [63:0]      ram_rdata;

  // writers against the registered rows
  logic [3:0][DEPTH-1:0] hit;
  logic [3:0]            hit_any;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        hit[s][e] = entry_valid[e] && (entry_row[e] == write_row[s]);
      end
      hit_any[s] = |hit[s];
    end
  end

  // drain candidates
  logic          full_any;
  logic [IW-1:0] full_index;
  logic          part_any;
  logic [IW-1:0] part_index;
  logic          merge_valid;
  logic [IW-1:0] merge_index;

  always_comb begin
    full_any = 1'b0;
    full_index = '0;
    part_any = 1'b0;
    part_index = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (entry_valid[e] && (entry_mask[e] == 4'hf)) begin
        full_any = 1'b1;
        full_index = IW'(e);
      end
      if (entry_valid[e] && (entry_mask[e] != 4'hf) && !entry_read[e]) begin
        part_any = 1'b1;
        part_index = IW'(e);
      end
    end
  end

  // Port, in priority order. The pop read comes from the one-cycle pointer
  // chase, so every decision below is made as if no pop read this bank, and
  // the pop only overrides them at the end: a pop read takes the port, frees
  // nothing and queues every write.
  logic read_busy;
  logic merge_write;
  logic direct_event;
  logic direct_pop;
  logic drain_write;
  logic drain_read;
  logic base_merge_write;
  logic base_direct_event;
  logic base_direct_pop;
  logic base_drain_write;
  logic base_drain_read;

  assign read_busy = sweep_valid || pipe_read;
  assign base_merge_write = !read_busy && merge_valid && entry_read[merge_index];
  assign base_direct_event = !read_busy && !base_merge_write && write_valid[0] && !hit_any[0];
  assign base_direct_pop = !read_busy && !base_merge_write && !base_direct_event && write_valid[1] && !hit_any[1];
  assign base_drain_write = !read_busy && !base_merge_write && !base_direct_event && !base_direct_pop && full_any;
  assign base_drain_read = !read_busy && !base_merge_write && !base_direct_event && !base_direct_pop && !full_any
                         && part_any;

  assign merge_write = !pop_read && base_merge_write;
  assign direct_event = !pop_read && base_direct_event;
  assign direct_pop = !pop_read && base_direct_pop;
  assign drain_write = !pop_read && base_drain_write;
  assign drain_read = !pop_read && base_drain_read;

  // The pipeline read comes from the event pins and the pop read from the
  // pointer chase, so they pick the address in the last muxes and every
  // other port user is decided beside them.
  logic       other_ce;
  logic       other_we;
  logic [7:0] other_addr;

  always_comb begin
    other_ce = 1'b1;
    other_we = 1'b1;
    other_addr = entry_row[full_index];
    ram_wdata = entry_word[full_index];
    if (sweep_valid) begin
      other_addr = sweep_row;
      ram_wdata = 64'd0;
    end else if (merge_valid && entry_read[merge_index]) begin
      other_addr = entry_row[merge_index];
      ram_wdata = read_word;
    end else if (write_valid[0] && !hit_any[0]) begin
      other_addr = write_row[0];
      ram_wdata = write_word[0];
    end else if (write_valid[1] && !hit_any[1]) begin
      other_addr = write_row[1];
      ram_wdata = write_word[1];
    end else if (!full_any && part_any) begin
      other_we = 1'b0;
      other_addr = entry_row[part_index];
    end else if (!full_any) begin
      other_ce = 1'b0;
      other_we = 1'b0;
    end
  end

  assign ram_ce = pipe_read || pop_read || other_ce;
  assign ram_we = !pipe_read && !pop_read && other_we;
  assign ram_addr = pipe_read ? pipe_row : (pop_read ? pop_row : other_addr);

  sram_256x64 ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // read tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      merge_index <= part_index;
    end
  end

  // The entry that the read word merges with is found in the cycle of the
  // read, against the entries as they will stand after it, so the returned
  // word waits for no row compare. A read cycle frees no entry and queues
  // every write, so the allocation is the plain one over the valid writers.
  logic                  read_now;
  logic [3:0][DEPTH-1:0] read_allocate;
  logic [3:0]            read_row_hit;
  logic [DEPTH-1:0]      forward_next;
  logic [DEPTH-1:0]      forward;

  assign read_now = ram_ce && !ram_we;

  always_comb begin
    logic [DEPTH-1:0] open_entries;
    open_entries = ~entry_valid;
    for (int s = 0; s < 4; s++) begin
      read_allocate[s] = '0;
      if (write_valid[s] && !hit_any[s]) begin
        for (int e = DEPTH - 1; e >= 0; e--) begin
          if (open_entries[e]) begin
            read_allocate[s] = '0;
            read_allocate[s][e] = 1'b1;
          end
        end
      end
      open_entries = open_entries & ~read_allocate[s];
      read_row_hit[s] = (write_row[s] == ram_addr);
    end
    for (int e = 0; e < DEPTH; e++) begin
      forward_next[e] = read_now && ((entry_valid[e] && (entry_row[e] == ram_addr))
                                     || (read_allocate[0][e] && read_row_hit[0])
                                     || (read_allocate[1][e] && read_row_hit[1])
                                     || (read_allocate[2][e] && read_row_hit[2])
                                     || (read_allocate[3][e] && read_row_hit[3]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward <= '0;
    end else begin
      forward <= forward_next;
    end
  end

  // After the read of a partial entry this is also the merged word that
  // completes it.
  logic [63:0] forward_word;
  logic [3:0]  forward_mask;
  logic [63:0] forward_bits;

  always_comb begin
    forward_word = 64'd0;
    forward_mask = 4'd0;
    for (int e = 0; e < DEPTH; e++) begin
      forward_word = forward_word | (entry_word[e] & {64{forward[e]}});
      forward_mask = forward_mask | (entry_mask[e] & {4{forward[e]}});
    end
  end

  assign forward_bits = field_bits(forward_mask);

  assign read_word = (ram_rdata & ~forward_bits) | (forward_word & forward_bits);

  // Queue update. Writers are matched against the registered rows only: two
  // writers never meet on one row in one cycle (the update is held back when
  // it would), so a row has at most one entry. Under a pop read the
  // allocation is the one the forward match made.
  logic [3:0]            base_enqueue;
  logic [3:0][DEPTH-1:0] base_allocate;
  logic [3:0][DEPTH-1:0] allocate;
  logic [3:0][DEPTH-1:0] take;
  logic [DEPTH-1:0]      written;
  logic [DEPTH-1:0]      allocated;
  logic [DEPTH-1:0]      free;

  assign base_enqueue = write_valid & ~{2'b00, base_direct_pop, base_direct_event};

  always_comb begin
    logic [DEPTH-1:0] open_entries;
    open_entries = ~entry_valid;
    for (int s = 0; s < 4; s++) begin
      base_allocate[s] = '0;
      if (base_enqueue[s] && !hit_any[s]) begin
        for (int e = DEPTH - 1; e >= 0; e--) begin
          if (open_entries[e]) begin
            base_allocate[s] = '0;
            base_allocate[s][e] = 1'b1;
          end
        end
      end
      open_entries = open_entries & ~base_allocate[s];
    end
    for (int s = 0; s < 4; s++) begin
      if (pop_read) begin
        allocate[s] = read_allocate[s];
        take[s] = write_valid[s] ? (hit[s] | read_allocate[s]) : '0;
      end else begin
        allocate[s] = base_allocate[s];
        take[s] = base_enqueue[s] ? (hit[s] | base_allocate[s]) : '0;
      end
    end
    written = take[0] | take[1] | take[2] | take[3];
    allocated = allocate[0] | allocate[1] | allocate[2] | allocate[3];
    free = '0;
    if (drain_write) begin
      free[full_index] = !written[full_index];
    end
    if (merge_write) begin
      free[merge_index] = !written[merge_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_read <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        entry_valid[e] <= (entry_valid[e] && !free[e]) || written[e];
        if (drain_read && (part_index == IW'(e))) begin
          entry_read[e] <= 1'b1;
        end else if (merge_valid && (merge_index == IW'(e))) begin
          entry_read[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      // time and state from the full writers
      if (take[0][e]) begin
        entry_word[e] <= write_word[0];
      end else if (take[1][e]) begin
        entry_word[e] <= write_word[1];
      end else begin
        // next pointer and rate fields from the partial writers
        if (take[2][e]) begin
          entry_word[e][12:2] <= write_word[2][12:2];
        end
        if (take[3][e]) begin
          entry_word[e][30:13] <= write_word[3][30:13];
        end
      end
      entry_mask[e] <= (allocated[e] ? 4'h0 : entry_mask[e])
                     | (take[0][e] ? write_mask[0] : 4'h0) | (take[1][e] ? write_mask[1] : 4'h0)
                     | (take[2][e] ? write_mask[2] : 4'h0) | (take[3][e] ? write_mask[3] : 4'h0);
      for (int s = 0; s < 4; s++) begin
        if (allocate[s][e]) begin
          entry_row[e] <= write_row[s];
        end
      end
    end
  end

  always_comb begin
    used = 3'd0;
    for (int e = 0; e < DEPTH; e++) begin
      used = used + {2'b00, entry_valid[e]};
    end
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
      assert (!(pipe_read && pop_read)) else $error("two reads in one bank cycle");
      for (int s = 0; s < 4; s++) begin
        assert (!(take[s] == '0 && write_valid[s] && !(s == 0 && direct_event) && !(s == 1 && direct_pop)))
          else $error("write queue full");
      end
    end
  end
`endif

endmodule
