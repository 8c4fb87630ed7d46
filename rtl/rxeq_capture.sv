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
  output logic [1:0][1:0] marks,           // antenna 0 slot starts since the midamble event, up to 2
  output logic [1:0][8:0] position,        // antenna 0 sample last captured
  output logic [1:0][8:0] level            // sample captured on both antennas
);

  localparam logic [8:0] MIDAMBLE_SAMPLE = 9'd275;
  localparam logic [8:0] WINDOW_END      = 9'd499;

  logic            pending;
  logic [31:0]     pending_data;
  logic [3:0]      pending_user;

  logic [3:0][8:0] count;                  // per stream {carrier, antenna}
  logic [3:0]      started;
  logic [3:0]      reached_mid;
  logic [3:0]      reached_end;

  logic            write;
  logic            carrier;
  logic            antenna;
  logic            slot_start;
  logic            frame_start;
  logic [1:0]      stream;
  logic [1:0]      other;
  logic [8:0]      sample;
  logic            hit_mid;
  logic            hit_end;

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

  // EVENTS
  // Each event fires when the second stream of the carrier reaches its
  // sample, so it fires once however far apart the two streams run.
  assign hit_mid = started[stream] & ~slot_start & (sample == MIDAMBLE_SAMPLE) & ~reached_mid[stream];
  assign hit_end = started[stream] & ~slot_start & (sample == WINDOW_END) & ~reached_end[stream];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count       <= '0;
      started     <= '0;
      reached_mid <= '0;
      reached_end <= '0;
      mid_event   <= '0;
      close_event <= '0;
      slot        <= '0;
      marks       <= '0;
    end else begin
      mid_event   <= '0;
      close_event <= '0;

      if (write) begin
        count[stream] <= sample;

        if (slot_start) begin
          started[stream]     <= 1'b1;
          reached_mid[stream] <= 1'b0;
          reached_end[stream] <= 1'b0;
        end
        if (hit_mid) begin
          reached_mid[stream] <= 1'b1;
        end
        if (hit_end) begin
          reached_end[stream] <= 1'b1;
        end

        mid_event[carrier]   <= hit_mid & reached_mid[other];
        close_event[carrier] <= hit_end & reached_end[other];

        if (!antenna && slot_start) begin
          slot[carrier] <= frame_start ? 2'd0 : slot[carrier] + 2'd1;
        end

        if (hit_mid && reached_mid[other]) begin
          marks[carrier] <= 2'd0;
        end else if (!antenna && slot_start && marks[carrier] != 2'd2) begin
          marks[carrier] <= marks[carrier] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      position[l] = count[2*l];
      level[l]    = (count[2*l] < count[2*l+1]) ? count[2*l] : count[2*l+1];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(smp_valid && pending && !write)) else $error("rxeq_capture: sample arrived before the last one was written");
    end
  end

endmodule
