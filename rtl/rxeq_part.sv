// Partition: capture, burst timing and channel fit, equalizer and soft-bit output for two carriers.
`ifndef RXEQ_ACS_LANES
`define RXEQ_ACS_LANES 8
`endif

module rxeq_part #(
  parameter int ACS_LANES = `RXEQ_ACS_LANES  // 8 or 16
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

  localparam logic [3:0] CFG_CARRIER_EN = 4'd1;
  localparam logic [3:0] CFG_SOFT_SHIFT = 4'd2;
  localparam logic [3:0] CFG_TS_SEL     = 4'd3;

  // RESET
  logic rst_sync_n;

  rxeq_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  // PORT REGISTERS
  // Every input is registered next to its pin. The ready inputs drive only
  // the enables of the two-entry output stages in rxeq_sb_pack.
  logic        smp_valid_q;
  logic [31:0] smp_data_q;
  logic [3:0]  smp_user_q;
  logic        cfg_we_q;
  logic [3:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;
  logic [1:0]  part_id_q;
  logic        mbist_en_q;
  logic        sb_drop_next;
  logic        bist_done;
  logic [3:0]  bist_fail;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      smp_valid_q <= 1'b0;
      cfg_we_q    <= 1'b0;
      part_id_q   <= '0;
      mbist_en_q  <= 1'b0;
      sb_drop     <= 1'b0;
      mbist_done  <= 1'b0;
      mbist_fail  <= '0;
    end else begin
      smp_valid_q <= smp_valid;
      cfg_we_q    <= cfg_we;
      part_id_q   <= part_id;
      mbist_en_q  <= mbist_en;
      sb_drop     <= sb_drop_next;
      mbist_done  <= bist_done;
      mbist_fail  <= bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
    smp_user_q <= smp_user;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // CONFIGURATION
  // Only this partition's two CARRIER_EN bits are kept.
  logic [1:0] carrier_en;
  logic [3:0] soft_shift;
  logic [1:0] ts_sel;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      carrier_en <= 2'b11;
      soft_shift <= 4'd9;
      ts_sel     <= 2'b11;
    end else if (cfg_we_q) begin
      case (cfg_addr_q)
        CFG_CARRIER_EN: carrier_en <= cfg_data_q[2*part_id_q +: 2];
        CFG_SOFT_SHIFT: soft_shift <= cfg_data_q[3:0];
        CFG_TS_SEL:     ts_sel     <= cfg_data_q[1:0];
        default: ;
      endcase
    end
  end

  // RING BUFFER PHASE
  // Readers request the ring buffers in one phase and capture writes in the
  // other, so a sample never competes with a burst read.
  logic read_slot;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // MEMORY BIST
  logic               hold;
  logic               bist_sel;
  logic               bist_en;
  logic [3:0]         bist_men;
  logic               bist_wen;
  logic               bist_ren;
  logic [8:0]         bist_addr;
  logic [63:0]        bist_din;
  logic [63:0]        ring0_rdata;
  logic [63:0]        ring1_rdata;
  logic [31:0]        burst_rdata;
  logic [31:0]        surv_rdata;

  rxeq_mbist #(
    .NSRAM (4),
    .WIDE  (4'b0011)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .start     (mbist_en_q),
    .hold      (hold),
    .sel       (bist_sel),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rdata     ({32'd0, surv_rdata, 32'd0, burst_rdata, ring1_rdata, ring0_rdata}),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  // CAPTURE
  logic [1:0]      cap_req;
  logic [8:0]      cap_addr;
  logic [63:0]     cap_wdata;
  logic [63:0]     cap_wmask;
  logic [1:0]      mid_event;
  logic [1:0]      close_event;
  logic [1:0][1:0] slot;
  logic [1:0][1:0] marks;
  logic [1:0][8:0] position;
  logic [1:0][8:0] level;

  rxeq_capture u_capture (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .hold        (hold),
    .smp_valid   (smp_valid_q),
    .smp_data    (smp_data_q),
    .smp_user    (smp_user_q),
    .write_slot  (~read_slot),
    .ring_req    (cap_req),
    .ring_addr   (cap_addr),
    .ring_wdata  (cap_wdata),
    .ring_wmask  (cap_wmask),
    .mid_event   (mid_event),
    .close_event (close_event),
    .slot        (slot),
    .marks       (marks),
    .position    (position),
    .level       (level)
  );

  // SCHEDULER
  logic            job_carrier;
  logic            job_half;
  logic [5:0]      job_burst_start;
  logic            job_sequence;
  logic [15:0]     job_peak;
  logic [1:0]      job_slot;
  logic [1:0]      job_ts_sel;
  logic [3:0]      job_soft_shift;
  logic [1:0]      job_xm1;
  logic [1:0]      job_xm2;
  logic            job_paced;
  logic [8:0]      job_level;
  logic            corr_start;
  logic            corr_done;
  logic [5:0]      corr_burst_start;
  logic            corr_sequence;
  logic [15:0]     corr_peak;
  logic            fit_start;
  logic            fit_done;
  logic            est_start;
  logic            est_done;
  logic            mfc_start;
  logic            job_abort;
  logic            corr_pause;
  logic            corr_resume;
  logic            corr_paused;
  logic            mfc_done;
  logic            mlse_start;
  logic            mlse_done;
  logic            pkt_start;
  logic            pkt_carrier;
  logic            pkt_half;
  logic            pkt_sequence;
  logic [1:0]      pkt_slot;
  logic            pkt_reading;
  logic            pkt_idle;

  rxeq_seq u_seq (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .hold             (hold),
    .carrier_en       (carrier_en),
    .soft_shift       (soft_shift),
    .ts_sel           (ts_sel),
    .mid_event        (mid_event),
    .close_event      (close_event),
    .slot             (slot),
    .marks            (marks),
    .position         (position),
    .level            (level),
    .job_carrier      (job_carrier),
    .job_half         (job_half),
    .job_burst_start  (job_burst_start),
    .job_sequence     (job_sequence),
    .job_peak         (job_peak),
    .job_slot         (job_slot),
    .job_ts_sel       (job_ts_sel),
    .job_soft_shift   (job_soft_shift),
    .job_xm1          (job_xm1),
    .job_xm2          (job_xm2),
    .job_paced        (job_paced),
    .job_level        (job_level),
    .corr_start       (corr_start),
    .corr_pause       (corr_pause),
    .corr_resume      (corr_resume),
    .corr_paused      (corr_paused),
    .corr_done        (corr_done),
    .corr_burst_start (corr_burst_start),
    .corr_sequence    (corr_sequence),
    .corr_peak        (corr_peak),
    .fit_start        (fit_start),
    .fit_done         (fit_done),
    .est_start        (est_start),
    .est_done         (est_done),
    .mfc_start        (mfc_start),
    .job_abort        (job_abort),
    .mfc_done         (mfc_done),
    .mlse_start       (mlse_start),
    .mlse_done        (mlse_done),
    .pkt_start        (pkt_start),
    .pkt_carrier      (pkt_carrier),
    .pkt_half         (pkt_half),
    .pkt_sequence     (pkt_sequence),
    .pkt_slot         (pkt_slot),
    .pkt_reading      (pkt_reading),
    .pkt_idle         (pkt_idle),
    .sb_drop          (sb_drop_next)
  );

  // RING BUFFER READERS
  // Only one reader works at a time, always on the ring buffer of the job's
  // carrier. The correlator and the fit drive the shared multiply-accumulate
  // in rxeq_mfc while the filter is idle, each holding its op lines low when
  // it has nothing to send.
  logic [63:0]        ring_rdata;
  logic               corr_req;
  logic [8:0]         corr_addr;
  logic               fit_req;
  logic [8:0]         fit_addr;
  logic               mfc_req;
  logic [8:0]         mfc_addr;
  logic               result_valid;
  logic signed [40:0] result_re;
  logic signed [20:0] result_im;
  logic [31:0]        result_rounded;

  assign ring_rdata = job_carrier ? ring1_rdata : ring0_rdata;

  logic        corr_mac_valid;
  logic [31:0] corr_mac_a;
  logic [31:0] corr_mac_b;
  logic        corr_mac_first;
  logic        corr_mac_last;
  logic [1:0]  corr_mac_shift;

  rxeq_corr u_corr (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .start          (corr_start),
    .pause          (corr_pause),
    .resume         (corr_resume),
    .abort          (hold),
    .paused         (corr_paused),
    .ts_sel         (job_ts_sel),
    .done           (corr_done),
    .burst_start    (corr_burst_start),
    .sequence_found (corr_sequence),
    .peak           (corr_peak),
    .read_slot      (read_slot),
    .ring_req       (corr_req),
    .ring_addr      (corr_addr),
    .ring_rdata     (ring_rdata),
    .mac_valid      (corr_mac_valid),
    .mac_a          (corr_mac_a),
    .mac_b          (corr_mac_b),
    .mac_first      (corr_mac_first),
    .mac_last       (corr_mac_last),
    .mac_shift      (corr_mac_shift),
    .result_valid   (result_valid),
    .result_re      (result_re),
    .result_im      (result_im)
  );

  logic [5:0][31:0] taps;
  logic [31:0]      rho1;
  logic [31:0]      rho2;
  logic [15:0]      signal_power;
  logic [15:0]      noise_power;
  logic             fit_mac_valid;
  logic [31:0]      fit_mac_a;
  logic [31:0]      fit_mac_b;
  logic             fit_mac_conj;
  logic             fit_mac_first;
  logic             fit_mac_last;
  logic [1:0]       fit_mac_shift;

  rxeq_lsfit u_lsfit (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_mode      (test_mode),
    .start          (fit_start),
    .abort          (hold | job_abort),
    .carrier        (job_carrier),
    .sequence_found (job_sequence),
    .burst_start    (job_burst_start),
    .done           (fit_done),
    .read_slot      (read_slot),
    .ring_req       (fit_req),
    .ring_addr      (fit_addr),
    .ring_rdata     (ring_rdata),
    .mac_valid      (fit_mac_valid),
    .mac_a          (fit_mac_a),
    .mac_b          (fit_mac_b),
    .mac_conj       (fit_mac_conj),
    .mac_first      (fit_mac_first),
    .mac_last       (fit_mac_last),
    .mac_shift      (fit_mac_shift),
    .result_valid   (result_valid),
    .result_re      (result_re),
    .result_im      (result_im[17:0]),
    .result_rounded (result_rounded),
    .taps           (taps),
    .rho1           (rho1),
    .rho2           (rho2),
    .signal_power   (signal_power),
    .noise_power    (noise_power)
  );

  logic        mfc_bb_req;
  logic [7:0]  mfc_bb_addr;
  logic [31:0] mfc_bb_wdata;

  rxeq_mfc u_mfc (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_mode      (test_mode),
    .mac_valid      (corr_mac_valid | fit_mac_valid),
    .mac_a          (corr_mac_a | fit_mac_a),
    .mac_b          (corr_mac_b | fit_mac_b),
    .mac_conj       (corr_mac_valid | fit_mac_conj),  // correlator ops always conjugate
    .mac_first      (corr_mac_first | fit_mac_first),
    .mac_last       (corr_mac_last | fit_mac_last),
    .mac_shift      (corr_mac_shift | fit_mac_shift),
    .result_valid   (result_valid),
    .result_re      (result_re),
    .result_im      (result_im),
    .result_rounded (result_rounded),
    .start          (mfc_start),
    .abort          (hold | job_abort),
    .carrier        (job_carrier),
    .half           (job_half),
    .burst_start    (job_burst_start),
    .taps           (taps),
    .paced          (job_paced),
    .level          (job_level),
    .done           (mfc_done),
    .read_slot      (read_slot),
    .ring_req       (mfc_req),
    .ring_addr      (mfc_addr),
    .ring_rdata     (ring_rdata),
    .bb_req         (mfc_bb_req),
    .bb_addr        (mfc_bb_addr),
    .bb_wdata       (mfc_bb_wdata)
  );

  // SEQUENCE ESTIMATOR
  // rho goes in as computed; the estimator conjugates it for the first half.
  logic        mlse_bb_req;
  logic [7:0]  mlse_bb_addr;
  logic        mlse_ss_req;
  logic        mlse_ss_we;
  logic [7:0]  mlse_ss_addr;
  logic [31:0] mlse_ss_wdata;

  rxeq_mlse #(
    .ACS_LANES (ACS_LANES)
  ) u_mlse (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .start      (mlse_start),
    .dir        (~job_half),
    .carrier    (job_carrier),
    .rho1_i     (rho1[15:0]),
    .rho1_q     (rho1[31:16]),
    .rho2_i     (rho2[15:0]),
    .rho2_q     (rho2[31:16]),
    .xm1        (job_xm1),
    .xm2        (job_xm2),
    .soft_shift (job_soft_shift),
    .abort      (hold | job_abort),
    .done       (mlse_done),
    .bb_req     (mlse_bb_req),
    .bb_addr    (mlse_bb_addr),
    .bb_rdata   (burst_rdata),
    .ss_req     (mlse_ss_req),
    .ss_we      (mlse_ss_we),
    .ss_addr    (mlse_ss_addr),
    .ss_wdata   (mlse_ss_wdata),
    .ss_rdata   (surv_rdata)
  );

  // OUTPUT
  logic       pack_ss_req;
  logic [7:0] pack_ss_addr;

  rxeq_sb_pack u_sb_pack (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .hold            (hold),
    .pkt_start       (pkt_start),
    .pkt_carrier     (pkt_carrier),
    .pkt_half        (pkt_half),
    .pkt_sequence    (pkt_sequence),
    .pkt_slot        (pkt_slot),
    .pkt_reading     (pkt_reading),
    .pkt_idle        (pkt_idle),
    .ss_req          (pack_ss_req),
    .ss_addr         (pack_ss_addr),
    .ss_rdata        (surv_rdata[11:0]),
    .est_start       (est_start),
    .est_carrier     (job_carrier),
    .est_slot        (job_slot),
    .est_sequence    (job_sequence),
    .est_burst_start (job_burst_start),
    .est_peak        (job_peak),
    .est_taps        (taps),
    .est_signal      (signal_power),
    .est_noise       (noise_power),
    .est_done        (est_done),
    .sb_valid        (sb_valid),
    .sb_ready        (sb_ready),
    .sb_data         (sb_data),
    .sb_last         (sb_last),
    .sb_user         (sb_user),
    .est_valid       (est_valid),
    .est_ready       (est_ready),
    .est_data        (est_data),
    .est_index       (est_index)
  );

  // SRAMS
  // Every functional request is gated with ~hold, so none is lost when BIST
  // takes the ports.
  logic [3:0] ring0_req;
  logic [3:0] ring1_req;
  logic [1:0] burst_req;
  logic [1:0] surv_req;

  assign ring0_req = {mfc_req & ~job_carrier, fit_req & ~job_carrier, corr_req & ~job_carrier, cap_req[0]}
                   & {4{~hold}};
  assign ring1_req = {mfc_req & job_carrier, fit_req & job_carrier, corr_req & job_carrier, cap_req[1]}
                   & {4{~hold}};
  assign burst_req = {mlse_bb_req, mfc_bb_req} & {2{~hold}};
  assign surv_req  = {pack_ss_req, mlse_ss_req} & {2{~hold}};

  rxeq_sram_512x64 #(
    .NPORT (4)
  ) u_ring0 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .req       (ring0_req),
    .we        (4'b0001),
    .addr      ({mfc_addr, fit_addr, corr_addr, cap_addr}),
    .wdata     ({192'd0, cap_wdata}),
    .wmask     ({192'd0, cap_wmask}),
    .rdata     (ring0_rdata),
    .bist_sel  (bist_sel),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  rxeq_sram_512x64 #(
    .NPORT (4)
  ) u_ring1 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .req       (ring1_req),
    .we        (4'b0001),
    .addr      ({mfc_addr, fit_addr, corr_addr, cap_addr}),
    .wdata     ({192'd0, cap_wdata}),
    .wmask     ({192'd0, cap_wmask}),
    .rdata     (ring1_rdata),
    .bist_sel  (bist_sel),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  rxeq_sram_256x32 #(
    .NPORT (2)
  ) u_burst (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .req       (burst_req),
    .we        (2'b01),
    .addr      ({mlse_bb_addr, mfc_bb_addr}),
    .wdata     ({32'd0, mfc_bb_wdata}),
    .wmask     ({32'd0, {32{1'b1}}}),
    .rdata     (burst_rdata),
    .bist_sel  (bist_sel),
    .bist_en   (bist_en),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  rxeq_sram_256x32 #(
    .NPORT (2)
  ) u_surv (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .req       (surv_req),
    .we        ({1'b0, mlse_ss_we}),
    .addr      ({pack_ss_addr, mlse_ss_addr}),
    .wdata     ({32'd0, mlse_ss_wdata}),
    .wmask     ({32'd0, {32{1'b1}}}),
    .rdata     (surv_rdata),
    .bist_sel  (bist_sel),
    .bist_en   (bist_en),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  // SCAN
  // Chains are stitched after placement. Until then scan_en and scan_in
  // have no load and the outputs are tied low.
  logic scan_unused;

  assign scan_unused = scan_en ^ (^scan_in);
  assign scan_out    = '0;

endmodule
