// Sample input: takes one beat at most every 20 cycles and registers it for the filter.
module rxeq_smp_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        blocked,       // history clear or BIST hold

  // SAMPLE STREAM
  input  logic        s_smp_tvalid,
  output logic        s_smp_tready,
  input  logic [31:0] s_smp_tdata,
  input  logic [5:0]  s_smp_tuser,

  // ACCEPTED BEAT
  output logic        beat_valid,    // one cycle per accepted beat
  output logic [31:0] beat_data,
  output logic [5:0]  beat_user
);

  logic       accept;
  logic [4:0] gap;                   // cycles left with ready low

  assign accept = s_smp_tvalid && s_smp_tready;

  // READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap          <= 5'd0;
      s_smp_tready <= 1'b0;
    end else begin
      if (accept) begin
        gap <= 5'd18;
      end else if (gap != 5'd0) begin
        gap <= gap - 5'd1;
      end
      s_smp_tready <= !accept && (gap == 5'd0) && !blocked;
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= s_smp_tdata;
      beat_user <= s_smp_tuser;
    end
  end

endmodule
