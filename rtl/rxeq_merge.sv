// Soft-bit merge: whole packets of the four partitions, round-robin, onto one registered stream.
module rxeq_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,          // BIST: no new packet is granted

  // PARTITION PACKETS
  input  logic [3:0]   sb_valid,
  output logic [3:0]   sb_ready,
  input  logic [127:0] sb_data,       // partition p in bits 32p+31:32p
  input  logic [3:0]   sb_last,
  input  logic [19:0]  sb_user,       // partition p in bits 5p+4:5p
  input  logic [3:0]   sb_drop,

  // SOFT-BIT STREAM
  output logic         m_sb_tvalid,
  input  logic         m_sb_tready,
  output logic [31:0]  m_sb_tdata,
  output logic         m_sb_tlast,
  output logic [6:0]   m_sb_tuser,

  // DROP_COUNT
  output logic [31:0]  drop_count
);

  // ARBITER
  logic [3:0] grant;
  logic [3:0] accepted;
  logic       release_grant;

  assign accepted      = sb_valid & sb_ready;
  assign release_grant = |(accepted & sb_last);

  rxeq_rr_arb #(
    .N (4)
  ) u_arb (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (sb_valid),
    .enable        (!hold),
    .release_grant (release_grant),
    .grant         (grant)
  );

  // INPUT WORD
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_last;
  logic [6:0]  in_user;

  always_comb begin
    in_data = '0;
    in_last = 1'b0;
    in_user = '0;
    for (int p = 0; p < 4; p++) begin
      if (grant[p]) begin
        in_data = sb_data[32*p +: 32];
        in_last = sb_last[p];
        in_user = {sb_user[5*p+1 +: 4], 2'(p), sb_user[5*p]};
      end
    end
  end

  assign in_valid = |accepted;

  // OUTPUT AND SKID REGISTERS
  // The partitions see a registered ready, so one word may arrive after the
  // output stalls; the skid register takes it.
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic [6:0]  skid_user;
  logic        head_free;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic        room;

  assign head_free = !m_sb_tvalid || m_sb_tready;

  always_comb begin
    head_valid_next = m_sb_tvalid;
    skid_valid_next = skid_valid;
    if (head_free) begin
      head_valid_next = skid_valid || in_valid;
      skid_valid_next = skid_valid && in_valid;
    end else if (in_valid) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_sb_tvalid <= 1'b0;
      skid_valid  <= 1'b0;
      room        <= 1'b0;
    end else begin
      m_sb_tvalid <= head_valid_next;
      skid_valid  <= skid_valid_next;
      room        <= !(head_valid_next && skid_valid_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_sb_tdata <= '0;
      m_sb_tlast <= 1'b0;
      m_sb_tuser <= '0;
    end else if (head_free) begin
      if (skid_valid) begin
        m_sb_tdata <= skid_data;
        m_sb_tlast <= skid_last;
        m_sb_tuser <= skid_user;
      end else begin
        m_sb_tdata <= in_data;
        m_sb_tlast <= in_last;
        m_sb_tuser <= in_user;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && (skid_valid || !head_free)) begin
      skid_data <= in_data;
      skid_last <= in_last;
      skid_user <= in_user;
    end
  end

  assign sb_ready = grant & {4{room}};

  // DROP COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (sb_drop[p] && (drop_count[8*p +: 8] != 8'hFF)) begin
          drop_count[8*p +: 8] <= drop_count[8*p +: 8] + 8'd1;
        end
      end
    end
  end

  // BOUNDED WAIT
  // served[w][o] counts the packets granted to partition o since partition w
  // began to wait. A waiting partition must be granted before any other
  // partition gets a second packet.
  logic [3:0] grant_d;
  logic [1:0] served [0:3][0:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_d <= '0;
      for (int w = 0; w < 4; w++) begin
        for (int o = 0; o < 4; o++) begin
          served[w][o] <= 2'd0;
        end
      end
    end else begin
      grant_d <= grant;
      for (int w = 0; w < 4; w++) begin
        for (int o = 0; o < 4; o++) begin
          if (!sb_valid[w] || grant[w]) begin
            served[w][o] <= 2'd0;
          end else if (grant[o] && !grant_d[o] && (served[w][o] != 2'd3)) begin
            served[w][o] <= served[w][o] + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int w = 0; w < 4; w++) begin
        for (int o = 0; o < 4; o++) begin
          assert (served[w][o] < 2'd2) else $error("rxeq_merge: partition %0d waits while partition %0d is served twice", w, o);
        end
      end
    end
  end

endmodule
