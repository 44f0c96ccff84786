// Update link and status register beside one slice
module link_port (
  input  logic        clk,
  input  logic        rst,

  // from the update dispatch
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  // slice pins
  output logic        up_valid,
  input  logic        up_ready,
  output logic [31:0] up_data,
  input  logic [7:0]  st_flags,

  output logic [7:0]  flags
);

  skid_buffer #(.WIDTH(32)) u_link_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (up_valid),
    .out_ready (up_ready),
    .out_data  (up_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= 8'd0;
    end else begin
      flags <= st_flags;
    end
  end

endmodule
