// Flat netlist without the slice module: the hand-off link check must fail
module smilax_shp (core_clk, scan_out);
  input core_clk;
  output [3:0] scan_out;

  shaper_slice \g_slice[0].u_slice (.core_clk(core_clk), .scan_out(scan_out[0]));
  shaper_slice \g_slice[1].u_slice (.core_clk(core_clk), .scan_out(scan_out[1]));
  shaper_slice \g_slice[2].u_slice (.core_clk(core_clk), .scan_out(scan_out[2]));
  shaper_slice \g_slice[3].u_slice (.core_clk(core_clk), .scan_out(scan_out[3]));
endmodule
