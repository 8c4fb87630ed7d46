// Soft-bit packet and estimate-word output of the partition, with registered output stages.
module rxeq_sb_pack (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,

  // PACKET JOB
  input  logic             pkt_start,
  input  logic             pkt_carrier,
  input  logic             pkt_half,
  input  logic             pkt_sequence,
  input  logic [1:0]       pkt_slot,
  output logic             pkt_reading,      // survivor reads outstanding
  output logic             pkt_idle,

  // SURVIVOR STORE READ
  output logic             ss_req,
  output logic [7:0]       ss_addr,
  input  logic [11:0]      ss_rdata,         // soft bits, two cycles after ss_req

  // ESTIMATE JOB
  input  logic             est_start,
  input  logic             est_carrier,
  input  logic [1:0]       est_slot,
  input  logic             est_sequence,
  input  logic [5:0]       est_burst_start,
  input  logic [15:0]      est_peak,
  input  logic [5:0][31:0] est_taps,
  input  logic [15:0]      est_signal,
  input  logic [15:0]      est_noise,
  output logic             est_done,

  // SOFT-BIT PORT
  output logic             sb_valid,
  input  logic             sb_ready,
  output logic [31:0]      sb_data,
  output logic             sb_last,
  output logic [4:0]       sb_user,

  // ESTIMATE PORT
  output logic             est_valid,
  input  logic             est_ready,
  output logic [31:0]      est_data,
  output logic [5:0]       est_index
);

  localparam logic [6:0] LAST_STEP = 7'd109;
  localparam logic [5:0] LAST_WORD = 6'd43;

  // PACKET READ-OUT
  // Survivor words are read in time order, two soft bits each, into a
  // twelve-entry buffer from which words of five soft bits leave. A read is
  // issued only if the buffer can take it and every read still in flight.
  logic            busy;
  logic            backward;
  logic            carrier;
  logic [4:0]      user;
  logic [6:0]      reads_left;
  logic [6:0]      step;
  logic [1:0]      tag_valid;
  logic [1:0]      tag_real;
  logic [3:0]      soft_count;
  logic [5:0]      soft_bits [12];
  logic [5:0]      words_sent;
  logic [3:0]      in_flight;
  logic            issue;
  logic            arrive;
  logic            emit;
  logic            sb_free;
  logic [11:0]     pair;

  assign in_flight   = 4'(tag_valid[0]) + 4'(tag_valid[1]);
  assign issue       = busy & (reads_left != 7'd0) & (5'(soft_count) + 5'(2 * in_flight) + 5'd2 <= 5'd12);
  assign arrive      = tag_valid[1];
  assign emit        = busy & (soft_count >= 4'd5) & sb_free;
  assign pkt_reading = busy & ((reads_left != 7'd0) | (|tag_valid));
  assign pkt_idle    = ~busy;

  // Once BIST holds the SRAMs the remaining soft bits of the packet are
  // zeros, so the packet still ends with its 44th word.
  assign ss_req  = issue & ~hold;
  assign ss_addr = {carrier, step};
  assign pair    = tag_real[1] ? ss_rdata : 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      backward   <= 1'b0;
      carrier    <= 1'b0;
      user       <= '0;
      reads_left <= '0;
      step       <= '0;
      tag_valid  <= '0;
      tag_real   <= '0;
      soft_count <= '0;
      words_sent <= '0;
    end else begin
      tag_valid <= {tag_valid[0], issue};
      tag_real  <= {tag_real[0], issue & ~hold};

      if (pkt_start && !busy && !hold) begin
        busy       <= 1'b1;
        backward   <= ~pkt_half;
        carrier    <= pkt_carrier;
        user       <= {pkt_slot, pkt_sequence, pkt_half, pkt_carrier};
        reads_left <= 7'd110;
        step       <= pkt_half ? 7'd0 : LAST_STEP;
        words_sent <= '0;
      end else if (issue) begin
        reads_left <= reads_left - 7'd1;
        step       <= backward ? step - 7'd1 : step + 7'd1;
      end

      soft_count <= soft_count - (emit ? 4'd5 : 4'd0) + (arrive ? 4'd2 : 4'd0);
      if (emit) begin
        words_sent <= words_sent + 6'd1;
        if (words_sent == LAST_WORD) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0] shifted [12];
    logic [3:0] base;
    for (int i = 0; i < 7; i++) begin
      shifted[i] = emit ? soft_bits[i+5] : soft_bits[i];
    end
    for (int i = 7; i < 12; i++) begin
      shifted[i] = emit ? 6'd0 : soft_bits[i];
    end
    base = emit ? soft_count - 4'd5 : soft_count;
    if (arrive) begin
      for (int i = 0; i < 12; i++) begin
        if (4'(i) == base) begin
          shifted[i] = pair[5:0];
        end
        if (4'(i) == base + 4'd1) begin
          shifted[i] = pair[11:6];
        end
      end
    end
    soft_bits <= shifted;
  end

  // SOFT-BIT OUTPUT STAGE
  // Two entries, so that sb_ready only drives register enables here and the
  // packer sees a registered ready.
  logic        sb_stalled;
  logic        sb_skid_valid;
  logic [37:0] sb_skid;
  logic [37:0] sb_word;

  assign sb_stalled = sb_valid & ~sb_ready;
  assign sb_free    = ~sb_skid_valid;
  assign sb_word    = {user, words_sent == LAST_WORD, 2'b00, soft_bits[4], soft_bits[3], soft_bits[2], soft_bits[1], soft_bits[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid      <= 1'b0;
      sb_skid_valid <= 1'b0;
    end else if (sb_stalled) begin
      sb_skid_valid <= sb_skid_valid | emit;
    end else begin
      sb_valid      <= sb_skid_valid | emit;
      sb_skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sb_stalled) begin
      if (emit) begin
        sb_skid <= sb_word;
      end
    end else if (sb_skid_valid) begin
      {sb_user, sb_last, sb_data} <= sb_skid;
    end else if (emit) begin
      {sb_user, sb_last, sb_data} <= sb_word;
    end
  end

  // ESTIMATE WRITES
  // Timing word with count + 1, taps, power, then the timing word again
  // with count + 2, so that a reader can detect a set in change.
  logic            est_busy;
  logic [3:0]      est_step;
  logic [1:0][7:0] update_count;
  logic            est_push;
  logic            est_free;
  logic [2:0]      est_word;
  logic [31:0]     est_value;
  logic [7:0]      timing_count;

  assign est_push = est_busy & est_free & ~hold;

  always_comb begin
    case (est_step)
      4'd0:    est_word = 3'd6;
      4'd7:    est_word = 3'd7;
      4'd8:    est_word = 3'd6;
      default: est_word = 3'(est_step - 4'd1);
    endcase
    timing_count = update_count[est_carrier] + ((est_step == 4'd8) ? 8'd2 : 8'd1);
    case (est_word)
      3'd6:    est_value = {timing_count, est_sequence, 2'b00, 5'(est_burst_start - 6'd4), est_peak};
      3'd7:    est_value = {est_noise, est_signal};
      default: est_value = est_taps[est_word];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_busy     <= 1'b0;
      est_step     <= '0;
      update_count <= '0;
      est_done     <= 1'b0;
    end else begin
      est_done <= 1'b0;
      if (est_start && !hold) begin
        est_busy <= 1'b1;
        est_step <= '0;
      end else if (est_push) begin
        est_step <= est_step + 4'd1;
        if (est_step == 4'd8) begin
          est_busy                  <= 1'b0;
          est_done                  <= 1'b1;
          update_count[est_carrier] <= timing_count;
        end
      end
    end
  end

  // ESTIMATE OUTPUT STAGE
  logic        est_stalled;
  logic        est_skid_valid;
  logic [37:0] est_skid;
  logic [37:0] est_entry;

  assign est_stalled = est_valid & ~est_ready;
  assign est_free    = ~est_skid_valid;
  assign est_entry   = {est_carrier, est_slot, est_word, est_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid      <= 1'b0;
      est_skid_valid <= 1'b0;
    end else if (est_stalled) begin
      est_skid_valid <= est_skid_valid | est_push;
    end else begin
      est_valid      <= est_skid_valid | est_push;
      est_skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (est_stalled) begin
      if (est_push) begin
        est_skid <= est_entry;
      end
    end else if (est_skid_valid) begin
      {est_index, est_data} <= est_skid;
    end else if (est_push) begin
      {est_index, est_data} <= est_entry;
    end
  end

endmodule
