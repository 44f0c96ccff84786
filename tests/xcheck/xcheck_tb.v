// Four-state reset check of smilax_shp on the elaborated RTL
`timescale 1ns/1ps
module xcheck_tb;

  reg core_clk = 0;
  reg ctl_clk = 0;
  reg core_rst_n = 0;
  reg ctl_rst_n = 0;

  reg reg_req = 0;
  reg reg_we = 0;
  reg [15:0] reg_addr = 0;
  reg [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_err;

  reg [3:0] ev_valid = 0;
  wire [3:0] ev_ready;
  reg [27:0] ev_data = 0;
  wire [3:0] gr_valid;
  wire [11:0] gr_data [0:3];
  reg [3:0] gr_credit = 0;

  wire [35:0] scan_out;

  integer errors = 0;
  integer cycle = 0;
  integer checking = 0;
  integer skip_core_reset = 0;
  integer wait_ready;

  always #0.56 core_clk = ~core_clk;
  always #2.0 ctl_clk = ~ctl_clk;

  smilax_shp dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .ctl_clk(ctl_clk), .ctl_rst_n(ctl_rst_n),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err),
    .qm0_ev_valid(ev_valid[0]), .qm0_ev_ready(ev_ready[0]), .qm0_ev_data(ev_data),
    .qm0_gr_valid(gr_valid[0]), .qm0_gr_data(gr_data[0]), .qm0_gr_credit(gr_credit[0]),
    .qm1_ev_valid(ev_valid[1]), .qm1_ev_ready(ev_ready[1]), .qm1_ev_data(ev_data),
    .qm1_gr_valid(gr_valid[1]), .qm1_gr_data(gr_data[1]), .qm1_gr_credit(gr_credit[1]),
    .qm2_ev_valid(ev_valid[2]), .qm2_ev_ready(ev_ready[2]), .qm2_ev_data(ev_data),
    .qm2_gr_valid(gr_valid[2]), .qm2_gr_data(gr_data[2]), .qm2_gr_credit(gr_credit[2]),
    .qm3_ev_valid(ev_valid[3]), .qm3_ev_ready(ev_ready[3]), .qm3_ev_data(ev_data),
    .qm3_gr_valid(gr_valid[3]), .qm3_gr_data(gr_data[3]), .qm3_gr_credit(gr_credit[3]),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(36'd0), .scan_out(scan_out)
  );

  // control outputs after reset
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (checking) begin
      if (^ev_ready === 1'bx || ^gr_valid === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("unknown control output at core cycle %0d: ev_ready=%b gr_valid=%b", cycle, ev_ready, gr_valid);
      end
    end
  end

  always @(posedge ctl_clk) begin
    if (checking) begin
      if (reg_ack === 1'bx || reg_err === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("unknown register-port output: reg_ack=%b reg_err=%b", reg_ack, reg_err);
      end
    end
  end

  task register_access(input we, input [15:0] addr, input [31:0] data);
    integer wait_cycles;
    begin
      @(posedge ctl_clk);
      reg_req <= 1;
      reg_we <= we;
      reg_addr <= addr;
      reg_wdata <= data;
      wait_cycles = 0;
      @(posedge ctl_clk);
      while (reg_ack !== 1'b1 && wait_cycles < 200) begin
        @(posedge ctl_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        errors = errors + 1;
        $display("register access to %h not acknowledged", addr);
      end
      reg_req <= 0;
      @(posedge ctl_clk);
    end
  endtask

  initial begin
    if ($test$plusargs("skip_core_reset"))
      skip_core_reset = 1;
    if (skip_core_reset)
      core_rst_n = 1;

    // both resets, longer than their minimum lengths
    repeat (40) @(posedge core_clk);
    core_rst_n = 1;
    repeat (4) @(posedge ctl_clk);
    ctl_rst_n = 1;

    // from here on no control output may be unknown
    repeat (8) @(posedge core_clk);
    checking = 1;

    // through the bank sweep, then an ID read and one event a slice
    repeat (300) @(posedge core_clk);
    register_access(0, 16'h0000, 32'd0);
    ev_data = {3'd1, 14'd64, 11'd5};
    ev_valid = 4'b1111;
    @(posedge core_clk);
    wait_ready = 0;
    while (ev_ready !== 4'b1111 && wait_ready < 400) begin
      @(posedge core_clk);
      wait_ready = wait_ready + 1;
    end
    if (ev_ready !== 4'b1111) begin
      errors = errors + 1;
      $display("event ports not ready 400 cycles after the sweep");
    end
    @(posedge core_clk);
    ev_valid = 4'b0000;
    gr_credit = 4'b0000;
    repeat (200) @(posedge core_clk);

    if (errors == 0 && reg_rdata !== 32'hx)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown or missing control outputs", errors);
    $finish;
  end

endmodule
