// Scan shift through every chain of a stitched netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  // PORTS, LENGTH and INVERT, traced from the database
  `include "chains.svh"

  localparam int PATTERN = 64;
  localparam int DEPTH = 4096;

  logic clock = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  // Both clocks run at the 10 ns test period in shift.
  always #5 clock = ~clock;

`ifdef SCAN_TOP
  smilax_shp dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .ctl_clk    (clock),
    .ctl_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  shaper_slice dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // history of the bits driven into each chain
  logic [PORTS-1:0] driven [DEPTH];
  int longest;
  int shortest;
  int errors = 0;
  int checked [PORTS];

  initial begin
    longest = 0;
    shortest = DEPTH;
    for (int port = 0; port < PORTS; port++) begin
      if (LENGTH[port] > longest) longest = LENGTH[port];
      if (LENGTH[port] < shortest) shortest = LENGTH[port];
      checked[port] = 0;
    end
    if (longest + PATTERN + 2 > DEPTH) begin
      $display("SCAN FAIL: a chain of %0d flops is longer than the bench holds", longest);
      $finish;
    end

    // Flush with random bits: drive at the falling edge and compare at the
    // next one, after the rising edge has moved every chain by one flop.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clock);
      if (cycle > 0) begin
        for (int port = 0; port < PORTS; port++) begin
          int source;
          source = cycle - LENGTH[port];
          if (source >= 0) begin
            logic expected;
            expected = driven[source][port] ^ INVERT[port];
            checked[port]++;
            if (scan_out[port] !== expected) begin
              errors++;
              if (errors <= 10)
                $display("SCAN FAIL: chain %0d (%0d flops) cycle %0d: scan_out %b, expected %b",
                         port, LENGTH[port], cycle, scan_out[port], expected);
            end
          end
        end
      end
      for (int port = 0; port < PORTS; port++) scan_in[port] = $urandom_range(1);
      driven[cycle] = scan_in;
    end

    for (int port = 0; port < PORTS; port++) begin
      if (checked[port] < PATTERN) begin
        errors++;
        $display("SCAN FAIL: chain %0d compared only %0d bits", port, checked[port]);
      end
    end
    $display("SCAN %0d chains, %0d to %0d flops, %0d bits compared a chain, %0d mismatches",
             PORTS, shortest, longest, PATTERN, errors);
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
