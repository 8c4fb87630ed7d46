// Wrapper of the kit's latch-based clock gate with a test enable.
module rxeq_clkgate (
  input  logic clk,
  input  logic en,
  input  logic test_en,   // test_mode: gate always open
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (en),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
