// Reset synchronizer: asynchronous assertion, synchronous release, active-high output
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  (* async_reg = "true" *) logic [1:0] sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync <= 2'b00;
    end else begin
      sync <= {sync[0], 1'b1};
    end
  end

  assign rst = ~sync[1];

endmodule
