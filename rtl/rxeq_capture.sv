// Sample capture into the ring buffers, with slot counting and the midamble and window-close events.
module rxeq_capture (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            hold,

  // FILTERED SAMPLES
  input  logic            smp_valid,
  input  logic [31:0]     smp_data,
  input  logic [3:0]      smp_user,        // {frame_start, slot_start, antenna, carrier}

  // RING BUFFER WRITES
  input  logic            write_slot,      // cycles in which the readers leave the ring buffers alone
  output logic [1:0]      ring_req,
  output logic [8:0]      ring_addr,
  output logic [63:0]     ring_wdata,
  output logic [63:0]     ring_wmask,

  // CARRIER STATE
  output logic [1:0]      mid_event,
  output logic [1:0]      close_event,
  output logic [1:0][1:0] slot,
  output logic [1:0][1:0] marks,           // slot starts since the midamble event of the stream further on, up to 2
  output logic [1:0][8:0] position,        // sample last captured by the stream further on
  output logic [1:0][8:0] level            // sample captured on both antennas
);

  localparam logic [8:0] MIDAMBLE_SAMPLE = 9'd275;
  localparam logic [8:0] WINDOW_END      = 9'd499;
  localparam logic [8:0] HALF_SLOT       = 9'd255;
  localparam logic [8:0] SLOT_END        = 9'd509;

  logic            pending;
  logic [31:0]     pending_data;
  logic [3:0]      pending_user;

  logic [3:0][8:0] count;                  // per stream {carrier, antenna}
  logic [3:0][1:0] order;                  // slot-start markers, modulo 4
  logic [3:0][1:0] passed;                 // slot starts since the midamble event, up to 2
  logic [1:0][1:0] number;                 // slot number of each carrier
  logic [3:0]      started;
  logic [3:0]      stale;                  // stopped, until its next frame start
  logic [3:0]      reached_mid;            // in the stream's own slot
  logic [3:0]      reached_end;
  logic [3:0]      left_mid;               // reached in the slot before, the other stream's slot
  logic [3:0]      left_end;

  logic            write;
  logic            carrier;
  logic            antenna;
  logic            slot_start;
  logic            frame_start;
  logic [1:0]      stream;
  logic [1:0]      other;
  logic [8:0]      sample;
  logic            other_live;
  logic            follow;
  logic [1:0]      taken;                  // order taken from the other stream
  logic            in_step;
  logic [1:0]      next_order;
  logic [1:0]      ahead;                  // other stream's order less this one's
  logic            hit_mid;
  logic            hit_end;
  logic            mid;
  logic            close;

  // PENDING SAMPLE
  // A sample waits at most one cycle for a write slot, and beats are far
  // further apart than that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= ~hold & (smp_valid | (pending & ~write_slot));
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      pending_data <= smp_data;
      pending_user <= smp_user;
    end
  end

  // WRITE
  assign write       = pending & write_slot & ~hold;
  assign frame_start = pending_user[3];
  assign slot_start  = pending_user[2];
  assign antenna     = pending_user[1];
  assign carrier     = pending_user[0];
  assign stream      = {carrier, antenna};
  assign other       = {carrier, ~antenna};
  assign sample      = slot_start ? 9'd0 : count[stream] + 9'd1;

  assign ring_req   = {2{write}} & {carrier, ~carrier};
  assign ring_addr  = sample;
  assign ring_wdata = {pending_data, pending_data};
  assign ring_wmask = antenna ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // SLOT ORDER
  // The two streams of a carrier are ordered by their slot-start markers,
  // which frame starts do not reset. A running stream that captured the
  // whole slot before its marker steps its own order. Within the allowed
  // leads the two streams meet each other's markers in either order, so
  // the order never rests on their alternation. A stream that has not
  // started, is stale or skipped samples before the marker takes its place
  // from the other one instead: it is in the other's slot if the other
  // passed its own marker less than half a slot ago, and in the next slot
  // otherwise. It does the same when that place is two slots on, since it
  // then stopped at a slot end and missed a whole slot. A stream that steps
  // while one slot ahead of the other has passed two markers without it,
  // and marks the other stale until that one's next frame-start marker. A
  // stale stream neither sets the other's order nor takes part in an event.
  assign other_live = started[other] & ~stale[other];
  assign taken      = (count[other] < HALF_SLOT) ? order[other] : order[other] + 2'd1;
  assign follow     = other_live & (~started[stream] | stale[stream] | (count[stream] != SLOT_END) |
                                    (taken == order[stream] + 2'd2));
  assign next_order = follow ? taken : order[stream] + 2'd1;
  assign in_step    = started[stream] & ~stale[stream] & other_live & (order[stream] == order[other]);
  assign ahead      = order[other] - order[stream];

  // EVENTS
  // Both streams have captured a sample in a slot when the second of them
  // reaches it. The first may have passed into the next slot meanwhile, and
  // then counts only if it had reached the sample before its marker,
  // because a stream that stops can come back at its next marker without
  // the end of the slot it left.
  assign hit_mid = started[stream] & ~stale[stream] & ~slot_start & (sample == MIDAMBLE_SAMPLE) & ~reached_mid[stream];
  assign hit_end = started[stream] & ~stale[stream] & ~slot_start & (sample == WINDOW_END) & ~reached_end[stream];
  assign mid     = hit_mid & other_live & ((ahead == 2'd0 & reached_mid[other]) | (ahead == 2'd1 & left_mid[other]));
  assign close   = hit_end & other_live & ((ahead == 2'd0 & reached_end[other]) | (ahead == 2'd1 & left_end[other]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count       <= '0;
      order       <= '0;
      passed      <= '0;
      number      <= '0;
      started     <= '0;
      stale       <= '0;
      reached_mid <= '0;
      reached_end <= '0;
      left_mid    <= '0;
      left_end    <= '0;
      mid_event   <= '0;
      close_event <= '0;
    end else begin
      mid_event   <= '0;
      close_event <= '0;

      if (write) begin
        count[stream] <= sample;

        if (slot_start) begin
          left_mid[stream]    <= in_step & reached_mid[stream];
          left_end[stream]    <= in_step & reached_end[stream];
          order[stream]       <= next_order;
          passed[stream]      <= (passed[stream] == 2'd2) ? 2'd2 : passed[stream] + 2'd1;
          started[stream]     <= 1'b1;
          reached_mid[stream] <= 1'b0;
          reached_end[stream] <= 1'b0;
          stale[stream]       <= ~frame_start & stale[stream];
          if (!follow && other_live && order[stream] == order[other] + 2'd1) begin
            stale[other] <= 1'b1;
          end
          if (!antenna) begin
            number[carrier] <= frame_start ? 2'd0 : number[carrier] + 2'd1;
          end
        end
        if (hit_mid) begin
          reached_mid[stream] <= 1'b1;
        end
        if (hit_end) begin
          reached_end[stream] <= 1'b1;
        end

        // The overrun checks count slot starts from the event's slot, which
        // the other stream may already have left.
        if (mid) begin
          passed[stream] <= 2'd0;
          passed[other]  <= (ahead == 2'd1) ? 2'd1 : 2'd0;
        end

        mid_event[carrier]   <= mid;
        close_event[carrier] <= close;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      // The level is the count of the stream in the older slot, or of the
      // one further behind when both are in the same slot. It is 0 while a
      // stream is stale, because such a stream may start again in a later
      // slot, and its count would then pace a waiting half with samples of
      // that slot. It is also 0 when the stream further on left the older
      // slot before its window end, so that no half reads what it skipped.
      slot[l] = number[l];
      if (!started[2*l] || !started[2*l+1] || stale[2*l] || stale[2*l+1]) begin
        level[l] = '0;
      end else if (order[2*l] == order[2*l+1]) begin
        level[l] = (count[2*l] < count[2*l+1]) ? count[2*l] : count[2*l+1];
      end else if (order[2*l] == order[2*l+1] + 2'd1) begin
        level[l] = left_end[2*l] ? count[2*l+1] : '0;
      end else if (order[2*l+1] == order[2*l] + 2'd1) begin
        level[l] = left_end[2*l+1] ? count[2*l] : '0;
      end else begin
        level[l] = '0;
      end

      // Each stream overwrites the ring buffer from its own markers, so the
      // overrun checks follow the stream that is further on.
      if ({passed[2*l+1], count[2*l+1]} > {passed[2*l], count[2*l]}) begin
        marks[l]    = passed[2*l+1];
        position[l] = count[2*l+1];
      end else begin
        marks[l]    = passed[2*l];
        position[l] = count[2*l];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(smp_valid && pending && !write)) else $error("rxeq_capture: sample arrived before the last one was written");
    end
  end

endmodule
