// AXI4-Lite register slave in the aclk domain, one access at a time.
module rxeq_regs (
  input  logic        aclk,
  input  logic        rst_n,          // synchronized aresetn

  // AXI4-LITE
  // Byte-address bits 1:0 are not decoded, and every writable bit lies in
  // byte 0, so the upper data bytes and their strobes are not used.
  /* verilator lint_off UNUSEDSIGNAL */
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
  /* verilator lint_on UNUSEDSIGNAL */

  // TRANSFER
  output logic        xfer_start,
  output logic        xfer_write,
  output logic [11:2] xfer_addr,
  output logic [7:0]  xfer_wdata,
  output logic        xfer_wstrb,
  input  logic        xfer_idle,
  input  logic        xfer_core_ready,
  input  logic        xfer_finish,
  input  logic        xfer_error,
  input  logic [31:0] xfer_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4551;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    DISPATCH,
    TRANSFER,
    RESPOND
  } state_t;

  state_t state;
  logic   is_id;

  assign is_id = (xfer_addr == 10'd0);

  // ACCESS SEQUENCE
  // Ready signals are registered: a request seen in IDLE is taken in the
  // next cycle, while its valid signals must still be high.
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= OKAY;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= OKAY;
    end else begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      case (state)
        IDLE: begin
          if (xfer_idle && s_axi_awvalid && s_axi_wvalid) begin
            state         <= TAKE_WRITE;
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
          end else if (xfer_idle && s_axi_arvalid) begin
            state         <= TAKE_READ;
            s_axi_arready <= 1'b1;
          end
        end
        TAKE_WRITE: begin
          state <= DISPATCH;
        end
        TAKE_READ: begin
          state <= DISPATCH;
        end
        DISPATCH: begin
          if (is_id || !xfer_core_ready) begin
            state <= RESPOND;
            if (xfer_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= is_id ? OKAY : SLVERR;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= is_id ? OKAY : SLVERR;
            end
          end else begin
            state <= TRANSFER;
          end
        end
        TRANSFER: begin
          if (xfer_finish) begin
            state <= RESPOND;
            if (xfer_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= xfer_error ? SLVERR : OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= xfer_error ? SLVERR : OKAY;
            end
          end
        end
        RESPOND: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state        <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign xfer_start = (state == DISPATCH) && !is_id && xfer_core_ready;

  // ACCESS FIELDS
  // The clk side reads these while a transfer is open, so none of them has
  // a reset: the asynchronous reset of this domain would change them
  // between aclk edges, inside the clk side's capture window.
  always_ff @(posedge aclk) begin
    if (state == TAKE_WRITE) begin
      xfer_write <= 1'b1;
      xfer_addr  <= s_axi_awaddr[11:2];
      xfer_wdata <= s_axi_wdata[7:0];
      xfer_wstrb <= s_axi_wstrb[0];
    end
    if (state == TAKE_READ) begin
      xfer_write <= 1'b0;
      xfer_addr  <= s_axi_araddr[11:2];
    end
  end

  // READ DATA
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= 32'd0;
    end else if (state == DISPATCH && !xfer_write) begin
      s_axi_rdata <= is_id ? ID_VALUE : 32'd0;
    end else if (state == TRANSFER && xfer_finish && !xfer_write) begin
      s_axi_rdata <= xfer_rdata;
    end
  end

endmodule
