// Integrated clock gate wrapper
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

`ifdef SYNTHESIS
  ICGx1_ASAP7_75t_R cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gated_clk)
  );
`else
  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable | scan_enable;
    end
  end

  assign gated_clk = clk & enable_latch;
`endif

endmodule
