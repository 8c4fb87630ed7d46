// Sequence estimator: branch metrics, add-compare-select, traceback and soft bits of one pass.
module rxeq_mlse #(
  parameter int ACS_LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // PASS CONTROL
  input  logic        start,         // one-cycle pulse; inputs below hold until done
  input  logic        dir,           // 1 first half (backward), 0 second half (forward)
  input  logic        carrier,       // local carrier, word half {carrier, n}
  input  logic signed [15:0] rho1_i,
  input  logic signed [15:0] rho1_q,
  input  logic signed [15:0] rho2_i,
  input  logic signed [15:0] rho2_q,
  input  logic [1:0]  xm1,           // x_-1
  input  logic [1:0]  xm2,           // x_-2
  input  logic [3:0]  soft_shift,
  input  logic        abort,         // no request from the next cycle on
  output logic        done,          // pulse after the last soft word is written

  // BURST BUFFER READ
  output logic        bb_req,
  output logic [7:0]  bb_addr,
  input  logic [31:0] bb_rdata,      // two cycles after bb_req

  // SURVIVOR STORE
  output logic        ss_req,
  output logic        ss_we,
  output logic [7:0]  ss_addr,
  output logic [31:0] ss_wdata,
  input  logic [31:0] ss_rdata       // two cycles after a read
);

endmodule
