// Round-robin arbiter that grants whole packets and holds each grant until it is released.
module rxeq_rr_arb #(
  parameter int N = 4               // a power of two
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         enable,          // a new grant may be made
  input  logic         release_grant,   // the granted requester finishes in this cycle
  output logic [N-1:0] grant            // one-hot or zero, registered
);

  localparam int INDEX_WIDTH = (N > 1) ? $clog2(N) : 1;

  logic [INDEX_WIDTH-1:0] pointer;      // first in line for the next grant
  logic [N-1:0]           candidate;
  logic                   found;
  logic [INDEX_WIDTH-1:0] choice;
  logic                   free;

  // CHOICE
  // The requester that releases in this cycle still shows its request, so it
  // is left out of the choice made in the same cycle.
  assign free      = !(|grant) || release_grant;
  assign candidate = release_grant ? (request & ~grant) : request;

  always_comb begin
    found  = 1'b0;
    choice = pointer;
    for (int k = 0; k < N; k++) begin
      if (!found && candidate[pointer + INDEX_WIDTH'(k)]) begin
        found  = 1'b1;
        choice = pointer + INDEX_WIDTH'(k);
      end
    end
  end

  // GRANT AND POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant   <= '0;
      pointer <= '0;
    end else if (free) begin
      if (enable && found) begin
        grant   <= N'(1) << choice;
        pointer <= choice + INDEX_WIDTH'(1);
      end else begin
        grant <= '0;
      end
    end
  end

endmodule
