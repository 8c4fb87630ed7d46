// Traceback through the stored decisions, keeping the window of traced symbols.
module rxeq_tb (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,          // abort

  input  logic            load,           // end state of the pass
  input  logic [3:0]      end_state,

  input  logic            shift,
  input  logic            from_word,      // 0: shift in known instead of a decision
  input  logic [31:0]     word,           // decisions of the step being traced
  input  logic [1:0]      known,

  output logic            window_valid,
  output logic [4:0][1:0] turn,           // -x_n, then x_{n-1}, x_{n-2}, x_{n+1}, x_{n+2} plus 2 - x_n
  output logic [4:3]      present         // x_{n+1}, x_{n+2} lie inside the burst
);

  logic [3:0][1:0] symbol;                // x_{n-2} to x_{n+1}
  logic            present_n;             // x_n slot before the shift
  logic [1:0]      traced;
  logic [1:0]      incoming;

  // Before the shift of step n, symbol[1:0] holds the state (x_n, x_{n-1})
  // that selects the decision giving x_{n-2}.
  assign traced   = word[2*{symbol[1], symbol[0]} +: 2];
  assign incoming = from_word ? traced : known;

  // The soft-bit terms are turned by their symbol relative to x_n, so the
  // turns are registered with the window to keep them off the sum's path.
  always_ff @(posedge clk) begin
    if (load) begin
      symbol[1] <= end_state[3:2];
      symbol[0] <= end_state[1:0];
      present   <= 2'b00;
      present_n <= 1'b0;
    end else if (shift) begin
      symbol[3:1] <= symbol[2:0];
      symbol[0]   <= incoming;
      present     <= {present[3], present_n};
      present_n   <= 1'b1;
      turn[0]     <= 2'd0 - symbol[1];
      turn[1]     <= symbol[0] + 2'd2 - symbol[1];
      turn[2]     <= incoming + 2'd2 - symbol[1];
      turn[3]     <= symbol[2] + 2'd2 - symbol[1];
      turn[4]     <= symbol[3] + 2'd2 - symbol[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= shift & ~clear;
    end
  end

endmodule
