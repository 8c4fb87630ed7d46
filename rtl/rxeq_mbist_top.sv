// Memory BIST at the top: start of all controllers, the top's own controller and the results.
module rxeq_mbist_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,        // asynchronous pin

  // PARTITIONS
  output logic        part_mbist_en,   // to every partition
  input  logic [3:0]  part_done,
  input  logic [15:0] part_fail,       // partition p in bits 4p+3:4p

  // TOP SRAMS (0 RRC history, 1 estimate store)
  output logic        hold,
  output logic        request,         // mbist_en synchronized, a cycle ahead of hold
  output logic        sel,
  output logic        bist_en,
  output logic [1:0]  bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_din,
  input  logic [31:0] hist_rdata,
  input  logic [31:0] est_rdata,

  // RESULTS
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [2:0]  status,          // {fail, done, running}
  output logic [17:0] mbist_map
);

  // START
  logic enable_sync;

  rxeq_sync u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (enable_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_mbist_en <= 1'b0;
    end else begin
      part_mbist_en <= enable_sync;
    end
  end

  assign request = enable_sync;

  // TOP CONTROLLER
  // Both top SRAMs are 256x32, so the upper address bit and the upper data
  // word of the controller are not used.
  logic        top_done;
  logic [1:0]  top_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  bist_addr_full;
  logic [63:0] bist_din_full;
  /* verilator lint_on UNUSEDSIGNAL */

  rxeq_mbist #(
    .NSRAM (2),
    .WIDE  (2'b00)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (part_mbist_en),
    .hold      (hold),
    .sel       (sel),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr_full),
    .bist_din  (bist_din_full),
    .rdata     ({32'd0, est_rdata, 32'd0, hist_rdata}),
    .done      (top_done),
    .fail      (top_fail)
  );

  assign bist_addr = bist_addr_full[7:0];
  assign bist_din  = bist_din_full[31:0];

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      mbist_map  <= '0;
    end else begin
      mbist_done <= top_done && (&part_done);
      mbist_fail <= (|top_fail) || (|part_fail);
      mbist_map  <= {top_fail, part_fail};
    end
  end

  assign status = {mbist_fail, mbist_done, part_mbist_en && !mbist_done};

endmodule
