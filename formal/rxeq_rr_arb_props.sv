// Properties of the soft-bit merge arbiter, after "Formally Verifying a Round-Robin Arbiter".
module rxeq_rr_arb_props #(
  parameter bit INVARIANT = 1'b1    // 0: only the properties, for the broken copy
) (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] request,
  input logic       enable,
  input logic       release_grant
);

  logic [3:0] grant;

  rxeq_rr_arb #(
    .N (4)
  ) u_arb (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (request),
    .enable        (enable),
    .release_grant (release_grant),
    .grant         (grant)
  );

  // HISTORY
  logic       started = 1'b0;
  logic [3:0] request_d;
  logic [3:0] grant_d;
  logic       release_d;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    request_d <= request;
    grant_d   <= grant;
    release_d <= release_grant;
  end

  // ENVIRONMENT
  // Reset in the first cycle only. A partition that waits keeps its request
  // up until it is granted, and only a granted partition ends a packet.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
      assume ((request_d & ~grant_d & ~request) == 4'b0000);
    end
    assume (!release_grant || (|grant));
  end

  // SERVICE RECORD
  // Bit 4w+o is set once o has been granted while w waits.
  logic [3:0]  granted_now;
  logic [15:0] served_once;

  assign granted_now = grant & ~grant_d;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      for (int o = 0; o < 4; o++) begin
        if (!rst_n || !request[w] || grant[w]) begin
          served_once[4*w+o] <= 1'b0;
        end else if (granted_now[o]) begin
          served_once[4*w+o] <= 1'b1;
        end
      end
    end
  end

  // PROPERTIES
  // A waiting partition is granted before any other is served twice.
  always_comb begin
    if (started && rst_n) begin
      assert ((grant & (grant - 4'd1)) == 4'b0000);
      for (int w = 0; w < 4; w++) begin
        for (int o = 0; o < 4; o++) begin
          assert (!(served_once[4*w+o] && granted_now[o] && request[w] && !grant[w]));
        end
      end
    end
  end

  // Induction invariant: a partition recorded as served while w waits
  // comes after w in the order that starts at the pointer.
  logic [1:0] pointer;

  assign pointer = u_arb.pointer;

  logic [1:0] waiting_place;
  logic [1:0] served_place;

  always_comb begin
    waiting_place = 2'd0;
    served_place  = 2'd0;
    if (started && rst_n) begin
      for (int w = 0; w < 4; w++) begin
        for (int o = 0; o < 4; o++) begin
          waiting_place = 2'(unsigned'(w)) - pointer;
          served_place  = 2'(unsigned'(o)) - pointer;
          if (INVARIANT && served_once[4*w+o] && request[w] && !grant[w]) begin
            assert (waiting_place < served_place);
          end
        end
      end
    end
  end

  // Grants change only at a release, and go only to a requester.
  logic reset_d;

  always_ff @(posedge clk) begin
    reset_d <= !rst_n;
  end

  always_comb begin
    if (started && rst_n && !reset_d) begin
      if (grant_d != 4'b0000 && !release_d) begin
        assert (grant == grant_d);
      end
      if (granted_now != 4'b0000) begin
        assert ((granted_now & request_d) == granted_now);
      end
    end
  end

endmodule
