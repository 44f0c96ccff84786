// Update link queue and status register beside one slice
module link_port #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,

  // across the die from link_send
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             credit,

  // slice pins
  output logic             up_valid,
  input  logic             up_ready,
  output logic [WIDTH-1:0] up_data,
  input  logic [7:0]       st_flags,

  output logic [7:0]       flags
);

  localparam int PW = $clog2(DEPTH);

  logic             in_valid_q;
  logic [WIDTH-1:0] in_data_q;
  logic [WIDTH-1:0] entries [DEPTH];
  logic [PW-1:0]    write_index;
  logic [PW-1:0]    read_index;
  logic [PW:0]      count;
  logic             queue_empty;
  logic             take;
  logic             head_load;
  logic             from_queue;
  logic             bypass;
  logic             push;

  // Beats land in flops with no logic ahead of them, since the wires come
  // from the dispatch across the die. Each beat the slice takes returns one
  // credit.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
    in_data_q <= in_data;
  end

  // The head register drives the slice pins, so up_valid and up_data come
  // straight from flops, as the slice's input budget assumes. A beat goes
  // to the head directly when the queue behind it is empty.
  assign queue_empty = (count == '0);
  assign take = up_valid && up_ready;
  assign head_load = !up_valid || take;
  assign from_queue = head_load && !queue_empty;
  assign bypass = head_load && queue_empty && in_valid_q;
  assign push = in_valid_q && !bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      up_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (head_load) begin
        up_valid <= !queue_empty || in_valid_q;
      end
      if (push) begin
        write_index <= write_index + PW'(1);
      end
      if (from_queue) begin
        read_index <= read_index + PW'(1);
      end
      count <= count + (PW + 1)'(push) - (PW + 1)'(from_queue);
      credit <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      up_data <= entries[read_index];
    end else if (bypass) begin
      up_data <= in_data_q;
    end
    if (push) begin
      entries[write_index] <= in_data_q;
    end
  end

  // status flags
  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= 8'd0;
    end else begin
      flags <= st_flags;
    end
  end

`ifndef SYNTHESIS
  // The queue's indices wrap at DEPTH.
  initial begin
    assert ((DEPTH & (DEPTH - 1)) == 0) else $error("link_port: DEPTH %0d is not a power of two", DEPTH);
  end

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(push && (count == (PW + 1)'(DEPTH)) && !from_queue)) else $error("update link queue overflow");
    end
  end
`endif

endmodule
