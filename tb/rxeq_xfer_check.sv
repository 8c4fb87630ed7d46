module rxeq_xfer_check (
  input logic        aclk,
  input logic        request,
  input logic        write,
  input logic [11:2] addr,
  input logic [7:0]  wdata,
  input logic        wstrb
);

  realtime rise = 0.0;
  int changes = 0;

  always @(posedge aclk) rise = $realtime;

  // CHANGES BETWEEN ACLK EDGES
  // The clk side takes these fields at a clk edge that may fall inside an
  // aclk cycle, so each must change only at a rising aclk edge. A reset that
  // clears one between edges still gives a clean outcome in zero-delay
  // simulation, so the time of every change is checked instead.
  always @(request or write or addr or wdata or wstrb) begin
    if ($realtime != rise) begin
      changes++;
      if (changes <= 20)
        $display("BENCH FAIL rxeq_xfer_check: a field read by the clk side changed at %0.3f ns, %0.3f ns after the last rising aclk edge (request %b write %b addr %h wdata %h wstrb %b)",
                 $realtime, $realtime - rise, request, write, addr, wdata, wstrb);
    end
  end

  // The bench prints its verdict before the run ends, so a change is
  // reported once more after it.
  final begin
    if (changes > 0)
      $display("BENCH FAIL rxeq_xfer_check: %0d changes between rising aclk edges", changes);
  end

endmodule

// Sign-off's bench may not reach inside the design, so this binding is
// built only into the bench of make bench-lag and make bench-capture.
bind rxeq_cfg_xfer rxeq_xfer_check u_xfer_check (
  .aclk    (aclk),
  .request (request),
  .write   (write),
  .addr    (addr),
  .wdata   (wdata),
  .wstrb   (wstrb)
);
