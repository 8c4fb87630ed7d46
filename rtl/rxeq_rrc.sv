// Root-raised-cosine matched filter and derotation of the 16 sample streams.
module rxeq_rrc
  import rxeq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,          // BIST: no SRAM request and no output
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
  // Step t reads one older sample x[m-k]; step 16 writes the new sample over
  // the oldest. Each pair (x[m-i], x[m-16+i]) is read back to back so that
  // the second word can be added to the first as it arrives, and the centre
  // sample x[m-8] comes last.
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
    if (sequence_step == 5'd0 || sequence_step == 5'd16) begin
      read_kind   = READ_OLDEST;
      read_offset = 4'd0;
      read_tap    = 4'd0;
    end else if (sequence_step == 5'd15) begin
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
  assign hist_we    = clearing || (sequence_active && sequence_step == 5'd16);
  assign hist_addr  = clearing ? clear_address : {job_stream, job_pointer - read_offset};
  assign hist_wdata = clearing ? 32'd0 : job_sample;

  // READ TAGS
  logic [1:0] tag_valid;
  read_kind_t tag_kind [0:1];
  logic [3:0] tag_tap  [0:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 2'b00;
    end else begin
      tag_valid <= {tag_valid[0], sequence_active && (sequence_step != 5'd16)};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind[0] <= read_kind;
    tag_tap[0]  <= read_tap;
    tag_kind[1] <= tag_kind[0];
    tag_tap[1]  <= tag_tap[0];
  end

  // PRE-ADD
  // The centre sample waits one cycle in centre_word so that the pair before
  // it has the multiplier for two cycles.
  logic signed [15:0] read_i;
  logic signed [15:0] read_q;
  logic [31:0]        first_word;
  logic [31:0]        centre_word;
  logic               centre_pending;
  logic               pre_valid;
  logic               pre_second;    // Q of the pre-add goes to the multiplier
  logic signed [16:0] pre_i;
  logic signed [16:0] pre_q;
  logic [3:0]         pre_tap;

  assign read_i = signed'(hist_rdata[15:0]);
  assign read_q = signed'(hist_rdata[31:16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid      <= 1'b0;
      pre_second     <= 1'b0;
      centre_pending <= 1'b0;
    end else begin
      pre_valid      <= (tag_valid[1] && (tag_kind[1] == READ_OLDEST || tag_kind[1] == READ_SECOND)) || centre_pending;
      pre_second     <= pre_valid;
      centre_pending <= tag_valid[1] && (tag_kind[1] == READ_CENTRE);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[1] && tag_kind[1] == READ_FIRST) begin
      first_word <= hist_rdata;
    end
    if (tag_valid[1] && tag_kind[1] == READ_CENTRE) begin
      centre_word <= hist_rdata;
    end
    if (centre_pending) begin
      pre_i   <= 17'(signed'(centre_word[15:0]));
      pre_q   <= 17'(signed'(centre_word[31:16]));
      pre_tap <= 4'd8;
    end else if (tag_valid[1] && tag_kind[1] == READ_OLDEST) begin
      pre_i   <= 17'(read_i) + 17'(signed'(job_sample[15:0]));
      pre_q   <= 17'(read_q) + 17'(signed'(job_sample[31:16]));
      pre_tap <= tag_tap[1];
    end else if (tag_valid[1] && tag_kind[1] == READ_SECOND) begin
      pre_i   <= 17'(read_i) + 17'(signed'(first_word[15:0]));
      pre_q   <= 17'(read_q) + 17'(signed'(first_word[31:16]));
      pre_tap <= tag_tap[1];
    end
  end

  // FILTER MULTIPLIER
  // Two stages: the coefficient is split into a low byte and a signed high
  // byte, and the two partial products are added in the second stage.
  logic               fop_valid;
  logic               fop_q;
  logic               fop_last;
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
  end

  logic               fpart_valid;
  logic               fpart_q;
  logic               fpart_last;
  logic signed [25:0] fpart_low;
  logic signed [24:0] fpart_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fpart_valid <= 1'b0;
      fpart_q     <= 1'b0;
      fpart_last  <= 1'b0;
    end else begin
      fpart_valid <= fop_valid;
      fpart_q     <= fop_q;
      fpart_last  <= fop_last;
    end
  end

  always_ff @(posedge clk) begin
    fpart_low  <= fop_a * signed'({1'b0, fop_b[7:0]});
    fpart_high <= fop_a * signed'(fop_b[15:8]);
  end

  logic               fprod_valid;
  logic               fprod_q;
  logic               fprod_last;
  logic signed [31:0] fprod;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fprod_valid <= 1'b0;
      fprod_q     <= 1'b0;
      fprod_last  <= 1'b0;
    end else begin
      fprod_valid <= fpart_valid;
      fprod_q     <= fpart_q;
      fprod_last  <= fpart_last;
    end
  end

  always_ff @(posedge clk) begin
    fprod <= 32'(fpart_low) + (32'(fpart_high) <<< 8);
  end

  // FILTER ACCUMULATORS
  // Each sum starts from 2^14, which makes the shift below round. The sums
  // are set back to it as they are read, so the adder has no select in front.
  logic               filter_done;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_done <= 1'b0;
      sum_i       <= 32'sd16384;
      sum_q       <= 32'sd16384;
    end else begin
      filter_done <= fprod_valid && fprod_last;
      if (filter_done) begin
        sum_i <= 32'sd16384;
        sum_q <= 32'sd16384;
      end else if (fprod_valid && !fprod_q) begin
        sum_i <= sum_i + fprod;
      end else if (fprod_valid && fprod_q) begin
        sum_q <= sum_q + fprod;
      end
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

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (filter_done) begin
      filtered_i <= saturate(sum_i[31:15]);
      filtered_q <= saturate(sum_q[31:15]);
    end
  end

  // DEROTATION
  // Four products: f_I*C and f_Q*S give y_I, then after a free cycle in
  // which the sum is read and set back, f_Q*C and f_I*(-S) give y_Q.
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

  logic               rpart_valid;
  logic               rpart_q;
  logic               rpart_last;
  logic signed [24:0] rpart_low;
  logic signed [23:0] rpart_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpart_valid <= 1'b0;
      rpart_q     <= 1'b0;
      rpart_last  <= 1'b0;
    end else begin
      rpart_valid <= rop_valid;
      rpart_q     <= rop_q;
      rpart_last  <= rop_last;
    end
  end

  always_ff @(posedge clk) begin
    rpart_low  <= rop_a * signed'({1'b0, rop_b[7:0]});
    rpart_high <= rop_a * signed'(rop_b[15:8]);
  end

  logic               rprod_valid;
  logic               rprod_q;
  logic               rprod_last;
  logic signed [31:0] rprod;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rprod_valid <= 1'b0;
      rprod_q     <= 1'b0;
      rprod_last  <= 1'b0;
    end else begin
      rprod_valid <= rpart_valid;
      rprod_q     <= rpart_q;
      rprod_last  <= rpart_last;
    end
  end

  always_ff @(posedge clk) begin
    rprod <= 32'(rpart_low) + (32'(rpart_high) <<< 8);
  end

  // Each sum starts from 2^13 for the rounding.
  logic               rot_done_i;
  logic               rot_done_q;
  logic signed [31:0] rot_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_done_i <= 1'b0;
      rot_done_q <= 1'b0;
      rot_sum    <= 32'sd8192;
    end else begin
      rot_done_i <= rprod_valid && rprod_last && !rprod_q;
      rot_done_q <= rprod_valid && rprod_last && rprod_q;
      if (rot_done_i || rot_done_q) begin
        rot_sum <= 32'sd8192;
      end else if (rprod_valid) begin
        rot_sum <= rot_sum + rprod;
      end
    end
  end

  // OUTPUT REGISTERS
  logic signed [15:0] rotated_i;

  always_ff @(posedge clk) begin
    if (rot_done_i) begin
      rotated_i <= saturate(rot_sum[30:14]);
    end
    if (rot_done_q) begin
      smp_data <= {saturate(rot_sum[30:14]), rotated_i};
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
