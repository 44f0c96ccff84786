// Encapsulation profiles: overhead bytes and ATM flag, 16 entries in flops
module profile_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_valid,
  input  logic [3:0]  write_index,
  input  logic [16:0] write_entry,
  input  logic [3:0]  read_index,
  output logic [9:0]  read_bytes,
  output logic [5:0]  read_rest,
  output logic        read_atm
);

  // A plain entry keeps vlan + pppoe as one sum. An ATM entry keeps that sum
  // split into whole 48-byte cells, counted as 53 bytes each, and the rest,
  // so the wire-length stage after the bank read has no division or
  // multiply. A plain entry's rest is 0, which never carries a cell.
  logic [9:0] bytes [16];
  logic [5:0] rest [16];
  logic       atm [16];

  logic [8:0]  write_overhead;
  // the low product bits fall away in the division, and the rest is below 48
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] write_product;
  logic [8:0]  write_rest;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  write_cells;

  assign write_overhead = {1'b0, write_entry[15:8]} + {1'b0, write_entry[7:0]};

  // overhead / 48 as (overhead / 16) * 683 / 2048
  assign write_product = {10'd0, write_overhead[8:4]} * 15'd683;
  assign write_cells = write_product[14:11];
  assign write_rest = write_overhead - ({5'd0, write_cells} * 9'd48);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 16; i++) begin
        bytes[i] <= '0;
        rest[i] <= '0;
        atm[i] <= 1'b0;
      end
    end else if (write_valid) begin
      if (write_entry[16]) begin
        bytes[write_index] <= {6'd0, write_cells} * 10'd53;
        rest[write_index] <= write_rest[5:0];
      end else begin
        bytes[write_index] <= {1'b0, write_overhead};
        rest[write_index] <= 6'd0;
      end
      atm[write_index] <= write_entry[16];
    end
  end

  assign read_bytes = bytes[read_index];
  assign read_rest = rest[read_index];
  assign read_atm = atm[read_index];

endmodule
