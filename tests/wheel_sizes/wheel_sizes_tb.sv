// Slice bench at other wheel sizes: the bench core of the sign-off bench with WHEEL_SLOTS set
`timescale 1ns/1ps

module wheel_sizes_tb;

  parameter int WHEEL = 768;

  logic        core_clk;
  logic        core_rst_n;
  logic        ev_valid;
  logic        ev_ready;
  logic [27:0] ev_data;
  logic        gr_valid;
  logic [11:0] gr_data;
  logic        gr_credit;
  logic        up_valid;
  logic        up_ready;
  logic [31:0] up_data;
  logic [7:0]  st_flags;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  slice_tb_core #(.WHEEL(WHEEL)) bench (.*);

  shaper_slice #(.WHEEL_SLOTS(WHEEL)) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_data    (ev_data),
    .gr_valid   (gr_valid),
    .gr_data    (gr_data),
    .gr_credit  (gr_credit),
    .up_valid   (up_valid),
    .up_ready   (up_ready),
    .up_data    (up_data),
    .st_flags   (st_flags),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
