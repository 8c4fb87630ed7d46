// Burst scheduler: serves the two carriers' half-bursts one after the other and drops overrun bursts.
module rxeq_seq (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            hold,

  // CONFIGURATION
  input  logic [1:0]      carrier_en,
  input  logic [3:0]      soft_shift,
  input  logic [1:0]      ts_sel,

  // CAPTURE
  input  logic [1:0]      mid_event,
  input  logic [1:0]      close_event,
  input  logic [1:0][1:0] slot,
  input  logic [1:0][1:0] marks,
  input  logic [1:0][8:0] position,
  input  logic [1:0][8:0] level,

  // JOB IN WORK
  output logic            job_carrier,
  output logic            job_half,           // 0 first half, 1 second half
  output logic [5:0]      job_burst_start,
  output logic            job_sequence,
  output logic [15:0]     job_peak,
  output logic [1:0]      job_slot,
  output logic [1:0]      job_ts_sel,
  output logic [3:0]      job_soft_shift,
  output logic [1:0]      job_xm1,            // x_-1 and x_-2 of the pass
  output logic [1:0]      job_xm2,
  output logic            job_paced,          // second half started before its window closed
  output logic [8:0]      job_level,

  // UNITS
  output logic            corr_start,
  output logic            corr_pause,
  output logic            corr_resume,
  input  logic            corr_paused,
  input  logic            corr_done,
  input  logic [5:0]      corr_burst_start,
  input  logic            corr_sequence,
  input  logic [15:0]     corr_peak,
  output logic            fit_start,
  input  logic            fit_done,
  output logic            est_start,
  input  logic            est_done,
  output logic            mfc_start,
  output logic            job_abort,          // stops the unit in work, which starts again later
  input  logic            mfc_done,
  output logic            mlse_start,
  input  logic            mlse_done,

  // PACKET
  output logic            pkt_start,
  output logic            pkt_carrier,
  output logic            pkt_half,
  output logic            pkt_sequence,
  output logic [1:0]      pkt_slot,
  input  logic            pkt_reading,        // survivor store in use by the packer
  input  logic            pkt_idle,

  output logic            sb_drop
);

  import rxeq_pkg::*;

  typedef enum logic [2:0] {
    NONE,
    WAIT_FIRST,
    RUN_FIRST,
    WAIT_SECOND,
    RUN_SECOND
  } burst_t;

  typedef enum logic [2:0] {
    J_IDLE,
    J_CORR,
    J_FIT,
    J_EST,
    J_MFC,
    J_MLSE_WAIT,
    J_MLSE,
    J_PACKET_WAIT
  } job_t;

  job_t              job;
  burst_t            burst [2];
  logic [1:0]        closed;
  logic [1:0]        drop_after;

  // settings taken at the midamble event
  logic [1:0][1:0]   burst_slot;
  logic [1:0][1:0]   burst_ts_sel;
  logic [1:0][3:0]   burst_soft_shift;

  // a burst whose midamble came while the previous one was running
  logic [1:0]        next_valid;
  logic [1:0]        next_enabled;
  logic [1:0][1:0]   next_slot;
  logic [1:0][1:0]   next_ts_sel;
  logic [1:0][3:0]   next_soft_shift;

  // correlation results
  logic [1:0][5:0]   burst_start;
  logic [1:0]        burst_sequence;
  logic [1:0][15:0]  burst_peak;

  logic [1:0]        first_ready;
  logic [1:0]        second_ready;       // window closed
  logic [1:0]        eligible;
  logic [1:0]        early;
  logic [1:0]        correlated;         // a restart begins at the fit
  logic [1:0]        filtered;           // estimates written, so a restart begins at the filter
  logic [1:0]        suspended;          // correlation held in the correlator
  logic              preempt;
  logic              fresh_search;
  logic              filter_overrun;
  logic [1:0]        overrun_filter;
  logic              read_overrun;
  logic [1:0]        overrun_read;
  logic              yield_early;
  logic              early_pick;
  logic              job_early;
  logic              complete;           // every sample of the early half captured
  logic              leader;
  logic              pick;
  logic              pick_half;
  logic [1:0][9:0]   oldest;
  logic              overrun;
  logic [1:0]        overrun_first;
  logic [1:0]        overrun_second;
  logic              start_lower;
  logic              start_equal;
  logic              begin_job;
  logic              end_job;
  logic [2:0]        drop_pending;

  // JOB SELECTION
  // A closed second half goes first, then a first half, carrier A before B
  // when both wait. The overrun check compares the capture position with the
  // oldest sample the half still needs.
  //
  // A closed second half also preempts the other carrier's first half while
  // that half correlates, fits or filters. A correlation is held at its next
  // candidate and goes on later from there. A fit or a filter is stopped and
  // done again from its samples, which stay in the ring buffer for the rest
  // of the slot. A first half that writes its estimates or has reached its
  // passes is never preempted, because the passes may wait for the packer,
  // which a sink stall can hold past the next slot start.
  //
  // A first half reads its oldest sample last, at the end of its filter, so
  // the filter start is checked against the next slot as well. One stream
  // fed alone at its fastest rate can outrun that check, so a first-half
  // filter is also stopped and its burst dropped once the stream further on
  // comes within 8 samples of the oldest sample the filter still reads.
  //
  // With nothing waiting, a second half whose window is still open starts
  // early, its filter reading each sample once captured, so that little is
  // left at the window close. The burst that needs the earlier sample goes
  // first, and on equal starts the carrier whose streams arrive first in
  // each sample period (leader). A midamble event, or the other carrier's
  // half waiting while samples are still missing, takes the filter back,
  // because a wait for samples can last a whole sample period.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      first_ready[l]  = ~mid_event[l] & (burst[l] == WAIT_FIRST);
      second_ready[l] = ~mid_event[l] & (burst[l] == WAIT_SECOND) & closed[l];
      eligible[l]     = first_ready[l] | second_ready[l];
      early[l]        = ~mid_event[l] & (burst[l] == WAIT_SECOND) & ~closed[l];
    end
    if (early == 2'b11) begin
      early_pick = start_equal ? leader : start_lower;
    end else begin
      early_pick = ~early[0];
    end
    if (second_ready != 2'b00) begin
      pick = ~second_ready[0];
    end else if (first_ready != 2'b00) begin
      pick = ~first_ready[0];
    end else begin
      pick = early_pick;
    end
    pick_half   = burst[pick] == WAIT_SECOND;
    if (pick_half) begin
      overrun = overrun_second[pick];
    end else if (filtered[pick]) begin
      overrun = overrun_filter[pick];
    end else begin
      overrun = overrun_first[pick];
    end
    begin_job   = ~hold & (job == J_IDLE) & ((eligible != 2'b00) | (early != 2'b00));
    end_job     = ~hold & (job == J_PACKET_WAIT) & pkt_idle;
    complete    = 10'(level[job_carrier]) >= 10'(burst_start[job_carrier]) + 10'd464;
    yield_early = (job == J_MFC) & job_early & ~closed[job_carrier]
                & ((mid_event != 2'b00) | (eligible[~job_carrier] & ~complete));
    corr_pause  = (job == J_CORR) & second_ready[~job_carrier];
    read_overrun = (job == J_MFC) & ~job_half & overrun_read[job_carrier];
    preempt     = ~job_half & second_ready[~job_carrier] & ~read_overrun
                & (((job == J_CORR) & corr_paused & ~corr_resume) | (job == J_FIT) | (job == J_MFC));
    job_abort   = yield_early | preempt | read_overrun;
    fresh_search   = begin_job & ~overrun & ~pick_half & ~filtered[pick] & ~correlated[pick] & ~suspended[pick];
    filter_overrun = (job == J_EST) & est_done & overrun_filter[job_carrier];
  end

  assign oldest[0] = 10'(burst_start[0]) + 10'd242;
  assign oldest[1] = 10'(burst_start[1]) + 10'd242;

  // The overrun checks and the start order are registered a cycle ahead to
  // keep them off the job-selection path. Positions move once a sample
  // period and the check keeps 8 samples of margin, so the delay is harmless.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_first  <= '0;
      overrun_second <= '0;
      overrun_read   <= '0;
      start_lower    <= 1'b0;
      start_equal    <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        overrun_first[l]  <= (marks[l] == 2'd2) | ((marks[l] == 2'd1) & (10'(position[l]) + 10'd8 >= 10'd2));
        overrun_second[l] <= (marks[l] == 2'd2) | ((marks[l] == 2'd1) & (10'(position[l]) + 10'd8 >= oldest[l]));
        overrun_filter[l] <= (marks[l] != 2'd0) | (10'(position[l]) + 10'd25 >= 10'd512);
        overrun_read[l]   <= (marks[l] == 2'd2) | ((marks[l] == 2'd1) & (10'(position[l]) + 10'd10 >= 10'(burst_start[l])));
      end
      start_lower <= burst_start[1] < burst_start[0];
      start_equal <= burst_start[1] == burst_start[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leader <= 1'b0;
    end else if (level[0] != level[1]) begin
      leader <= level[1] > level[0];
    end
  end

  assign job_paced = job_half & ~closed[job_carrier];
  assign job_level = level[job_carrier];

  // JOB STEPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job          <= J_IDLE;
      job_carrier  <= 1'b0;
      job_half     <= 1'b0;
      job_early    <= 1'b0;
      corr_start   <= 1'b0;
      corr_resume  <= 1'b0;
      fit_start    <= 1'b0;
      est_start    <= 1'b0;
      mfc_start    <= 1'b0;
      mlse_start   <= 1'b0;
      pkt_start    <= 1'b0;
      pkt_carrier  <= 1'b0;
      pkt_half     <= 1'b0;
      pkt_sequence <= 1'b0;
      pkt_slot     <= '0;
    end else if (hold) begin
      job         <= J_IDLE;
      corr_start  <= 1'b0;
      corr_resume <= 1'b0;
      fit_start  <= 1'b0;
      est_start  <= 1'b0;
      mfc_start  <= 1'b0;
      mlse_start <= 1'b0;
      pkt_start  <= 1'b0;
    end else if (job_abort) begin
      job         <= J_IDLE;
      corr_start  <= 1'b0;
      corr_resume <= 1'b0;
      fit_start  <= 1'b0;
      est_start  <= 1'b0;
      mfc_start  <= 1'b0;
      mlse_start <= 1'b0;
      pkt_start  <= 1'b0;
    end else begin
      corr_start  <= 1'b0;
      corr_resume <= 1'b0;
      fit_start   <= 1'b0;
      est_start  <= 1'b0;
      mfc_start  <= 1'b0;
      mlse_start <= 1'b0;
      pkt_start  <= 1'b0;

      case (job)
        J_IDLE: begin
          if (begin_job && !overrun) begin
            job_carrier <= pick;
            job_half    <= pick_half;
            job_early   <= eligible == 2'b00;
            if (pick_half || filtered[pick]) begin
              job       <= J_MFC;
              mfc_start <= 1'b1;
            end else if (correlated[pick]) begin
              job       <= J_FIT;
              fit_start <= 1'b1;
            end else begin
              job         <= J_CORR;
              corr_start  <= ~suspended[pick];
              corr_resume <= suspended[pick];
            end
          end
        end
        J_CORR: begin
          // A pause that is no longer wanted, because the closed half was
          // dropped meanwhile, is released at once.
          if (corr_paused && !corr_resume) begin
            corr_resume <= 1'b1;
          end
          if (corr_done) begin
            job       <= J_FIT;
            fit_start <= 1'b1;
          end
        end
        J_FIT: begin
          if (fit_done) begin
            job       <= J_EST;
            est_start <= 1'b1;
          end
        end
        J_EST: begin
          if (est_done) begin
            job       <= overrun_filter[job_carrier] ? J_IDLE : J_MFC;
            mfc_start <= ~overrun_filter[job_carrier];
          end
        end
        J_MFC: begin
          if (mfc_done) begin
            job <= J_MLSE_WAIT;
          end
        end
        J_MLSE_WAIT: begin
          // The packer of the previous half must be done with the survivor store.
          if (!pkt_reading) begin
            job        <= J_MLSE;
            mlse_start <= 1'b1;
          end
        end
        J_MLSE: begin
          if (mlse_done) begin
            job <= J_PACKET_WAIT;
          end
        end
        default: begin
          if (pkt_idle) begin
            job          <= J_IDLE;
            pkt_start    <= 1'b1;
            pkt_carrier  <= job_carrier;
            pkt_half     <= job_half;
            pkt_sequence <= burst_sequence[job_carrier];
            pkt_slot     <= burst_slot[job_carrier];
          end
        end
      endcase
    end
  end

  // CORRELATION RESULTS
  always_ff @(posedge clk) begin
    if (job == J_CORR && corr_done) begin
      burst_start[job_carrier]    <= corr_burst_start;
      burst_sequence[job_carrier] <= corr_sequence;
      burst_peak[job_carrier]     <= corr_peak;
    end
  end

  // BURST STATE
  // A midamble event during a running half parks the new burst in next_*
  // and, if the running half is the first, drops the old burst once that
  // half is done or preempted.
  burst_t          burst_next [2];
  logic [1:0][1:0] drop_count;
  logic [1:0][1:0] drops;
  logic [1:0]      ending;
  logic [1:0]      stopping;
  logic [1:0]      install;
  logic [1:0]      park;
  logic [1:0]      take;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      burst_t state;
      logic   running;
      state         = burst[l];
      drop_count[l] = 2'd0;
      ending[l]     = (end_job | filter_overrun | read_overrun) & (job_carrier == 1'(l));
      stopping[l]   = preempt & (job_carrier == 1'(l));

      if (begin_job && pick == 1'(l)) begin
        if (overrun) begin
          state         = NONE;
          drop_count[l] = drop_count[l] + 2'd1;
        end else begin
          state = pick_half ? RUN_SECOND : RUN_FIRST;
        end
      end

      if (yield_early && job_carrier == 1'(l)) begin
        state = WAIT_SECOND;
      end

      if (stopping[l]) begin
        if (next_valid[l]) begin
          drop_count[l] = drop_count[l] + 2'd1;
          state         = next_enabled[l] ? WAIT_FIRST : NONE;
        end else begin
          state = WAIT_FIRST;
        end
      end

      if (ending[l]) begin
        if (state == RUN_FIRST && !drop_after[l] && !filter_overrun && !read_overrun) begin
          state = WAIT_SECOND;
        end else begin
          if (state == RUN_FIRST) begin
            drop_count[l] = drop_count[l] + 2'd1;
          end
          state = NONE;
        end
        if (next_valid[l]) begin
          state = next_enabled[l] ? WAIT_FIRST : NONE;
        end
      end
      install[l] = (ending[l] | stopping[l]) & next_valid[l];

      running = (state == RUN_FIRST) || (state == RUN_SECOND);
      park[l] = mid_event[l] & running;
      take[l] = mid_event[l] & ~running;
      if (park[l] && next_valid[l] && next_enabled[l]) begin
        drop_count[l] = drop_count[l] + 2'd1;
      end
      if (take[l]) begin
        if (state == WAIT_FIRST || state == WAIT_SECOND) begin
          drop_count[l] = drop_count[l] + 2'd1;
        end
        state = carrier_en[l] ? WAIT_FIRST : NONE;
      end

      burst_next[l] = state;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst            <= '{NONE, NONE};
      closed           <= '0;
      drop_after       <= '0;
      next_valid       <= '0;
      next_enabled     <= '0;
      burst_slot       <= '0;
      burst_ts_sel     <= '0;
      burst_soft_shift <= '0;
      next_slot        <= '0;
      next_ts_sel      <= '0;
      next_soft_shift  <= '0;
      drops            <= '0;
      correlated       <= '0;
      filtered         <= '0;
      suspended        <= '0;
    end else if (hold) begin
      burst      <= '{NONE, NONE};
      drop_after <= '0;
      next_valid <= '0;
      drops      <= '0;
      correlated <= '0;
      filtered   <= '0;
      suspended  <= '0;
    end else begin
      burst <= burst_next;
      drops <= drop_count;
      for (int l = 0; l < 2; l++) begin
        if (job == J_CORR && corr_done && job_carrier == 1'(l)) begin
          correlated[l] <= 1'b1;
        end
        if (job == J_EST && est_done && job_carrier == 1'(l)) begin
          filtered[l] <= 1'b1;
        end
        if (fresh_search) begin
          suspended[l] <= 1'b0;
        end
        if (preempt && job == J_CORR && job_carrier == 1'(l)) begin
          suspended[l] <= 1'b1;
        end
        if (begin_job && !overrun && pick == 1'(l) && suspended[l] && !pick_half) begin
          suspended[l] <= 1'b0;
        end
        if (ending[l] || stopping[l]) begin
          drop_after[l] <= 1'b0;
        end
        if (install[l]) begin
          correlated[l]       <= 1'b0;
          filtered[l]         <= 1'b0;
          suspended[l]        <= 1'b0;
          next_valid[l]       <= 1'b0;
          burst_slot[l]       <= next_slot[l];
          burst_ts_sel[l]     <= next_ts_sel[l];
          burst_soft_shift[l] <= next_soft_shift[l];
        end
        if (take[l]) begin
          correlated[l]       <= 1'b0;
          filtered[l]         <= 1'b0;
          suspended[l]        <= 1'b0;
          burst_slot[l]       <= slot[l];
          burst_ts_sel[l]     <= ts_sel;
          burst_soft_shift[l] <= soft_shift;
        end
        if (park[l]) begin
          next_valid[l]      <= 1'b1;
          next_enabled[l]    <= carrier_en[l];
          next_slot[l]       <= slot[l];
          next_ts_sel[l]     <= ts_sel;
          next_soft_shift[l] <= soft_shift;
          drop_after[l]      <= burst_next[l] == RUN_FIRST;
        end
        if (mid_event[l]) begin
          closed[l] <= 1'b0;
        end else if (close_event[l]) begin
          closed[l] <= 1'b1;
        end
      end
    end
  end

  // DROP PULSES
  // Drops are counted and sent one pulse every other cycle, so that
  // simultaneous drops stay separate pulses at the top.
  logic drop_pulse;

  assign drop_pulse = (drop_pending != 3'd0) & ~sb_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= '0;
      sb_drop      <= 1'b0;
    end else begin
      sb_drop      <= drop_pulse;
      drop_pending <= drop_pending + 3'(drops[0]) + 3'(drops[1]) - 3'(drop_pulse);
    end
  end

  // JOB OUTPUTS
  assign job_burst_start = burst_start[job_carrier];
  assign job_sequence    = burst_sequence[job_carrier];
  assign job_peak        = burst_peak[job_carrier];
  assign job_slot        = burst_slot[job_carrier];
  assign job_ts_sel      = burst_ts_sel[job_carrier];
  assign job_soft_shift  = burst_soft_shift[job_carrier];

  always_comb begin
    if (!job_half) begin
      job_xm1 = job_sequence ? TS2_Q[0] : TS1_Q[0];
      job_xm2 = job_sequence ? TS2_Q[1] : TS1_Q[1];
    end else begin
      job_xm1 = job_sequence ? TS2_Q[11] : TS1_Q[11];
      job_xm2 = job_sequence ? TS2_Q[10] : TS1_Q[10];
    end
  end

endmodule
