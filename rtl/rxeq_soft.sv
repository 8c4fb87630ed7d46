// Soft bits of one traced step from the combined symbol and its path neighbours.
module rxeq_soft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,         // abort

  input  logic               backward,      // first-half pass, dibit x_{n-1} - x_n
  input  logic [3:0]         soft_shift,
  input  logic signed [16:0] rho1_i,        // rho'_1
  input  logic signed [16:0] rho1_q,
  input  logic signed [16:0] rho2_i,        // rho'_2
  input  logic signed [16:0] rho2_q,

  input  logic               valid_in,      // window and z'_n, held for two cycles
  input  logic [31:0]        sample,        // z'_n as {Q, I}
  input  logic [4:0][1:0]    turn,          // of z'_n, rho'_1, rho'_2, conj(rho'_1), conj(rho'_2)
  input  logic [4:3]         present,

  output logic               valid_out,
  output logic [11:0]        soft_word      // {soft_2, soft_1}, with valid_out
);

  logic               second;               // second cycle of the sum
  logic               valid_sum;
  logic signed [18:0] sum_i_next;
  logic signed [18:0] sum_q_next;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic [1:0]         hard_bits_next;
  logic [1:0]         pair_low_next;
  logic [1:0]         hard_bits;
  logic [1:0]         pair_low;
  logic [4:0]         scaled_two_next;
  logic [1:0][4:0]    scaled_pair_next;
  logic [4:0]         scaled_two;
  logic [1:0][4:0]    scaled_pair;
  logic [1:0]         hard_bits_scaled;

  // One part of value * j^q: the source (0 for re, 1 for im) and its sign.
  // For conj(value) the sign of im is inverted.
  function automatic logic [1:0] part_i(input logic [1:0] q, input logic conjugate);
    return {q[0] ? q[1] ^ !conjugate : q[1], q[0]};
  endfunction

  function automatic logic [1:0] part_q(input logic [1:0] q, input logic conjugate);
    return {q[0] ? q[1] : q[1] ^ conjugate, !q[0]};
  endfunction

  function automatic logic [19:0] operand(input logic [16:0] re, input logic [16:0] im,
                                          input logic [1:0] part, input logic enable);
    logic [18:0] value;
    value = part[0] ? 19'(signed'(im)) : 19'(signed'(re));
    return enable ? {value ^ {19{part[1]}}, part[1]} : 20'd0;
  endfunction

  // TURNED SUM
  // u'_n = conj(j^x_n) * u_n, so that lambda(x_n + d) is a fixed mix of its
  // parts. Every term is turned by j^(q - x_n), a subtracted term by two more,
  // and a negated part enters as its inverse plus a carry. A step arrives at
  // most every other cycle, so the sum takes two: z'_n and the terms of
  // x_{n-1}, x_{n-2} first, then those of x_{n+1}, x_{n+2}.
  always_comb begin
    logic [16:0]      sample_i;
    logic [16:0]      sample_q;
    logic [1:0]       turn_1;
    logic [1:0]       turn_2;
    logic [2:0][19:0] parts_i;
    logic [2:0][19:0] parts_q;
    logic [1:0]       dibit;

    sample_i = 17'(signed'(sample[15:0]));
    sample_q = 17'(signed'(sample[31:16]));
    turn_1   = second ? turn[3] : turn[1];
    turn_2   = second ? turn[4] : turn[2];

    if (second) begin
      parts_i[0] = {sum_i, 1'b0};
      parts_q[0] = {sum_q, 1'b0};
    end else begin
      parts_i[0] = operand(sample_i, sample_q, part_i(turn[0], 1'b0), 1'b1);
      parts_q[0] = operand(sample_i, sample_q, part_q(turn[0], 1'b0), 1'b1);
    end
    parts_i[1] = operand(rho1_i, rho1_q, part_i(turn_1, second), !second || present[3]);
    parts_q[1] = operand(rho1_i, rho1_q, part_q(turn_1, second), !second || present[3]);
    parts_i[2] = operand(rho2_i, rho2_q, part_i(turn_2, second), !second || present[4]);
    parts_q[2] = operand(rho2_i, rho2_q, part_q(turn_2, second), !second || present[4]);

    sum_i_next = parts_i[0][19:1] + parts_i[1][19:1] + parts_i[2][19:1]
               + 19'(parts_i[0][0]) + 19'(parts_i[1][0]) + 19'(parts_i[2][0]);
    sum_q_next = parts_q[0][19:1] + parts_q[1][19:1] + parts_q[2][19:1]
               + 19'(parts_q[0][0]) + 19'(parts_q[1][0]) + 19'(parts_q[2][0]);

    // hard dibit from turn[1] = x_{n-1} + 2 - x_n. One step of the dibit
    // flips one Gray bit, two steps flip both.
    dibit             = backward ? turn[1] + 2'd2 : 2'd2 - turn[1];
    hard_bits_next    = {dibit[1] ^ dibit[0], dibit[1]};
    pair_low_next[0]  = backward ^ dibit[0];
    pair_low_next[1]  = !pair_low_next[0];
  end

  always_ff @(posedge clk) begin
    if (valid_in || second) begin
      sum_i <= sum_i_next;
      sum_q <= sum_q_next;
    end
    if (valid_in) begin
      hard_bits <= hard_bits_next;
      pair_low  <= pair_low_next;
    end
  end

  // MARGINS
  // lambda(x_n) - lambda(x_n + d) is u'_I - u'_Q, 2 u'_I and u'_I + u'_Q for
  // d = 1, 2, 3. Each bit flips at d = 2 and at d = 1 (pair_low) or d = 3.
  // min(31, max(0, r) >> shift) is monotonic, so it is applied to each margin
  // before the minimum is taken.
  function automatic logic [4:0] scale(input logic [19:0] margin, input logic [3:0] shift);
    logic [18:0] shifted;
    shifted = margin[18:0] >> shift;
    if (margin[19]) begin
      return 5'd0;
    end else if (|shifted[18:5]) begin
      return 5'd31;
    end else begin
      return shifted[4:0];
    end
  endfunction

  always_comb begin
    logic [19:0] low;
    logic [19:0] high;

    low  = 20'(sum_i) - 20'(sum_q);
    high = 20'(sum_i) + 20'(sum_q);
    scaled_two_next = scale({sum_i, 1'b0}, soft_shift);
    for (int i = 0; i < 2; i++) begin
      scaled_pair_next[i] = scale(pair_low[i] ? low : high, soft_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_sum) begin
      scaled_two       <= scaled_two_next;
      scaled_pair      <= scaled_pair_next;
      hard_bits_scaled <= hard_bits;
    end
  end

  // SIGN
  // The word goes straight into the survivor write register.
  always_comb begin
    logic [4:0] magnitude;

    for (int i = 0; i < 2; i++) begin
      magnitude = (scaled_pair[i] < scaled_two) ? scaled_pair[i] : scaled_two;
      soft_word[6*i +: 6] = hard_bits_scaled[i] ? -{1'b0, magnitude} : {1'b0, magnitude};
    end
  end

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second    <= 1'b0;
      valid_sum <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      second    <= valid_in & ~clear;
      valid_sum <= second & ~clear;
      valid_out <= valid_sum & ~clear;
    end
  end

endmodule
