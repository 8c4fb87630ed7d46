// Wrapper of one 512x64 SRAM with its client ports, read register and access checks.
module rxeq_sram_512x64 #(
  parameter int NPORT = 1
) (
  input  logic              clk,
  input  logic              rst_n,

  // CLIENT PORTS
  input  logic [NPORT-1:0]    req,
  input  logic [NPORT-1:0]    we,
  input  logic [NPORT*9-1:0]  addr,
  input  logic [NPORT*64-1:0] wdata,
  input  logic [NPORT*64-1:0] wmask,
  output logic [63:0]         rdata,        // registered, two cycles after req

  // BIST PORT
  input  logic              bist_sel,       // holds the functional port idle
  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [8:0]        bist_addr,
  input  logic [63:0]       bist_din,
  input  logic [63:0]       bist_bm
);

  logic        men;
  logic        wen;
  logic [8:0]  maddr;
  logic [63:0] mdin;
  logic [63:0] mbm;
  logic [63:0] dout;
  logic        read_d;

  // CLIENT SELECT
  always_comb begin
    men   = 1'b0;
    wen   = 1'b0;
    maddr = '0;
    mdin  = '0;
    mbm   = '0;
    for (int i = 0; i < NPORT; i++) begin
      men   = men | req[i];
      wen   = wen | (req[i] & we[i]);
      maddr = maddr | ({9{req[i]}} & addr[i*9 +: 9]);
      mdin  = mdin | ({64{req[i]}} & wdata[i*64 +: 64]);
      mbm   = mbm | ({64{req[i]}} & wmask[i*64 +: 64]);
    end
    men = men & ~bist_sel;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen & men),
    .A_REN       (~wen & men),
    .A_ADDR      (maddr),
    .A_DIN       (mdin),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (mbm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // READ REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d <= 1'b0;
    end else begin
      read_d <= (men & ~wen) | (bist_en & bist_men & bist_ren);
    end
  end

  always_ff @(posedge clk) begin
    if (read_d) begin
      rdata <= dout;
    end
  end

  // ACCESS CHECKS
  // Every client request must reach the macro: one client at a time, and
  // none while BIST holds the port. The datasheet allows no operation on
  // either port in the cycle before and after A_BIST_EN changes, so A_MEN
  // stays low from the cycle before A_BIST_EN rises to the cycle after it
  // falls, and A_BIST_MEN in the first two and last two cycles of A_BIST_EN.
  logic men_d;
  logic bist_en_d;
  logic bist_en_d2;
  logic bist_men_d;
  logic bist_men_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_d       <= 1'b0;
      bist_en_d   <= 1'b0;
      bist_en_d2  <= 1'b0;
      bist_men_d  <= 1'b0;
      bist_men_d2 <= 1'b0;
    end else begin
      men_d       <= men;
      bist_en_d   <= bist_en;
      bist_en_d2  <= bist_en_d;
      bist_men_d  <= bist_men;
      bist_men_d2 <= bist_men_d;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((req & (req - 1'b1)) == '0) else $error("rxeq_sram_512x64: two clients in one cycle");
      assert (!(|req && bist_sel)) else $error("rxeq_sram_512x64: request lost to BIST");
      assert (!((bist_en || bist_en_d) && men)) else $error("rxeq_sram_512x64: A_MEN high beside A_BIST_EN");
      assert (!(bist_en && !bist_en_d && men_d)) else $error("rxeq_sram_512x64: A_MEN high before A_BIST_EN");
      assert (!(bist_en && !(bist_en_d && bist_en_d2) && bist_men)) else $error("rxeq_sram_512x64: A_BIST_MEN high as A_BIST_EN rises");
      assert (!(!bist_en && bist_en_d && (bist_men_d || bist_men_d2))) else $error("rxeq_sram_512x64: A_BIST_MEN high as A_BIST_EN falls");
    end
  end

endmodule
