// Timed transfer of register accesses between the aclk and clk domains.
module rxeq_cfg_xfer (
  // ACLK SIDE
  input  logic        aclk,
  input  logic        axi_rst_n,      // synchronized aresetn
  input  logic        start,          // one aclk cycle, only while idle
  input  logic        write,          // this and the fields below hold while the transfer is open
  input  logic [11:2] addr,
  input  logic [7:0]  wdata,
  input  logic        wstrb,
  output logic        idle,
  output logic        core_ready,     // rst_n released, as seen in aclk
  output logic        finish,         // one aclk cycle
  output logic        error,          // with finish: rst_n cut the access
  output logic [31:0] rdata,          // with finish

  // CLK SIDE
  input  logic        clk,
  input  logic        core_rst_n,     // synchronized rst_n
  output logic        cfg_access,
  output logic        cfg_write,
  output logic [8:0]  cfg_word,
  output logic [7:0]  cfg_wdata,
  output logic        cfg_wstrb,
  input  logic [31:0] cfg_rdata,
  output logic        est_read_start,
  output logic [7:0]  est_read_index,
  input  logic        est_read_done,
  input  logic [31:0] est_read_data
);

  // RESET VIEWS
  // These synchronizers have no reset, so their outputs change only on a
  // clock edge. The transfer registers are cleared from them synchronously
  // and never change inside the other domain's capture window.
  logic axi_run_a;                    // aresetn released, seen in aclk
  logic core_run_a;                   // rst_n released, seen in aclk
  logic core_run_c;                   // rst_n released, seen in clk
  logic axi_run_c;                    // aresetn released, seen in clk

  rxeq_sync u_axi_view_a (
    .clk   (aclk),
    .rst_n (1'b1),
    .d     (axi_rst_n),
    .q     (axi_run_a)
  );

  rxeq_sync u_core_view_a (
    .clk   (aclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_run_a)
  );

  rxeq_sync u_core_view_c (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_run_c)
  );

  rxeq_sync u_axi_view_c (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (axi_rst_n),
    .q     (axi_run_c)
  );

  assign core_ready = core_run_a;

  // ACLK REQUEST
  // The request is dropped whole when aresetn has been seen, and answered
  // with an error when rst_n has been seen while it was open.
  logic        request;
  logic        owner;                 // clk side holds the request
  logic        answered;              // clk side has the response
  logic [31:0] response;

  assign finish = request && axi_run_a && (answered || !core_run_a);
  assign error  = !core_run_a;
  assign rdata  = core_run_a ? response : 32'd0;
  assign idle   = axi_run_a && !request && !owner;

  always_ff @(posedge aclk) begin
    if (!axi_run_a || finish) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end
  end

  // CLK ACCESS
  // A request is taken only while both resets are released. core_live falls
  // as soon as rst_n asserts and stops an access in the cycles before
  // core_run_c falls, so no access is answered from a domain in reset.
  logic core_live;
  logic take;
  logic estimate;                     // 0x800 to 0xBFC

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= 1'b1;
    end
  end

  assign take     = request && !owner && core_run_c && axi_run_c && core_live;
  assign estimate = (addr[11:10] == 2'b10);

  assign cfg_access     = take && !estimate;
  assign cfg_write      = write;
  assign cfg_word       = addr[10:2];
  assign cfg_wdata      = wdata;
  assign cfg_wstrb      = wstrb;
  assign est_read_start = take && estimate;
  assign est_read_index = addr[9:2];

  always_ff @(posedge clk) begin
    if (!core_run_c) begin
      owner    <= 1'b0;
      answered <= 1'b0;
    end else if (take) begin
      owner    <= 1'b1;
      answered <= !estimate;
    end else if (owner && !answered && est_read_done) begin
      answered <= 1'b1;
    end else if (owner && answered && !request) begin
      owner    <= 1'b0;
      answered <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_access) begin
      response <= cfg_rdata;
    end else if (owner && !answered && est_read_done) begin
      response <= est_read_data;
    end
  end

endmodule
