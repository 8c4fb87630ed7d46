// March C- controller that tests its SRAMs one after another through their BIST ports.
module rxeq_mbist #(
  parameter int               NSRAM = 4,
  parameter logic [NSRAM-1:0] WIDE  = '1      // bit i: 1 = SRAM i is 512x64, 0 = 256x32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,      // mbist_en, synchronous to clk, level
  output logic              hold,       // functional logic gates every SRAM request with ~hold; high from the first cycle of start until rst_n
  output logic              sel,        // select register, output of flop sel_q: rises one cycle after hold, holds every functional port idle (wrapper bist_sel)
  output logic              bist_en,    // A_BIST_EN of every SRAM: rises one cycle after sel, falls one cycle before sel
  output logic [NSRAM-1:0]  bist_men,   // only the SRAM under test
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [8:0]        bist_addr,  // 256x32 SRAMs use bits 7:0
  output logic [63:0]       bist_din,   // 256x32 SRAMs use bits 31:0; bit mask is all ones
  input  logic [NSRAM*64-1:0] rdata,    // wrapper read data of SRAM i in bits 64i+63:64i (zero-extended), two cycles after the read
  output logic              done,       // all SRAMs tested; high until start falls
  output logic [NSRAM-1:0]  fail        // per SRAM, sticky until rst_n
);

  localparam int INDEX_WIDTH = (NSRAM > 1) ? $clog2(NSRAM) : 1;

  typedef enum logic [3:0] {
    IDLE,
    ENTER,
    OPEN_FIRST,
    OPEN_SECOND,
    RUN,
    CLOSE_FIRST,
    CLOSE_SECOND,
    LEAVE,
    SETTLE,
    FINISHED
  } state_t;

  state_t                 state;
  state_t                 state_next;
  logic                   started;
  logic                   sel_q;
  logic                   bist_en_q;
  logic [INDEX_WIDTH-1:0] index;
  logic [2:0]             element;
  logic [8:0]             address;
  logic                   phase;      // 0 read, 1 write in a two-operation element

  // REQUEST HOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  assign hold = start | started;

  // MARCH C- ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic       single;
  logic       is_read;
  logic       read_value;
  logic       write_value;
  logic       down;
  logic       last_operation;
  logic [8:0] last_address;
  logic       address_end;
  logic       last_element;
  logic       last_sram;

  assign single         = (element == 3'd0) || (element == 3'd5);
  assign is_read        = (element == 3'd5) || (!single && !phase);
  assign read_value     = (element == 3'd2) || (element == 3'd4);
  assign write_value    = (element == 3'd1) || (element == 3'd3);
  assign down           = (element == 3'd3) || (element == 3'd4);
  assign last_operation = single || phase;
  assign last_address   = WIDE[index] ? 9'd511 : 9'd255;
  assign address_end    = down ? (address == 9'd0) : (address == last_address);
  assign last_element   = (element == 3'd5);
  assign last_sram      = (index == INDEX_WIDTH'(NSRAM - 1));

  // SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = ENTER;
        end
      end
      ENTER: begin
        state_next = OPEN_FIRST;
      end
      OPEN_FIRST: begin
        state_next = OPEN_SECOND;
      end
      OPEN_SECOND: begin
        state_next = RUN;
      end
      RUN: begin
        if (last_operation && address_end && last_element && last_sram) begin
          state_next = CLOSE_FIRST;
        end
      end
      CLOSE_FIRST: begin
        state_next = CLOSE_SECOND;
      end
      CLOSE_SECOND: begin
        state_next = LEAVE;
      end
      LEAVE: begin
        state_next = SETTLE;
      end
      SETTLE: begin
        state_next = FINISHED;
      end
      FINISHED: begin
        if (!start) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // SELECT AND BIST ENABLE
  // sel_q stays a flop of its own with nothing after it, because the timing
  // modes set its output by case analysis. The datasheet allows no access in
  // the cycle next to a change of A_BIST_EN, so A_BIST_EN is high for two
  // idle cycles on each side of the test.
  logic sel_next;
  logic bist_en_next;

  assign bist_en_next = (state_next == OPEN_FIRST) || (state_next == OPEN_SECOND) || (state_next == RUN) ||
                        (state_next == CLOSE_FIRST) || (state_next == CLOSE_SECOND);
  assign sel_next     = bist_en_next || (state_next == ENTER) || (state_next == LEAVE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q     <= 1'b0;
      bist_en_q <= 1'b0;
    end else begin
      sel_q     <= sel_next;
      bist_en_q <= bist_en_next;
    end
  end

  assign sel     = sel_q;
  assign bist_en = bist_en_q;

  // ADDRESS GENERATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index   <= '0;
      element <= 3'd0;
      address <= 9'd0;
      phase   <= 1'b0;
    end else if (state == RUN) begin
      if (!last_operation) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!address_end) begin
          address <= down ? address - 9'd1 : address + 9'd1;
        end else if (!last_element) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;
        end else begin
          element <= 3'd0;
          address <= 9'd0;
          index   <= last_sram ? '0 : index + INDEX_WIDTH'(1);
        end
      end
    end
  end

  // BIST PORT
  always_comb begin
    bist_men = '0;
    if (state == RUN) begin
      bist_men[index] = 1'b1;
    end
  end

  assign bist_wen  = (state == RUN) && !is_read;
  assign bist_ren  = (state == RUN) && is_read;
  assign bist_addr = address;
  assign bist_din  = {64{write_value}};

  // COMPARE
  // Read data arrives two cycles after the read, so the expected value and
  // the SRAM index travel along with it.
  logic [1:0]             check;
  logic [1:0]             expect_one;
  logic [INDEX_WIDTH-1:0] check_index [0:1];
  logic [63:0]            read_word;
  logic [63:0]            compare_mask;
  logic                   mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check          <= 2'b00;
      expect_one     <= 2'b00;
      check_index[0] <= '0;
      check_index[1] <= '0;
    end else begin
      check          <= {check[0], bist_ren};
      expect_one     <= {expect_one[0], read_value};
      check_index[0] <= index;
      check_index[1] <= check_index[0];
    end
  end

  always_comb begin
    read_word = rdata[63:0];
    for (int i = 1; i < NSRAM; i++) begin
      if (check_index[1] == INDEX_WIDTH'(i)) begin
        read_word = rdata[64*i +: 64];
      end
    end
  end

  assign compare_mask = WIDE[check_index[1]] ? {64{1'b1}} : {32'd0, {32{1'b1}}};
  assign mismatch     = |((read_word ^ {64{expect_one[1]}}) & compare_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (check[1] && mismatch) begin
      fail[check_index[1]] <= 1'b1;
    end
  end

  // DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (state_next == FINISHED) && start;
    end
  end

endmodule
