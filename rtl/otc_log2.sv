// Piecewise-linear log2 of a 34-bit power, in units of 1/256
module otc_log2 (
  input  logic [33:0] power,
  output logic [13:0] log_value
);

  // Normalize in six steps
  // Each step moves the leading one up and sets one exponent bit. We keep only
  // the top bits that can still reach the mantissa. A zero power falls through
  // every step with exponent 0 and mantissa 0, which is the specified result.
  logic [39:0] step32;
  logic [23:0] step16;
  logic [15:0] step8;
  logic [11:0] step4;
  logic [9:0]  step2;
  logic [5:0]  exponent;
  logic [7:0]  mantissa;

  assign exponent[5] = |power[33:32];
  assign step32 = exponent[5] ? {30'd0, power[33:24]} : {power[31:0], 8'd0};
  assign exponent[4] = |step32[39:24];
  assign step16 = exponent[4] ? step32[39:16] : step32[23:0];
  assign exponent[3] = |step16[23:16];
  assign step8 = exponent[3] ? step16[23:8] : step16[15:0];
  assign exponent[2] = |step8[15:12];
  assign step4 = exponent[2] ? step8[15:4] : step8[11:0];
  assign exponent[1] = |step4[11:10];
  assign step2 = exponent[1] ? step4[11:2] : step4[9:0];
  assign exponent[0] = step2[9];
  assign mantissa = exponent[0] ? step2[8:1] : step2[7:0];

  assign log_value = {exponent, mantissa};

endmodule
