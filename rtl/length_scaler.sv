// Wire length and scaled length.
// The first stage adds the profile overhead, or counts ATM cells, and picks the
// two multiplier operands: for ATM the cell count and 53 times the mantissa, so
// the 53-byte cell size goes into the operand and not after the division. The
// length is split into whole cells and a rest while the session word is read,
// and the profile holds its overhead split the same way, so only two small
// adds follow the profile lookup. The second stage multiplies, applies the
// exponent and saturates at 2^31.
module length_scaler (
  input  logic        clk,
  input  logic [13:0] length,
  input  logic [8:0]  overhead,
  input  logic [3:0]  overhead_cells,
  input  logic [5:0]  overhead_rest,
  input  logic        atm,
  input  logic [13:0] rate,
  output logic [31:0] scaled
);

  logic [14:0] wire_length;
  // the low bits fall away in the divisions
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] cell_bytes;
  logic [21:0] cell_product;
  logic [14:0] cell_rest;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  length_cells;
  logic [6:0]  rest_sum;
  logic [8:0]  cells;
  logic [9:0]  mantissa;
  logic [15:0] mantissa_atm;

  logic [14:0] operand_length;
  logic [15:0] operand_rate;
  logic [4:0]  exponent;
  logic        zero_rate;

  logic [24:0] product;
  // 12 fraction bits are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0] shifted;
  /* verilator lint_on UNUSEDSIGNAL */

  // wire length
  assign wire_length = {1'b0, length} + {6'd0, overhead};

  // ATM cells: ceil((length + overhead + 8) / 48) = floor((length + 55) / 48)
  // + overhead cells + a carry from the two rests; the division by 3 is a
  // multiply by 683 / 2048, exact for quotients below 2,047
  assign cell_bytes = {1'b0, length} + 15'd55;
  assign cell_product = {11'd0, cell_bytes[14:4]} * 22'd683;
  assign length_cells = cell_product[19:11];
  assign cell_rest = cell_bytes - ({6'd0, length_cells} * 15'd48);
  assign rest_sum = {1'b0, cell_rest[5:0]} + {1'b0, overhead_rest};
  assign cells = length_cells + {5'd0, overhead_cells} + {8'd0, rest_sum >= 7'd48};

  // mantissa
  assign mantissa = {1'b1, rate[8:0]};
  assign mantissa_atm = {6'd0, mantissa} * 16'd53;

  always_ff @(posedge clk) begin
    operand_length <= atm ? {6'd0, cells} : wire_length;
    operand_rate <= atm ? mantissa_atm : {6'd0, mantissa};
    exponent <= rate[13:9];
    zero_rate <= (rate == 14'd0);
  end

  // scaled length, 12 fraction bits dropped after the exponent shift
  // the product stays below 2^25 for every legal operand pair
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] full_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign full_product = {16'd0, operand_length} * {15'd0, operand_rate};
  assign product = full_product[24:0];

  assign shifted = {31'd0, product} << exponent;

  always_ff @(posedge clk) begin
    if (zero_rate) begin
      scaled <= 32'd0;
    end else if (shifted[55:43] != 13'd0) begin
      scaled <= 32'h8000_0000;
    end else begin
      scaled <= {1'b0, shifted[42:12]};
    end
  end

endmodule
