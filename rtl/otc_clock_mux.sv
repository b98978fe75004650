// Test clock mux
//
// The test clock is gated by test_mode at its source, beside the clk root, so that in func the wire
// that carries clk to the mux in its domain has no edge (the specification's Power section). The
// gate's latch takes test_mode while clk is low, so the gated clock starts and stops with whole pulses.
module otc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic clk_test_gated;

  sg13g2_slgcp_1 u_test_gate (
    .GATE(test_mode),
    .SCE (test_mode),
    .CLK (clk_test),
    .GCLK(clk_test_gated)
  );

  sg13g2_mux2_2 u_mux (
    .A0(clk_func),
    .A1(clk_test_gated),
    .S (test_mode),
    .X (clk_out)
  );

endmodule
