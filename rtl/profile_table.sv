// Encapsulation profiles: overhead bytes and ATM flag, 16 entries in flops
module profile_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_valid,
  input  logic [3:0]  write_index,
  input  logic [16:0] write_entry,
  input  logic [3:0]  read_index,
  input  logic [5:0]  rest_room,
  output logic [9:0]  read_bytes,
  output logic        read_atm
);

  // A plain entry keeps vlan + pppoe as one sum. An ATM entry keeps that sum
  // split into whole 48-byte cells, counted as 53 bytes each, and the rest,
  // so the wire-length stage after the bank read has no division or
  // multiply. Each entry also keeps its bytes plus one more cell and decides
  // against the length's rest room (48 minus the length's rest) whether the
  // two rests carry that cell, before the read index arrives. A plain entry's
  // rest is 0, which never carries a cell.
  logic [9:0] bytes [16];
  logic [9:0] bytes_carry [16];
  logic [5:0] rest [16];
  logic       atm [16];

  logic [8:0]  write_overhead;
  // the low product bits fall away in the division, and the rest is below 48
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] write_product;
  logic [8:0]  write_rest;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  write_cells;
  logic [9:0]  write_bytes;

  assign write_overhead = {1'b0, write_entry[15:8]} + {1'b0, write_entry[7:0]};

  // overhead / 48 as (overhead / 16) * 683 / 2048
  assign write_product = {10'd0, write_overhead[8:4]} * 15'd683;
  assign write_cells = write_product[14:11];
  assign write_rest = write_overhead - ({5'd0, write_cells} * 9'd48);
  assign write_bytes = write_entry[16] ? ({6'd0, write_cells} * 10'd53) : {1'b0, write_overhead};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 16; i++) begin
        bytes[i] <= '0;
        bytes_carry[i] <= 10'd53;
        rest[i] <= '0;
        atm[i] <= 1'b0;
      end
    end else if (write_valid) begin
      bytes[write_index] <= write_bytes;
      bytes_carry[write_index] <= write_bytes + 10'd53;
      rest[write_index] <= write_entry[16] ? write_rest[5:0] : 6'd0;
      atm[write_index] <= write_entry[16];
    end
  end

  // overhead of every entry for this event, then the lookup
  logic [9:0] overhead [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      overhead[i] = (rest[i] >= rest_room) ? bytes_carry[i] : bytes[i];
    end
  end

  assign read_bytes = overhead[read_index];
  assign read_atm = atm[read_index];

endmodule
