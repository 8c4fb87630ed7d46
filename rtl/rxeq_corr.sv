// Training-sequence correlator over the 32 burst-start offsets of both normal sequences.
module rxeq_corr (
  input  logic               clk,
  input  logic               rst_n,

  // CONTROL
  input  logic               start,
  input  logic               pause,           // hold the search at the next candidate
  input  logic               resume,          // go on from the held candidate
  input  logic               abort,
  output logic               paused,
  input  logic [1:0]         ts_sel,
  output logic               done,
  output logic [5:0]         burst_start,     // b, 4 to 35
  output logic               sequence_found,  // 0 sequence 1, 1 sequence 2
  output logic [15:0]        peak,

  // RING BUFFER READ
  input  logic               read_slot,
  output logic               ring_req,
  output logic [8:0]         ring_addr,
  input  logic [63:0]        ring_rdata,      // two cycles after ring_req

  // SHARED MULTIPLY-ACCUMULATE
  output logic               mac_valid,
  output logic [31:0]        mac_a,
  output logic [31:0]        mac_b,
  output logic               mac_first,
  output logic               mac_last,
  output logic [1:0]         mac_shift,
  input  logic               result_valid,
  input  logic [40:0]        result_re,        // |A|^2 is never negative
  input  logic [20:0]        result_im
);

  import rxeq_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    SUM_RESULT,
    ENERGY_OPS,
    FINISH,
    PAUSING,
    PAUSED
  } state_t;

  // A_a(t, j) is accumulated as conj(c_k) * y_a(t + 2k) over k = 109 to 120,
  // one antenna at a time, and |A_a|^2 follows from the accumulator. The
  // candidates are visited by offset, then sequence, then antenna.
  //
  // A pause takes effect once both antennas of a candidate are done and its
  // metric has been compared, so the held search keeps nothing in the shared
  // multiply-accumulate, which the filter may use meanwhile.
  state_t      state;
  logic        enable_1;
  logic        enable_2;
  logic        first_sequence;
  logic [4:0]  offset;           // t - 4
  logic        sequence_index;
  logic        antenna;
  logic [3:0]  index;            // k - 109, reads issued
  logic        last_group;
  logic [1:0]  op_count;

  logic [1:0]  tag_valid;
  logic [3:0]  tag_index [2];

  logic [4:0]  energy_offset;
  logic        energy_sequence;
  logic        energy_antenna;
  logic        energy_last;
  logic [40:0] antenna_0;
  logic        metric_valid;
  logic        metric_last;
  logic [40:0] metric;
  logic [4:0]  metric_offset;
  logic        metric_sequence;

  logic        sum_valid;
  logic        sum_last;
  logic [21:0] sum_low;
  logic [19:0] sum_high_0;
  logic [19:0] sum_high_1;
  logic        compare_valid;
  logic        compare_last;
  logic        high_greater;
  logic        high_equal;
  logic        low_greater;

  logic        best_valid;
  logic [40:0] best_metric;
  logic [4:0]  best_offset;
  logic        best_sequence;

  assign enable_1       = ts_sel[0] | (ts_sel == 2'b00);
  assign enable_2       = ts_sel[1];
  assign first_sequence = ~enable_1;
  assign last_group     = (offset == 5'd31) & (sequence_index | ~enable_2) & antenna;

  // SEQUENCE
  logic energy_result;

  assign ring_req      = (state == READ) & (index != 4'd12) & read_slot;
  assign ring_addr     = 9'(offset) + 9'd222 + {4'd0, index, 1'b0};
  assign energy_result = result_valid & ((state == READ) | (state == FINISH) | (state == PAUSING));
  assign paused        = (state == PAUSED) & ~sum_valid & ~metric_valid & ~compare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      offset         <= '0;
      sequence_index <= 1'b0;
      antenna        <= 1'b0;
      index          <= '0;
      op_count       <= '0;
      tag_valid      <= '0;
      done           <= 1'b0;
    end else if (abort) begin
      state     <= IDLE;
      tag_valid <= '0;
      done      <= 1'b0;
    end else begin
      done      <= compare_valid & compare_last;
      tag_valid <= {tag_valid[0], ring_req};
      case (state)
        IDLE, PAUSED: begin
          if (start) begin
            state          <= READ;
            offset         <= '0;
            sequence_index <= first_sequence;
            antenna        <= 1'b0;
            index          <= '0;
          end else if (resume && state == PAUSED) begin
            state <= READ;
          end
        end
        READ: begin
          if (ring_req) begin
            index <= index + 4'd1;
          end
          if (index == 4'd12 && tag_valid == 2'b00) begin
            state <= SUM_RESULT;
          end
        end
        SUM_RESULT: begin
          if (result_valid) begin
            state    <= ENERGY_OPS;
            op_count <= 2'd1;
          end
        end
        ENERGY_OPS: begin
          op_count <= op_count + 2'd1;
          if (op_count == 2'd2) begin
            index   <= '0;
            antenna <= ~antenna;
            if (last_group) begin
              state <= FINISH;
            end else if (antenna && pause) begin
              state <= PAUSING;
            end else begin
              state <= READ;
            end
            if (antenna) begin
              if (!sequence_index && enable_2) begin
                sequence_index <= 1'b1;
              end else begin
                sequence_index <= first_sequence;
                offset         <= offset + 5'd1;
              end
            end
          end
        end
        FINISH: begin
          if (result_valid) begin
            state <= IDLE;
          end
        end
        PAUSING: begin
          if (result_valid) begin
            state <= PAUSED;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    tag_index[0] <= index;
    tag_index[1] <= tag_index[0];
    if (state == ENERGY_OPS && op_count == 2'd2) begin
      energy_offset   <= offset;
      energy_sequence <= sequence_index;
      energy_antenna  <= antenna;
      energy_last     <= last_group;
    end
  end

  // OPERANDS
  // c_k = j^q_k goes in as a unit complex value and the unit conjugates it.
  // The 21-bit sum is then split into A_h = A >>> 9 and A_l = A[8:0], and
  // |A|^2 is summed as |A_h|^2 << 18, Re(conj(A_h) A_l) << 10 and |A_l|^2.
  function automatic logic [31:0] high_part(input logic signed [11:0] re, input logic signed [11:0] im);
    return {16'(im), 16'(re)};
  endfunction

  function automatic logic [31:0] low_part(input logic [8:0] re, input logic [8:0] im);
    return {7'd0, im, 7'd0, re};
  endfunction

  logic [1:0] q;

  assign q = sequence_index ? TS2_Q[tag_index[1]] : TS1_Q[tag_index[1]];

  always_comb begin
    mac_valid = 1'b0;
    mac_a     = '0;
    mac_b     = '0;
    mac_first = 1'b0;
    mac_last  = 1'b0;
    mac_shift = 2'd0;
    case (state)
      READ: begin
        mac_valid = tag_valid[1];
        mac_first = tag_index[1] == 4'd0;
        mac_last  = tag_index[1] == 4'd11;
        mac_b     = antenna ? ring_rdata[63:32] : ring_rdata[31:0];
        case (q)
          2'd0:    mac_a = {16'sd0, 16'sd1};
          2'd1:    mac_a = {16'sd1, 16'sd0};
          2'd2:    mac_a = {16'sd0, -16'sd1};
          default: mac_a = {-16'sd1, 16'sd0};
        endcase
      end
      SUM_RESULT, ENERGY_OPS: begin
        mac_valid = (state == ENERGY_OPS) | result_valid;
        mac_first = state == SUM_RESULT;
        mac_last  = (state == ENERGY_OPS) & (op_count == 2'd2);
        case (state == SUM_RESULT ? 2'd0 : op_count)
          2'd0: begin
            mac_a     = high_part(result_re[20:9], result_im[20:9]);
            mac_b     = high_part(result_re[20:9], result_im[20:9]);
            mac_shift = 2'd2;
          end
          2'd1: begin
            mac_a     = high_part(result_re[20:9], result_im[20:9]);
            mac_b     = low_part(result_re[8:0], result_im[8:0]);
            mac_shift = 2'd1;
          end
          default: begin
            mac_a = low_part(result_re[8:0], result_im[8:0]);
            mac_b = low_part(result_re[8:0], result_im[8:0]);
          end
        endcase
      end
      default: ;
    endcase
  end

  // METRIC
  // M = |A_0|^2 + |A_1|^2 stays below 2^41. The sum and the comparison
  // with the best so far are split at bit 21 and take two cycles each.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid     <= 1'b0;
      sum_last      <= 1'b0;
      metric_valid  <= 1'b0;
      metric_last   <= 1'b0;
      compare_valid <= 1'b0;
      compare_last  <= 1'b0;
    end else begin
      sum_valid     <= energy_result & energy_antenna & ~abort;
      sum_last      <= energy_last;
      metric_valid  <= sum_valid & ~abort;
      metric_last   <= sum_last;
      compare_valid <= metric_valid & ~abort;
      compare_last  <= metric_last;
    end
  end

  always_ff @(posedge clk) begin
    if (energy_result && !energy_antenna) begin
      antenna_0 <= result_re;
    end
    if (energy_result && energy_antenna) begin
      sum_low    <= 22'(antenna_0[20:0]) + 22'(result_re[20:0]);
      sum_high_0 <= antenna_0[40:21];
      sum_high_1 <= result_re[40:21];
      metric_offset   <= energy_offset;
      metric_sequence <= energy_sequence;
    end
    if (sum_valid) begin
      metric <= {sum_high_0 + sum_high_1 + 20'(sum_low[21]), sum_low[20:0]};
    end
    if (metric_valid) begin
      high_greater <= metric[40:21] > best_metric[40:21];
      high_equal   <= metric[40:21] == best_metric[40:21];
      low_greater  <= metric[20:0] > best_metric[20:0];
    end
  end

  // BEST CANDIDATE
  // Visited in order, so a candidate must be strictly larger to replace the
  // best so far.
  logic take;

  assign take = compare_valid & (~best_valid | high_greater | (high_equal & low_greater));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (start) begin
      best_valid <= 1'b0;
    end else if (compare_valid) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      best_metric   <= metric;
      best_offset   <= metric_offset;
      best_sequence <= metric_sequence;
    end
  end

  assign burst_start    = 6'(best_offset) + 6'd4;
  assign sequence_found = best_sequence;
  assign peak           = (best_metric[40:18] > 23'd65535) ? 16'hFFFF : best_metric[33:18];

endmodule
