// Root-raised-cosine matched filter and derotation of the 16 sample streams.
module rxeq_rrc
  import rxeq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_request,  // synchronized mbist_en
  output logic        clearing,      // history being cleared after reset

  // ACCEPTED BEAT
  input  logic        beat_valid,
  input  logic [31:0] beat_data,     // {Q, I}
  input  logic [5:0]  beat_user,     // {frame_start, slot_start, antenna, carrier[2:0]}

  // HISTORY SRAM
  output logic        hist_req,
  output logic        hist_we,
  output logic [7:0]  hist_addr,     // {stream, position}
  output logic [31:0] hist_wdata,
  input  logic [31:0] hist_rdata,    // two cycles after the read

  // FILTERED SAMPLES
  output logic [3:0]  smp_valid,     // one per partition
  output logic [31:0] smp_data,      // {Q, I}
  output logic [3:0]  smp_user       // {frame_start, slot_start, antenna, carrier[0]}
);

  // HISTORY CLEAR
  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // BIST HOLD
  // A copy of the BIST controller's hold, kept beside the history SRAM
  // because the controller is across the strip. Like the controller's, it
  // rises a cycle after the request and stays until reset.
  logic hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (bist_request) begin
      hold <= 1'b1;
    end
  end

  // STREAM STATE
  // Stream s = {carrier, antenna}. Its history is a ring of 16 words at
  // {s, position}; ring_pointer[s] counts its inputs modulo 16 and so points
  // at the oldest sample. The markers of the last eight inputs wait in
  // marker_line[s] (two bits each, newest in bits 1:0) to leave with the
  // output eight samples later. The first eight inputs after reset give no
  // output, since there is no sample -8 to -1.
  logic [3:0]  ring_pointer [0:15];
  logic [15:0] marker_line  [0:15];
  logic [3:0]  slot_sample  [0:15];  // slot sample number of the last output, modulo 16
  logic [15:0] slot_seen;            // a slot-start marker has left the filter
  logic [15:0] primed;               // eight inputs taken, so every input gives an output

  logic [3:0]  stream;
  logic [1:0]  markers_out;          // {frame_start, slot_start} of the output
  logic [3:0]  phase;
  logic        output_exists;        // input n+8 has an output for sample n

  assign stream        = {beat_user[2:0], beat_user[3]};
  assign markers_out   = marker_line[stream][15:14];
  assign output_exists = primed[stream] || (ring_pointer[stream] == 4'd8);

  always_comb begin
    if (markers_out[0]) begin
      phase = 4'd0;
    end else if (slot_seen[stream]) begin
      phase = slot_sample[stream] + 4'd1;
    end else begin
      phase = 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++) begin
        ring_pointer[s] <= 4'd0;
        marker_line[s]  <= 16'd0;
        slot_sample[s]  <= 4'd0;
      end
      slot_seen <= 16'd0;
      primed    <= 16'd0;
    end else if (beat_valid) begin
      ring_pointer[stream] <= ring_pointer[stream] + 4'd1;
      marker_line[stream]  <= {marker_line[stream][13:0], beat_user[5:4]};
      slot_sample[stream]  <= phase;
      if (markers_out[0]) begin
        slot_seen[stream] <= 1'b1;
      end
      if (ring_pointer[stream] == 4'd8) begin
        primed[stream] <= 1'b1;
      end
    end
  end

  // JOB
  logic [3:0]  job_stream;
  logic [3:0]  job_pointer;
  logic [31:0] job_sample;
  logic [1:0]  job_markers;
  logic [3:0]  job_phase;
  logic        job_exists;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      job_stream  <= stream;
      job_pointer <= ring_pointer[stream];
      job_sample  <= beat_data;
      job_markers <= markers_out;
      job_phase   <= phase;
      job_exists  <= output_exists;
    end
  end

  // HISTORY SEQUENCE
  // Step t reads one older sample x[m-k], and step 15 writes the new sample
  // over the oldest. Each pair (x[m-i], x[m-16+i]) is read back to back so
  // that the second word can be added to the first as it arrives. The centre
  // sample x[m-8] is read last, after the write, so that the pair before it
  // has the multiplier for two cycles.
  typedef enum logic [1:0] {
    READ_OLDEST,                     // pairs with the new sample
    READ_FIRST,                      // first of a pair, held
    READ_SECOND,                     // second of a pair
    READ_CENTRE
  } read_kind_t;

  logic        sequence_active;
  logic [4:0]  sequence_step;
  logic [3:0]  read_offset;          // k, with 16 read as 0
  read_kind_t  read_kind;
  logic [3:0]  read_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_step   <= 5'd0;
    end else if (beat_valid) begin
      sequence_active <= 1'b1;
      sequence_step   <= 5'd0;
    end else if (sequence_active) begin
      sequence_step <= sequence_step + 5'd1;
      if (sequence_step == 5'd16) begin
        sequence_active <= 1'b0;
      end
    end
  end

  always_comb begin
    if (sequence_step == 5'd0 || sequence_step == 5'd15) begin
      read_kind   = READ_OLDEST;
      read_offset = 4'd0;
      read_tap    = 4'd0;
    end else if (sequence_step == 5'd16) begin
      read_kind   = READ_CENTRE;
      read_offset = 4'd8;
      read_tap    = 4'd8;
    end else if (sequence_step[0]) begin
      read_kind   = READ_FIRST;
      read_offset = sequence_step[4:1] + 4'd1;
      read_tap    = sequence_step[4:1] + 4'd1;
    end else begin
      read_kind   = READ_SECOND;
      read_offset = 4'd0 - sequence_step[4:1];
      read_tap    = sequence_step[4:1];
    end
  end

  assign hist_req   = (clearing || sequence_active) && !hold;
  assign hist_we    = clearing || (sequence_active && sequence_step == 5'd15);
  assign hist_addr  = clearing ? clear_address : {job_stream, job_pointer - read_offset};
  assign hist_wdata = clearing ? 32'd0 : job_sample;

  // READ TAGS
  // Each read's kind follows it to its data two cycles later and is decoded
  // into flags on the way, so that the pre-add selects come from flops.
  logic       tag_valid;
  read_kind_t tag_kind;
  logic [3:0] tag_tap [0:1];
  logic       data_oldest;
  logic       data_first;
  logic       data_second;
  logic       data_centre;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid   <= 1'b0;
      data_oldest <= 1'b0;
      data_first  <= 1'b0;
      data_second <= 1'b0;
      data_centre <= 1'b0;
    end else begin
      tag_valid   <= sequence_active && (sequence_step != 5'd15);
      data_oldest <= tag_valid && (tag_kind == READ_OLDEST);
      data_first  <= tag_valid && (tag_kind == READ_FIRST);
      data_second <= tag_valid && (tag_kind == READ_SECOND);
      data_centre <= tag_valid && (tag_kind == READ_CENTRE);
    end
  end

  always_ff @(posedge clk) begin
    tag_kind   <= read_kind;
    tag_tap[0] <= read_tap;
    tag_tap[1] <= tag_tap[0];
  end

  // PRE-ADD
  // The centre sample goes through the adder with a zero partner.
  logic signed [15:0] read_i;
  logic signed [15:0] read_q;
  logic [31:0]        first_word;
  logic               pre_load;
  logic [31:0]        partner;
  logic               pre_valid;
  logic               pre_second;    // Q of the pre-add goes to the multiplier
  logic               pre_first;     // tap 0, which starts the sums
  logic signed [16:0] pre_i;
  logic signed [16:0] pre_q;
  logic [3:0]         pre_tap;

  assign read_i   = signed'(hist_rdata[15:0]);
  assign read_q   = signed'(hist_rdata[31:16]);
  assign pre_load = data_oldest || data_second || data_centre;
  assign partner  = ({32{data_oldest}} & job_sample) | ({32{data_second}} & first_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid  <= 1'b0;
      pre_second <= 1'b0;
    end else begin
      pre_valid  <= pre_load;
      pre_second <= pre_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_first) begin
      first_word <= hist_rdata;
    end
    if (pre_load) begin
      pre_i     <= 17'(read_i) + 17'(signed'(partner[15:0]));
      pre_q     <= 17'(read_q) + 17'(signed'(partner[31:16]));
      pre_tap   <= tag_tap[1];
      pre_first <= data_oldest;
    end
  end

  // MULTIPLIER ARITHMETIC
  // Synthesis builds the adders as ripple chains, so no stage below adds
  // across more than about 20 bits. Both multipliers take radix-4 Booth
  // digits of the coefficient in pairs, one pair of partial products per
  // stage. A negative digit selects the complement of its multiple, and the
  // missing one is added in the same sum.
  function automatic logic signed [20:0] booth_pair(input logic signed [16:0] a, input logic [4:0] bits);
    logic signed [20:0] term [0:1];
    logic [1:0]         negative;
    for (int i = 0; i < 2; i++) begin
      logic [2:0]         digit;
      logic signed [17:0] multiple;
      digit = bits[2*i +: 3];
      if (digit[1] ^ digit[0]) begin
        multiple = 18'(a);
      end else if (digit == 3'b011 || digit == 3'b100) begin
        multiple = 18'(a) <<< 1;
      end else begin
        multiple = '0;
      end
      negative[i] = digit[2];
      term[i]     = 21'(signed'(multiple ^ {18{digit[2]}}));
    end
    return term[0] + (term[1] <<< 2) + 21'({negative[1], 1'b0, negative[0]});
  endfunction

  function automatic logic signed [24:0] booth_sum(input logic signed [20:0] low, input logic signed [20:0] high);
    return 25'(low) + (25'(high) <<< 4);
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // FILTER MULTIPLIER
  // The coefficient is split into a low byte and a signed high byte. Each
  // product leaves as the two partial products, and the accumulators add
  // them in with the high one shifted by eight.
  logic               fop_valid;
  logic               fop_q;
  logic               fop_last;
  logic               fop_first;
  logic signed [16:0] fop_a;
  logic signed [15:0] fop_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fop_valid <= 1'b0;
      fop_q     <= 1'b0;
      fop_last  <= 1'b0;
    end else begin
      fop_valid <= pre_valid || pre_second;
      fop_q     <= pre_second;
      fop_last  <= pre_second && (pre_tap == 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (pre_valid) begin
      fop_a <= pre_i;
      fop_b <= RRC_TAP[pre_tap];
    end else if (pre_second) begin
      fop_a <= pre_q;
    end
    fop_first <= pre_first;
  end

  logic               fpair_valid;
  logic               fpair_q;
  logic               fpair_last;
  logic               fpair_first;
  logic signed [20:0] fpair_low  [0:1];
  logic signed [20:0] fpair_high [0:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fpair_valid <= 1'b0;
      fpair_q     <= 1'b0;
      fpair_last  <= 1'b0;
    end else begin
      fpair_valid <= fop_valid;
      fpair_q     <= fop_q;
      fpair_last  <= fop_last;
    end
  end

  always_ff @(posedge clk) begin
    fpair_first   <= fop_first;
    fpair_low[0]  <= booth_pair(fop_a, {fop_b[3:0], 1'b0});
    fpair_low[1]  <= booth_pair(fop_a, fop_b[7:3]);
    fpair_high[0] <= booth_pair(fop_a, fop_b[11:7]);
    fpair_high[1] <= booth_pair(fop_a, fop_b[15:11]);
  end

  logic               fpart_valid;
  logic               fpart_q;
  logic               fpart_last;
  logic               fpart_first;
  logic signed [24:0] fpart_low;
  logic signed [23:0] fpart_high;    // bit 24 drops out of the 32-bit sum

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fpart_valid <= 1'b0;
      fpart_q     <= 1'b0;
      fpart_last  <= 1'b0;
    end else begin
      fpart_valid <= fpair_valid;
      fpart_q     <= fpair_q;
      fpart_last  <= fpair_last;
    end
  end

  always_ff @(posedge clk) begin
    fpart_first <= fpair_first;
    fpart_low   <= booth_sum(fpair_low[0], fpair_low[1]);
    fpart_high  <= 24'(booth_sum(fpair_high[0], fpair_high[1]));
  end

  // FILTER ACCUMULATORS
  // The 32-bit sums of I and Q are split at bit 16. The lower half adds
  // first and passes its carry to the upper half, which adds a cycle later.
  // Tap 0 starts each sum from 2^14, which makes the shift below round.
  logic               fupper_valid;
  logic               fupper_q;
  logic               fupper_last;
  logic               fupper_first;
  logic [1:0]         fupper_carry;
  logic [8:0]         fupper_low;    // bits 24:16 of the low partial product
  logic [15:0]        fupper_high;   // bits 23:8 of the high partial product
  logic [15:0]        lower_base;
  logic [17:0]        lower_sum;
  logic [15:0]        sum_i_lower;
  logic [15:0]        sum_q_lower;
  logic [15:0]        sum_i_upper;
  logic [15:0]        sum_q_upper;
  logic [15:0]        upper_base;
  logic [15:0]        upper_sum;
  logic               filter_done;

  assign lower_base = fpart_first ? 16'd16384 : (fpart_q ? sum_q_lower : sum_i_lower);
  assign lower_sum  = 18'(lower_base) + 18'(fpart_low[15:0]) + 18'({fpart_high[7:0], 8'd0});
  assign upper_base = fupper_first ? 16'd0 : (fupper_q ? sum_q_upper : sum_i_upper);
  assign upper_sum  = upper_base + 16'(signed'(fupper_low)) + fupper_high + 16'(fupper_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fupper_valid <= 1'b0;
      fupper_q     <= 1'b0;
      fupper_last  <= 1'b0;
      filter_done  <= 1'b0;
    end else begin
      fupper_valid <= fpart_valid;
      fupper_q     <= fpart_q;
      fupper_last  <= fpart_last;
      filter_done  <= fupper_valid && fupper_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fpart_valid && !fpart_q) begin
      sum_i_lower <= lower_sum[15:0];
    end
    if (fpart_valid && fpart_q) begin
      sum_q_lower <= lower_sum[15:0];
    end
    fupper_first <= fpart_first;
    fupper_carry <= lower_sum[17:16];
    fupper_low   <= fpart_low[24:16];
    fupper_high  <= fpart_high[23:8];
    if (fupper_valid && !fupper_q) begin
      sum_i_upper <= upper_sum;
    end
    if (fupper_valid && fupper_q) begin
      sum_q_upper <= upper_sum;
    end
  end

  // OUTPUT SIDE BAND
  // The job registers are reloaded by the next beat, 20 cycles on at the
  // earliest, so the output's stream, markers and phase move on in two steps.
  logic [3:0] band_stream;
  logic [1:0] band_markers;
  logic [3:0] band_phase;
  logic       band_exists;
  logic [3:0] rot_stream;
  logic [1:0] rot_markers;
  logic [3:0] rot_phase;
  logic       rot_exists;

  always_ff @(posedge clk) begin
    if (sequence_active && sequence_step == 5'd16) begin
      band_stream  <= job_stream;
      band_markers <= job_markers;
      band_phase   <= job_phase;
      band_exists  <= job_exists;
    end
    if (filter_done) begin
      rot_stream  <= band_stream;
      rot_markers <= band_markers;
      rot_phase   <= band_phase;
      rot_exists  <= band_exists;
    end
  end

  // FILTER OUTPUT
  logic signed [15:0] filtered_i;
  logic signed [15:0] filtered_q;

  always_ff @(posedge clk) begin
    if (filter_done) begin
      filtered_i <= saturate({sum_i_upper, sum_i_lower[15]});
      filtered_q <= saturate({sum_q_upper, sum_q_lower[15]});
    end
  end

  // DEROTATION
  // Four products: f_I*C and f_Q*S give y_I, then after a free cycle f_Q*C
  // and f_I*(-S) give y_Q. The first product of each pair starts the sum.
  logic [4:0] rot_step;              // one-hot

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_step <= 5'b00000;
    end else begin
      rot_step <= {rot_step[3:0], filter_done};
    end
  end

  logic               rop_valid;
  logic               rop_q;
  logic               rop_last;
  logic               rop_first;
  logic signed [15:0] rop_a;
  logic signed [15:0] rop_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rop_valid <= 1'b0;
      rop_q     <= 1'b0;
      rop_last  <= 1'b0;
    end else begin
      rop_valid <= rot_step[0] || rot_step[1] || rot_step[3] || rot_step[4];
      rop_q     <= rot_step[3] || rot_step[4];
      rop_last  <= rot_step[1] || rot_step[4];
    end
  end

  always_ff @(posedge clk) begin
    rop_first <= rot_step[0] || rot_step[3];
    case (1'b1)
      rot_step[0]: begin
        rop_a <= filtered_i;
        rop_b <= ROT_COS[rot_phase];
      end
      rot_step[1]: begin
        rop_a <= filtered_q;
        rop_b <= ROT_SIN[rot_phase];
      end
      rot_step[3]: begin
        rop_a <= filtered_q;
        rop_b <= ROT_COS[rot_phase];
      end
      rot_step[4]: begin
        rop_a <= filtered_i;
        rop_b <= -ROT_SIN[rot_phase];
      end
      default: begin
      end
    endcase
  end

  logic               rpair_valid;
  logic               rpair_q;
  logic               rpair_last;
  logic               rpair_first;
  logic signed [20:0] rpair_low  [0:1];
  logic signed [20:0] rpair_high [0:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpair_valid <= 1'b0;
      rpair_q     <= 1'b0;
      rpair_last  <= 1'b0;
    end else begin
      rpair_valid <= rop_valid;
      rpair_q     <= rop_q;
      rpair_last  <= rop_last;
    end
  end

  always_ff @(posedge clk) begin
    rpair_first   <= rop_first;
    rpair_low[0]  <= booth_pair(17'(rop_a), {rop_b[3:0], 1'b0});
    rpair_low[1]  <= booth_pair(17'(rop_a), rop_b[7:3]);
    rpair_high[0] <= booth_pair(17'(rop_a), rop_b[11:7]);
    rpair_high[1] <= booth_pair(17'(rop_a), rop_b[15:11]);
  end

  logic               rpart_valid;
  logic               rpart_q;
  logic               rpart_last;
  logic               rpart_first;
  logic signed [24:0] rpart_low;
  logic signed [23:0] rpart_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpart_valid <= 1'b0;
      rpart_q     <= 1'b0;
      rpart_last  <= 1'b0;
    end else begin
      rpart_valid <= rpair_valid;
      rpart_q     <= rpair_q;
      rpart_last  <= rpair_last;
    end
  end

  always_ff @(posedge clk) begin
    rpart_first <= rpair_first;
    rpart_low   <= booth_sum(rpair_low[0], rpair_low[1]);
    rpart_high  <= 24'(booth_sum(rpair_high[0], rpair_high[1]));
  end

  // ROTATION SUM
  // Split at bit 16 as the filter sums are. Each sum starts from 2^13 for
  // the rounding.
  logic               rupper_valid;
  logic               rupper_q;
  logic               rupper_last;
  logic               rupper_first;
  logic [1:0]         rupper_carry;
  logic [8:0]         rupper_low;
  logic [15:0]        rupper_high;
  logic [15:0]        rot_lower_base;
  logic [17:0]        rot_lower_sum;
  logic [15:0]        rot_upper_base;
  logic [15:0]        rot_upper_sum;
  logic [15:0]        rot_lower;
  logic [15:0]        rot_upper;
  logic               rot_done_i;
  logic               rot_done_q;

  assign rot_lower_base = rpart_first ? 16'd8192 : rot_lower;
  assign rot_lower_sum  = 18'(rot_lower_base) + 18'(rpart_low[15:0]) + 18'({rpart_high[7:0], 8'd0});
  assign rot_upper_base = rupper_first ? 16'd0 : rot_upper;
  assign rot_upper_sum  = rot_upper_base + 16'(signed'(rupper_low)) + rupper_high + 16'(rupper_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rupper_valid <= 1'b0;
      rupper_q     <= 1'b0;
      rupper_last  <= 1'b0;
      rot_done_i   <= 1'b0;
      rot_done_q   <= 1'b0;
    end else begin
      rupper_valid <= rpart_valid;
      rupper_q     <= rpart_q;
      rupper_last  <= rpart_last;
      rot_done_i   <= rupper_valid && rupper_last && !rupper_q;
      rot_done_q   <= rupper_valid && rupper_last && rupper_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rpart_valid) begin
      rot_lower <= rot_lower_sum[15:0];
    end
    rupper_first <= rpart_first;
    rupper_carry <= rot_lower_sum[17:16];
    rupper_low   <= rpart_low[24:16];
    rupper_high  <= rpart_high[23:8];
    if (rupper_valid) begin
      rot_upper <= rot_upper_sum;
    end
  end

  // OUTPUT REGISTERS
  // The next pair may already be adding into the lower half while a sum is
  // read here. Its result lands at the end of the cycle, after the read.
  logic signed [15:0] rotated_i;

  always_ff @(posedge clk) begin
    if (rot_done_i) begin
      rotated_i <= saturate({rot_upper[14:0], rot_lower[15:14]});
    end
    if (rot_done_q) begin
      smp_data <= {saturate({rot_upper[14:0], rot_lower[15:14]}), rotated_i};
      smp_user <= {rot_markers, rot_stream[0], rot_stream[1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 4'b0000;
    end else begin
      smp_valid <= '0;
      if (rot_done_q && rot_exists && !hold) begin
        smp_valid[rot_stream[3:2]] <= 1'b1;
      end
    end
  end

endmodule
