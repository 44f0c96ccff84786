// Valid/ready register stage with a skid entry, full throughput
module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready;
  logic             skid_valid;
  logic             skid_next;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;

  // ready is a flop: the inverse of the skid entry, and 0 during reset
  assign in_ready  = ready;
  assign accept    = in_valid && ready;
  assign advance   = out_ready || !out_valid;
  assign skid_next = !advance && (skid_valid || accept);

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      ready      <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready      <= !skid_next;
      skid_valid <= skid_next;
      if (advance) begin
        out_valid <= skid_valid || accept;
      end
    end
  end

  // data, no reset
  always_ff @(posedge clk) begin
    if (advance) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (accept) begin
        out_data <= in_data;
      end
    end else if (accept) begin
      skid_data <= in_data;
    end
  end

endmodule
