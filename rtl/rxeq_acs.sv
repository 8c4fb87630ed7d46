// Add-compare-select lanes and path metrics of the 16-state trellis.
module rxeq_acs #(
  parameter int ACS_LANES = 16
) (
  input  logic                              clk,
  // Only the 8-lane staging control has a reset.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                              rst_n,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                              init,         // load the starting metrics
  input  logic [3:0]                        init_state,   // 4*x_-1 + x_-2
  input  logic                              step,         // one cycle of a trellis step

  // BRANCH METRICS
  // 16 lanes: I parts at 4*u + p, Q parts at 16 + 4*u + p.
  // 8 lanes: I parts in the first cycle of a step, Q parts in the second.
  input  logic [32/(16/ACS_LANES)-1:0][14:0] branch,      // w >>> 3
  input  logic [32/(16/ACS_LANES)-1:0]       exact,       // w[2:0] == 0

  output logic                              commit,       // last cycle of a step
  output logic [31:0]                       decision      // with commit, bits 2s+1:2s for state s
);

  localparam int HALVES = 16 / ACS_LANES;
  localparam logic [17:0] METRIC_LOW = 18'h38000;  // -2^15

  logic [ACS_LANES-1:0][17:0]  lane_metric;
  logic [ACS_LANES-1:0][1:0]   lane_decision;
  logic [15:0][17:0]           metric;
  logic [15:0][17:0]           start_metric;
  logic                        take;

  // LANES
  // New state 4*v + u takes predecessors 4*u + p. With 8 lanes the first
  // cycle serves v = 0, 2 and the second v = 1, 3, so a lane keeps its
  // predecessors and only the part of its branch metrics changes.
  for (genvar lane = 0; lane < ACS_LANES; lane++) begin : g_lane
    localparam int U      = lane % 4;
    localparam int NEGATE = (HALVES == 1) ? lane / 8 : lane / 4;
    localparam int OFFSET = (HALVES == 1) ? 16 * ((lane / 4) % 2) : 0;

    logic [3:0][17:0]  candidate;
    logic [3:0]        select;
    logic [3:0]        pick;
    logic [5:0][17:0]  difference;
    logic [5:0]        later;

    // add
    // The branch metric of v = 2, 3 is that of v = 0, 1 negated. It enters as
    // ~(w >>> 3) plus a carry of exact, because (-w) >>> 3 is not -(w >>> 3)
    // when w[2:0] is not zero.
    for (genvar p = 0; p < 4; p++) begin : g_add
      logic [14:0] term;
      logic        carry;
      // The low bit only carries the negation into bit 1.
      // verilator lint_off UNUSEDSIGNAL
      logic [18:0] sum;
      // verilator lint_on UNUSEDSIGNAL

      if (NEGATE == 1) begin : g_negate
        assign term  = ~branch[OFFSET+4*U+p];
        assign carry = exact[OFFSET+4*U+p];
      end else begin : g_keep
        assign term  = branch[OFFSET+4*U+p];
        assign carry = 1'b0;
      end

      assign sum          = {metric[4*U+p], 1'b1} + {{3{term[14]}}, term, carry};
      assign candidate[p] = sum[18:1];
    end

    // compare
    // later is set when the second candidate of a pair is larger. The sign of
    // the wrapped difference is enough, because the candidates of one state
    // never lie 2^17 apart (at most about 82,000).
    assign difference[0] = candidate[0] - candidate[1];
    assign difference[1] = candidate[0] - candidate[2];
    assign difference[2] = candidate[0] - candidate[3];
    assign difference[3] = candidate[1] - candidate[2];
    assign difference[4] = candidate[1] - candidate[3];
    assign difference[5] = candidate[2] - candidate[3];

    for (genvar pair = 0; pair < 6; pair++) begin : g_compare
      assign later[pair] = difference[pair][17];
    end

    // select, lowest predecessor on a tie
    assign select[0] = !later[0] && !later[1] && !later[2];
    assign select[1] = later[0] && !later[3] && !later[4];
    assign select[2] = later[1] && later[3] && !later[5];
    assign select[3] = later[2] && later[4] && later[5];
    assign pick      = select & {4{take}};

    assign lane_metric[lane] = ({18{pick[0]}} & candidate[0])
                             | ({18{pick[1]}} & candidate[1])
                             | ({18{pick[2]}} & candidate[2])
                             | ({18{pick[3]}} & candidate[3]);
    assign lane_decision[lane] = {select[2] | select[3], select[1] | select[3]};
  end

  // COMMIT
  // Hold and start values join the select as further AND-OR terms, so that
  // no multiplexer follows it in the loop.
  assign take = step & ~init;

  for (genvar s = 0; s < 16; s++) begin : g_start
    assign start_metric[s] = {18{init}} & ((s == int'(init_state)) ? 18'd0 : METRIC_LOW);
  end

  if (HALVES == 1) begin : g_single
    assign commit   = step;
    assign decision = lane_decision;

    always_ff @(posedge clk) begin
      for (int s = 0; s < 16; s++) begin
        metric[s] <= lane_metric[s] | ({18{~step & ~init}} & metric[s]) | start_metric[s];
      end
    end
  end else begin : g_staged
    logic             half;
    logic [7:0][17:0] staging_metric;
    logic [7:0][1:0]  staging_decision;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half <= 1'b0;
      end else if (init) begin
        half <= 1'b0;
      end else if (step) begin
        half <= !half;
      end
    end

    // first cycle waits so that no lane reads a metric of the new step
    always_ff @(posedge clk) begin
      if (step && !half) begin
        staging_metric   <= lane_metric;
        staging_decision <= lane_decision;
      end
    end

    // lanes 0-3 serve states 0-3 then 4-7, lanes 4-7 states 8-11 then 12-15
    assign commit   = step & half;
    assign decision = {lane_decision[7:4], staging_decision[7:4], lane_decision[3:0], staging_decision[3:0]};

    always_ff @(posedge clk) begin
      for (int l = 0; l < 8; l++) begin
        metric[l%4+8*(l/4)]   <= ({18{commit}} & staging_metric[l])
                               | ({18{~commit & ~init}} & metric[l%4+8*(l/4)])
                               | start_metric[l%4+8*(l/4)];
        metric[l%4+8*(l/4)+4] <= ({18{half}} & lane_metric[l])
                               | ({18{~commit & ~init}} & metric[l%4+8*(l/4)+4])
                               | start_metric[l%4+8*(l/4)+4];
      end
    end
  end

endmodule
