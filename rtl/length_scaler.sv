// Wire length and scaled length.
// The first stage adds the profile overhead to the length, or for ATM adds up
// 53 bytes per cell: the cells of the length and its rest are formed while
// the session word is read, and an ATM profile holds its overhead already as
// cell bytes, so one compare and one three-input add follow the profile
// lookup. The second stage multiplies by the mantissa, applies the exponent
// and saturates at 2^31.
module length_scaler (
  input  logic        clk,
  input  logic [13:0] length,
  input  logic [9:0]  overhead,
  input  logic [5:0]  overhead_rest,
  input  logic        atm,
  input  logic [13:0] rate,
  output logic [31:0] scaled
);

  // the low bits fall away in the divisions
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] cell_bytes;
  logic [21:0] cell_product;
  logic [14:0] cell_rest;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  length_cells;
  logic [14:0] length_cell_bytes;
  logic [6:0]  rest_sum;
  logic [14:0] base_length;

  logic [14:0] operand_length;
  logic [9:0]  operand_rate;
  logic [4:0]  exponent;
  logic        zero_rate;

  logic [24:0] product;
  // 12 fraction bits are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0] shifted;
  /* verilator lint_on UNUSEDSIGNAL */

  // ATM: 53 * ceil((length + overhead + 8) / 48) as 53 * floor((length + 55) / 48)
  // plus the overhead cell bytes plus 53 for a carry from the two rests; the
  // division by 3 is a multiply by 683 / 2048, exact for quotients below 2,047
  assign cell_bytes = {1'b0, length} + 15'd55;
  assign cell_product = {11'd0, cell_bytes[14:4]} * 22'd683;
  assign length_cells = cell_product[19:11];
  assign cell_rest = cell_bytes - ({6'd0, length_cells} * 15'd48);
  assign length_cell_bytes = {6'd0, length_cells} * 15'd53;
  assign rest_sum = {1'b0, cell_rest[5:0]} + {1'b0, overhead_rest};
  assign base_length = atm ? length_cell_bytes : {1'b0, length};

  always_ff @(posedge clk) begin
    operand_length <= base_length + {5'd0, overhead} + ((rest_sum >= 7'd48) ? 15'd53 : 15'd0);
    operand_rate <= {1'b1, rate[8:0]};
    exponent <= rate[13:9];
    zero_rate <= (rate == 14'd0);
  end

  // scaled length, 12 fraction bits dropped after the exponent shift; the
  // product stays below 2^25 for every legal operand pair
  logic [24:0] saturate_bits;
  logic        saturate;

  assign product = {10'd0, operand_length} * {15'd0, operand_rate};
  assign shifted = {31'd0, product} << exponent;

  // The charge saturates when the product has a bit at or above 43 - exponent.
  // That is a mask from the exponent alone, so the test runs beside the shift.
  always_comb begin
    for (int i = 0; i < 25; i++) begin
      saturate_bits[i] = (6'(i) + {1'b0, exponent}) >= 6'd43;
    end
  end

  assign saturate = (product & saturate_bits) != 25'd0;

  always_ff @(posedge clk) begin
    if (zero_rate) begin
      scaled <= 32'd0;
    end else if (saturate) begin
      scaled <= 32'h8000_0000;
    end else begin
      scaled <= {1'b0, shifted[42:12]};
    end
  end

endmodule
