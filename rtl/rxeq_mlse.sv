// Sequence estimator: branch metrics, add-compare-select, traceback and soft bits of one pass.
module rxeq_mlse #(
  parameter int ACS_LANES = 16
) (
  input  logic        clk,
  // The checks below also read rst_n.
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  // PASS CONTROL
  input  logic        start,         // one-cycle pulse; inputs below hold until done
  input  logic        dir,           // 1 first half (backward), 0 second half (forward)
  input  logic        carrier,       // local carrier, word half {carrier, n}
  input  logic signed [15:0] rho1_i,
  input  logic signed [15:0] rho1_q,
  input  logic signed [15:0] rho2_i,
  input  logic signed [15:0] rho2_q,
  input  logic [1:0]  xm1,           // x_-1
  input  logic [1:0]  xm2,           // x_-2
  input  logic [3:0]  soft_shift,
  // verilator lint_off SYMRSVDWORD
  input  logic        abort,         // no request from the next cycle on
  // verilator lint_on SYMRSVDWORD
  output logic        done,          // pulse after the last soft word is written

  // BURST BUFFER READ
  output logic        bb_req,
  output logic [7:0]  bb_addr,
  input  logic [31:0] bb_rdata,      // two cycles after bb_req

  // SURVIVOR STORE
  output logic        ss_req,
  output logic        ss_we,
  output logic [7:0]  ss_addr,
  output logic [31:0] ss_wdata,
  input  logic [31:0] ss_rdata       // two cycles after a read
);

  localparam int HALVES = 16 / ACS_LANES;
  localparam int BRANCHES = 32 / HALVES;
  localparam logic [6:0] LAST_STEP = 7'd109;
  localparam logic [6:0] FINAL_STEP = 7'd111;

  typedef enum logic [1:0] {
    IDLE,
    ACS,
    TRACE
  } state_t;

  state_t                    state;

  logic signed [16:0]        rho1_i_pass;
  logic signed [16:0]        rho1_q_pass;
  logic signed [16:0]        rho2_i_pass;
  logic signed [16:0]        rho2_q_pass;

  logic                      acs_reading;
  logic                      acs_wait;          // 8 lanes: one step every other cycle
  logic [6:0]                acs_read_step;
  logic [6:0]                acs_commit_step;
  logic [4:0]                acs_pipe;          // request, memory, data, first and second ACS cycle
  logic [3:0]                extra_pipe;        // steps 110 and 111 with zero branch metrics
  logic                      acs_issue;
  logic                      acs_step;
  logic                      acs_commit;
  logic [31:0]               acs_decision;
  logic [7:0]                end_low;           // best x_108 for each x_109
  logic [1:0]                end_high;
  logic [3:0]                end_state;
  logic                      end_load;

  logic                      branch_load;
  logic                      branch_zero;
  logic [BRANCHES-1:0][14:0] branch;
  logic [BRANCHES-1:0]       exact;

  logic                      trace_issuing;
  logic                      trace_phase;       // 0: survivor read, 1: burst-buffer read
  logic [6:0]                trace_issue_step;
  logic [6:0]                trace_shift_step;
  logic [6:0]                trace_write_step;
  logic [2:0]                trace_pipe;        // request, memory, data
  logic                      trace_read;
  logic                      trace_shift;
  logic                      last_write;
  logic                      window_valid;
  logic [4:0][1:0]           turn;
  logic [4:3]                present;
  logic                      soft_valid;
  logic [11:0]               soft_word;

  // PASS CONSTANTS
  // The backward pass uses conj(rho). A negated -32768 needs the 17th bit.
  always_ff @(posedge clk) begin
    rho1_i_pass <= 17'(rho1_i);
    rho1_q_pass <= dir ? -17'(rho1_q) : 17'(rho1_q);
    rho2_i_pass <= 17'(rho2_i);
    rho2_q_pass <= dir ? -17'(rho2_q) : 17'(rho2_q);
  end

  // CONTROL
  // Steps 110 and 111 run with zero branch metrics and are not stored. The
  // first leaves at state u the best metric of states 4*u + p and the
  // lowest such p, the second the best u, which gives the end state with the
  // lowest number on a tie.
  assign acs_issue   = state == ACS && acs_reading && !acs_wait;
  assign acs_step    = (HALVES == 1) ? acs_pipe[3] : acs_pipe[3] | acs_pipe[4];
  assign trace_read  = state == TRACE && trace_issuing && !trace_phase;
  assign trace_shift = trace_pipe[2];
  assign end_high    = acs_decision[1:0];
  assign end_state   = {end_high, end_low[2*end_high +: 2]};
  assign end_load    = acs_commit && acs_commit_step == FINAL_STEP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      acs_reading      <= 1'b0;
      acs_wait         <= 1'b0;
      acs_read_step    <= '0;
      acs_commit_step  <= '0;
      acs_pipe         <= '0;
      extra_pipe       <= '0;
      trace_issuing    <= 1'b0;
      trace_phase      <= 1'b0;
      trace_issue_step <= '0;
      trace_shift_step <= '0;
      trace_write_step <= '0;
      trace_pipe       <= '0;
      last_write       <= 1'b0;
      done             <= 1'b0;
    end else if (abort) begin
      state         <= IDLE;
      acs_reading   <= 1'b0;
      acs_pipe      <= '0;
      extra_pipe    <= '0;
      trace_issuing <= 1'b0;
      trace_pipe    <= '0;
      last_write    <= 1'b0;
      done          <= 1'b0;
    end else begin
      acs_pipe   <= {acs_pipe[3:0], acs_issue};
      extra_pipe <= {extra_pipe[2:0], acs_issue && acs_read_step > LAST_STEP};
      trace_pipe <= {trace_pipe[1:0], trace_read};
      last_write <= soft_valid && trace_write_step == '0;
      done       <= last_write;

      if (HALVES == 2 && acs_reading) begin
        acs_wait <= !acs_wait;
      end
      if (acs_issue) begin
        acs_read_step <= acs_read_step + 7'd1;
        acs_reading   <= acs_read_step != FINAL_STEP;
      end
      if (acs_commit) begin
        acs_commit_step <= acs_commit_step + 7'd1;
      end

      if (trace_issuing) begin
        trace_phase <= !trace_phase;
        if (trace_phase) begin
          trace_issue_step <= trace_issue_step - 7'd1;
          trace_issuing    <= trace_issue_step != '0;
        end
      end
      if (trace_shift) begin
        trace_shift_step <= trace_shift_step - 7'd1;
      end
      if (soft_valid) begin
        trace_write_step <= trace_write_step - 7'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state           <= ACS;
            acs_reading     <= 1'b1;
            acs_wait        <= 1'b0;
            acs_read_step   <= '0;
            acs_commit_step <= '0;
          end
        end
        ACS: begin
          if (end_load) begin
            state            <= TRACE;
            trace_issuing    <= 1'b1;
            trace_phase      <= 1'b0;
            trace_issue_step <= LAST_STEP;
            trace_shift_step <= LAST_STEP;
            trace_write_step <= LAST_STEP;
          end
        end
        default: begin
          if (last_write) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (acs_commit && acs_commit_step == LAST_STEP + 7'd1) begin
      end_low <= acs_decision[7:0];
    end
  end

  // BURST BUFFER REQUESTS
  // Traceback reads z'_n one cycle after the decisions of step n, so that
  // both arrive with the window of step n.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_req  <= 1'b0;
      bb_addr <= '0;
    end else begin
      bb_req <= 1'b0;
      if (!abort && acs_issue && acs_read_step <= LAST_STEP) begin
        bb_req  <= 1'b1;
        bb_addr <= {carrier, acs_read_step};
      end
      if (!abort && state == TRACE && trace_issuing && trace_phase) begin
        bb_req  <= 1'b1;
        bb_addr <= {carrier, trace_issue_step};
      end
    end
  end

  // SURVIVOR STORE REQUESTS
  // Decision reads of the traceback fall in one phase and soft-bit writes,
  // seven cycles after the read of the same step, in the other.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ss_req  <= 1'b0;
      ss_we   <= 1'b0;
      ss_addr <= '0;
    end else begin
      ss_req <= 1'b0;
      ss_we  <= 1'b0;
      if (!abort && acs_commit && acs_commit_step <= LAST_STEP) begin
        ss_req  <= 1'b1;
        ss_we   <= 1'b1;
        ss_addr <= {carrier, acs_commit_step};
      end
      if (!abort && trace_read && trace_issue_step >= 7'd2) begin
        ss_req  <= 1'b1;
        ss_addr <= {carrier, trace_issue_step};
      end
      if (!abort && soft_valid) begin
        ss_req  <= 1'b1;
        ss_we   <= 1'b1;
        ss_addr <= {carrier, trace_write_step};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acs_commit) begin
      ss_wdata <= acs_decision;
    end else if (soft_valid) begin
      ss_wdata <= {20'd0, soft_word};
    end
  end

  // BRANCH METRICS
  // w(u, p) = (z'_n - rho'_1 j^u) - rho'_2 j^p, each part kept as w >>> 3
  // and a flag for w[2:0] == 0. With 8 lanes the I parts are formed in the
  // first cycle of a step and the Q parts in the second.
  function automatic logic signed [18:0] turned_i(input logic signed [16:0] re, input logic signed [16:0] im,
                                                  input int q);
    case (q % 4)
      0:       return 19'(re);
      1:       return -19'(im);
      2:       return -19'(re);
      default: return 19'(im);
    endcase
  endfunction

  assign branch_load = (HALVES == 1) ? acs_pipe[2] : acs_pipe[2] | acs_pipe[3];
  assign branch_zero = (HALVES == 1) ? extra_pipe[2] : extra_pipe[2] | extra_pipe[3];

  for (genvar part = 0; part < 2 / HALVES; part++) begin : g_part
    logic signed [18:0] sample;
    logic signed [18:0] rho1_turn [4];
    logic signed [18:0] rho2_turn [4];

    // Im(rho j^q) is Re(rho j^(q-1))
    always_comb begin
      if (HALVES == 1 ? part == 1 : acs_pipe[3]) begin
        sample = 19'(signed'(bb_rdata[31:16]));
        for (int q = 0; q < 4; q++) begin
          rho1_turn[q] = turned_i(rho1_i_pass, rho1_q_pass, q + 3);
          rho2_turn[q] = turned_i(rho2_i_pass, rho2_q_pass, q + 3);
        end
      end else begin
        sample = 19'(signed'(bb_rdata[15:0]));
        for (int q = 0; q < 4; q++) begin
          rho1_turn[q] = turned_i(rho1_i_pass, rho1_q_pass, q);
          rho2_turn[q] = turned_i(rho2_i_pass, rho2_q_pass, q);
        end
      end
      if (branch_zero) begin
        sample = '0;
        for (int q = 0; q < 4; q++) begin
          rho1_turn[q] = '0;
          rho2_turn[q] = '0;
        end
      end
    end

    for (genvar u = 0; u < 4; u++) begin : g_u
      logic signed [17:0] first;

      assign first = 18'(sample - rho1_turn[u]);

      for (genvar p = 0; p < 4; p++) begin : g_p
        logic signed [17:0] w;

        assign w = 18'(19'(first) - rho2_turn[p]);

        always_ff @(posedge clk) begin
          if (branch_load) begin
            branch[16*part+4*u+p] <= w[17:3];
            exact[16*part+4*u+p]  <= w[2:0] == 3'd0;
          end
        end
      end
    end
  end

  // ADD-COMPARE-SELECT
  rxeq_acs #(
    .ACS_LANES (ACS_LANES)
  ) u_acs (
    .clk        (clk),
    .rst_n      (rst_n),
    .init       (state == IDLE && start),
    .init_state ({xm1, xm2}),
    .step       (acs_step),
    .branch     (branch),
    .exact      (exact),
    .commit     (acs_commit),
    .decision   (acs_decision)
  );

  // TRACEBACK
  rxeq_tb u_tb (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (abort),
    .load         (end_load),
    .end_state    (end_state),
    .shift        (trace_shift),
    .from_word    (trace_shift_step >= 7'd2),
    .word         (ss_rdata),
    .known        (trace_shift_step[0] ? xm1 : xm2),
    .window_valid (window_valid),
    .turn         (turn),
    .present      (present)
  );

  // SOFT BITS
  rxeq_soft u_soft (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (abort),
    .backward   (dir),
    .soft_shift (soft_shift),
    .rho1_i     (rho1_i_pass),
    .rho1_q     (rho1_q_pass),
    .rho2_i     (rho2_i_pass),
    .rho2_q     (rho2_q_pass),
    .valid_in   (window_valid),
    .sample     (bb_rdata),
    .turn       (turn),
    .present    (present),
    .valid_out  (soft_valid),
    .soft_word  (soft_word)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (ACS_LANES == 8 || ACS_LANES == 16) else $error("rxeq_mlse: ACS_LANES must be 8 or 16");
      assert (!(trace_read && soft_valid)) else $error("rxeq_mlse: survivor read and write in one cycle");
      assert (!(acs_commit && (trace_read || soft_valid))) else $error("rxeq_mlse: decision write during traceback");
    end
  end

endmodule
