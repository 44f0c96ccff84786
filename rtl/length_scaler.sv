// Wire length and scaled length.
// The cells of an ATM length are counted in the cycle of the bank read, from
// the length at issue, and the profile table decides from the length's rest
// whether the two rests carry one more cell, so the first stage adds one
// overhead to the length or its cell bytes right after the profile lookup.
// The mantissa is shifted by the low two exponent bits on its way into the
// second stage, which multiplies, shifts by whole nibbles and saturates at
// 2^31.
module length_scaler (
  input  logic        clk,
  input  logic [13:0] issue_length,
  input  logic [9:0]  overhead,
  output logic [5:0]  rest_room,
  input  logic        atm,
  input  logic [13:0] rate,
  output logic [31:0] scaled
);

  // the low bits fall away in the divisions
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] issue_sixteens;
  logic [21:0] issue_cell_product;
  logic [14:0] cell_bytes;
  logic [14:0] cell_rest;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] length;
  logic [8:0]  length_cells;
  logic [14:0] length_cell_bytes;
  logic [14:0] base_length;

  logic [14:0] operand_length;
  logic [12:0] operand_rate;
  logic [2:0]  exponent;
  logic        zero_rate;

  logic [27:0] product;
  // 12 fraction bits are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0] shifted;
  /* verilator lint_on UNUSEDSIGNAL */

  // ATM: 53 * ceil((length + overhead + 8) / 48) as 53 * floor((length + 55) / 48)
  // plus the overhead cell bytes plus 53 for a carry from the two rests; the
  // division by 3 is a multiply by 683 / 2048, exact for quotients below 2,047
  // At issue the sixteens of length + 55 are taken as the length's sixteens
  // plus 3, or 4 when its low nibble is 9 or more, so the multiply starts
  // straight from the pins and the constant joins its sum.
  assign issue_sixteens = (issue_length[3:0] >= 4'd9) ? 22'd4 : 22'd3;
  assign issue_cell_product = ({12'd0, issue_length[13:4]} * 22'd683) + (issue_sixteens * 22'd683);

  always_ff @(posedge clk) begin
    length <= issue_length;
    length_cells <= issue_cell_product[19:11];
  end

  // both rests are below 48, so they carry a cell when the profile's rest
  // reaches 48 minus the length's rest
  assign cell_bytes = {1'b0, length} + 15'd55;
  assign cell_rest = cell_bytes - ({6'd0, length_cells} * 15'd48);
  assign rest_room = 6'd48 - cell_rest[5:0];
  assign length_cell_bytes = {6'd0, length_cells} * 15'd53;
  assign base_length = atm ? length_cell_bytes : {1'b0, length};

  always_ff @(posedge clk) begin
    operand_length <= base_length + {5'd0, overhead};
    operand_rate <= 13'({1'b1, rate[8:0]}) << rate[10:9];
    exponent <= rate[13:11];
    zero_rate <= (rate == 14'd0);
  end

  // scaled length, 12 fraction bits dropped after the exponent shift; the
  // product stays below 2^28 for every legal operand pair
  logic [27:0] saturate_bits;
  logic        saturate;

  assign product = {13'd0, operand_length} * {15'd0, operand_rate};
  assign shifted = {28'd0, product} << {exponent, 2'b00};

  // The charge saturates when the product has a bit at or above 43 minus the
  // nibble shift. That is a mask from the exponent alone, so the test runs
  // beside the shift.
  always_comb begin
    for (int i = 0; i < 28; i++) begin
      saturate_bits[i] = (6'(i) + {1'b0, exponent, 2'b00}) >= 6'd43;
    end
  end

  assign saturate = (product & saturate_bits) != 28'd0;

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
