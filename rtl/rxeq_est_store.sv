// Estimate store: AXI reads and round-robin partition writes on one single-port SRAM.
module rxeq_est_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,          // BIST: no SRAM request and no grant
  output logic         clearing,      // store being cleared after reset

  // PARTITION WRITES
  input  logic [3:0]   est_valid,
  output logic [3:0]   est_ready,
  input  logic [127:0] est_data,      // partition p in bits 32p+31:32p
  input  logic [23:0]  est_index,     // partition p in bits 6p+5:6p

  // AXI READ
  input  logic         read_start,    // one cycle, never while a read is open
  input  logic [7:0]   read_index,
  output logic         read_done,     // one cycle, with read_data
  output logic [31:0]  read_data,

  // ESTIMATE SRAM
  output logic         store_req,
  output logic         store_we,
  output logic [7:0]   store_addr,
  output logic [31:0]  store_wdata,
  input  logic [31:0]  store_rdata    // two cycles after the read
);

  // STORE CLEAR
  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // SLOT ALLOCATION
  // Every slot is decided one cycle ahead: a waiting AXI read first, else a
  // partition in round-robin order. A granted partition sees est_ready in the
  // next cycle, its word is registered, and the SRAM is written one cycle
  // later. A read slot is delayed to the same cycle, so slots never collide.
  logic       read_pending;
  logic [7:0] pending_index;
  logic       slot_read;
  logic [1:0] pointer;
  logic [1:0] choice;
  logic       found;
  logic       allocate;
  logic       granted;               // est_ready is high, for grant_index
  logic [1:0] grant_index;

  always_comb begin
    found  = 1'b0;
    choice = pointer;
    for (int k = 0; k < 4; k++) begin
      if (!found && est_valid[pointer + 2'(k)]) begin
        found  = 1'b1;
        choice = pointer + 2'(k);
      end
    end
  end

  assign allocate = !clearing && !hold && !read_pending && found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      slot_read    <= 1'b0;
      est_ready    <= 4'b0000;
      granted      <= 1'b0;
      pointer      <= 2'd0;
    end else begin
      if (read_start) begin
        read_pending <= 1'b1;
      end else if (read_pending && (hold || !clearing)) begin
        read_pending <= 1'b0;
      end
      slot_read <= read_pending && !clearing && !hold;
      granted   <= allocate;
      est_ready <= '0;
      if (allocate) begin
        est_ready[choice] <= 1'b1;
        pointer           <= choice + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      pending_index <= read_index;
    end
    if (allocate) begin
      grant_index <= choice;
    end
  end

  // ACCESS STAGE
  // The word and index are taken through grant_index rather than est_ready,
  // whose flops drive the long wires to the partitions. A granted partition
  // holds its word, and write_valid still checks the handshake.
  logic        write_valid;
  logic        read_valid;
  logic [7:0]  access_addr;
  logic [31:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      write_valid <= |(est_valid & est_ready);
      read_valid  <= slot_read;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_read) begin
      access_addr <= pending_index;
    end else if (granted) begin
      access_addr <= {grant_index, est_index[6*grant_index +: 6]};
    end
    if (granted) begin
      write_word <= est_data[32*grant_index +: 32];
    end
  end

  assign store_req   = (clearing || write_valid || read_valid) && !hold;
  assign store_we    = clearing || write_valid;
  assign store_addr  = clearing ? clear_address : access_addr;
  assign store_wdata = clearing ? 32'd0 : write_word;

  // READ RETURN
  // Under BIST a read is answered at once with zero, so the register slave
  // never waits for a store that has been taken away.
  logic [1:0] read_wait;
  logic       read_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait    <= 2'b00;
      read_refused <= 1'b0;
    end else begin
      read_wait    <= {read_wait[0], read_valid};
      read_refused <= read_pending && hold;
    end
  end

  assign read_done = read_wait[1] || read_refused;
  assign read_data = hold ? 32'd0 : store_rdata;

endmodule
