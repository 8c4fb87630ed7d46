`timescale 1ns/1ps

module gatesim_bist;

  localparam realtime PERIOD     = 8.695;
  localparam int      RESET_HOLD = 32;       // clk cycles, twice the specification's minimum
  localparam int      SETTLE     = 300;      // past the 256-cycle clear of the top SRAMs
  localparam int      TIME_LIMIT = 20000;    // clk cycles from mbist_en to mbist_done
  localparam int      SRAMS      = 18;

  logic clk       = 1'b0;
  logic aclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic aresetn   = 1'b0;
  logic mbist_en  = 1'b0;
  wire  mbist_done;
  wire  mbist_fail;

  logic        arvalid = 1'b0;
  logic [11:0] araddr  = '0;
  logic        rready  = 1'b0;
  wire         arready;
  wire         rvalid;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;

  // CLOCKS
  // aclk rises on every other rising edge of clk, in the same time step.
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
  rxeq_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .s_smp_tvalid  (1'b0),
    .s_smp_tready  (),
    .s_smp_tdata   (32'd0),
    .s_smp_tuser   (6'd0),
    .m_sb_tvalid   (),
    .m_sb_tready   (1'b1),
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
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      (),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // SRAM NAMES IN MBIST_MAP ORDER
  string sram_name [SRAMS] = '{
    "u_part0 ring buffer 0", "u_part0 ring buffer 1", "u_part0 burst buffer", "u_part0 survivor store",
    "u_part1 ring buffer 0", "u_part1 ring buffer 1", "u_part1 burst buffer", "u_part1 survivor store",
    "u_part2 ring buffer 0", "u_part2 ring buffer 1", "u_part2 burst buffer", "u_part2 survivor store",
    "u_part3 ring buffer 0", "u_part3 ring buffer 1", "u_part3 burst buffer", "u_part3 survivor store",
    "RRC history", "estimate store"
  };
  int sram_words [SRAMS] = '{512, 512, 256, 256, 512, 512, 256, 256, 512, 512, 256, 256, 512, 512, 256, 256, 256, 256};

  // BIST OPERATIONS PER SRAM
  // Every macro's BIST port is watched, so an SRAM that the controllers
  // never reach cannot pass by its silence. March C- takes 10 operations
  // per word.
  int operations [SRAMS];

  initial begin
    for (int index = 0; index < SRAMS; index++) begin
      operations[index] = 0;
    end
  end

  // The macro's name is an escaped identifier, which must end in a space,
  // so it comes as an argument of its own.
`define COUNT_BIST(index, scope, macro) \
  always @(posedge clk) begin \
    if (scope.macro .A_BIST_EN === 1'b1 && scope.macro .A_BIST_MEN === 1'b1 && \
        (scope.macro .A_BIST_WEN === 1'b1 || scope.macro .A_BIST_REN === 1'b1)) begin \
      operations[index]++; \
    end \
  end

  `COUNT_BIST(0, dut.u_part0, \u_ring0.u_macro )
  `COUNT_BIST(1, dut.u_part0, \u_ring1.u_macro )
  `COUNT_BIST(2, dut.u_part0, \u_burst.u_macro )
  `COUNT_BIST(3, dut.u_part0, \u_surv.u_macro )
  `COUNT_BIST(4, dut.u_part1, \u_ring0.u_macro )
  `COUNT_BIST(5, dut.u_part1, \u_ring1.u_macro )
  `COUNT_BIST(6, dut.u_part1, \u_burst.u_macro )
  `COUNT_BIST(7, dut.u_part1, \u_surv.u_macro )
  `COUNT_BIST(8, dut.u_part2, \u_ring0.u_macro )
  `COUNT_BIST(9, dut.u_part2, \u_ring1.u_macro )
  `COUNT_BIST(10, dut.u_part2, \u_burst.u_macro )
  `COUNT_BIST(11, dut.u_part2, \u_surv.u_macro )
  `COUNT_BIST(12, dut.u_part3, \u_ring0.u_macro )
  `COUNT_BIST(13, dut.u_part3, \u_ring1.u_macro )
  `COUNT_BIST(14, dut.u_part3, \u_burst.u_macro )
  `COUNT_BIST(15, dut.u_part3, \u_surv.u_macro )
  `COUNT_BIST(16, dut, \u_hist.u_macro )
  `COUNT_BIST(17, dut, \u_est.u_macro )

  // FAULTS
  // +fault=part2_burst holds bit 5 of word 37 of partition 2's burst
  // buffer at 1, +fault=top_est bit 12 of word 200 of the estimate store
  // at 0. Icarus cannot force a word of an array, so the stuck value is
  // written back on every falling clk edge, between the SRAMs' clock edges.
  logic [8*16-1:0] fault;
  int    fault_bit;

  initial begin
    fault_bit = -1;
    if ($value$plusargs("fault=%s", fault)) begin
      case (fault)
        "part2_burst": fault_bit = 10;
        "top_est":     fault_bit = 17;
        default: begin
          $display("BIST FAIL: unknown fault %0s", fault);
          $finish;
        end
      endcase
      $display("fault %0s forced, MBIST_MAP bit %0d expected", fault, fault_bit);
    end
  end

  always @(negedge clk) begin
    if (fault_bit == 10) begin
      dut.u_part2.\u_burst.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[37][5] = 1'b1;
    end
    if (fault_bit == 17) begin
      dut.\u_est.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[200][12] = 1'b0;
    end
  end

  // WATCHDOG
  // A read that is never answered must end the run with a verdict.
  initial begin
    #((RESET_HOLD + SETTLE + TIME_LIMIT + 1000) * PERIOD);
    $display("BIST FAIL: no result after %0d clk cycles", RESET_HOLD + SETTLE + TIME_LIMIT + 1000);
    $finish;
  end

  // AXI4-LITE READ
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge aclk);
    araddr  = address;
    arvalid = 1'b1;
    do @(posedge aclk); while (arready !== 1'b1);
    @(negedge aclk);
    arvalid = 1'b0;
    rready  = 1'b1;
    do @(posedge aclk); while (rvalid !== 1'b1);
    data     = rdata;
    response = rresp;
    @(negedge aclk);
    rready = 1'b0;
  endtask

  // RUN
  int          errors = 0;
  int          cycles;
  logic        fail_early;
  logic [31:0] status;
  logic [31:0] map;
  logic [1:0]  response;

  initial begin
    repeat (RESET_HOLD) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (SETTLE) @(posedge clk);

    @(negedge clk);
    mbist_en   = 1'b1;
    cycles     = 0;
    fail_early = 1'b0;
    while (mbist_done !== 1'b1 && cycles < TIME_LIMIT) begin
      @(posedge clk);
      cycles++;
      if (mbist_fail !== 1'b0) begin
        fail_early = 1'b1;
      end
    end
    if (mbist_done !== 1'b1) begin
      $display("mbist_done still %b after %0d cycles", mbist_done, cycles);
      errors++;
    end else begin
      $display("mbist_done after %0d clk cycles", cycles);
    end
    if (fail_early) begin
      $display("mbist_fail %b at done, high during the run", mbist_fail);
    end else begin
      $display("mbist_fail %b at done, low during the run", mbist_fail);
    end

    // Results over AXI4-Lite, with mbist_en still high
    repeat (8) @(posedge clk);
    axi_read(12'h010, status, response);
    $display("STATUS 0x%08h, response %0d", status, response);
    if (response !== 2'd0) begin
      errors++;
    end
    axi_read(12'h018, map, response);
    $display("MBIST_MAP 0x%05h, response %0d", map[17:0], response);
    if (response !== 2'd0) begin
      errors++;
    end

    for (int index = 0; index < SRAMS; index++) begin
      $display("%-24s %5d BIST operations (%0d expected), %s", sram_name[index], operations[index],
               10 * sram_words[index], map[index] ? "FAIL" : "pass");
      if (operations[index] != 10 * sram_words[index]) begin
        errors++;
      end
    end

    // Verdict
    if (fault_bit >= 0 && map === (32'd1 << fault_bit) && mbist_fail === 1'b1 && status[2] === 1'b1) begin
      $display("fault %0s seen at MBIST_MAP bit %0d only", fault, fault_bit);
    end
    if (mbist_fail !== 1'b0 || map !== 32'd0 || status[2:0] !== 3'b010) begin
      errors++;
    end
    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
