`timescale 1ns/1ps

module gatesim_xprop;

  localparam realtime PERIOD     = 8.695;
  localparam int      RESET_HOLD = 16;      // clk cycles, the specification's minimum for rst_n
  localparam int      WATCH      = 400;     // clk cycles after release, past the 256-cycle clear
  localparam int      OUTPUTS    = 21;

  logic clk     = 1'b0;
  logic aclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic aresetn = 1'b0;

  wire        s_smp_tready;
  wire        m_sb_tvalid;
  wire        m_sb_tlast;
  wire [6:0]  m_sb_tuser;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [1:0]  s_axi_rresp;
  wire        mbist_done;
  wire        mbist_fail;

  // CLOCKS
  initial begin
    forever begin
      #(PERIOD / 2);
      clk  = 1'b1;
      aclk = ~aclk;
      #(PERIOD / 2);
      clk  = 1'b0;
    end
  end

  // DESIGN UNDER TEST
  // Every input is idle and known. The flops and SRAMs start unknown.
  rxeq_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .s_smp_tvalid  (1'b0),
    .s_smp_tready  (s_smp_tready),
    .s_smp_tdata   (32'd0),
    .s_smp_tuser   (6'd0),
    .m_sb_tvalid   (m_sb_tvalid),
    .m_sb_tready   (1'b1),
    .m_sb_tdata    (),
    .m_sb_tlast    (m_sb_tlast),
    .m_sb_tuser    (m_sb_tuser),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      (),
    .mbist_en      (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // FORCED UNKNOWN
  // A case names a flop output to hold at X from the release on, to show
  // that the check sees it.
`ifdef GATESIM_FORCE_X
  initial begin
    wait (rst_n === 1'b1);
    force `GATESIM_FORCE_X = 1'bx;
    $display("flop output forced to X at the release");
  end
`endif

  // CONTROL OUTPUTS
  wire [OUTPUTS-1:0] control = {s_smp_tready, m_sb_tvalid, m_sb_tlast, m_sb_tuser, s_axi_awready, s_axi_wready,
                         s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, mbist_done, mbist_fail};

  string control_name [OUTPUTS] = '{
    "s_smp_tready", "m_sb_tvalid", "m_sb_tlast", "m_sb_tuser[6]", "m_sb_tuser[5]", "m_sb_tuser[4]",
    "m_sb_tuser[3]", "m_sb_tuser[2]", "m_sb_tuser[1]", "m_sb_tuser[0]", "s_axi_awready", "s_axi_wready",
    "s_axi_bvalid", "s_axi_bresp[1]", "s_axi_bresp[0]", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp[1]",
    "s_axi_rresp[0]", "mbist_done", "mbist_fail"
  };

  // RUN
  // Both resets are held together for the minimum length, then every
  // control output is sampled on each clk edge for the whole watch.
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];
  int first_high [OUTPUTS];
  int errors = 0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index]  = -1;
      first_high[index]     = -1;
    end

    repeat (RESET_HOLD) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;

    for (int cycle = 0; cycle < WATCH; cycle++) begin
      @(posedge clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (control[OUTPUTS - 1 - index] !== 1'b0 && control[OUTPUTS - 1 - index] !== 1'b1) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end else if (control[OUTPUTS - 1 - index] === 1'b1 && first_high[index] < 0) begin
          first_high[index] = cycle;
        end
      end
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("%-15s unknown in %0d of %0d cycles, first in cycle %0d after release", control_name[index],
                 unknown_cycles[index], WATCH, first_unknown[index]);
        errors++;
      end else begin
        if (first_high[index] < 0) begin
          $display("%-15s known in all %0d cycles, low throughout", control_name[index], WATCH);
        end else begin
          $display("%-15s known in all %0d cycles, first high in cycle %0d", control_name[index], WATCH, first_high[index]);
        end
      end
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d outputs unknown", errors);
    end
    $finish;
  end

endmodule
