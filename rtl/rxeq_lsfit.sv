// Least-squares channel fit, signal and noise power and channel autocorrelation, with the per-carrier burst parameters.
module rxeq_lsfit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // CONTROL
  input  logic               start,
  input  logic               abort,
  input  logic               carrier,          // bank written by the fit and read by the other units
  input  logic               sequence_found,
  input  logic [5:0]         burst_start,
  output logic               done,

  // RING BUFFER READ
  input  logic               read_slot,
  output logic               ring_req,
  output logic [8:0]         ring_addr,
  input  logic [63:0]        ring_rdata,       // two cycles after ring_req

  // SHARED MULTIPLY-ACCUMULATE
  output logic               mac_valid,
  output logic [31:0]        mac_a,
  output logic [31:0]        mac_b,
  output logic               mac_conj,
  output logic               mac_first,
  output logic               mac_last,
  output logic [1:0]         mac_shift,
  input  logic               result_valid,
  input  logic signed [40:0] result_re,
  input  logic signed [17:0] result_im,
  input  logic [31:0]        result_rounded,   // sat16(rnd(result, 14)) as {Q, I}

  // BURST PARAMETERS OF THE CARRIER
  output logic [5:0][31:0]   taps,             // h_{a,l} as {Q, I} at index 3a + l
  output logic [31:0]        rho1,             // {Q, I}
  output logic [31:0]        rho2,
  output logic [15:0]        signal_power,
  output logic [15:0]        noise_power
);

  import rxeq_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    TAP_READ,
    TAP_RESULT,
    PRODUCTS,
    PRODUCT_RESULT,
    NOISE_READ,
    NOISE_DATA,
    ERROR_OPS,
    ERROR_RESULT,
    SQUARE_OPS,
    SQUARE_RESULT,
    NOISE_END
  } state_t;

  state_t      state;
  logic [2:0]  tap_index;          // 3a + l
  logic [3:0]  step;               // k - 111, or op number of the products
  logic        antenna;
  logic [1:0]  op_count;
  logic [1:0]  result_count;
  logic [1:0]  tag_valid;
  logic [3:0]  tag_step [2];
  logic [20:0] noise_low;
  logic        noise_carry;
  logic [19:0] noise_high_in;
  logic [19:0] noise_high;
  logic        noise_add;
  logic        noise_first;

  // SEQUENCE
  // Each tap is fitted over ring words 111 to 120 and committed from the
  // accumulator. Signal power and both rho terms follow from the stored
  // taps. For the noise power the accumulator first forms the fit error
  // e = y - sum_l c_{k-l} h_l of one antenna and word, then |e|^2, which is
  // summed here.
  logic        read_wait;
  logic        commit;
  logic        noise_done;

  assign ring_req   = ((state == TAP_READ) & (step != 4'd10) | (state == NOISE_READ)) & read_slot;
  assign ring_addr  = 9'(burst_start) + 9'd222 + {4'd0, step, 1'b0};
  assign read_wait  = tag_valid != 2'b00;
  assign noise_done = (state == NOISE_END) & ~noise_add;
  assign commit     = result_valid & ((state == TAP_RESULT)
                                    | ((state == PRODUCTS) | (state == PRODUCT_RESULT)) & (result_count != 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      tap_index    <= '0;
      step         <= '0;
      antenna      <= 1'b0;
      op_count     <= '0;
      result_count <= '0;
      tag_valid    <= '0;
      noise_add    <= 1'b0;
      done         <= 1'b0;
    end else if (abort) begin
      state     <= IDLE;
      tag_valid <= '0;
      noise_add <= 1'b0;
      done      <= 1'b0;
    end else begin
      done      <= noise_done;
      noise_add <= (state == SQUARE_RESULT) & result_valid;
      tag_valid <= {tag_valid[0], ring_req};
      case (state)
        IDLE: begin
          if (start) begin
            state     <= TAP_READ;
            tap_index <= '0;
            step      <= '0;
          end
        end
        TAP_READ: begin
          if (ring_req) begin
            step <= step + 4'd1;
          end
          if (step == 4'd10 && !read_wait) begin
            state <= TAP_RESULT;
          end
        end
        TAP_RESULT: begin
          if (result_valid) begin
            step         <= '0;
            result_count <= '0;
            tap_index    <= tap_index + 3'd1;
            state        <= (tap_index == 3'd5) ? PRODUCTS : TAP_READ;
          end
        end
        PRODUCTS: begin
          step <= step + 4'd1;
          if (result_valid) begin
            result_count <= result_count + 2'd1;
          end
          if (step == 4'd11) begin
            state <= PRODUCT_RESULT;
          end
        end
        PRODUCT_RESULT: begin
          if (result_valid) begin
            result_count <= result_count + 2'd1;
            if (result_count == 2'd2) begin
              state   <= NOISE_READ;
              step    <= '0;
              antenna <= 1'b0;
            end
          end
        end
        NOISE_READ: begin
          if (ring_req) begin
            state <= NOISE_DATA;
          end
        end
        NOISE_DATA: begin
          if (tag_valid[1]) begin
            state    <= ERROR_OPS;
            op_count <= 2'd1;
          end
        end
        ERROR_OPS: begin
          op_count <= op_count + 2'd1;
          if (op_count == 2'd3) begin
            state <= ERROR_RESULT;
          end
        end
        ERROR_RESULT: begin
          if (result_valid) begin
            state    <= SQUARE_OPS;
            op_count <= 2'd1;
          end
        end
        SQUARE_OPS: begin
          op_count <= op_count + 2'd1;
          if (op_count == 2'd2) begin
            state <= SQUARE_RESULT;
          end
        end
        SQUARE_RESULT: begin
          if (result_valid) begin
            antenna <= ~antenna;
            state   <= NOISE_READ;
            if (antenna) begin
              step <= step + 4'd1;
            end
            if (antenna && step == 4'd9) begin
              state <= NOISE_END;
            end
          end
        end
        default: begin
          if (!noise_add) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    tag_step[0] <= step;
    tag_step[1] <= tag_step[0];
  end

  // The sum of |e|^2 is split at bit 21 like the accumulator.
  always_ff @(posedge clk) begin
    if (state == SQUARE_RESULT && result_valid) begin
      logic [21:0] low;
      low           = ((step == 4'd0) && !antenna ? 22'd0 : 22'(noise_low)) + 22'(result_re[20:0]);
      noise_low     <= low[20:0];
      noise_carry   <= low[21];
      noise_high_in <= 20'(result_re[40:21]);
      noise_first   <= (step == 4'd0) && !antenna;
    end
    if (noise_add) begin
      noise_high <= (noise_first ? 20'd0 : noise_high) + noise_high_in + 20'(noise_carry);
    end
  end

  // OPERANDS
  // Fit ops take P * y. The products take conj(h) * h, and rho is scaled by
  // 4 so that both it and the taps round at bit 14. The fit error goes in as
  // y - c h with c = j^q a unit value, and the 18-bit error is then split
  // into e_h = e >>> 9 and e_l = e[8:0], so that |e|^2 is summed as
  // |e_h|^2 << 18, Re(conj(e_h) e_l) << 10 and |e_l|^2.
  function automatic logic [31:0] unit(input logic [1:0] q);
    case (q)
      2'd0:    return {16'sd0, 16'sd1};
      2'd1:    return {16'sd1, 16'sd0};
      2'd2:    return {16'sd0, -16'sd1};
      default: return {-16'sd1, 16'sd0};
    endcase
  endfunction

  function automatic logic [1:0] known_q(input logic seq, input logic [3:0] index);
    return seq ? TS2_Q[index] : TS1_Q[index];
  endfunction

  function automatic logic [15:0] error_high(input logic signed [8:0] value);
    return 16'(value);
  endfunction

  function automatic logic [15:0] error_low(input logic [8:0] value);
    return 16'(value);
  endfunction

  always_comb begin
    logic       tap_antenna;
    logic [1:0] tap;
    logic [3:0] k;
    logic [1:0] lag;

    tap_antenna = tap_index >= 3'd3;
    tap         = tap_antenna ? 2'(tap_index - 3'd3) : tap_index[1:0];
    k           = tag_step[1];
    lag         = op_count - 2'd1;

    mac_valid = 1'b0;
    mac_a     = '0;
    mac_b     = '0;
    mac_conj  = 1'b0;
    mac_first = 1'b0;
    mac_last  = 1'b0;
    mac_shift = 2'd0;
    case (state)
      TAP_READ: begin
        mac_valid = tag_valid[1];
        mac_first = k == 4'd0;
        mac_last  = k == 4'd9;
        mac_b     = tap_antenna ? ring_rdata[63:32] : ring_rdata[31:0];
        if (sequence_found) begin
          mac_a = {PINV2_IM[tap][k], PINV2_RE[tap][k]};
        end else begin
          mac_a = {PINV1_IM[tap][k], PINV1_RE[tap][k]};
        end
      end
      PRODUCTS: begin
        mac_valid = 1'b1;
        mac_conj  = 1'b1;
        if (step < 4'd6) begin
          mac_first = step == 4'd0;
          mac_last  = step == 4'd5;
          mac_a     = taps[step];
          mac_b     = taps[step];
        end else if (step < 4'd10) begin
          mac_first = step == 4'd6;
          mac_last  = step == 4'd9;
          mac_shift = 2'd3;
          mac_a     = taps[step - 4'd6 + 4'(step[3])];
          mac_b     = taps[step - 4'd5 + 4'(step[3])];
        end else begin
          mac_first = step == 4'd10;
          mac_last  = step == 4'd11;
          mac_shift = 2'd3;
          mac_a     = step[0] ? taps[3] : taps[0];
          mac_b     = step[0] ? taps[5] : taps[2];
        end
      end
      NOISE_DATA: begin
        mac_valid = tag_valid[1];
        mac_first = 1'b1;
        mac_a     = unit(2'd0);
        mac_b     = antenna ? ring_rdata[63:32] : ring_rdata[31:0];
      end
      ERROR_OPS: begin
        mac_valid = 1'b1;
        mac_last  = op_count == 2'd3;
        mac_a     = unit(known_q(sequence_found, step + 4'd2 - 4'(lag)) + 2'd2);
        mac_b     = taps[3*antenna + lag];
      end
      ERROR_RESULT, SQUARE_OPS: begin
        mac_valid = (state == SQUARE_OPS) | result_valid;
        mac_conj  = 1'b1;
        mac_first = state == ERROR_RESULT;
        mac_last  = (state == SQUARE_OPS) & (op_count == 2'd2);
        case (state == ERROR_RESULT ? 2'd0 : op_count)
          2'd0: begin
            mac_a     = {error_high(result_im[17:9]), error_high(result_re[17:9])};
            mac_b     = {error_high(result_im[17:9]), error_high(result_re[17:9])};
            mac_shift = 2'd2;
          end
          2'd1: begin
            mac_a     = {error_high(result_im[17:9]), error_high(result_re[17:9])};
            mac_b     = {error_low(result_im[8:0]), error_low(result_re[8:0])};
            mac_shift = 2'd1;
          end
          default: begin
            mac_a = {error_low(result_im[8:0]), error_low(result_re[8:0])};
            mac_b = {error_low(result_im[8:0]), error_low(result_re[8:0])};
          end
        endcase
      end
      default: ;
    endcase
  end

  // RESULTS
  function automatic logic [15:0] power(input logic [28:0] scaled);
    return (scaled > 29'd65535) ? 16'hFFFF : scaled[15:0];
  endfunction

  logic [15:0] signal_value;
  logic [15:0] noise_value;

  assign signal_value = power(result_re[40:12]);
  assign noise_value  = power({noise_high, noise_low[20:12]});

  // BURST PARAMETERS
  // Written once per burst and read for the rest of it, so each carrier's
  // bank sits behind its own clock gate.
  logic [1:0][5:0][31:0] bank_taps;
  logic [1:0][31:0]      bank_rho1;
  logic [1:0][31:0]      bank_rho2;

  for (genvar l = 0; l < 2; l++) begin : g_bank
    logic             bank_clk;
    logic             write;
    logic [5:0][31:0] tap_word;
    logic [31:0]      rho1_word;
    logic [31:0]      rho2_word;

    assign write = commit & (carrier == 1'(l));

    rxeq_clkgate u_bank_gate (
      .clk     (clk),
      .en      (write),
      .test_en (test_mode),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (write) begin
        if (state == TAP_RESULT) begin
          tap_word[tap_index] <= result_rounded;
        end
        if (state == PRODUCTS || state == PRODUCT_RESULT) begin
          case (result_count)
            2'd1:    rho1_word <= result_rounded;
            2'd2:    rho2_word <= result_rounded;
            default: ;
          endcase
        end
      end
    end

    assign bank_taps[l]   = tap_word;
    assign bank_rho1[l]   = rho1_word;
    assign bank_rho2[l]   = rho2_word;
  end

  assign taps         = bank_taps[carrier];
  assign rho1         = bank_rho1[carrier];
  assign rho2         = bank_rho2[carrier];

  // Signal and noise power are only sent with the estimates right after the
  // fit, so one copy serves both carriers.
  always_ff @(posedge clk) begin
    if (result_valid && (state == PRODUCTS || state == PRODUCT_RESULT) && result_count == 2'd0) begin
      signal_power <= signal_value;
    end
    if (noise_done) begin
      noise_power <= noise_value;
    end
  end

endmodule
