// Encapsulation profiles: overhead bytes and ATM flag, 16 entries in flops
module profile_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_valid,
  input  logic [3:0]  write_index,
  input  logic [16:0] write_entry,
  input  logic [3:0]  read_index,
  output logic [8:0]  read_overhead,
  output logic        read_atm
);

  // The entry keeps vlan + pppoe as one sum so that the wire-length stage
  // after the bank read has one adder less.
  logic [8:0] overhead [16];
  logic       atm [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 16; i++) begin
        overhead[i] <= '0;
        atm[i] <= 1'b0;
      end
    end else if (write_valid) begin
      overhead[write_index] <= {1'b0, write_entry[15:8]} + {1'b0, write_entry[7:0]};
      atm[write_index] <= write_entry[16];
    end
  end

  assign read_overhead = overhead[read_index];
  assign read_atm = atm[read_index];

endmodule
