// Event stream input.
// Events are taken at the pins and issued into the pipeline in frame cycles 0
// and 1; an event that cannot issue at once waits in a two-entry skid queue.
// ev_ready is registered and only high while the queue can take one more
// event whatever happens in the cycle it is seen.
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

  logic [27:0] queue [2];
  logic [1:0]  count;
  logic        accept;
  logic        push;
  logic        pop;
  logic [1:0]  count_next;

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
  assign head_valid = (count != 2'd0) || accept;
  assign head_data = (count != 2'd0) ? queue[0] : ev_data;

  assign pop = issue && (count != 2'd0);
  assign push = accept && !(issue && (count == 2'd0));
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // skid queue
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue[1];
    end
    if (push) begin
      if (count_next == 2'd2) begin
        queue[1] <= ev_data;
      end else begin
        queue[0] <= ev_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_ready <= 1'b0;
    end else begin
      ev_ready <= active && (count_next <= 2'd1);
    end
  end

endmodule
