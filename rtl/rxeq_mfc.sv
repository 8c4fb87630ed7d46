// Channel-matched filter and diversity combiner, and the complex multiply-accumulate unit it shares with the correlator and the fit.
module rxeq_mfc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // SHARED MULTIPLY-ACCUMULATE
  // acc (+)= (conj(a) or a) * b << shift, a result after every op marked last
  input  logic               mac_valid,
  input  logic [31:0]        mac_a,            // {Q, I}
  input  logic [31:0]        mac_b,
  input  logic               mac_conj,
  input  logic               mac_first,
  input  logic               mac_last,
  input  logic [1:0]         mac_shift,        // 0, 10, 18 or 2 bits
  output logic               result_valid,
  output logic signed [40:0] result_re,
  output logic signed [20:0] result_im,        // low bits, enough for the users outside
  output logic [31:0]        result_rounded,   // sat16(rnd(result, 14)) as {Q, I}

  // FILTER CONTROL
  input  logic               start,
  input  logic               abort,
  input  logic               carrier,
  input  logic               half,             // 0 first half (symbols 108 down to -1), 1 second half (121 to 230)
  input  logic [5:0]         burst_start,
  input  logic [5:0][31:0]   taps,             // h_{a,l} as {Q, I} at index 3a + l
  input  logic               paced,            // read only samples already captured
  input  logic [8:0]         level,            // slot sample captured on both antennas
  output logic               done,

  // RING BUFFER READ
  input  logic               read_slot,
  output logic               ring_req,
  output logic [8:0]         ring_addr,
  input  logic [63:0]        ring_rdata,       // two cycles after ring_req

  // BURST BUFFER WRITE
  output logic               bb_req,
  output logic [7:0]         bb_addr,
  output logic [31:0]        bb_wdata
);

  localparam logic [6:0] LAST_READ  = 7'd111;
  localparam logic [6:0] LAST_WRITE = 7'd109;

  logic        busy;
  logic [6:0]  read_count;
  logic        reading;
  logic        read_credit;
  logic [1:0]  tag_valid;
  logic [6:0]  data_count;
  logic        op_active;
  logic [2:0]  op_phase;
  logic        z_valid;
  logic [6:0]  write_step;
  logic        gclk;

  logic        m1_valid;
  logic        m1_first;
  logic        m1_last;
  logic [1:0]  m1_shift;
  logic        m2_valid;
  logic        m2_first;
  logic        m2_last;
  logic [1:0]  m2_shift;
  logic        m3_valid;
  logic        m3_first;
  logic        m3_last;
  logic [1:0]  m3_shift;
  logic        m4_valid;
  logic        m4_first;
  logic        m4_last;

  // READ ISSUE
  // A symbol takes six multiply-accumulate ops, one ring word and one burst
  // buffer word. The window is primed with three words, and each later word
  // is read from the fourth op of the symbol before, so that it arrives as
  // that symbol's last op takes its operands.
  logic pace_ok;
  logic grant;

  assign pace_ok  = ~paced | (ring_addr <= level);
  assign grant    = read_credit | (op_active & (op_phase == 3'd3));
  assign ring_req = reading & read_slot & pace_ok & ((read_count < 7'd3) | grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      reading     <= 1'b0;
      read_count  <= '0;
      read_credit <= 1'b0;
      ring_addr   <= '0;
      tag_valid   <= '0;
      data_count  <= '0;
      op_active   <= 1'b0;
      op_phase    <= '0;
      z_valid     <= 1'b0;
      write_step  <= '0;
      done        <= 1'b0;
    end else if (abort) begin
      busy        <= 1'b0;
      reading     <= 1'b0;
      read_credit <= 1'b0;
      tag_valid   <= '0;
      op_active   <= 1'b0;
      z_valid     <= 1'b0;
      done        <= 1'b0;
    end else begin
      done      <= z_valid & (write_step == LAST_WRITE);
      tag_valid <= {tag_valid[0], ring_req};

      if (start) begin
        busy        <= 1'b1;
        reading     <= 1'b1;
        read_count  <= '0;
        data_count  <= '0;
        write_step  <= '0;
        ring_addr   <= half ? 9'(burst_start) + 9'd242 : 9'(burst_start) + 9'd220;
      end else if (ring_req) begin
        read_count <= read_count + 7'd1;
        reading    <= read_count != LAST_READ;
        ring_addr  <= half ? ring_addr + 9'd2 : ring_addr - 9'd2;
      end

      read_credit <= ~start & grant & ~(ring_req & (read_count >= 7'd3));

      if (tag_valid[1]) begin
        data_count <= data_count + 7'd1;
      end
      if (tag_valid[1] && data_count >= 7'd2) begin
        op_active <= 1'b1;
        op_phase  <= '0;
      end else if (op_active) begin
        op_phase  <= op_phase + 3'd1;
        op_active <= op_phase != 3'd5;
      end

      z_valid <= busy & result_valid;
      if (z_valid) begin
        write_step <= write_step + 7'd1;
      end
      if (z_valid && write_step == LAST_WRITE) begin
        busy <= 1'b0;
      end
    end
  end

  // DATAPATH CLOCK
  rxeq_clkgate u_gate (
    .clk     (clk),
    .en      (busy | start | mac_valid | m1_valid | m2_valid | m3_valid | m4_valid),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // WINDOW
  // window[l] holds y[k + l] of both antennas for the symbol k in work.
  logic [2:0][63:0] window;

  always_ff @(posedge gclk) begin
    if (tag_valid[1]) begin
      if (half) begin
        window <= {ring_rdata, window[2], window[1]};
      end else begin
        window <= {window[1], window[0], ring_rdata};
      end
    end
  end

  // OPERANDS
  // Filter ops take conj(h_{a,l}) * y_a[k + l], antenna 0 first. The other
  // users are idle while the filter works.
  logic        op_valid;
  logic [31:0] op_a;
  logic [31:0] op_b;
  logic        op_conj;
  logic        op_first;
  logic        op_last;
  logic [1:0]  op_shift;

  always_comb begin
    logic       antenna;
    logic [1:0] tap;
    antenna = op_phase >= 3'd3;
    tap     = antenna ? 2'(op_phase - 3'd3) : op_phase[1:0];
    if (op_active) begin
      op_valid = 1'b1;
      op_a     = taps[3*antenna + tap];
      op_b     = antenna ? window[tap][63:32] : window[tap][31:0];
      op_conj  = 1'b1;
      op_first = op_phase == 3'd0;
      op_last  = op_phase == 3'd5;
      op_shift = 2'd3;
    end else begin
      op_valid = mac_valid;
      op_a     = mac_a;
      op_b     = mac_b;
      op_conj  = mac_conj;
      op_first = mac_first;
      op_last  = mac_last;
      op_shift = mac_shift;
    end
  end

  // MULTIPLY-ACCUMULATE PIPELINE
  // conj(a) * b is formed as (a_I - j a_Q) * b, so a_Q is negated into 17
  // bits at the operand stage. Each real product a * b is split into two
  // registered radix-4 Booth halves, a * b[7:0] as a signed byte and
  // a * (b[15:8] + b[7]), which are added one stage later.
  logic signed [16:0] m1_a_i;
  logic signed [16:0] m1_a_q;
  logic signed [15:0] m1_b_i;
  logic signed [15:0] m1_b_q;
  logic signed [25:0] m2_low  [4];          // a_I b_I, a_Q b_Q, a_I b_Q, a_Q b_I
  logic signed [25:0] m2_high [4];
  logic signed [33:0] m3_re;
  logic signed [33:0] m3_im;
  logic [20:0] acc_re_low;
  logic [20:0] acc_im_low;
  logic        carry_re;
  logic        carry_im;
  logic [19:0] high_re;
  logic [19:0] high_im;
  logic [19:0] acc_re_high;
  logic [19:0] acc_im_high;
  logic [20:0] result_re_low;
  logic [20:0] result_im_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid     <= 1'b0;
      m2_valid     <= 1'b0;
      m3_valid     <= 1'b0;
      m4_valid     <= 1'b0;
      result_valid <= 1'b0;
    end else if (abort) begin
      m1_valid     <= 1'b0;
      m2_valid     <= 1'b0;
      m3_valid     <= 1'b0;
      m4_valid     <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      m1_valid     <= op_valid;
      m2_valid     <= m1_valid;
      m3_valid     <= m2_valid;
      m4_valid     <= m3_valid;
      result_valid <= m4_valid & m4_last;
    end
  end

  // bits holds four Booth digits' worth of b with the bit below them at 0.
  function automatic logic signed [25:0] booth(input logic signed [16:0] a, input logic [8:0] bits);
    logic signed [25:0] sum;
    sum = '0;
    for (int i = 0; i < 4; i++) begin
      logic signed [18:0] multiple;
      case (bits[2*i +: 3])
        3'b001, 3'b010: multiple = 19'(a);
        3'b011:         multiple = 19'(a) <<< 1;
        3'b100:         multiple = -(19'(a) <<< 1);
        3'b101, 3'b110: multiple = -19'(a);
        default:        multiple = '0;
      endcase
      sum = sum + (26'(multiple) <<< (2 * i));
    end
    return sum;
  endfunction

  function automatic logic signed [33:0] whole(input logic signed [25:0] high, input logic signed [25:0] low);
    return (34'(high) <<< 8) + 34'(low);
  endfunction

  always_ff @(posedge gclk) begin
    m1_first <= op_first;
    m1_last  <= op_last;
    m1_shift <= op_shift;
    m1_a_i   <= 17'(signed'(op_a[15:0]));
    m1_a_q   <= op_conj ? -17'(signed'(op_a[31:16])) : 17'(signed'(op_a[31:16]));
    m1_b_i   <= op_b[15:0];
    m1_b_q   <= op_b[31:16];

    m2_first   <= m1_first;
    m2_last    <= m1_last;
    m2_shift   <= m1_shift;
    m2_low[0]  <= booth(m1_a_i, {m1_b_i[7:0], 1'b0});
    m2_high[0] <= booth(m1_a_i, m1_b_i[15:7]);
    m2_low[1]  <= booth(m1_a_q, {m1_b_q[7:0], 1'b0});
    m2_high[1] <= booth(m1_a_q, m1_b_q[15:7]);
    m2_low[2]  <= booth(m1_a_i, {m1_b_q[7:0], 1'b0});
    m2_high[2] <= booth(m1_a_i, m1_b_q[15:7]);
    m2_low[3]  <= booth(m1_a_q, {m1_b_i[7:0], 1'b0});
    m2_high[3] <= booth(m1_a_q, m1_b_i[15:7]);

    m3_first <= m2_first;
    m3_last  <= m2_last;
    m3_shift <= m2_shift;
    m3_re    <= whole(m2_high[0], m2_low[0]) - whole(m2_high[1], m2_low[1]);
    m3_im    <= whole(m2_high[2], m2_low[2]) + whole(m2_high[3], m2_low[3]);

    // The 41-bit accumulators are split at bit 21, the upper half adding
    // the carry of the lower one a cycle later, so that the loop holds a
    // 21-bit adder only.
    m4_first <= m3_first;
    m4_last  <= m3_last;
    if (m3_valid) begin
      logic signed [40:0] term_re;
      logic signed [40:0] term_im;
      logic [21:0]        low_re;
      logic [21:0]        low_im;
      case (m3_shift)
        2'd1: begin
          term_re = 41'(m3_re) <<< 10;
          term_im = 41'(m3_im) <<< 10;
        end
        2'd2: begin
          term_re = 41'(m3_re) <<< 18;
          term_im = 41'(m3_im) <<< 18;
        end
        2'd3: begin
          term_re = 41'(m3_re) <<< 2;
          term_im = 41'(m3_im) <<< 2;
        end
        default: begin
          term_re = 41'(m3_re);
          term_im = 41'(m3_im);
        end
      endcase
      low_re     = (m3_first ? 22'd0 : 22'(acc_re_low)) + 22'(term_re[20:0]);
      low_im     = (m3_first ? 22'd0 : 22'(acc_im_low)) + 22'(term_im[20:0]);
      acc_re_low <= low_re[20:0];
      acc_im_low <= low_im[20:0];
      carry_re   <= low_re[21];
      carry_im   <= low_im[21];
      high_re    <= term_re[40:21];
      high_im    <= term_im[40:21];
    end
    if (m4_valid) begin
      acc_re_high <= (m4_first ? 20'd0 : acc_re_high) + high_re + 20'(carry_re);
      acc_im_high <= (m4_first ? 20'd0 : acc_im_high) + high_im + 20'(carry_im);
    end
    if (m4_valid && m4_last) begin
      result_re_low <= acc_re_low;
      result_im_low <= acc_im_low;
    end
  end

  assign result_re = {acc_re_high, result_re_low};
  assign result_im = result_im_low;

  // ROUND, SATURATE AND WRITE
  // Filter ops are scaled by 4, so that rounding at bit 14 gives z at bit 12.
  function automatic logic [15:0] round_sat(input logic signed [40:0] value);
    logic signed [26:0] rounded;
    rounded = 27'((value + 41'sd8192) >>> 14);
    if (rounded > 27'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -27'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  assign result_rounded = {round_sat({acc_im_high, result_im_low}), round_sat(result_re)};

  always_ff @(posedge gclk) begin
    if (busy && result_valid) begin
      bb_wdata <= result_rounded;
    end
  end

  assign bb_req  = z_valid;
  assign bb_addr = {carrier, write_step};

endmodule
