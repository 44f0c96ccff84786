// Two-flop synchronizer for one level signal
module bit_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // No reset on purpose: the stages must keep tracking the far side while
  // this domain is in reset, and they flush within two cycles of power-up.
  (* async_reg = "true" *) logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], data_in};
  end

  assign data_out = stages[1];

endmodule
