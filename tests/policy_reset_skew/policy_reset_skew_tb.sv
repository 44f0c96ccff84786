// The sign-off bench with the core reset skewed at a POLICY_CMD commit
`timescale 1ns/1ps

module policy_reset_skew_tb;

  smilax_shp_tb bench ();

  int skews = 0;

  initial bench.skew_hooked = 1'b1;

  always begin
    wait (bench.skew_request);
    // mid-cycle before the commit edge
    do @(negedge bench.core_clk); while (!(bench.dut.access_valid && bench.dut.access_done));
    if (bench.skew_table_first) begin
      force bench.dut.u_policy_table.rst = 1'b1;
    end else begin
      force bench.dut.u_policy_table.rst = 1'b0;
      bench.core_rst_n = 1'b0;
    end

    // commit edge
    @(posedge bench.core_clk);
    // A force on an inlined port could move the core reset net with it, and
    // then nothing is skewed.
    if (bench.dut.u_policy_table.rst == bench.dut.core_rst)
      bench.fail($sformatf("skew %0d: the policy table's reset and the core reset are both %b at the commit edge",
                           skews + 1, bench.dut.core_rst));
    $display("skew %0d: commit at core cycle %0d, policy table reset %b, core reset %b", skews + 1, bench.core_cycle,
             bench.dut.u_policy_table.rst, bench.dut.core_rst);

    #(bench.core_period * 0.3);
    bench.core_rst_n = 1'b0;
    release bench.dut.u_policy_table.rst;
    skews++;
    bench.skew_request = 1'b0;
  end

  final $display("SKEWS %0d", skews);

endmodule
