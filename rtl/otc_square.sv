// Square of a signed 18-bit value other than -2^17
module otc_square (
  input  logic [17:0] value,
  output logic [33:0] square
);

  // We square the one's complement magnitude m, which is |value| - 1 for a
  // negative value, and add 2m + 1 back in that case. The square of m takes
  // each bit once at weight 2i and each pair i < j once at weight i + j + 1,
  // about half the partial products of a general multiplier. The result has
  // 34 bits because the path processor clamps its operand to +-(2^17 - 1).
  logic        negative;
  logic [16:0] magnitude;
  logic [33:0] row;

  assign negative = value[17];
  assign magnitude = value[16:0] ^ {17{negative}};

  always_comb begin
    square = negative ? {16'd0, magnitude, 1'b1} : 34'd0;
    for (int i = 0; i < 17; i++) begin
      row = 34'(magnitude[i]) << (2 * i);
      row = row | ((34'(magnitude >> (i + 1)) & {34{magnitude[i]}}) << (2 * i + 2));
      square = square + row;
    end
  end

endmodule
