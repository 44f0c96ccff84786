// Update link stage beside the dispatch, with credits from the far end
module link_send #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,

  // from the update dispatch
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // across the die to link_port
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             credit
);

  localparam int CW = $clog2(DEPTH + 1);

  logic          credit_q;
  logic [CW-1:0] credits;
  logic          send;

  // One credit is one free entry in link_port's queue. The credit wire and
  // the beat wires cross the die from flop to flop, and the round trip of six
  // cycles is covered by the four entries at one beat a frame.
  assign in_ready = (credits != '0);
  assign send = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      credit_q <= 1'b0;
      credits <= CW'(DEPTH);
    end else begin
      out_valid <= send;
      credit_q <= credit;
      credits <= credits - CW'(send) + CW'(credit_q);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= in_data;
    end
  end

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(credit_q && (credits == CW'(DEPTH)) && !send)) else $error("link credit returned beyond the queue depth");
    end
  end
`endif

endmodule
