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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] scan_in,       // bits 7:0 reach the top chains only after stitching
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0] scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // RESETS
  logic core_rst_n;
  logic axi_rst_n;

  rxeq_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rxeq_reset_sync u_axi_reset (
    .clk       (aclk),
    .rst_n_in  (aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  // MEMORY BIST
  logic        part_mbist_en;
  logic [3:0]  part_done;
  logic [15:0] part_fail;
  logic        bist_hold;
  logic        bist_request;
  logic        bist_sel;
  logic        bist_en;
  logic [1:0]  bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;
  logic [31:0] hist_rdata;
  logic [31:0] store_rdata;
  logic [2:0]  status;
  logic [17:0] mbist_map;

  rxeq_mbist_top u_mbist_top (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mbist_en      (mbist_en),
    .part_mbist_en (part_mbist_en),
    .part_done     (part_done),
    .part_fail     (part_fail),
    .hold          (bist_hold),
    .request       (bist_request),
    .sel           (bist_sel),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .hist_rdata    (hist_rdata),
    .est_rdata     (store_rdata),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .status        (status),
    .mbist_map     (mbist_map)
  );

  // SAMPLE INPUT AND FILTER
  logic        hist_clearing;
  logic        store_clearing;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [5:0]  beat_user;
  logic        hist_req;
  logic        hist_we;
  logic [7:0]  hist_addr;
  logic [31:0] hist_wdata;
  logic [3:0]  smp_valid;
  logic [31:0] smp_data;
  logic [3:0]  smp_user;

  rxeq_smp_in u_smp_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .blocked      (hist_clearing || store_clearing || bist_hold),
    .s_smp_tvalid (s_smp_tvalid),
    .s_smp_tready (s_smp_tready),
    .s_smp_tdata  (s_smp_tdata),
    .s_smp_tuser  (s_smp_tuser),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_user    (beat_user)
  );

  rxeq_rrc u_rrc (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bist_request (bist_request),
    .clearing     (hist_clearing),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_user    (beat_user),
    .hist_req     (hist_req),
    .hist_we      (hist_we),
    .hist_addr    (hist_addr),
    .hist_wdata   (hist_wdata),
    .hist_rdata   (hist_rdata),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_user     (smp_user)
  );

  rxeq_sram_256x32 #(
    .NPORT (1)
  ) u_hist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .req       (hist_req),
    .we        (hist_we),
    .addr      (hist_addr),
    .wdata     (hist_wdata),
    .wmask     ({32{1'b1}}),
    .rdata     (hist_rdata),
    .bist_sel  (bist_sel),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({32{1'b1}})
  );

  // PARTITIONS
  logic        cfg_we;
  logic [3:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic [3:0]  est_valid;
  logic [3:0]  est_ready;
  logic [127:0] est_data;
  logic [23:0] est_index;
  logic [3:0]  sb_valid;
  logic [3:0]  sb_ready;
  logic [127:0] sb_data;
  logic [3:0]  sb_last;
  logic [19:0] sb_user;
  logic [3:0]  sb_drop;

  rxeq_part u_part0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_id    (2'd0),
    .smp_valid  (smp_valid[0]),
    .smp_data   (smp_data),
    .smp_user   (smp_user),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .est_valid  (est_valid[0]),
    .est_ready  (est_ready[0]),
    .est_data   (est_data[31:0]),
    .est_index  (est_index[5:0]),
    .sb_valid   (sb_valid[0]),
    .sb_ready   (sb_ready[0]),
    .sb_data    (sb_data[31:0]),
    .sb_last    (sb_last[0]),
    .sb_user    (sb_user[4:0]),
    .sb_drop    (sb_drop[0]),
    .mbist_en   (part_mbist_en),
    .mbist_done (part_done[0]),
    .mbist_fail (part_fail[3:0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  rxeq_part u_part1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_id    (2'd1),
    .smp_valid  (smp_valid[1]),
    .smp_data   (smp_data),
    .smp_user   (smp_user),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .est_valid  (est_valid[1]),
    .est_ready  (est_ready[1]),
    .est_data   (est_data[63:32]),
    .est_index  (est_index[11:6]),
    .sb_valid   (sb_valid[1]),
    .sb_ready   (sb_ready[1]),
    .sb_data    (sb_data[63:32]),
    .sb_last    (sb_last[1]),
    .sb_user    (sb_user[9:5]),
    .sb_drop    (sb_drop[1]),
    .mbist_en   (part_mbist_en),
    .mbist_done (part_done[1]),
    .mbist_fail (part_fail[7:4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  rxeq_part u_part2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_id    (2'd2),
    .smp_valid  (smp_valid[2]),
    .smp_data   (smp_data),
    .smp_user   (smp_user),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .est_valid  (est_valid[2]),
    .est_ready  (est_ready[2]),
    .est_data   (est_data[95:64]),
    .est_index  (est_index[17:12]),
    .sb_valid   (sb_valid[2]),
    .sb_ready   (sb_ready[2]),
    .sb_data    (sb_data[95:64]),
    .sb_last    (sb_last[2]),
    .sb_user    (sb_user[14:10]),
    .sb_drop    (sb_drop[2]),
    .mbist_en   (part_mbist_en),
    .mbist_done (part_done[2]),
    .mbist_fail (part_fail[11:8]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  rxeq_part u_part3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_id    (2'd3),
    .smp_valid  (smp_valid[3]),
    .smp_data   (smp_data),
    .smp_user   (smp_user),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .est_valid  (est_valid[3]),
    .est_ready  (est_ready[3]),
    .est_data   (est_data[127:96]),
    .est_index  (est_index[23:18]),
    .sb_valid   (sb_valid[3]),
    .sb_ready   (sb_ready[3]),
    .sb_data    (sb_data[127:96]),
    .sb_last    (sb_last[3]),
    .sb_user    (sb_user[19:15]),
    .sb_drop    (sb_drop[3]),
    .mbist_en   (part_mbist_en),
    .mbist_done (part_done[3]),
    .mbist_fail (part_fail[15:12]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  // Top chains are stitched after placement.
  assign scan_out[7:0] = 8'd0;

  // ESTIMATE STORE
  logic        est_read_start;
  logic [7:0]  est_read_index;
  logic        est_read_done;
  logic [31:0] est_read_data;
  logic        store_req;
  logic        store_we;
  logic [7:0]  store_addr;
  logic [31:0] store_wdata;

  rxeq_est_store u_est_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hold        (bist_hold),
    .clearing    (store_clearing),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .est_data    (est_data),
    .est_index   (est_index),
    .read_start  (est_read_start),
    .read_index  (est_read_index),
    .read_done   (est_read_done),
    .read_data   (est_read_data),
    .store_req   (store_req),
    .store_we    (store_we),
    .store_addr  (store_addr),
    .store_wdata (store_wdata),
    .store_rdata (store_rdata)
  );

  rxeq_sram_256x32 #(
    .NPORT (1)
  ) u_est (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .req       (store_req),
    .we        (store_we),
    .addr      (store_addr),
    .wdata     (store_wdata),
    .wmask     ({32{1'b1}}),
    .rdata     (store_rdata),
    .bist_sel  (bist_sel),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({32{1'b1}})
  );

  // SOFT-BIT MERGE
  logic [31:0] drop_count;

  rxeq_merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hold        (bist_hold),
    .sb_valid    (sb_valid),
    .sb_ready    (sb_ready),
    .sb_data     (sb_data),
    .sb_last     (sb_last),
    .sb_user     (sb_user),
    .sb_drop     (sb_drop),
    .m_sb_tvalid (m_sb_tvalid),
    .m_sb_tready (m_sb_tready),
    .m_sb_tdata  (m_sb_tdata),
    .m_sb_tlast  (m_sb_tlast),
    .m_sb_tuser  (m_sb_tuser),
    .drop_count  (drop_count)
  );

  // REGISTERS
  logic        xfer_start;
  logic        xfer_write;
  logic [11:2] xfer_addr;
  logic [7:0]  xfer_wdata;
  logic        xfer_wstrb;
  logic        xfer_idle;
  logic        xfer_core_ready;
  logic        xfer_finish;
  logic        xfer_error;
  logic [31:0] xfer_rdata;
  logic        cfg_access;
  logic        cfg_write;
  logic [8:0]  cfg_word;
  logic [7:0]  cfg_wdata;
  logic        cfg_wstrb;
  logic [31:0] cfg_rdata;

  rxeq_regs u_regs (
    .aclk            (aclk),
    .rst_n           (axi_rst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .xfer_start      (xfer_start),
    .xfer_write      (xfer_write),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_wstrb      (xfer_wstrb),
    .xfer_idle       (xfer_idle),
    .xfer_core_ready (xfer_core_ready),
    .xfer_finish     (xfer_finish),
    .xfer_error      (xfer_error),
    .xfer_rdata      (xfer_rdata)
  );

  rxeq_cfg_xfer u_cfg_xfer (
    .aclk           (aclk),
    .axi_rst_n      (axi_rst_n),
    .start          (xfer_start),
    .write          (xfer_write),
    .addr           (xfer_addr),
    .wdata          (xfer_wdata),
    .wstrb          (xfer_wstrb),
    .idle           (xfer_idle),
    .core_ready     (xfer_core_ready),
    .finish         (xfer_finish),
    .error          (xfer_error),
    .rdata          (xfer_rdata),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .cfg_access     (cfg_access),
    .cfg_write      (cfg_write),
    .cfg_word       (cfg_word),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_rdata      (cfg_rdata),
    .est_read_start (est_read_start),
    .est_read_index (est_read_index),
    .est_read_done  (est_read_done),
    .est_read_data  (est_read_data)
  );

  rxeq_cfg u_cfg (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .access     (cfg_access),
    .write      (cfg_write),
    .word       (cfg_word),
    .wdata      (cfg_wdata),
    .wstrb      (cfg_wstrb),
    .rdata      (cfg_rdata),
    .status     (status),
    .drop_count (drop_count),
    .mbist_map  (mbist_map),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data)
  );

endmodule
