// Partition: capture, burst timing and channel fit, equalizer and soft-bit output for two carriers.
module rxeq_part #(
  parameter int ACS_LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,

  // FILTERED SAMPLES
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic [3:0]  smp_user,      // {frame_start, slot_start, antenna, carrier[0]}

  // CONFIGURATION MIRROR
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data,

  // ESTIMATE WRITES
  output logic        est_valid,
  input  logic        est_ready,
  output logic [31:0] est_data,
  output logic [5:0]  est_index,     // {carrier[0], slot[1:0], word[2:0]}

  // SOFT-BIT PACKETS
  output logic        sb_valid,
  input  logic        sb_ready,
  output logic [31:0] sb_data,
  output logic        sb_last,
  output logic [4:0]  sb_user,       // {slot[1:0], sequence, half, carrier[0]}
  output logic        sb_drop,

  // MEMORY BIST
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic [3:0]  mbist_fail,

  // SCAN
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

endmodule
