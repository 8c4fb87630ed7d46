// Configuration and status registers of the clk domain, mirrored into the partitions.
module rxeq_cfg (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER ACCESS
  input  logic        access,        // one cycle
  input  logic        write,
  input  logic [8:0]  word,          // byte address bits 10:2
  input  logic [7:0]  wdata,         // byte 0, the only byte with writable bits
  input  logic        wstrb,
  output logic [31:0] rdata,         // for the word presented now

  // READ-ONLY SOURCES
  input  logic [2:0]  status,        // {fail, done, running}
  input  logic [31:0] drop_count,
  input  logic [17:0] mbist_map,

  // PARTITION MIRROR
  output logic        cfg_we,
  output logic [3:0]  cfg_addr,
  output logic [15:0] cfg_data
);

  localparam logic [8:0] WORD_CARRIER_EN = 9'd1;
  localparam logic [8:0] WORD_SOFT_SHIFT = 9'd2;
  localparam logic [8:0] WORD_TS_SEL     = 9'd3;
  localparam logic [8:0] WORD_STATUS     = 9'd4;
  localparam logic [8:0] WORD_DROP_COUNT = 9'd5;
  localparam logic [8:0] WORD_MBIST_MAP  = 9'd6;

  logic [7:0] carrier_en;
  logic [3:0] soft_shift;
  logic [1:0] ts_sel;
  logic       write_low_byte;

  assign write_low_byte = access && write && wstrb;

  // SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_en <= 8'hFF;
      soft_shift <= 4'd9;
      ts_sel     <= 2'd3;
    end else if (write_low_byte) begin
      case (word)
        WORD_CARRIER_EN: carrier_en <= wdata[7:0];
        WORD_SOFT_SHIFT: soft_shift <= wdata[3:0];
        WORD_TS_SEL:     ts_sel     <= wdata[1:0];
        default: begin
        end
      endcase
    end
  end

  // READ
  always_comb begin
    case (word)
      WORD_CARRIER_EN: rdata = {24'd0, carrier_en};
      WORD_SOFT_SHIFT: rdata = {28'd0, soft_shift};
      WORD_TS_SEL:     rdata = {30'd0, ts_sel};
      WORD_STATUS:     rdata = {29'd0, status};
      WORD_DROP_COUNT: rdata = drop_count;
      WORD_MBIST_MAP:  rdata = {14'd0, mbist_map};
      default:         rdata = 32'd0;
    endcase
  end

  // MIRROR
  // The partitions load the whole register, one cycle after it is written here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we   <= 1'b0;
      cfg_addr <= 4'd0;
      cfg_data <= 16'd0;
    end else begin
      cfg_we <= 1'b0;
      if (write_low_byte && (word == WORD_CARRIER_EN || word == WORD_SOFT_SHIFT || word == WORD_TS_SEL)) begin
        cfg_we   <= 1'b1;
        cfg_addr <= word[3:0];
        case (word)
          WORD_CARRIER_EN: cfg_data <= {8'd0, wdata[7:0]};
          WORD_SOFT_SHIFT: cfg_data <= {12'd0, wdata[3:0]};
          default:         cfg_data <= {14'd0, wdata[1:0]};
        endcase
      end
    end
  end

endmodule
