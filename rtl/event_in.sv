// Event stream input.
// Events are taken at the pins and issued into the pipeline in frame cycles 0
// and 1; an event that cannot issue at once waits in a four-entry skid queue,
// deep enough that a source bursting around the two-in-three rate keeps
// ev_ready high. ev_ready is registered and only high while the queue can take
// one more event whatever happens in the cycle it is seen.
module event_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        active,
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [27:0] ev_data,
  output logic        head_valid,
  output logic [27:0] head_data,
  input  logic        issue,
  output logic [1:0]  frame
);

  localparam int DEPTH = 4;

  logic [27:0] queue [DEPTH];
  logic [2:0]  count;
  logic        accept;
  logic        push;
  logic        pop;
  logic [2:0]  count_next;

  // frame counter
  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= 2'd0;
    end else if (frame == 2'd2) begin
      frame <= 2'd0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  // head of line
  assign accept = ev_valid && ev_ready;
  assign head_valid = (count != 3'd0) || accept;
  assign head_data = (count != 3'd0) ? queue[0] : ev_data;

  assign pop = issue && (count != 3'd0);
  assign push = accept && !(issue && (count == 3'd0));
  assign count_next = count + {2'b00, push} - {2'b00, pop};

  // skid queue
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

  // entry 0 is the head; a push lands behind the entries that remain
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (3'(i) == count_next - 3'd1)) begin
        queue[i] <= ev_data;
      end else if (pop && (i < DEPTH - 1)) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_ready <= 1'b0;
    end else begin
      ev_ready <= active && (count_next <= 3'(DEPTH - 1));
    end
  end

endmodule
