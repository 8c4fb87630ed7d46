// Scan flops built from the kit's primitives with a clock-to-Q delay, for gate-level simulation behind a clock tree.
`timescale 1ns/1ps

// The kit's own models update Q in zero time, so a flop whose clock passes
// fewer tree buffers can change its output before a later flop has sampled
// it. The delay puts every Q change after the last clock edge of the step.
`ifndef GATESIM_CLOCK_TO_Q
`define GATESIM_CLOCK_TO_Q 0.1
`endif

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;

  reg  notifier;
  wire data;
  wire reset;
  wire state;

  ihp_mux2 (data, D, SCD, SCE);
  not (reset, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, reset, 1'b0);
  assign #(`GATESIM_CLOCK_TO_Q) Q = state;
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;

  sg13g2_sdfrbpq_1 flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;

  sg13g2_sdfrbpq_1 flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  not (Q_N, Q);
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;

  sg13g2_sdfrbp_1 flop (.Q(Q), .Q_N(Q_N), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule
