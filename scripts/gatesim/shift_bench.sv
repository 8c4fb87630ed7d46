`timescale 1ns/1ps

module gatesim_shift;

`ifdef GATESIM_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_FLOPS = 600;     // the specification's chain limit
  localparam int SPAN      = 1024;    // every phase is longer than any chain
  localparam int PHASES    = 7;
  localparam int CYCLES    = PHASES * SPAN;
  localparam realtime HALF_PERIOD = 25.0;

  logic              clock   = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int                scan_flops;

  always #(HALF_PERIOD) clock = ~clock;

  // DESIGN UNDER TEST
  // Every functional input is held low. Only the scan path matters here,
  // and both clock pins take the shift clock in phase.
`ifdef GATESIM_TOP
  rxeq_top dut (
    .clk           (clock),
    .aclk          (clock),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .s_smp_tvalid  (1'b0),
    .s_smp_tready  (),
    .s_smp_tdata   (32'd0),
    .s_smp_tuser   (6'd0),
    .m_sb_tvalid   (),
    .m_sb_tready   (1'b0),
    .m_sb_tdata    (),
    .m_sb_tlast    (),
    .m_sb_tuser    (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (),
    .mbist_fail    ()
  );
`else
  rxeq_part dut (
    .clk        (clock),
    .rst_n      (1'b1),
    .part_id    (2'd0),
    .smp_valid  (1'b0),
    .smp_data   (32'd0),
    .smp_user   (4'd0),
    .cfg_we     (1'b0),
    .cfg_addr   (4'd0),
    .cfg_data   (16'd0),
    .est_valid  (),
    .est_ready  (1'b0),
    .est_data   (),
    .est_index  (),
    .sb_valid   (),
    .sb_ready   (1'b0),
    .sb_data    (),
    .sb_last    (),
    .sb_user    (),
    .sb_drop    (),
    .mbist_en   (1'b0),
    .mbist_done (),
    .mbist_fail (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // PATTERNS
  // Phases: flush with zeros, a single one that measures the length, all
  // ones, all zeros, square waves of period 2, 4 and 8, a pseudo-random
  // sequence that differs between chains, and zeros to empty the chains.
  function automatic logic pattern(int chain, int cycle);
    int phase;
    int step;
    int unsigned mixed;
    phase = cycle / SPAN;
    step  = cycle % SPAN;
    mixed = (step * 32'd2654435761) ^ ((chain + 1) * 32'd40503);
    case (phase)
      1:       return step == 0;
      2:       return 1'b1;
      4:       return 1'(step >> (chain % 3));
      5:       return mixed[17] ^ mixed[23];
      default: return 1'b0;
    endcase
  endfunction

  // SHIFT
  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("SHIFT FAIL: no +scan_flops given");
      $finish;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = pattern(chain, cycle);
      end
      scan_in = sent[cycle];
    end
    check();
    $finish;
  end

  // CHECK
  // A chain of n flops gives back at scan_out, n cycles later, exactly what
  // went into scan_in. Its length is where the single one comes out.

  task automatic check();
    int total;
    int errors;
    total  = 0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      int unknown;
      length = -1;
      for (int cycle = SPAN; cycle < 2 * SPAN && length < 0; cycle++) begin
        if (seen[cycle][chain] === 1'b1) begin
          length = cycle - SPAN;
        end
      end
      if (length < 1) begin
        $display("chain %0d: no single one back within %0d shifts", chain, SPAN);
        errors++;
        continue;
      end
      wrong   = 0;
      unknown = 0;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== 1'b0 && seen[cycle][chain] !== 1'b1) begin
          unknown++;
        end else if (seen[cycle][chain] !== sent[cycle - length][chain]) begin
          wrong++;
        end
      end
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown",
               chain, length, CYCLES - length, wrong, unknown);
      if (wrong > 0 || unknown > 0 || length > MAX_FLOPS) begin
        errors++;
      end
      total += length;
    end
    if (total == scan_flops) begin
      $display("chains hold all %0d scan flops of the netlist", total);
    end else begin
      $display("chains hold %0d flops but the netlist has %0d scan flops", total, scan_flops);
      errors++;
    end
    if (errors == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL: %0d errors", errors);
    end
  endtask

endmodule
