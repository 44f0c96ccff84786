// Reset synchronizer: synchronous assertion and release, active-high output
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] sync;

  always_ff @(posedge clk) begin
    sync <= {sync[0], rst_n};
  end

  assign rst = ~sync[1];

endmodule
