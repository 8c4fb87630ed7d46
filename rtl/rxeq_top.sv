// Top level: sample filter, four partitions, estimate store, soft-bit merge, registers and BIST.
module rxeq_top (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  // SAMPLE STREAM
  input  logic        s_smp_tvalid,
  output logic        s_smp_tready,
  input  logic [31:0] s_smp_tdata,
  input  logic [5:0]  s_smp_tuser,   // {frame_start, slot_start, antenna, carrier[2:0]}

  // SOFT-BIT STREAM
  output logic        m_sb_tvalid,
  input  logic        m_sb_tready,
  output logic [31:0] m_sb_tdata,
  output logic        m_sb_tlast,
  output logic [6:0]  m_sb_tuser,    // {slot[1:0], sequence, half, carrier[2:0]}

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

endmodule
