// Policy table of 8,192 words in four 2048x39 macros (macro = index[12:11]).
// Two requesters share the macros: the rate engine's read port has priority
// over the register port, which can read or write. Requests are registered
// before the macro pins and the selected read word is registered after them,
// so read data is registered three edges after the accepting edge. A clear
// command writes the zero word into every row of all four macros, one row per
// cycle. The register block keeps both requesters off the table while it runs.
module policy_table (
  input  logic        clk,
  input  logic        rst,

  // register port
  input  logic        csr_valid,
  output logic        csr_ready,
  input  logic        csr_write,
  input  logic [12:0] csr_index,
  input  logic [38:0] csr_wdata,
  output logic        csr_rvalid,
  input  logic        csr_clear,

  // clear state
  output logic        clearing,
  output logic        cleared,

  // rate engine port, read only
  input  logic        engine_valid,
  input  logic [12:0] engine_index,
  output logic        engine_rvalid,

  output logic [38:0] read_data
);

  logic [3:0]  macro_enable;
  logic        macro_write;
  logic [10:0] macro_address;
  logic [38:0] macro_wdata;
  logic [38:0] macro_rdata [4];

  logic [3:0]  sram_enable;
  logic        sram_write;
  logic [10:0] sram_address;
  logic [38:0] sram_wdata;
  logic        clear_start;
  logic [10:0] clear_row;

  logic [12:0] request_index;
  logic        request_valid;
  logic        request_write;

  logic [1:0]  macro_address_high;
  logic [1:0]  output_macro;
  logic        pin_csr;
  logic        pin_engine;
  logic        output_csr;
  logic        output_engine;

  // Arbitration. A clear command takes the register port's handshake but
  // writes nothing through it, so the entry at csr_index is left alone when a
  // reset stops the clear at its first edge.
  assign csr_ready      = !engine_valid;
  assign request_valid  = engine_valid || csr_valid;
  assign request_write  = !engine_valid && csr_write && !csr_clear;
  assign request_index  = engine_valid ? engine_index : csr_index;

  // Macro pin registers. The enables have no reset: a register write is
  // carried out at the edge where the bridge commits it, whichever edge the
  // asynchronously asserted reset reaches first. Requests stop one edge into
  // the reset, so the enables are 0 from its second edge.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      macro_enable[m] <= request_valid && (request_index[12:11] == 2'(m));
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      macro_write        <= request_write;
      macro_address      <= request_index[10:0];
      macro_address_high <= request_index[12:11];
      macro_wdata        <= csr_wdata;
    end
  end

  // clear sequence
  assign clear_start = csr_clear && csr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
      cleared  <= 1'b0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      cleared  <= 1'b0;
    end else if (clearing && clear_row == 11'd2047) begin
      clearing <= 1'b0;
      cleared  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_row <= 11'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 11'd1;
    end
  end

  // The clear takes the pins after the pin registers, so row r is at the pins
  // in the r-th cycle with clearing set. The enables are not gated by rst, so
  // the row at the pins when a reset asserts is written whole.
  assign sram_enable  = clearing ? 4'b1111 : macro_enable;
  assign sram_write   = clearing || macro_write;
  assign sram_address = clearing ? clear_row : macro_address;
  assign sram_wdata   = clearing ? 39'd0 : macro_wdata;

  // macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_2048x39 u_sram (
      .clk          (clk),
      .chip_enable  (sram_enable[m]),
      .write_enable (sram_write),
      .address      (sram_address),
      .write_data   (sram_wdata),
      .read_data    (macro_rdata[m])
    );
  end

  // read tracking: pin stage, macro output stage, read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_csr        <= 1'b0;
      pin_engine     <= 1'b0;
      output_csr     <= 1'b0;
      output_engine  <= 1'b0;
      csr_rvalid     <= 1'b0;
      engine_rvalid  <= 1'b0;
    end else begin
      pin_csr        <= csr_valid && !engine_valid && !csr_write;
      pin_engine     <= engine_valid;
      output_csr     <= pin_csr;
      output_engine  <= pin_engine;
      csr_rvalid     <= output_csr;
      engine_rvalid  <= output_engine;
    end
  end

  always_ff @(posedge clk) begin
    output_macro <= macro_address_high;
  end

  always_ff @(posedge clk) begin
    if (output_csr || output_engine) begin
      read_data <= macro_rdata[output_macro];
    end
  end

endmodule
