// One session bank: SRAM, field-merging write queue and port arbitration.
// Writes to one row merge into one queue entry, each writer changing only its
// own fields, so writers never undo one another. A partial entry is completed
// by a read of the row (read-modify-write) before it drains. Reads take the
// port ahead of drains, and the word read is returned merged with the queue
// entry of its row.
module session_bank #(
  parameter int DEPTH = 4
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            sweep_valid,
  input  logic [7:0]      sweep_row,
  input  logic            pipe_read,
  input  logic [7:0]      pipe_row,
  input  logic            pop_read,
  input  logic [7:0]      pop_row,
  input  logic [3:0]      write_valid,
  input  logic [3:0][7:0] write_row,
  input  logic [3:0][3:0] write_mask,
  input  logic [3:0][63:0] write_word,
  output logic [63:0]     read_word,
  output logic [2:0]      used
);

  localparam int IW = $clog2(DEPTH);

  // field groups: time, rate and profile, next pointer, state
  function automatic logic [63:0] field_bits(input logic [3:0] mask);
    return {{33{mask[3]}}, {18{mask[2]}}, {11{mask[1]}}, {2{mask[0]}}};
  endfunction

  logic [DEPTH-1:0]  entry_valid;
  logic [7:0]        entry_row [DEPTH];
  logic [3:0]        entry_mask [DEPTH];
  logic [63:0]       entry_word [DEPTH];

  logic [DEPTH-1:0]  next_valid;
  logic [7:0]        next_row [DEPTH];
  logic [3:0]        next_mask [DEPTH];
  logic [63:0]       next_word [DEPTH];

  logic              ram_ce;
  logic              ram_we;
  logic [7:0]        ram_addr;
  logic [63:0]       ram_wdata;
  logic [63:0]       ram_rdata;

  logic              drain_write;
  logic              drain_read;
  logic [IW-1:0]     drain_index;
  logic              fill_valid;
  logic [IW-1:0]     fill_index;
  logic [7:0]        read_row;
  logic              forward_hit;
  logic [IW-1:0]     forward_index;
  logic [DEPTH-1:0]  fill_wait;

  // drain choice: a full entry is written, else a partial one is read
  always_comb begin
    drain_write = 1'b0;
    drain_read = 1'b0;
    drain_index = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (entry_valid[e] && !fill_wait[e] && (entry_mask[e] != 4'hf)) begin
        drain_read = 1'b1;
        drain_index = IW'(e);
      end
    end
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (entry_valid[e] && (entry_mask[e] == 4'hf)) begin
        drain_write = 1'b1;
        drain_read = 1'b0;
        drain_index = IW'(e);
      end
    end
    if (sweep_valid || pipe_read || pop_read) begin
      drain_write = 1'b0;
      drain_read = 1'b0;
    end
  end

  // port
  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = entry_row[drain_index];
    ram_wdata = entry_word[drain_index];
    if (sweep_valid) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = sweep_row;
      ram_wdata = 64'd0;
    end else if (pipe_read) begin
      ram_ce = 1'b1;
      ram_addr = pipe_row;
    end else if (pop_read) begin
      ram_ce = 1'b1;
      ram_addr = pop_row;
    end else if (drain_write || drain_read) begin
      ram_ce = 1'b1;
      ram_we = drain_write;
    end
  end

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
      fill_valid <= 1'b0;
      fill_wait <= '0;
    end else begin
      fill_valid <= drain_read;
      fill_wait <= '0;
      if (drain_read) begin
        fill_wait[drain_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ram_ce && !ram_we) begin
      read_row <= ram_addr;
    end
    if (drain_read) begin
      fill_index <= drain_index;
    end
  end

  // forward the queue entry of the row read last cycle
  always_comb begin
    forward_hit = 1'b0;
    forward_index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_valid[e] && (entry_row[e] == read_row)) begin
        forward_hit = 1'b1;
        forward_index = IW'(e);
      end
    end
  end

  assign read_word = forward_hit
                   ? ((ram_rdata & ~field_bits(entry_mask[forward_index]))
                      | (entry_word[forward_index] & field_bits(entry_mask[forward_index])))
                   : ram_rdata;

  // queue update: fill, drain, then merge the writers in order
  always_comb begin
    logic          hit;
    logic [IW-1:0] index;
    logic [63:0]   bits;
    hit = 1'b0;
    index = '0;
    bits = '0;
    next_valid = entry_valid;
    next_row = entry_row;
    next_mask = entry_mask;
    next_word = entry_word;

    if (fill_valid) begin
      bits = field_bits(entry_mask[fill_index]);
      next_word[fill_index] = (ram_rdata & ~bits) | (entry_word[fill_index] & bits);
      next_mask[fill_index] = 4'hf;
    end

    if (drain_write) begin
      next_valid[drain_index] = 1'b0;
    end

    for (int s = 0; s < 4; s++) begin
      if (write_valid[s]) begin
        hit = 1'b0;
        index = '0;
        for (int e = DEPTH - 1; e >= 0; e--) begin
          if (!next_valid[e]) begin
            index = IW'(e);
          end
        end
        for (int e = 0; e < DEPTH; e++) begin
          if (next_valid[e] && (next_row[e] == write_row[s])) begin
            hit = 1'b1;
            index = IW'(e);
          end
        end
        if (!hit) begin
          next_valid[index] = 1'b1;
          next_row[index] = write_row[s];
          next_mask[index] = 4'h0;
        end
        bits = field_bits(write_mask[s]);
        next_word[index] = (next_word[index] & ~bits) | (write_word[s] & bits);
        next_mask[index] = next_mask[index] | write_mask[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_row <= next_row;
    entry_mask <= next_mask;
    entry_word <= next_word;
  end

  always_comb begin
    used = 3'd0;
    for (int e = 0; e < DEPTH; e++) begin
      used = used + {2'b00, entry_valid[e]};
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pipe_read && pop_read)) else $error("two reads in one bank cycle");
    end
  end
`endif

endmodule
