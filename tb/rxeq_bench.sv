module rxeq_bench;

  // CONSTANTS

  localparam logic [31:0] ID_VALUE = 32'h5258_4551;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CARRIER_EN = 12'h004;
  localparam logic [11:0] ADDR_SOFT_SHIFT = 12'h008;
  localparam logic [11:0] ADDR_TS_SEL = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h014;
  localparam logic [11:0] ADDR_MBIST_MAP = 12'h018;
  localparam logic [11:0] ADDR_EST = 12'h800;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int RST_N_CYCLES = 16;
  localparam int ARESETN_CYCLES = 8;
  localparam int CLEAR_CYCLES = 256;
  localparam int BEAT_SPACING = 20;
  localparam int PACKET_WORDS = 44;
  localparam int LATENCY_LIMIT = 3000;     // clk cycles from the window close to the burst's last word
  localparam int HELD_WORDS = 6;           // words held after the last survivor read
  localparam int NEXT_PACKET_CYCLES = 16;  // clk cycles from the stalled tlast to the next packet of the partition
  localparam int AXI_TIMEOUT = 2000;       // aclk cycles

  // bench allowances for latencies with no fixed figure
  localparam int SLVERR_GRACE = 8;         // aclk cycles after rst_n release in which SLVERR may still come
  localparam int MBIST_LATENCY = 4;        // clk cycles from mbist_en to the stopped input
  localparam int READY_GRACE = 16;         // clk cycles past the clearing for s_smp_tready to rise
  localparam int CLOSE_DELAY = 40;         // clk cycles from the beat that completes a window to its close at the partition

  localparam int MAX_BEATS = 131072;
  localparam int MAX_PACKETS = 160;
  localparam int MAX_BURSTS = 80;
  localparam int MAX_SLOTS = 16;
  localparam int MAX_PORT_LOG = 512;

  localparam int SINK_READY = 0;
  localparam int SINK_BRIEF = 1;
  localparam int SINK_HOLD = 2;
  localparam int SINK_RANDOM = 3;

  localparam logic [31:0] RW_DEFAULT [3] = '{32'h0000_00FF, 32'h0000_0009, 32'h0000_0003};
  localparam logic [31:0] RW_MASK [3] = '{32'h0000_00FF, 32'h0000_000F, 32'h0000_0003};
  localparam logic [11:0] RW_ADDRESS [3] = '{ADDR_CARRIER_EN, ADDR_SOFT_SHIFT, ADDR_TS_SEL};

  // CLOCKS AND RESETS

  real period_ns = 8.695;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns * 0.5 * 1ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN

  logic        s_smp_tvalid = 1'b0;
  logic        s_smp_tready;
  logic [31:0] s_smp_tdata = '0;
  logic [5:0]  s_smp_tuser = '0;
  logic        m_sb_tvalid;
  logic        m_sb_tready = 1'b0;
  logic [31:0] m_sb_tdata;
  logic        m_sb_tlast;
  logic [6:0]  m_sb_tuser;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  rxeq_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .s_smp_tvalid  (s_smp_tvalid),
    .s_smp_tready  (s_smp_tready),
    .s_smp_tdata   (s_smp_tdata),
    .s_smp_tuser   (s_smp_tuser),
    .m_sb_tvalid   (m_sb_tvalid),
    .m_sb_tready   (m_sb_tready),
    .m_sb_tdata    (m_sb_tdata),
    .m_sb_tlast    (m_sb_tlast),
    .m_sb_tuser    (m_sb_tuser),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // POWER-UP RESET
  // A simulated flop is cleared only by a falling edge of its reset, and from a
  // random start a synchronizer that already reads 0 passes no edge on. Both
  // resets therefore fall once with the synchronizers bypassed, before the
  // first clock edge, so that every level is cleared as in silicon.
  initial begin
    #(period_ns * 0.1 * 1ns);
    rst_n = 1'b0;
    aresetn = 1'b0;
    #(period_ns * 0.1 * 1ns);
    test_mode = 1'b0;
  end

  // VERDICT

  string test_name = "";
  string phase = "start";
  int errors = 0;
  longint watchdog_limit = 100000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL [%s] cycle %0d: %s", phase, cycle, message);
    if (errors == 200) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    fail(message);
    $display("BENCH FAIL %s stopped in %s with %0d errors", test_name, phase, errors);
    $finish;
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // RANDOM NUMBERS

  // An own generator keeps every run repeatable from +seed alone, whatever the simulator's seed.
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // CASE FILES

  logic [39:0] stim [MAX_BEATS];
  logic [31:0] packet_line [MAX_PACKETS * 45];
  logic [31:0] est_expected [256];
  logic [31:0] burst_line [MAX_BURSTS];
  logic [31:0] config_line [3];
  logic [31:0] count_line [3];

  // The streams are independent and every carrier is processed alike, so a case fed under other carrier numbers gives
  // the same packets and estimates under those numbers.
  logic [2:0] carrier_map [8] = '{3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};

  string case_name = "";
  int beat_count = 0;
  int packet_count = 0;
  int burst_count = 0;

  int burst_carrier [MAX_BURSTS];
  int burst_ordinal [MAX_BURSTS];
  int burst_beat [MAX_BURSTS];
  int burst_first [MAX_BURSTS];       // packet index of the first half
  int burst_second [MAX_BURSTS];      // packet index of the second half
  int packet_partner [MAX_PACKETS];   // first half of a second-half packet, else -1
  bit packet_loose [MAX_PACKETS];     // only the sequence bit is checked
  bit set_loose [32];                 // only the count and sequence of the timing word are checked
  int slot_start_beat [MAX_SLOTS];    // carrier 0 antenna 0 slot starts
  int slot_starts = 0;

  function automatic logic [6:0] expected_user(int index);
    return packet_line[index * 45][6:0];
  endfunction

  function automatic logic [31:0] expected_word(int index, int word);
    return packet_line[index * 45 + 1 + word];
  endfunction

  task automatic load_case(string name);
    string folder;
    int seen_first [8];
    int seen_second [8];
    int found;

    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (count_line[i]) count_line[i] = 32'hFFFF_FFFF;
    foreach (config_line[i]) config_line[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "counts.hex"}, count_line);
    $readmemh({folder, "config.hex"}, config_line);
    beat_count = int'(count_line[0]);
    packet_count = int'(count_line[1]);
    burst_count = int'(count_line[2]);
    if (count_line[0] == 0 || count_line[0] > MAX_BEATS || count_line[1] > MAX_PACKETS || count_line[2] > MAX_BURSTS
        || count_line[1] == 32'hFFFF_FFFF || count_line[2] == 32'hFFFF_FFFF)
      fatal($sformatf("%scounts.hex is missing or out of range (%h %h %h)", folder, count_line[0], count_line[1], count_line[2]));
    if (config_line[2] == 32'hFFFF_FFFF)
      fatal($sformatf("%sconfig.hex is missing or short", folder));

    // Sentinels left in place show a file shorter than counts.hex says.
    stim[beat_count - 1] = '1;
    $readmemh({folder, "stim.hex"}, stim);
    if (stim[beat_count - 1][39:38] != 2'b00)
      fatal($sformatf("%sstim.hex holds fewer than %0d beats", folder, beat_count));
    if (packet_count > 0) begin
      packet_line[packet_count * 45 - 1] = 32'hDEAD_0000;
      packet_line[packet_count * 45 - 45] = 32'hFFFF_FFFF;
      $readmemh({folder, "packets.hex"}, packet_line);
      if (packet_line[packet_count * 45 - 45][31:7] != 0 || packet_line[packet_count * 45 - 1][31:30] != 0)
        fatal($sformatf("%spackets.hex holds fewer than %0d packets", folder, packet_count));
    end
    est_expected[255] = 32'hDEAD_BEEF;
    $readmemh({folder, "est.hex"}, est_expected);
    if (est_expected[255] == 32'hDEAD_BEEF)
      fatal($sformatf("%sest.hex holds fewer than 256 words", folder));
    if (burst_count > 0) begin
      burst_line[burst_count - 1] = 32'hFFFF_FFFF;
      $readmemh({folder, "bursts.hex"}, burst_line);
      if (burst_line[burst_count - 1] == 32'hFFFF_FFFF)
        fatal($sformatf("%sbursts.hex holds fewer than %0d bursts", folder, burst_count));
    end

    // carrier numbers as fed
    begin
      logic [31:0] moved [256];
      for (int index = 0; index < packet_count; index++)
        packet_line[index * 45][2:0] = carrier_map[packet_line[index * 45][2:0]];
      for (int index = 0; index < 256; index++)
        moved[{carrier_map[index >> 5], 5'(index)}] = est_expected[index];
      est_expected = moved;
      for (int burst = 0; burst < burst_count; burst++)
        burst_line[burst][30:28] = carrier_map[burst_line[burst][30:28]];
    end

    // slot starts of carrier 0 antenna 0
    slot_starts = 0;
    for (int beat = 0; beat < beat_count; beat++)
      if (stim[beat][36] && stim[beat][35:32] == 4'd0 && slot_starts < MAX_SLOTS) begin
        slot_start_beat[slot_starts] = beat;
        slot_starts++;
      end

    // pair packets with bursts
    foreach (seen_first[c]) begin
      seen_first[c] = 0;
      seen_second[c] = 0;
    end
    foreach (set_loose[set]) set_loose[set] = 0;
    for (int index = 0; index < packet_count; index++) begin
      packet_loose[index] = 0;
      packet_partner[index] = -1;
      if (expected_user(index)[3])
        for (int back = index - 1; back >= 0; back--)
          if (expected_user(back)[3] == 1'b0 && expected_user(back)[2:0] == expected_user(index)[2:0]
              && expected_user(back)[6:5] == expected_user(index)[6:5]) begin
            packet_partner[index] = back;
            break;
          end
    end
    for (int burst = 0; burst < burst_count; burst++) begin
      burst_carrier[burst] = int'(burst_line[burst][31:28]);
      burst_ordinal[burst] = int'(burst_line[burst][27:20]);
      burst_beat[burst] = int'(burst_line[burst][19:0]);
      burst_first[burst] = -1;
      burst_second[burst] = -1;
      if (burst_carrier[burst] > 7 || burst_beat[burst] >= beat_count)
        fatal($sformatf("%sbursts.hex line %0d is out of range (%h)", folder, burst, burst_line[burst]));
      found = 0;
      for (int index = 0; index < packet_count; index++)
        if (int'(expected_user(index)[2:0]) == burst_carrier[burst] && !expected_user(index)[3]) begin
          if (found == seen_first[burst_carrier[burst]]) begin
            burst_first[burst] = index;
            break;
          end
          found++;
        end
      found = 0;
      for (int index = 0; index < packet_count; index++)
        if (int'(expected_user(index)[2:0]) == burst_carrier[burst] && expected_user(index)[3]) begin
          if (found == seen_second[burst_carrier[burst]]) begin
            burst_second[burst] = index;
            break;
          end
          found++;
        end
      seen_first[burst_carrier[burst]]++;
      seen_second[burst_carrier[burst]]++;
    end
    $display("NOTE case %s: %0d beats, %0d packets, %0d bursts, %0d slot starts, config %h %h %h",
             name, beat_count, packet_count, burst_count, slot_starts, config_line[0], config_line[1], config_line[2]);
  endtask

  // STREAM STATE

  bit feed_on = 0;
  bit feed_random = 0;
  int feed_index = 0;
  int feed_end = 0;
  int feed_presented = 0;
  bit feed_taken = 0;
  logic [7:0] feed_mask = 8'hFF;
  logic [15:0] stream_mask = 16'hFFFF; // bit 2c+a feeds carrier c antenna a
  int feed_gap_percent = 0;
  int feed_order [MAX_BEATS];          // case beat presented at each feed position
  int carrier_lag [8] = '{default: 0}; // sample periods by which each carrier is fed behind the case
  int antenna_lag [2] = '{default: 0}; // and each antenna, on top of its carrier's lag
  int stream_first [16] = '{default: 0}; // case beat from which stream 2c+a is fed
  int stream_stop [16] = '{default: MAX_BEATS}; // case beat from which stream 2c+a is no longer fed
  int stream_resume [16] = '{default: MAX_BEATS}; // and from which it is fed again
  int pause_beat = -1;                 // case beat after which the feed stops for pause_cycles
  int beat_gap = 0;                    // least cycles from one accepted beat to the next, 0 for the stream's own pace
  int gap_position = 0;                // feed position from which beat_gap holds
  int pause_cycles = 0;
  longint pause_end = 0;
  longint accept_cycle [MAX_BEATS];
  longint beats_accepted = 0;
  longint last_accept_cycle = -1000;

  int sink_mode = SINK_READY;
  int sink_pause = 0;

  bit check_packets = 0;
  bit packet_got [MAX_PACKETS];
  longint packet_end [MAX_PACKETS];
  int packets_matched = 0;
  int packets_wrong = 0;
  int packets_unexpected = 0;
  int packets_seen = 0;
  int packets_abandoned = 0;
  int carrier_last [8];                // latest matched packet of each carrier

  logic [31:0] packet_word [PACKET_WORDS];
  longint packet_word_cycle [PACKET_WORDS];
  logic [6:0] packet_user = '0;
  int packet_length = 0;
  bit sink_held = 0;
  logic [31:0] held_data = '0;
  logic held_last = 1'b0;
  logic [6:0] held_user = '0;

  int port_partition [MAX_PORT_LOG];
  int port_packets = 0;

  bit cut_pending = 0;
  int cut_word = 0;
  bit cut_checked = 0;

  // RESET AND BIST STATE

  int rst_epoch = 0;
  longint rst_low_edges = 0;
  longint rst_release_edges = 0;
  longint rst_release_aclk = 0;
  longint aresetn_low_edges = 0;
  longint mbist_high_edges = 0;
  bit mbist_stopped = 0;
  bit mbist_fail_seen = 0;
  bit ready_seen = 0;

  // AXI MONITOR STATE

  longint aw_taken = 0;
  longint w_taken = 0;
  longint b_taken = 0;
  longint ar_taken = 0;
  longint r_taken = 0;
  bit b_held = 0;
  bit r_held = 0;
  longint write_take_edge = -1;       // aclk edge after the rst_n release that took the address, 0 while rst_n is low
  longint read_take_edge = -1;
  logic [11:0] write_take_address = '0;
  logic [11:0] read_take_address = '0;
  int write_take_epoch = 0;
  int read_take_epoch = 0;
  logic [1:0] b_held_resp = '0;
  logic [1:0] r_held_resp = '0;
  logic [31:0] r_held_data = '0;

  // STREAM DRIVERS

  function automatic bit stream_fed(int stream, int beat);
    return beat >= stream_first[stream] && (beat < stream_stop[stream] || beat >= stream_resume[stream]);
  endfunction

  function automatic bit beat_fed(int beat);
    logic [3:0] stream = {stim[beat][34:32], stim[beat][35]};
    return feed_mask[stim[beat][34:32]] && stream_mask[stream] && stream_fed(stream, beat);
  endfunction

  always @(negedge clk) begin
    logic [39:0] beat;

    if (!feed_on) begin
      s_smp_tvalid = 1'b0;
      feed_taken = 0;
    end else if (!s_smp_tvalid || feed_taken) begin
      feed_taken = 0;
      s_smp_tvalid = 1'b0;
      if (cycle >= pause_end && (feed_gap_percent == 0 || random_range(0, 99) >= feed_gap_percent)) begin
        if (feed_random) begin
          beat = {8'h00, random_word()};
          beat[34:32] = 3'(random_range(0, 7));
          beat[35] = random_range(0, 1) == 1;
          beat[36] = random_range(0, 99) == 0;
          beat[37] = beat[36] && random_range(0, 3) == 0;
          {s_smp_tuser, s_smp_tdata} = beat[37:0];
          s_smp_tvalid = 1'b1;
        end else begin
          while (feed_index < feed_end && !beat_fed(feed_order[feed_index]))
            feed_index++;
          if (feed_index < feed_end) begin
            beat = stim[feed_order[feed_index]];
            {s_smp_tuser, s_smp_tdata} = beat[37:0];
            s_smp_tuser[2:0] = carrier_map[beat[34:32]];
            feed_presented = feed_index;
            s_smp_tvalid = 1'b1;
          end
        end
      end
    end

    case (sink_mode)
      SINK_READY: m_sb_tready = 1'b1;
      SINK_HOLD: m_sb_tready = 1'b0;
      SINK_RANDOM: m_sb_tready = random_range(0, 99) < 60;
      default: begin
        if (sink_pause > 0) begin
          sink_pause--;
          m_sb_tready = 1'b0;
        end else if (random_range(0, 99) < 2) begin
          sink_pause = random_range(0, 7);
          m_sb_tready = 1'b0;
        end else begin
          m_sb_tready = 1'b1;
        end
      end
    endcase
  end

  function automatic bit feed_done();
    return feed_on && !feed_random && !s_smp_tvalid && feed_index >= feed_end;
  endfunction

  // PACKET CHECKS

  function automatic bit same_packet_key(logic [6:0] first, logic [6:0] second);
    return first[6:5] == second[6:5] && first[3:0] == second[3:0];
  endfunction

  function automatic bit words_match(int index);
    for (int word = 0; word < PACKET_WORDS; word++)
      if (packet_word[word] !== expected_word(index, word))
        return 0;
    return 1;
  endfunction

  function automatic string user_text(logic [6:0] user);
    return $sformatf("carrier %0d slot %0d half %0d sequence %0d", user[2:0], user[6:5], user[3], user[4] + 1);
  endfunction

  function automatic void report_mismatch(int index);
    int wrong = 0;
    int first = -1;
    for (int word = 0; word < PACKET_WORDS; word++)
      if (packet_word[word] !== expected_word(index, word)) begin
        wrong++;
        if (first < 0)
          first = word;
      end
    if (packet_user != expected_user(index))
      fail($sformatf("packet %s arrived with tuser %h, expected %h (%s)", user_text(expected_user(index)), packet_user,
                     expected_user(index), user_text(expected_user(index))));
    if (wrong > 0)
      fail($sformatf("packet %s: %0d of 44 words differ, first word %0d got %h expected %h (first word accepted at cycle %0d)",
                     user_text(expected_user(index)), wrong, first, packet_word[first], expected_word(index, first),
                     packet_word_cycle[0]));
  endfunction

  function automatic void check_cut_packet();
    int index = -1;
    int differ = -1;
    for (int candidate = 0; candidate < packet_count; candidate++)
      if (same_packet_key(expected_user(candidate), packet_user) && !packet_got[candidate]) begin
        index = candidate;
        break;
      end
    cut_checked = 1;
    if (index < 0) begin
      fail($sformatf("packet cut by BIST (%s) matches no expected packet", user_text(packet_user)));
      return;
    end
    packet_got[index] = 1;
    for (int word = 0; word < PACKET_WORDS; word++)
      if (packet_word[word] !== expected_word(index, word)) begin
        differ = word;
        break;
      end
    $display("NOTE packet cut by BIST: mbist_en rose at word %0d, first word from BIST on is %0d", cut_word, differ);
    if (packet_word[PACKET_WORDS - 1] != 0)
      fail($sformatf("packet cut by BIST at word %0d ends with soft bits %h, expected zero", cut_word, packet_word[PACKET_WORDS - 1]));
    if (differ < 0)
      return;
    for (int field = 0; field < 5; field++)
      if (packet_word[differ][6 * field +: 6] != 0 && packet_word[differ][6 * field +: 6] != expected_word(index, differ)[6 * field +: 6])
        fail($sformatf("packet cut by BIST: word %0d is %h, neither expected %h nor zero", differ, packet_word[differ],
                       expected_word(index, differ)));
    for (int word = differ + 1; word < PACKET_WORDS; word++)
      if (packet_word[word] != 0) begin
        fail($sformatf("packet cut by BIST: word %0d is %h after zero soft bits began", word, packet_word[word]));
        break;
      end
  endfunction

  function automatic void packet_done();
    int candidate = -1;
    int exact = -1;
    int chosen;

    packets_seen++;
    if (port_packets < MAX_PORT_LOG) begin
      port_partition[port_packets] = int'(packet_user[2:1]);
      port_packets++;
    end
    if (cut_pending) begin
      cut_pending = 0;
      check_cut_packet();
      return;
    end
    if (!check_packets)
      return;

    for (int index = 0; index < packet_count; index++)
      if (!packet_got[index] && same_packet_key(expected_user(index), packet_user)) begin
        if (candidate < 0)
          candidate = index;
        if (expected_user(index) == packet_user && words_match(index)) begin
          exact = index;
          break;
        end
      end
    if (candidate < 0) begin
      string model = "";
      packets_unexpected++;

      // model packet of this kind that the run ruled out
      for (int index = 0; index < packet_count; index++)
        if (expected_user(index) == packet_user && packet_end[index] == 0) begin
          int wrong = 0;
          int first = -1;
          for (int word = 0; word < PACKET_WORDS; word++)
            if (packet_word[word] !== expected_word(index, word)) begin
              wrong++;
              if (first < 0)
                first = word;
            end
          if (wrong == 0)
            model = ", equal to the model's";
          else
            model = $sformatf(", %0d of 44 words differ from the model's, first word %0d", wrong, first);
          break;
        end
      fail($sformatf("unexpected packet %s (none or no more of this kind expected in case %s)%s", user_text(packet_user), case_name,
                     model));
      return;
    end
    chosen = exact >= 0 ? exact : candidate;
    packet_got[chosen] = 1;
    packet_end[chosen] = cycle;
    if (packet_loose[chosen]) begin
      packets_matched++;
      if (!packet_user[4])
        fail($sformatf("packet %s found sequence 1 with only sequence 2 enabled", user_text(packet_user)));
    end else if (exact >= 0)
      packets_matched++;
    else begin
      packets_wrong++;
      report_mismatch(chosen);
    end
    if (packet_partner[chosen] >= 0 && !packet_got[packet_partner[chosen]])
      fail($sformatf("second half %s arrived before its first half", user_text(packet_user)));
    if (chosen < carrier_last[packet_user[2:0]])
      fail($sformatf("packet %s arrived after a later packet of its carrier", user_text(packet_user)));
    else
      carrier_last[packet_user[2:0]] = chosen;
  endfunction

  // RELEASE RESPONSES

  // The aclk side sees the rst_n release through the top's two clk stages and its own two aclk stages. An address taken
  // on the first or second aclk edge after the release comes before that view, and one taken from the fourth edge on comes
  // after it. The third edge may go either way.
  function automatic void check_release_response(string what, longint take_edge, logic [11:0] address, int epoch,
                                                 logic [1:0] response);
    if (take_edge < 0 || epoch != rst_epoch || address[11:2] == 0)
      return;
    if (take_edge <= 2 && is_mapped(address) && response != SLVERR)
      fail($sformatf("%s of %h taken on aclk edge %0d after the rst_n release answered %0d, expected SLVERR", what, address,
                     take_edge, response));
    else if (take_edge >= 4 && response != OKAY)
      fail($sformatf("%s of %h taken on aclk edge %0d after the rst_n release answered %0d, expected OKAY", what, address,
                     take_edge, response));
  endfunction

  // SAMPLING MONITOR

  // Every check samples here, at the rising clk edge, before the design's registers move.
  always @(posedge clk) begin
    longint since_accept;

    // sample stream
    since_accept = cycle - last_accept_cycle;
    if (s_smp_tvalid && s_smp_tready && rst_n) begin
      feed_taken = 1;
      beats_accepted++;
      last_accept_cycle = cycle;
      if (!feed_random) begin
        accept_cycle[feed_order[feed_presented]] = cycle;
        feed_index = feed_presented + 1;
        if (feed_order[feed_presented] == pause_beat)
          pause_end = cycle + pause_cycles;
        else if (beat_gap > 0 && feed_presented >= gap_position)
          pause_end = cycle + longint'(beat_gap);
      end
    end
    if (!rst_n) begin
      if (rst_low_edges >= 1 && s_smp_tready)
        fail("s_smp_tready high while rst_n is asserted");
    end else if (s_smp_tready) begin
      if (!ready_seen)
        $display("NOTE s_smp_tready first high at edge %0d after rst_n release", rst_release_edges + 1);
      ready_seen = 1;
      if (rst_release_edges < CLEAR_CYCLES)
        fail($sformatf("s_smp_tready high %0d cycles after rst_n release, inside the %0d-cycle clearing", rst_release_edges, CLEAR_CYCLES));
      if (mbist_stopped)
        fail("s_smp_tready high after mbist_en rose, before rst_n");
      if (since_accept < BEAT_SPACING)
        fail($sformatf("s_smp_tready high %0d cycles after an accepted beat", since_accept));
    end else if (s_smp_tvalid && since_accept >= BEAT_SPACING && rst_release_edges >= CLEAR_CYCLES + READY_GRACE
                 && !mbist_stopped && mbist_high_edges == 0 && !mbist_en) begin
      fail($sformatf("s_smp_tready low %0d cycles after the last accepted beat with a beat waiting", since_accept));
    end

    // soft-bit stream
    if (!rst_n) begin
      if (packet_length > 0)
        packets_abandoned++;
      packet_length = 0;
      cut_pending = 0;
      sink_held = 0;
      if (rst_low_edges >= 1 && m_sb_tvalid)
        fail("m_sb_tvalid high while rst_n is asserted");
    end else begin
      if (sink_held && !(m_sb_tvalid && m_sb_tdata == held_data && m_sb_tlast == held_last && m_sb_tuser == held_user))
        fail($sformatf("m_sb payload changed while stalled: valid %b data %h last %b user %h, held %h %b %h", m_sb_tvalid,
                       m_sb_tdata, m_sb_tlast, m_sb_tuser, held_data, held_last, held_user));
      sink_held = m_sb_tvalid && !m_sb_tready;
      held_data = m_sb_tdata;
      held_last = m_sb_tlast;
      held_user = m_sb_tuser;
      if (m_sb_tvalid && m_sb_tready) begin
        if (packet_length == 0) begin
          packet_user = m_sb_tuser;
          if (mbist_stopped)
            fail($sformatf("packet %s started after mbist_en rose", user_text(m_sb_tuser)));
        end else if (m_sb_tuser != packet_user)
          fail($sformatf("m_sb_tuser changed from %h to %h inside a packet at word %0d", packet_user, m_sb_tuser, packet_length));
        packet_word[packet_length] = m_sb_tdata;
        packet_word_cycle[packet_length] = cycle;
        packet_length++;
        if (m_sb_tlast) begin
          if (packet_length != PACKET_WORDS)
            fail($sformatf("m_sb_tlast on word %0d of packet %s, expected on word 43", packet_length - 1, user_text(packet_user)));
          else
            packet_done();
          packet_length = 0;
        end else if (packet_length == PACKET_WORDS) begin
          fail($sformatf("packet %s has no m_sb_tlast on word 43", user_text(packet_user)));
          packet_length = 0;
        end
      end
    end

    // AXI4-Lite, at rising aclk edges
    if (aclk) begin
      if (!aresetn) begin
        aw_taken = 0;
        w_taken = 0;
        b_taken = 0;
        ar_taken = 0;
        r_taken = 0;
        b_held = 0;
        r_held = 0;
        write_take_edge = -1;
        read_take_edge = -1;
      end else begin
        if (b_held && !(s_axi_bvalid && s_axi_bresp == b_held_resp))
          fail("s_axi_bvalid or s_axi_bresp changed before s_axi_bready");
        if (r_held && !(s_axi_rvalid && s_axi_rresp == r_held_resp && s_axi_rdata == r_held_data))
          fail("s_axi_rvalid, s_axi_rdata or s_axi_rresp changed before s_axi_rready");
        if (s_axi_bvalid && (aw_taken <= b_taken || w_taken <= b_taken))
          fail("s_axi_bvalid with no write outstanding");
        if (s_axi_rvalid && ar_taken <= r_taken)
          fail("s_axi_rvalid with no read outstanding");
        if (s_axi_bvalid && s_axi_bresp != OKAY && s_axi_bresp != SLVERR)
          fail($sformatf("s_axi_bresp is %0d", s_axi_bresp));
        if (s_axi_rvalid && s_axi_rresp != OKAY && s_axi_rresp != SLVERR)
          fail($sformatf("s_axi_rresp is %0d", s_axi_rresp));
        if (s_axi_bvalid && s_axi_bready)
          check_release_response("write", write_take_edge, write_take_address, write_take_epoch, s_axi_bresp);
        if (s_axi_rvalid && s_axi_rready)
          check_release_response("read", read_take_edge, read_take_address, read_take_epoch, s_axi_rresp);
        if (s_axi_awvalid && s_axi_awready) begin
          write_take_edge = rst_n ? rst_release_aclk + 1 : 0;
          write_take_address = s_axi_awaddr;
          write_take_epoch = rst_epoch;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          read_take_edge = rst_n ? rst_release_aclk + 1 : 0;
          read_take_address = s_axi_araddr;
          read_take_epoch = rst_epoch;
        end
        if (s_axi_awvalid && s_axi_awready) aw_taken++;
        if (s_axi_wvalid && s_axi_wready) w_taken++;
        if (s_axi_bvalid && s_axi_bready) b_taken++;
        if (s_axi_arvalid && s_axi_arready) ar_taken++;
        if (s_axi_rvalid && s_axi_rready) r_taken++;
        b_held = s_axi_bvalid && !s_axi_bready;
        b_held_resp = s_axi_bresp;
        r_held = s_axi_rvalid && !s_axi_rready;
        r_held_resp = s_axi_rresp;
        r_held_data = s_axi_rdata;
      end
      if (rst_n)
        rst_release_aclk++;
      else
        rst_release_aclk = 0;
    end
    if (!aresetn && aresetn_low_edges >= 1
        && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
      fail($sformatf("AXI ready or valid output high while aresetn is asserted (aw %b w %b b %b ar %b r %b)",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));

    // BIST outputs
    if (mbist_fail && rst_n && rst_release_edges > 4 && !mbist_fail_seen) begin
      mbist_fail_seen = 1;
      fail("mbist_fail is high");
    end

    // reset and BIST trackers
    if (rst_n) begin
      rst_release_edges++;
      rst_low_edges = 0;
    end else begin
      rst_low_edges++;
      rst_release_edges = 0;
      last_accept_cycle = -1000;
      mbist_stopped = 0;
      ready_seen = 0;
    end
    aresetn_low_edges = aresetn ? 0 : aresetn_low_edges + 1;
    mbist_high_edges = mbist_en ? mbist_high_edges + 1 : 0;
    if (mbist_high_edges >= MBIST_LATENCY && rst_n)
      mbist_stopped = 1;

    if (cycle >= watchdog_limit)
      fatal($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_limit));
  end

  // AXI4-LITE MASTER

  typedef struct {
    logic [1:0] response;
    logic [31:0] read_data;
    bit aborted;
    bit in_reset;              // rst_n low when the address was taken
    longint release_aclk;      // aclk edges since rst_n release when the address was taken
    int epoch_start;
    int epoch_end;
    longint start_cycle;
    longint end_cycle;
  } access_t;

  bit axi_jitter = 0;
  bit write_busy = 0;
  bit read_busy = 0;

  // Tasks start and end on a drive point: the falling clk edge just after a rising aclk edge.
  task automatic drive_point();
    @(negedge clk);
    while (!aclk)
      @(negedge clk);
  endtask

  // Waits for the read channel and a drive point.
  task automatic wait_read_free();
    while (read_busy || !aclk)
      @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output access_t access);
    int address_delay = 0;
    int data_delay = 0;
    int response_delay = 0;
    bit address_done = 0;
    bit data_done = 0;
    int waited = 0;

    if (write_busy)
      fatal("two writes at once on the bench's AXI master");
    write_busy = 1;
    access = '{default: 0};
    access.epoch_start = rst_epoch;
    access.start_cycle = cycle;
    if (axi_jitter) begin
      address_delay = random_range(0, 2);
      data_delay = random_range(0, 2);
      response_delay = random_range(0, 2);
    end
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    while (!(address_done && data_done)) begin
      s_axi_awvalid = !address_done && address_delay == 0;
      s_axi_wvalid = !data_done && data_delay == 0;
      if (address_delay > 0) address_delay--;
      if (data_delay > 0) data_delay--;
      @(posedge aclk);
      if (!aresetn) begin
        access.aborted = 1;
        break;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1;
        access.in_reset = !rst_n;
        access.release_aclk = rst_release_aclk;
      end
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1;
      @(negedge clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fatal($sformatf("AXI write to %h: address or data not taken in %0d aclk cycles (awready %b wready %b)",
                        address, AXI_TIMEOUT, s_axi_awready, s_axi_wready));
    end
    if (access.aborted) begin
      @(negedge clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      access.epoch_end = rst_epoch;
      access.end_cycle = cycle;
      write_busy = 0;
      return;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    // A delayed ready counts from the edge that first shows the response valid.
    forever begin
      s_axi_bready = response_delay == 0;
      @(posedge aclk);
      if (!aresetn) begin
        access.aborted = 1;
        break;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        access.response = s_axi_bresp;
        break;
      end
      if (s_axi_bvalid && response_delay > 0)
        response_delay--;
      @(negedge clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fatal($sformatf("AXI write to %h: no response in %0d aclk cycles", address, AXI_TIMEOUT));
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
    access.epoch_end = rst_epoch;
    access.end_cycle = cycle;
    write_busy = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output access_t access);
    int address_delay = 0;
    int response_delay = 0;
    int waited = 0;
    bit address_done = 0;

    if (read_busy)
      fatal("two reads at once on the bench's AXI master");
    read_busy = 1;
    access = '{default: 0};
    access.epoch_start = rst_epoch;
    access.start_cycle = cycle;
    if (axi_jitter) begin
      address_delay = random_range(0, 2);
      response_delay = random_range(0, 2);
    end
    s_axi_araddr = address;
    while (!address_done) begin
      s_axi_arvalid = address_delay == 0;
      if (address_delay > 0) address_delay--;
      @(posedge aclk);
      if (!aresetn) begin
        access.aborted = 1;
        break;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1;
        access.in_reset = !rst_n;
        access.release_aclk = rst_release_aclk;
      end
      @(negedge clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fatal($sformatf("AXI read of %h: address not taken in %0d aclk cycles", address, AXI_TIMEOUT));
    end
    if (access.aborted) begin
      @(negedge clk);
      s_axi_arvalid = 1'b0;
      access.epoch_end = rst_epoch;
      access.end_cycle = cycle;
      read_busy = 0;
      return;
    end
    s_axi_arvalid = 1'b0;
    forever begin
      s_axi_rready = response_delay == 0;
      @(posedge aclk);
      if (!aresetn) begin
        access.aborted = 1;
        break;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        access.response = s_axi_rresp;
        access.read_data = s_axi_rdata;
        break;
      end
      if (s_axi_rvalid && response_delay > 0)
        response_delay--;
      @(negedge clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        fatal($sformatf("AXI read of %h: no response in %0d aclk cycles", address, AXI_TIMEOUT));
    end
    @(negedge clk);
    s_axi_rready = 1'b0;
    access.epoch_end = rst_epoch;
    access.end_cycle = cycle;
    read_busy = 0;
  endtask

  // REGISTER MODEL

  // Each read-write register keeps the set of values that it may hold, since a write cut by a reset may or may not land.
  logic [31:0] shadow_value [3][4];
  int shadow_count [3] = '{1, 1, 1};

  function automatic int rw_index(logic [11:0] address);
    for (int index = 0; index < 3; index++)
      if (address == RW_ADDRESS[index])
        return index;
    return -1;
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    return address <= ADDR_MBIST_MAP || address >= ADDR_EST;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe, logic [31:0] mask);
    logic [31:0] result = old;
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        result[8 * lane +: 8] = data[8 * lane +: 8];
    return result & mask;
  endfunction

  function automatic void shadow_defaults();
    for (int index = 0; index < 3; index++) begin
      shadow_value[index][0] = RW_DEFAULT[index];
      shadow_count[index] = 1;
    end
  endfunction

  function automatic bit shadow_has(int index, logic [31:0] value);
    for (int slot = 0; slot < shadow_count[index]; slot++)
      if (shadow_value[index][slot] == value)
        return 1;
    return 0;
  endfunction

  function automatic void shadow_add(int index, logic [31:0] value);
    if (!shadow_has(index, value) && shadow_count[index] < 4) begin
      shadow_value[index][shadow_count[index]] = value;
      shadow_count[index]++;
    end
  endfunction

  function automatic void shadow_write(int index, logic [31:0] data, logic [3:0] strobe, bit keep_old);
    logic [31:0] merged [4];
    int count = shadow_count[index];
    for (int slot = 0; slot < count; slot++)
      merged[slot] = merge(shadow_value[index][slot], data, strobe, RW_MASK[index]);
    if (!keep_old)
      shadow_count[index] = 0;
    for (int slot = 0; slot < count; slot++)
      shadow_add(index, merged[slot]);
  endfunction

  function automatic string shadow_text(int index);
    string text = "";
    for (int slot = 0; slot < shadow_count[index]; slot++)
      text = {text, $sformatf(" %h", shadow_value[index][slot])};
    return text;
  endfunction

  // Response rules of the register map and of the resets.
  function automatic void judge(access_t access, bit is_write, logic [11:0] address);
    bit cut_by_reset = access.epoch_end != access.epoch_start;
    bit near_release = access.release_aclk < SLVERR_GRACE;
    string what;
    if (is_write)
      what = $sformatf("write to %h", address);
    else
      what = $sformatf("read of %h", address);
    if (access.aborted)
      return;
    if (address == ADDR_ID) begin
      if (access.response != OKAY)
        fail($sformatf("%s answered %0d, expected OKAY", what, access.response));
      if (!is_write && access.read_data != ID_VALUE)
        fail($sformatf("ID read %h", access.read_data));
      return;
    end
    if (access.in_reset && is_mapped(address) && access.response != SLVERR)
      fail($sformatf("%s taken while rst_n is asserted answered %0d, expected SLVERR", what, access.response));
    if (access.response == SLVERR && !access.in_reset && !near_release && !cut_by_reset)
      fail($sformatf("%s answered SLVERR with rst_n released for %0d aclk cycles", what, access.release_aclk));
    if (!is_write && access.response == SLVERR && access.read_data != 0)
      fail($sformatf("%s answered SLVERR with data %h, expected 0", what, access.read_data));
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output access_t access);
    int index = rw_index(address);
    axi_write(address, data, strobe, access);
    judge(access, 1, address);
    if (index >= 0 && access.epoch_end == access.epoch_start) begin
      if (access.aborted)
        shadow_write(index, data, strobe, 1);
      else if (access.response == OKAY)
        shadow_write(index, data, strobe, 0);
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output access_t access);
    int index = rw_index(address);
    axi_read(address, access);
    judge(access, 0, address);
    if (access.aborted || access.response != OKAY || access.epoch_end != access.epoch_start)
      return;
    if (index >= 0) begin
      if (!shadow_has(index, access.read_data))
        fail($sformatf("register %h read %h, expected one of%s", address, access.read_data, shadow_text(index)));
      shadow_value[index][0] = access.read_data;
      shadow_count[index] = 1;
    end else if (!is_mapped(address) && access.read_data != 0) begin
      fail($sformatf("unmapped address %h read %h, expected 0", address, access.read_data));
    end
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    access_t access;
    reg_write(address, data, strobe, access);
    if (access.response != OKAY || access.aborted)
      fail($sformatf("write to %h answered %0d (aborted %0d), expected OKAY", address, access.response, access.aborted));
  endtask

  task automatic read_ok(logic [11:0] address, output logic [31:0] value);
    access_t access;
    reg_read(address, access);
    if (access.response != OKAY || access.aborted)
      fail($sformatf("read of %h answered %0d (aborted %0d), expected OKAY", address, access.response, access.aborted));
    value = access.read_data;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_ok(address, value);
    if (value != expected)
      fail($sformatf("%s: read %h, expected %h", what, value, expected));
  endtask

  // Poll until the aclk side has seen the rst_n release and answers OKAY.
  task automatic wait_core_ready();
    access_t access;
    for (int attempt = 0; attempt < 64; attempt++) begin
      reg_read(ADDR_CARRIER_EN, access);
      if (!access.aborted && access.response == OKAY)
        return;
    end
    fatal("core registers still answer SLVERR 64 reads after rst_n release");
  endtask

  task automatic check_registers();
    access_t access;
    for (int index = 0; index < 3; index++)
      reg_read(RW_ADDRESS[index], access);
  endtask

  // RESETS

  task automatic assert_rst_n();
    rst_n = 1'b0;
    rst_epoch++;
    shadow_defaults();
  endtask

  // Called on a falling clk edge. rst_n is seen low by exactly RST_N_CYCLES rising edges.
  task automatic pulse_rst_n();
    assert_rst_n();
    repeat (RST_N_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Called on a falling clk edge. Release lands on a drive point.
  task automatic pulse_aresetn();
    aresetn = 1'b0;
    repeat (ARESETN_CYCLES) @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b1;
  endtask

  task automatic reset_both();
    @(negedge clk);
    assert_rst_n();
    aresetn = 1'b0;
    feed_on = 0;
    repeat (RST_N_CYCLES + 2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    drive_point();
    aresetn = 1'b1;
    repeat (CLEAR_CYCLES + 8) @(posedge clk);
    drive_point();
    wait_core_ready();
  endtask

  // CASE RUNS

  // Packets of carriers outside the mask count as taken, so one arriving is unexpected, and their estimates read zero.
  task automatic keep_carriers(logic [7:0] mask);
    for (int index = 0; index < packet_count; index++)
      if (!mask[expected_user(index)[2:0]])
        packet_got[index] = 1;
    for (int index = 0; index < 256; index++)
      if (!mask[index >> 5])
        est_expected[index] = 0;
  endtask

  task automatic clear_packets();
    for (int index = 0; index < MAX_PACKETS; index++) begin
      packet_got[index] = 0;
      packet_end[index] = 0;
    end
    packets_matched = 0;
    packets_wrong = 0;
    packets_unexpected = 0;
    foreach (carrier_last[c]) carrier_last[c] = -1;
  endtask

  task automatic write_case_config();
    write_ok(ADDR_CARRIER_EN, config_line[0]);
    write_ok(ADDR_SOFT_SHIFT, config_line[1]);
    write_ok(ADDR_TS_SEL, config_line[2]);
    check_registers();
  endtask

  // Carriers left out of the mask get no samples at all. The streams are independent, so the packets of the fed carriers do not change.
  task automatic start_feed(logic [7:0] mask);
    @(negedge clk);
    feed_random = 0;
    feed_mask = mask;
    feed_index = 0;
    feed_end = beat_count;
    feed_taken = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      accept_cycle[beat] = -1;
      feed_order[beat] = beat;
    end
    if (longest_lag() > 0)
      lag_order();
    feed_on = 1;
  endtask

  function automatic void set_lag(logic [7:0] mask, int periods);
    foreach (carrier_lag[c]) carrier_lag[c] = mask[c] ? periods : 0;
  endfunction

  function automatic int stream_lag(int stream);
    return carrier_lag[stream / 2] + antenna_lag[stream % 2];
  endfunction

  function automatic int longest_lag();
    int longest = 0;
    for (int stream = 0; stream < 16; stream++)
      if (stream_lag(stream) > longest)
        longest = stream_lag(stream);
    return longest;
  endfunction

  // Cases hold one beat of each stream per sample period, stream 2c+a at offset 2c+a. A lagging stream's beats move
  // later by its carrier's and its antenna's lag together, so the last periods of the streams that lag most are fed
  // alone at the end.
  task automatic lag_order();
    int periods = beat_count / 16;
    int position = 0;
    for (int period = 0; period < periods + longest_lag(); period++)
      for (int stream = 0; stream < 16; stream++) begin
        int source = period - stream_lag(stream);
        if (source >= 0 && source < periods) begin
          if (stim[source * 16 + stream][35:32] != {stream[0], 3'(stream / 2)})
            fatal($sformatf("case %s: beat %0d is not stream %0d, so it cannot be fed with a lag", case_name, source * 16 + stream, stream));
          feed_order[position] = source * 16 + stream;
          position++;
        end
      end
    if (position != beat_count)
      fatal($sformatf("case %s: %0d beats do not fill whole sample periods", case_name, beat_count));
  endtask

  task automatic wait_feed_done();
    while (!feed_done())
      @(negedge clk);
  endtask

  function automatic int missing_packets();
    int missing = 0;
    for (int index = 0; index < packet_count; index++)
      if (!packet_got[index])
        missing++;
    return missing;
  endfunction

  task automatic wait_packets(int limit);
    int waited = 0;
    while (missing_packets() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (missing_packets() > 0) begin
      for (int index = 0; index < packet_count; index++)
        if (!packet_got[index])
          fail($sformatf("packet %s never arrived (%0d cycles after the last beat)", user_text(expected_user(index)), limit));
    end
  endtask

  task automatic read_estimates(output logic [31:0] value [256]);
    drive_point();
    for (int index = 0; index < 256; index++)
      read_ok(ADDR_EST + 12'(index * 4), value[index]);
  endtask

  task automatic check_estimates_clear(string when);
    logic [31:0] value [256];
    int written = 0;
    read_estimates(value);
    for (int index = 0; index < 256; index++)
      if (value[index] != 0) begin
        written++;
        if (written <= 4)
          fail($sformatf("estimate word %0d (carrier %0d slot %0d word %0d) reads %h %s, expected 0", index, index >> 5,
                         (index >> 3) & 3, index & 7, value[index], when));
      end
  endtask

  // Words that the case never writes read zero, because rst_n cleared the store before the case.
  task automatic check_estimates();
    logic [31:0] value [256];
    int wrong = 0;
    read_estimates(value);
    for (int index = 0; index < 256; index++)
      if (set_loose[index >> 3] && (index & 7) != 6) begin
        continue;
      end else if (set_loose[index >> 3]) begin
        if (value[index][31:24] != est_expected[index][31:24] || value[index][23:21] != 3'b100)
          fail($sformatf("timing word of carrier %0d slot %0d reads %h with only sequence 2 enabled, expected count %h",
                         index >> 5, (index >> 3) & 3, value[index], est_expected[index][31:24]));
      end else if (value[index] != est_expected[index]) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("estimate word %0d (carrier %0d slot %0d word %0d) read %h, expected %h", index, index >> 5,
                         (index >> 3) & 3, index & 7, value[index], est_expected[index]));
      end
    if (wrong > 8)
      fail($sformatf("%0d estimate words differ in all", wrong));
  endtask

  task automatic run_case(string name, bit feed_all, bit estimates);
    string saved = phase;
    phase = {saved, "/", name};
    load_case(name);
    drive_point();
    write_case_config();
    clear_packets();
    check_packets = 1;
    start_feed(feed_all ? 8'hFF : config_line[0][7:0]);
    wait_feed_done();
    wait_packets(20000);
    repeat (200) @(negedge clk);
    if (estimates)
      check_estimates();
    $display("NOTE case %s: %0d packets matched, %0d wrong, %0d unexpected, %0d beats accepted", name, packets_matched,
             packets_wrong, packets_unexpected, beats_accepted);
    phase = saved;
  endtask

  // Waits on a falling clk edge until a packet has 2 to 8 words accepted.
  task automatic wait_packet_in_flight(int limit);
    int waited = 0;
    while (!(packet_length >= 2 && packet_length <= 8)) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("no packet in flight within %0d cycles", limit));
    end
  endtask

  // TEST: WORKLOAD, STOLEN, SHIFT4

  longint run_worst_latency = -1;      // over every check of the run
  longint last_worst_latency = -1;     // over the latest check

  task automatic check_latency(logic [7:0] mask = 8'hFF, string condition = "", int ordinal = -1);
    longint worst = -1;
    int worst_burst = -1;

    for (int burst = 0; burst < burst_count; burst++) begin
      longint latency_cycles;
      longint window_beat_cycle;
      longint close_cycle;
      if (!mask[burst_carrier[burst]] || ordinal >= 0 && burst_ordinal[burst] != ordinal)
        continue;

      // The case names antenna 1's beat of input sample 507. Antenna 0's beat of it comes just before in the case, and
      // the window completes with whichever of the two is accepted later.
      window_beat_cycle = accept_cycle[burst_beat[burst]];
      if (accept_cycle[burst_beat[burst] - 1] > window_beat_cycle)
        window_beat_cycle = accept_cycle[burst_beat[burst] - 1];
      if (burst_second[burst] < 0 || !packet_got[burst_second[burst]] || accept_cycle[burst_beat[burst]] < 0
          || accept_cycle[burst_beat[burst] - 1] < 0) begin
        fail($sformatf("burst %0d (carrier %0d slot ordinal %0d) has no latency", burst, burst_carrier[burst], burst_ordinal[burst]));
        continue;
      end
      latency_cycles = packet_end[burst_second[burst]] - window_beat_cycle;

      // The close is taken at the latest that the filter allows, because the first half's packet is seen at the port a
      // few cycles after it leaves the partition.
      close_cycle = window_beat_cycle + CLOSE_DELAY;
      if (burst_first[burst] < 0 || !packet_got[burst_first[burst]])
        fail($sformatf("burst %0d (carrier %0d slot ordinal %0d) has no first half", burst, burst_carrier[burst], burst_ordinal[burst]));
      else if (packet_end[burst_first[burst]] >= close_cycle)
        fail($sformatf("burst %0d (carrier %0d slot ordinal %0d) ended its first half at cycle %0d, after its window closed at %0d%s",
                       burst, burst_carrier[burst], burst_ordinal[burst], packet_end[burst_first[burst]], close_cycle,
                       condition == "" ? "" : {", ", condition}));
      $display("NOTE burst %0d carrier %0d slot ordinal %0d: window closes at cycle %0d, first half ends at %0d, second half at %0d, latency %0d",
               burst, burst_carrier[burst], burst_ordinal[burst], window_beat_cycle, packet_end[burst_first[burst]],
               packet_end[burst_second[burst]], latency_cycles);
      if (latency_cycles > LATENCY_LIMIT)
        fail($sformatf("burst %0d (carrier %0d slot ordinal %0d) took %0d cycles after its window closed, over the limit of %0d%s",
                       burst, burst_carrier[burst], burst_ordinal[burst], latency_cycles, LATENCY_LIMIT,
                       condition == "" ? "" : {", ", condition}));
      if (latency_cycles > worst) begin
        worst = latency_cycles;
        worst_burst = burst;
      end
      if (latency_cycles > run_worst_latency)
        run_worst_latency = latency_cycles;
    end
    last_worst_latency = worst;
    if (worst_burst >= 0)
      $display("NOTE worst latency %0d cycles: burst %0d, carrier %0d, slot ordinal %0d", worst, worst_burst,
               burst_carrier[worst_burst], burst_ordinal[worst_burst]);
  endtask

  task automatic test_plain(string name, bit latency);
    sink_mode = SINK_BRIEF;
    reset_both();
    run_case(name, 1, 1);
    if (latency)
      check_latency();
  endtask

  // Case faint follows. Its carriers lie at the noise floor, so that traced paths turn on metrics that tie or differ by one.
  task automatic test_shift4();
    test_plain("shift4", 0);
    phase = "faint";
    reset_both();
    run_case("faint", 0, 1);
  endtask

  // TEST: STREAM TIMING

  // Carrier 3 runs 29 sample periods ahead of the others. Carrier 2 has the lower start, so its second half starts first
  // and waits for samples, and it must give way when carrier 3's window closes, 13 samples before carrier 2's half has
  // all of its own. The feed also stops for 6000 cycles once carrier 0's filtered sample 275 exists (input sample 283),
  // so carrier 0's second half starts during the pause with its first ring words still to come. Carrier 4 holds one
  // sample of value 1, so the correlator meets equal energies at 24 offset and sequence pairs, and the first in the
  // specified order must win.
  task automatic test_paced();
    int pause_at;

    sink_mode = SINK_BRIEF;
    reset_both();
    load_case("paced");
    pause_at = slot_start_beat[0] + 283 * 16 + 1;
    if (stim[pause_at][35:32] != 4'b1000)
      fatal($sformatf("case paced: beat %0d is not carrier 0 antenna 1", pause_at));
    set_lag(8'hF7, 29);
    pause_beat = pause_at;
    pause_cycles = 6000;
    run_case("paced", 1, 1);
    check_latency();

    // Only carriers 2 and 3 of case workload are fed, carrier 3 on antenna 0 alone, so it has no midamble event and
    // counts two slot starts. Carrier 2 runs 215 sample periods behind, so carrier 3's second slot start falls after
    // carrier 2's first midamble and before its second half starts. The overrun check counts carrier 2's own slot
    // starts, none by then, so no burst is dropped and every packet must arrive.
    phase = "paced/one antenna";
    set_lag(8'h04, 215);
    pause_beat = -1;
    stream_mask = 16'hFFFF & ~(16'd1 << 7);
    reset_both();
    load_case("workload");
    drive_point();
    write_case_config();
    clear_packets();
    keep_carriers(8'h04);
    check_packets = 1;
    start_feed(8'h0C);
    wait_feed_done();
    wait_packets(20000);
    repeat (200) @(negedge clk);
    check_estimates();
    expect_read(ADDR_DROP_COUNT, 0, "DROP_COUNT with carrier 3 on one antenna");
    $display("NOTE case workload, carriers 2 and 3: %0d packets matched, %0d wrong, %0d unexpected", packets_matched,
             packets_wrong, packets_unexpected);

    // Only carriers 2 and 3 of case paced are fed, carrier 2 running 17 sample periods behind. When carrier 3's window
    // closes, carrier 2's early half has combined 109 of its 110 symbols and waits for its last sample (483), so it gives
    // way with one symbol left and starts again after carrier 3's second half.
    phase = "paced/last symbol";
    set_lag(8'h04, 17);
    stream_mask = 16'hFFFF;
    reset_both();
    load_case("paced");
    drive_point();
    write_case_config();
    clear_packets();
    keep_carriers(8'h0C);
    check_packets = 1;
    start_feed(8'h0C);
    wait_feed_done();
    wait_packets(20000);
    repeat (200) @(negedge clk);
    check_estimates();
    check_latency(8'h0C);
    $display("NOTE case paced, carriers 2 and 3: %0d packets matched, %0d wrong, %0d unexpected", packets_matched,
             packets_wrong, packets_unexpected);
  endtask

  // Case workload is fed with the lags in carrier_lag, one beat per gap at most, and the last periods of the carriers
  // that lag most come alone. The phase passes only when every burst of the fed carriers arrives, none is dropped,
  // every first half ends before its own window closes and every second half meets the latency limit.
  task automatic test_lag(string name, logic [7:0] fed, int gap);
    logic [31:0] drops;
    int missing;
    int streams;
    string lags = "";
    string behind = "";
    string condition;

    phase = name;
    foreach (carrier_lag[c])
      if (carrier_lag[c] > 0) begin
        lags = {lags, lags == "" ? "" : ", ", $sformatf("carrier %0d lagging %0d sample periods", c, carrier_lag[c])};
        behind = {behind, behind == "" ? "" : ", ", $sformatf("carrier %0d behind by %0d periods", c, carrier_lag[c])};
      end
    condition = $sformatf("%s, one beat every %0d cycles", lags, gap);
    $display("NOTE %s: %s", name, condition);
    sink_mode = SINK_BRIEF;
    pause_beat = -1;
    stream_mask = 16'hFFFF;
    reset_both();
    load_case("workload");
    drive_point();
    write_case_config();
    clear_packets();
    keep_carriers(fed);
    check_packets = 1;

    streams = 2 * $countones(fed);
    watchdog_limit = cycle + longint'(streams * (beat_count / 16 + longest_lag())) * gap + 60000;
    if (gap > BEAT_SPACING)
      beat_gap = gap;
    start_feed(fed);
    wait_feed_done();
    beat_gap = 0;
    wait_packets(20000);
    missing = missing_packets();
    repeat (200) @(negedge clk);
    check_estimates();
    read_ok(ADDR_DROP_COUNT, drops);
    if (drops != 0)
      fail($sformatf("DROP_COUNT reads %h with %s", drops, condition));

    check_latency(fed, condition);
    $display("NOTE lag result: %s, gap %0d cycles: worst latency %0d cycles, %0d dropped, %0d packets missing",
             behind, gap, last_worst_latency, int'(drops[7:0]) + int'(drops[15:8]) + int'(drops[23:16]) + int'(drops[31:24]), missing);
    $display("NOTE case workload, carriers %h, one beat every %0d cycles: %0d packets matched, %0d wrong, %0d unexpected",
             fed, gap, packets_matched, packets_wrong, packets_unexpected);
    set_lag(8'h00, 0);
  endtask

  // One carrier lags and only its partition is fed, so a sample period lasts four beats. By default carrier 3 runs 217
  // sample periods behind at the stream's fastest pace. Its slot-1 midamble event then falls 7 periods before carrier
  // 2's window closes, so carrier 2's second half takes the partition from carrier 3's first half in its correlation.
  task automatic test_pair_lag(string name, int carrier, int periods, int gap);
    foreach (carrier_lag[c]) carrier_lag[c] = c == carrier ? periods : 0;
    test_lag(name, 8'(2'b11 << (carrier & 6)), gap);
  endtask

  // Each partition in turn has one carrier fed behind the other, so that a closed second half preempts the other
  // carrier's first half in every partition and in both directions. With only one partition fed at the fastest pace, a
  // lag of 180 periods puts the midamble event 3,520 cycles before the other window closes, in the correlation. A lag of
  // 170 puts it in the fit and one of 162 in the filter. The workload run already has carrier 3 behind carrier 2.
  task automatic test_all_lag();
    int carriers [7] = '{1, 0, 2, 5, 4, 7, 6};
    int periods [7] = '{180, 162, 170, 162, 180, 170, 162};
    for (int index = 0; index < 7; index++)
      test_pair_lag($sformatf("paced/lag carrier %0d", carriers[index]), carriers[index], periods[index], BEAT_SPACING);
  endtask

  // TEST: ANTENNA LEAD

  // Case skew is fed one carrier alone, with antenna 0 running lead sample periods ahead of antenna 1, or antenna 1
  // running -lead periods ahead of antenna 0. Carrier 0 starts every burst at 35, so its second half starts early and
  // waits for samples up to the window end, and carrier 1 starts every burst at 4. Every packet must equal the model's,
  // none may be dropped and every burst must meet the latency limit.
  task automatic skew_run(int carrier, int lead);
    set_lag(8'h00, 0);
    lead_run($sformatf("skew/carrier %0d lead %0d", carrier, lead), 8'(1 << carrier), $sformatf("carrier %0d alone", carrier),
             lead);
  endtask

  // Case skew on the carriers in fed, with the carrier lags set by the caller and the antenna lead on top
  task automatic lead_run(string name, logic [7:0] fed, string carriers, int lead);
    logic [31:0] drops;
    int errors_before = errors;
    int expected = 0;
    string condition;

    if (lead >= 0)
      condition = $sformatf("%s, antenna 0 ahead by %0d periods", carriers, lead);
    else
      condition = $sformatf("%s, antenna 1 ahead by %0d periods", carriers, -lead);
    phase = name;
    sink_mode = SINK_READY;
    pause_beat = -1;
    stream_mask = 16'hFFFF;
    reset_both();
    load_case("skew");
    drive_point();
    write_case_config();
    clear_packets();
    keep_carriers(fed);
    for (int index = 0; index < packet_count; index++)
      if (!packet_got[index])
        expected++;
    check_packets = 1;

    antenna_lag[0] = lead < 0 ? -lead : 0;
    antenna_lag[1] = lead > 0 ? lead : 0;
    watchdog_limit = cycle + longint'(2 * $countones(fed) * (beat_count / 16 + longest_lag())) * BEAT_SPACING + 60000;
    start_feed(fed);
    wait_feed_done();
    wait_packets(20000);
    repeat (200) @(negedge clk);
    check_estimates();
    read_ok(ADDR_DROP_COUNT, drops);
    if (drops != 0)
      fail($sformatf("DROP_COUNT reads %h with %s", drops, condition));
    check_latency(fed, condition);
    antenna_lag = '{0, 0};
    $display("NOTE skew result: %s: %0d of %0d packets matched, worst latency %0d cycles, DROP_COUNT %h, %s", condition,
             packets_matched, expected, last_worst_latency, drops, errors == errors_before ? "pass" : "FAIL");
  endtask

  // Antenna 0 may run up to 64 sample periods ahead of antenna 1, and antenna 1 up to 7 ahead of antenna 0. A lead of
  // 15 takes antenna 0 into the next slot while antenna 1 is at sample 495, before it has captured the window end.
  // Antenna 1 ahead by 64 lies beyond the bound of 7, which holds while both carriers of a partition are fed at the
  // fastest rate. The events and the level follow the stream in the older slot for any lead below one slot, and a
  // carrier fed alone reads its samples long before antenna 1 overwrites them, so every packet must still equal the
  // model's and none may be dropped. Antenna 1 then enters the next slot while antenna 0 is at sample 446, so the
  // level is antenna 0's counter while carrier 0's second half is still paced.
  //
  // Carrier 1 leaves out a lead of 0, which every other run feeds, and 15, whose window close comes as with 64, from
  // antenna 1 once antenna 0 is in the next slot.
  task automatic test_skew();
    int leads [5] = '{-64, -7, 0, 15, 64};
    int odd_leads [3] = '{-64, -7, 64};
    foreach (leads[index])
      skew_run(0, leads[index]);
    foreach (odd_leads[index])
      skew_run(1, odd_leads[index]);
  endtask

  // Carriers 0 and 1 share partition 0 and are fed together at the fastest pace, so a sample period lasts four beats
  // (80 cycles), and the antenna lead applies to both. Carrier 1 runs one period behind, the least lag that puts its slot
  // phase behind carrier 0's. Its midamble event then comes 120 cycles after carrier 0's, once carrier 0's first half
  // has started to correlate, so carrier 1's first half waits behind the whole of carrier 0's (about 5,800 cycles)
  // before its own correlation and fit. A longer lag would shorten that wait. With antenna 0 ahead by 64, carrier 1's
  // filter starts with its antenna 0 counter near 468, and the filter-start check would drop the burst from 487.
  localparam int PAIR_LAG = 1;

  task automatic test_skew_pair();
    int leads [3] = '{0, 64, -7};
    string carriers = $sformatf("carriers 0 and 1, carrier 1 behind by %0d period", PAIR_LAG);

    if (PAIR_LAG != 1)
      carriers = {carriers, "s"};
    foreach (leads[index]) begin
      set_lag(8'h02, PAIR_LAG);
      lead_run($sformatf("skew_pair/lead %0d", leads[index]), 8'h03, carriers, leads[index]);
    end
    set_lag(8'h00, 0);
  endtask

  // TEST: STOPPED STREAM

  // Antenna 1 of carrier 0 in case stopped is not fed from sample 400 of slot 1, after that slot's midamble event. The
  // slot-start marker of slot 3 takes antenna 0's slot number two above antenna 1's, so antenna 1 takes part in no
  // event from then on until its own next frame-start marker. The slot-1 burst, whose window never closes, may be
  // dropped once.
  //
  // Left stopped, antenna 1 misses the frame start of slot 4, and antenna 0's slot number wraps round to its own. No
  // midamble event may follow the stop, so carrier 0 sends its slot-0 burst and the first half of its slot-1 burst and
  // nothing more, and writes no estimates after them.
  //
  // Resumed, antenna 1 is fed again from its slot-3 slot-start marker, which is no frame start. Its slot number becomes
  // 2, one below antenna 0's, so at sample 275 of slot 3 antenna 0 looks one slot further on, and no event may come.
  // The frame start of slot 4 lets antenna 1 take part again, so carrier 0 sends its bursts of slots 4 and 5 equal to
  // the model's. The slot-1 burst is then dropped at the latest by the slot-4 midamble event. Carrier 1, when fed
  // alongside, must lose nothing.
  task automatic stopped_run(logic [7:0] fed, bit resume);
    logic [31:0] drops;
    logic [31:0] value [256];
    int stop_beat;
    int resume_beat;
    int frame_beat;
    int errors_before = errors;
    int wrong = 0;
    string condition;

    condition = fed[1] ? "carrier 0 antenna 1 stopped, carrier 1 fed" : "carrier 0 alone, antenna 1 stopped";
    if (resume)
      condition = {condition, ", resumed in slot 3"};
    phase = {"stopped/", fed[1] ? "with carrier 1" : "carrier 0 alone", resume ? ", resumed" : ""};
    sink_mode = SINK_READY;
    pause_beat = -1;
    stream_mask = 16'hFFFF;
    set_lag(8'h00, 0);
    reset_both();
    load_case("stopped");
    if (slot_starts < 6)
      fatal($sformatf("case stopped has %0d slot starts, expected 6", slot_starts));
    stop_beat = slot_start_beat[1] + 400 * 16 + 1;
    if (stim[stop_beat][35:32] != 4'b1000)
      fatal($sformatf("case stopped: beat %0d is not carrier 0 antenna 1", stop_beat));
    resume_beat = slot_start_beat[3] + 1;
    if (stim[resume_beat][37:32] != 6'b011000)
      fatal($sformatf("case stopped: beat %0d is not a slot start of carrier 0 antenna 1 without frame start", resume_beat));
    frame_beat = slot_start_beat[4] + 1;
    if (stim[frame_beat][37:32] != 6'b111000)
      fatal($sformatf("case stopped: beat %0d is not a frame start of carrier 0 antenna 1", frame_beat));
    drive_point();
    write_case_config();
    clear_packets();
    keep_carriers(fed);

    // Packets marked as taken make any that arrives unexpected.
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_carrier[burst] == 0 && burst_ordinal[burst] >= 1 && !(resume && burst_ordinal[burst] >= 4)) begin
        packet_got[burst_second[burst]] = 1;
        if (burst_ordinal[burst] >= 2)
          packet_got[burst_first[burst]] = 1;
      end
    check_packets = 1;

    stream_stop[1] = stop_beat;
    stream_resume[1] = resume ? resume_beat : MAX_BEATS;
    watchdog_limit = cycle + longint'(2 * $countones(fed) * (beat_count / 16)) * BEAT_SPACING + 60000;
    start_feed(fed);
    wait_feed_done();
    wait_packets(20000);
    repeat (8000) @(negedge clk);
    stream_stop[1] = MAX_BEATS;
    stream_resume[1] = MAX_BEATS;

    // A packet of slots 4 and 5 seen before antenna 1's frame start went in was sent for an earlier slot.
    if (resume)
      for (int burst = 0; burst < burst_count; burst++)
        if (burst_carrier[burst] == 0 && burst_ordinal[burst] >= 4)
          for (int half = 0; half < 2; half++) begin
            int index = half == 0 ? burst_first[burst] : burst_second[burst];
            if (index >= 0 && packet_got[index] && packet_end[index] <= accept_cycle[frame_beat])
              fail($sformatf("packet %s came at cycle %0d, before antenna 1's frame start of slot 4 was accepted at cycle %0d",
                             user_text(expected_user(index)), packet_end[index], accept_cycle[frame_beat]));
          end

    read_ok(ADDR_DROP_COUNT, drops);
    if (resume && drops != 1)
      fail($sformatf("DROP_COUNT reads %h with %s, expected exactly the slot-1 burst of carrier 0", drops, condition));
    else if (!resume && (drops[31:8] != 0 || drops[7:0] > 1))
      fail($sformatf("DROP_COUNT reads %h with %s, expected at most the slot-1 burst of carrier 0", drops, condition));
    check_latency(8'h01, condition, 0);
    if (resume)
      for (int ordinal = 4; ordinal < 6; ordinal++)
        check_latency(8'h01, condition, ordinal);
    if (fed[1])
      check_latency(8'h02, condition);

    // Carrier 0's slot-0 and slot-1 bursts write its first two update counts into slot sets 0 and 1. Resumed, its bursts
    // of slots 4 and 5 write the same sets again with the next two counts and the model's contents. Sets 2 and 3 are
    // never written. Carrier 1 ends with the model's estimates.
    read_estimates(value);
    for (int slot = 0; slot < 4; slot++) begin
      bit written = slot < 2;
      int count = resume ? 2 * slot + 6 : 2 * slot + 2;
      for (int word = 0; word < 8; word++) begin
        logic [31:0] got = value[slot * 8 + word];
        logic [31:0] model = est_expected[slot * 8 + word];
        if (!written) begin
          if (got != 0)
            fail($sformatf("estimate word %0d of carrier 0 slot %0d reads %h, expected 0", word, slot, got));
        end else if (word == 6) begin
          if (got[31:24] != 8'(count) || resume && got[23:0] != model[23:0])
            fail($sformatf("timing word of carrier 0 slot %0d reads %h, expected update count %0d%s", slot, got, count,
                           resume ? $sformatf(" and the model's %h below it", model[23:0]) : ""));
        end else if (resume && got != model)
          fail($sformatf("estimate word %0d of carrier 0 slot %0d reads %h, expected %h", word, slot, got, model));
      end
    end
    for (int index = 32; index < 64; index++)
      if (value[index] != est_expected[index]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("estimate word %0d (carrier 1 slot %0d word %0d) read %h, expected %h", index, (index >> 3) & 3,
                         index & 7, value[index], est_expected[index]));
      end
    $display("NOTE stopped result: %s: %0d packets matched, %0d wrong, %0d unexpected, DROP_COUNT %h, %s", condition,
             packets_matched, packets_wrong, packets_unexpected, drops, errors == errors_before ? "pass" : "FAIL");
  endtask

  task automatic test_stopped();
    stopped_run(8'h01, 0);
    stopped_run(8'h03, 1);
  endtask

  // Fed alone, carrier 0 starts the second half of its slot-1 burst early, and that half still waits for samples above
  // 399 when antenna 1 resumes. It must not read the resumed stream's slot-3 samples into the slot-1 burst.
  task automatic test_resume_alone();
    stopped_run(8'h01, 1);
  endtask

  // TEST: LATE START

  // Case late_start holds six slots with frame starts in slots 0 and 4. Carrier 0 starts every burst at 35, so its
  // second halves read up to sample 499 and wait for it, and carrier 1 starts every burst at 4. A run feeds its carriers
  // from a period partway through the case, each stream from a first beat of its own, so a carrier can send a burst
  // only from the first slot whose marker both its streams were fed. The design numbers a carrier's slots by antenna
  // 0's markers counted from rst_n, so packets and estimates are expected under that number, not the case's.
  localparam int MIDAMBLE_INPUT = 283;     // input sample whose filter output is slot sample 275
  localparam int WINDOW_INPUT = 507;       // and slot sample 499

  int slot_period [MAX_SLOTS];             // sample period of each slot-start marker of the case
  logic [31:0] late_estimate [256];
  logic [31:0] late_mask [256];            // bits of each estimate word that the run can predict

  function automatic int stream_beat(int carrier, int antenna, int period);
    return 16 * period + 2 * carrier + antenna;
  endfunction

  // Both streams were fed the slot's marker and the input beat that completes the event.
  function automatic bit event_fed(int carrier, int ordinal, int input_sample);
    for (int antenna = 0; antenna < 2; antenna++)
      if (!stream_fed(2 * carrier + antenna, stream_beat(carrier, antenna, slot_period[ordinal]))
          || !stream_fed(2 * carrier + antenna, stream_beat(carrier, antenna, slot_period[ordinal] + input_sample)))
        return 0;
    return 1;
  endfunction

  // Halves that cannot come are marked as taken, so that one arriving is unexpected. Every expected first half writes
  // the estimates of its slot with the next even update count. A word of the model's store is predicted only if the
  // model's last write to it came from the same burst.
  task automatic expect_late(logic [7:0] fed, output int expected, output int open_windows);
    expected = 0;
    open_windows = 0;
    foreach (late_estimate[index]) begin
      late_estimate[index] = 0;
      late_mask[index] = '1;
    end

    for (int carrier = 0; carrier < 8; carrier++) begin
      logic [1:0] fed_number [MAX_SLOTS];
      logic [1:0] case_number [MAX_SLOTS];
      logic [1:0] fed_count;
      logic [1:0] case_count;
      int latest [4];
      int updates;

      if (!fed[carrier])
        continue;
      fed_count = 2'd0;
      case_count = 2'd0;
      latest = '{default: -1};
      updates = 0;
      for (int ordinal = 0; ordinal < slot_starts; ordinal++) begin
        logic [39:0] marker = stim[stream_beat(carrier, 0, slot_period[ordinal])];
        if (!marker[36] || marker[35:32] != {1'b0, 3'(carrier)})
          fatal($sformatf("case %s: carrier %0d has no slot start in period %0d", case_name, carrier, slot_period[ordinal]));
        case_count = marker[37] ? 2'd0 : case_count + 2'd1;
        if (stream_fed(2 * carrier, stream_beat(carrier, 0, slot_period[ordinal])))
          fed_count = marker[37] ? 2'd0 : fed_count + 2'd1;
        case_number[ordinal] = case_count;
        fed_number[ordinal] = fed_count;
      end
      for (int burst = 0; burst < burst_count; burst++)
        if (burst_carrier[burst] == carrier)
          latest[case_number[burst_ordinal[burst]]] = burst_ordinal[burst];

      for (int burst = 0; burst < burst_count; burst++) begin
        int ordinal;
        bit first;
        bit second;
        if (burst_carrier[burst] != carrier)
          continue;
        ordinal = burst_ordinal[burst];
        first = event_fed(carrier, ordinal, MIDAMBLE_INPUT);
        second = event_fed(carrier, ordinal, WINDOW_INPUT);
        packet_line[burst_first[burst] * 45][6:5] = fed_number[ordinal];
        packet_line[burst_second[burst] * 45][6:5] = fed_number[ordinal];
        packet_got[burst_first[burst]] = !first;
        packet_got[burst_second[burst]] = !second;
        expected += int'(first) + int'(second);
        if (first && !second)
          open_windows++;
        if (!first)
          continue;

        updates++;
        for (int word = 0; word < 8; word++) begin
          int index = {3'(carrier), fed_number[ordinal], 3'(word)};
          late_estimate[index] = est_expected[{3'(carrier), case_number[ordinal], 3'(word)}];
          if (latest[case_number[ordinal]] == ordinal)
            late_mask[index] = '1;
          else
            late_mask[index] = word == 6 ? 32'hFF00_0000 : 32'h0;
          if (word == 6)
            late_estimate[index][31:24] = 8'(2 * updates);
        end
      end
    end
  endtask

  task automatic check_late_estimates(string condition);
    logic [31:0] value [256];
    int wrong = 0;
    read_estimates(value);
    for (int index = 0; index < 256; index++)
      if ((value[index] & late_mask[index]) != (late_estimate[index] & late_mask[index])) begin
        wrong++;
        if (wrong <= 6)
          fail($sformatf("estimate word %0d (carrier %0d slot %0d word %0d) reads %h, expected %h in the bits %h, with %s",
                         index, index >> 5, (index >> 3) & 3, index & 7, value[index], late_estimate[index] & late_mask[index],
                         late_mask[index], condition));
      end
    if (wrong > 6)
      fail($sformatf("%0d estimate words differ in all", wrong));
  endtask

  // A half cannot end before both antennas' input beats that complete its event. Carrier 0's second halves read
  // sample 499 and so wait for the window close, while carrier 1's, starting at 4, may end before it. Without
  // window_end only the first halves are held to their event.
  task automatic check_event_beats(logic [7:0] fed, string condition, bit window_end = 1);
    for (int burst = 0; burst < burst_count; burst++)
      for (int half = 0; half < 2; half++) begin
        int carrier = burst_carrier[burst];
        int index = half == 0 ? burst_first[burst] : burst_second[burst];
        int input_sample = half == 0 ? MIDAMBLE_INPUT : WINDOW_INPUT;
        if (!fed[carrier] || half == 1 && (carrier != 0 || !window_end) || packet_end[index] == 0)
          continue;
        for (int antenna = 0; antenna < 2; antenna++) begin
          longint accepted = accept_cycle[stream_beat(carrier, antenna, slot_period[burst_ordinal[burst]] + input_sample)];
          if (accepted < 0 || packet_end[index] <= accepted)
            fail($sformatf("packet %s ended at cycle %0d, before antenna %0d's beat of input sample %0d %s, with %s",
                           user_text(expected_user(index)), packet_end[index], antenna, input_sample,
                           accepted < 0 ? "was fed" : $sformatf("was accepted at cycle %0d", accepted), condition));
        end
      end
  endtask

  // Feeds the carriers in fed from the period in which antenna 0 is at sample first_sample of case slot first_slot, and
  // antenna 1 lead samples behind it (ahead for a negative lead). stop_slot and stop_sample name antenna 1's input
  // beat of carrier 0 from which it is no longer fed, a negative stop_slot none. The feed of every stream ends at the
  // marker of case slot end_slot, and gap sets the least cycles between beats (0 for the stream's own pace).
  task automatic late_run(string name, logic [7:0] fed, int lead, int first_slot, int first_sample, int stop_slot,
                          int stop_sample, int end_slot, int gap);
    logic [31:0] drops;
    int errors_before = errors;
    int expected;
    int open_windows;
    int start_period;
    int fed_beats = 0;
    string condition;

    phase = name;
    sink_mode = SINK_READY;
    pause_beat = -1;
    stream_mask = 16'hFFFF;
    set_lag(8'h00, 0);
    reset_both();
    load_case("late_start");
    if (slot_starts != 6)
      fatal($sformatf("case late_start has %0d slot starts, expected 6", slot_starts));
    for (int ordinal = 0; ordinal < slot_starts; ordinal++)
      slot_period[ordinal] = slot_start_beat[ordinal] / 16;

    // condition
    condition = fed == 8'h01 ? "carrier 0 alone" : "carriers 0 and 1";
    condition = {condition, $sformatf(", antenna 0 first fed at slot %0d sample %0d", first_slot, first_sample)};
    if (lead > 0)
      condition = {condition, $sformatf(", antenna 0 ahead by %0d", lead)};
    else if (lead < 0)
      condition = {condition, $sformatf(", antenna 1 ahead by %0d", -lead)};
    else
      condition = {condition, ", antennas in step"};
    if (stop_slot >= 0)
      condition = {condition, $sformatf(", carrier 0 antenna 1 stopped at slot %0d sample %0d", stop_slot, stop_sample)};
    if (gap > 0)
      condition = {condition, $sformatf(", one beat every %0d cycles", gap)};

    // streams
    start_period = slot_period[first_slot] + first_sample;
    for (int carrier = 0; carrier < 8; carrier++) begin
      stream_first[2 * carrier] = stream_beat(carrier, 0, start_period);
      stream_first[2 * carrier + 1] = stream_beat(carrier, 1, start_period - lead);
    end
    if (stop_slot >= 0)
      stream_stop[1] = stream_beat(0, 1, slot_period[stop_slot] + stop_sample);
    if (end_slot < slot_starts)
      for (int stream = 0; stream < 16; stream++)
        if (stream_stop[stream] > 16 * slot_period[end_slot] + stream)
          stream_stop[stream] = 16 * slot_period[end_slot] + stream;
    antenna_lag[0] = lead < 0 ? -lead : 0;
    antenna_lag[1] = lead > 0 ? lead : 0;

    drive_point();
    write_case_config();
    clear_packets();
    keep_carriers(fed);
    expect_late(fed, expected, open_windows);
    check_packets = 1;

    for (int beat = 0; beat < beat_count; beat++)
      if (fed[stim[beat][34:32]] && stream_fed({stim[beat][34:32], stim[beat][35]}, beat))
        fed_beats++;
    watchdog_limit = cycle + longint'(fed_beats) * (gap > BEAT_SPACING ? gap : BEAT_SPACING) + 80000;
    beat_gap = gap;
    start_feed(fed);
    wait_feed_done();
    wait_packets(20000);
    repeat (8000) @(negedge clk);
    beat_gap = 0;

    // A stop may leave one burst's window open, and that burst may be dropped.
    read_ok(ADDR_DROP_COUNT, drops);
    if (drops > 32'(open_windows))
      fail($sformatf("DROP_COUNT reads %h with %s, expected at most %0d", drops, condition, open_windows));
    for (int burst = 0; burst < burst_count; burst++)
      if (fed[burst_carrier[burst]] && event_fed(burst_carrier[burst], burst_ordinal[burst], WINDOW_INPUT))
        check_latency(8'(1 << burst_carrier[burst]), condition, burst_ordinal[burst]);
    check_event_beats(fed, condition);
    check_late_estimates(condition);

    foreach (stream_first[stream]) begin
      stream_first[stream] = 0;
      stream_stop[stream] = MAX_BEATS;
    end
    antenna_lag = '{0, 0};
    $display("NOTE capture result: %s: %0d of %0d packets matched, %0d wrong, %0d unexpected, DROP_COUNT %h, %s", condition,
             packets_matched, expected, packets_wrong, packets_unexpected, drops, errors == errors_before ? "pass" : "FAIL");
  endtask

  // Both streams of carrier 0 start in slot 2, so the first marker after rst_n opens slot 3 without a frame start and
  // slot 4 starts a frame. Antenna 0 ahead by 15 takes slot 4's frame-start marker while antenna 1 is at sample 495 of
  // slot 3, and by 64, the interface's bound, while it is at 446. Slot 3's window must still close when antenna 1
  // captures sample 499, so every packet comes and none is dropped. Antenna 1 ahead by 7 takes the frame start first,
  // and the window must then close when antenna 0 captures sample 499.
  task automatic test_capture_frame();
    int leads [3] = '{15, 64, -7};
    foreach (leads[index])
      late_run($sformatf("capture_frame/lead %0d", leads[index]), 8'h01, leads[index], 2, 255 + leads[index], -1, 0, 6, 0);
  endtask

  // Antenna 1 of carrier 0 is no longer fed from input sample 400 of slot 3, after that slot's midamble event, and
  // antenna 0 goes on through the frame start of slot 4 and slot 5. No event may follow the stop, so only slot 3's
  // first half comes and only slot 3's burst may be dropped. Beside carrier 1, antenna 1 stops at sample 173, before
  // slot 3's midamble point, so carrier 0 sends nothing at all and carrier 1 loses nothing.
  task automatic test_capture_stop_frame();
    late_run("capture_stop_frame/alone", 8'h01, 0, 2, 255, 3, 400, 6, 0);
    late_run("capture_stop_frame/with carrier 1", 8'h03, 0, 2, 255, 3, 173, 6, 0);
  endtask

  // The streams of carrier 0 start on either side of slot 1's marker, so only one of them takes it and the other's
  // first marker is slot 2's. With antenna 1 ahead by 3, antenna 0 starts at sample 508 of slot 0 and antenna 1 at
  // sample 1 of slot 1. With antenna 0 ahead by 40, antenna 0 starts at sample 20 of slot 1 and antenna 1 at sample 490
  // of slot 0. Slot 2's events must wait for the later stream. At one beat every 200 cycles a half that came from an
  // early event would end before the later stream's input beat, so the first start is fed at that pace as well,
  // through slot 2 only.
  task automatic test_capture_split_start();
    late_run("capture_split_start/antenna 1 ahead by 3", 8'h01, -3, 0, 508, -1, 0, 6, 0);
    late_run("capture_split_start/antenna 0 ahead by 40", 8'h01, 40, 1, 20, -1, 0, 6, 0);
    late_run("capture_split_start/antenna 1 ahead by 3, paced", 8'h01, -3, 0, 508, -1, 0, 3, 200);
  endtask

  // TEST: STOPPED AND SKIPPED SAMPLES

  // The case's slots are named A, B, C and so on in the order of their markers after rst_n. Antenna a's beat of period p
  // goes at feed step p + lag[a] until its resume beat (stream_resume), and from there at resume_step plus the periods
  // since. Within a step the beats go in the order of beat_offset, in eighths of a step, and then of stream number. With
  // no offset antenna 0 goes first, so the other stream "is at" the sample of its beat in the same step. The feed runs
  // to the end of the case.
  int resume_step [16] = '{default: 0};
  int beat_offset [MAX_BEATS];

  function automatic int feed_step(int stream, int period, int lag [2]);
    int resume_period = stream_resume[stream] / 16;
    return period >= resume_period ? resume_step[stream] + period - resume_period : period + lag[stream % 2];
  endfunction

  function automatic int feed_time(int stream, int period, int lag [2]);
    return 8 * feed_step(stream, period, lag) + beat_offset[stream_beat(stream / 2, stream % 2, period)];
  endfunction

  task automatic schedule_feed(logic [7:0] fed, int lag [2]);
    int end_period = beat_count / 16;
    int period [16] = '{default: 0};
    int last_step [16] = '{default: -1};
    int position = 0;

    @(negedge clk);
    feed_random = 0;
    feed_mask = fed;
    feed_index = 0;
    feed_taken = 0;
    for (int beat = 0; beat < beat_count; beat++)
      accept_cycle[beat] = -1;
    forever begin
      int next = -1;
      for (int stream = 0; stream < 16; stream++) begin
        if (!fed[stream / 2])
          continue;
        while (period[stream] < end_period && !stream_fed(stream, stream_beat(stream / 2, stream % 2, period[stream])))
          period[stream]++;
        if (period[stream] < end_period
            && (next < 0 || feed_time(stream, period[stream], lag) < feed_time(next, period[next], lag)))
          next = stream;
      end
      if (next < 0)
        break;
      if (feed_step(next, period[next], lag) <= last_step[next])
        fatal($sformatf("stream %0d resumes at step %0d, not after its last beat", next, resume_step[next]));
      last_step[next] = feed_step(next, period[next], lag);
      feed_order[position] = stream_beat(next / 2, next % 2, period[next]);
      position++;
      period[next]++;
    end
    feed_end = position;
    feed_on = 1;
  endtask

  task automatic load_stop_case(string name);
    load_case(name);
    if (slot_starts < 2)
      fatal($sformatf("case %s has %0d slot starts, expected at least 2", name, slot_starts));
    for (int ordinal = 0; ordinal < slot_starts; ordinal++)
      slot_period[ordinal] = slot_start_beat[ordinal] / 16;
  endtask

  function automatic int period_of(int slot, int sample);
    return slot_period[slot] + sample;
  endfunction

  // Runs the schedule on the carriers in fed at one beat every 20 cycles and from case beat slow_beat on at one every gap
  // cycles. A half is expected when both streams were fed its slot's marker and the beat that completes its event, and
  // a burst whose window stays open may be dropped. The first half of carrier 0's slot optional may be missing instead
  // of right, and its burst must then be counted. With window_end every second half of carrier 0 reads sample 499. A case
  // made with a configuration other than the reset values has it written after rst_n.
  task automatic stop_run(string name, string condition, logic [7:0] fed, int lag [2], int slow_beat, int gap, int optional,
                          bit window_end);
    logic [31:0] drops;
    int errors_before = errors;
    int expected;
    int open_windows;
    int optional_index = -1;

    phase = name;
    sink_mode = SINK_READY;
    pause_beat = -1;
    stream_mask = 16'hFFFF;
    set_lag(8'h00, 0);
    antenna_lag = '{0, 0};
    reset_both();
    if (config_line[0] != RW_DEFAULT[0] || config_line[1] != RW_DEFAULT[1] || config_line[2] != RW_DEFAULT[2]) begin
      drive_point();
      write_case_config();
    end
    clear_packets();
    keep_carriers(fed);
    expect_late(fed, expected, open_windows);
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_carrier[burst] == 0 && burst_ordinal[burst] == optional)
        optional_index = burst_first[burst];
    check_packets = 1;

    schedule_feed(fed, lag);
    for (int position = 0; position < feed_end; position++)
      if (feed_order[position] == slow_beat)
        gap_position = position;
    beat_gap = gap;
    watchdog_limit = cycle + longint'(feed_end) * (gap > BEAT_SPACING ? gap : BEAT_SPACING) + 80000;
    wait_feed_done();
    for (int waited = 0; waited < 20000 && missing_packets() > int'(optional_index >= 0 && !packet_got[optional_index]);
         waited++)
      @(negedge clk);
    repeat (8000) @(negedge clk);
    beat_gap = 0;
    gap_position = 0;
    for (int index = 0; index < packet_count; index++)
      if (!packet_got[index] && index != optional_index)
        fail($sformatf("packet %s never arrived, with %s", user_text(expected_user(index)), condition));

    // drops
    read_ok(ADDR_DROP_COUNT, drops);
    if (drops > 32'(open_windows))
      fail($sformatf("DROP_COUNT reads %h with %s, expected at most %0d", drops, condition, open_windows));
    if (optional_index >= 0 && !packet_got[optional_index]) begin
      $display("NOTE %s: the first half of slot %s did not come", name, 8'(65 + optional));
      if (drops != 1)
        fail($sformatf("first half %s neither came nor was counted, DROP_COUNT reads %h with %s",
                       user_text(expected_user(optional_index)), drops, condition));
      for (int word = 0; word < 8; word++)
        late_mask[{3'd0, expected_user(optional_index)[6:5], 3'(word)}] = 0;
    end

    for (int burst = 0; burst < burst_count; burst++)
      if (fed[burst_carrier[burst]] && event_fed(burst_carrier[burst], burst_ordinal[burst], WINDOW_INPUT))
        check_latency(8'(1 << burst_carrier[burst]), condition, burst_ordinal[burst]);
    check_event_beats(fed, condition, window_end);
    check_late_estimates(condition);

    foreach (stream_stop[stream]) begin
      stream_stop[stream] = MAX_BEATS;
      stream_resume[stream] = MAX_BEATS;
    end
    foreach (beat_offset[beat])
      beat_offset[beat] = 0;
    $display("NOTE capture result: %s: %0d of %0d packets matched, %0d wrong, %0d unexpected, DROP_COUNT %h, %s", condition,
             packets_matched, expected, packets_wrong, packets_unexpected, drops, errors == errors_before ? "pass" : "FAIL");
  endtask

  // Antenna 0 runs 18 samples ahead and stops after sample 164 of A, before A's midamble point. Antenna 1 goes on
  // through B, and antenna 0 comes back at C's frame start while antenna 1 is at sample 492 of B. From there both are
  // fed at 400 cycles a sample period, so a half that came from an event at antenna 0's capture would end before
  // antenna 1's beat. C's events must wait for antenna 1. Only the bursts of C and D may come, equal to the model's,
  // and none is dropped.
  //
  // Both antennas then stop together, antenna 0 ahead by 2 after B's marker and antenna 1 after sample 508 of A, so
  // A's window has closed. They come back at D's frame start with antenna 1 ahead by 3, and D's events must wait for
  // antenna 0. A and D send both halves equal to the model's and nothing is dropped.
  task automatic test_capture_resume();
    string condition;

    load_stop_case("resume");
    stream_stop[0] = stream_beat(0, 0, period_of(0, 165));
    stream_resume[0] = stream_beat(0, 0, period_of(2, 0));
    resume_step[0] = period_of(1, 492) + 18;
    condition = {"carrier 0 alone, antenna 0 ahead by 18, antenna 0 last fed at A sample 164 and again from C sample 0",
                 " (frame start) while antenna 1 is at B sample 492, one beat every 200 cycles from there"};
    stop_run("capture_resume/antenna 0 back at C", condition, 8'h01, '{0, 18}, stream_resume[0], 200, -1, 1);

    load_stop_case("resume");
    if (slot_starts < 4)
      fatal($sformatf("case resume has %0d slot starts, expected 4", slot_starts));
    stream_stop[0] = stream_beat(0, 0, period_of(1, 1));
    stream_resume[0] = stream_beat(0, 0, period_of(3, 0));
    stream_stop[1] = stream_beat(0, 1, period_of(0, 509));
    stream_resume[1] = stream_beat(0, 1, period_of(3, 0));
    resume_step[1] = period_of(1, 0) + 1;
    resume_step[0] = period_of(1, 0) + 4;
    condition = {"carrier 0 alone, antenna 0 ahead by 2, antenna 0 last fed at B sample 0 and antenna 1 at A sample 508,",
                 " both again from D sample 0 (frame start) with antenna 1 ahead by 3"};
    stop_run("capture_resume/both back at D", condition, 8'h01, '{0, 2}, -1, 0, -1, 1);
  endtask

  // Antenna 0 runs 12 samples ahead and skips the end of A after sample 487, after A's midamble event. It comes back at
  // B's frame start while antenna 1 is at sample 497 of A, so antenna 1 captures A's sample 499 with antenna 0 already
  // in B. Antenna 0's samples 488 to 499 of A never come, so A's second half must not come and A's burst may be dropped
  // once. A's first half and B's burst come equal to the model's.
  //
  // The same with antenna 1 skipping: it runs 3 samples ahead, is last fed at sample 482 of A and comes back at B's
  // frame start while antenna 0 is at sample 507 of A.
  task automatic test_capture_skipped_end();
    string condition;

    load_stop_case("skipped_end");
    stream_stop[0] = stream_beat(0, 0, period_of(0, 488));
    stream_resume[0] = stream_beat(0, 0, period_of(1, 0));
    resume_step[0] = period_of(0, 497) + 12;
    condition = {"carrier 0 alone, antenna 0 ahead by 12, antenna 0 last fed at A sample 487 and again from B sample 0",
                 " (frame start) while antenna 1 is at A sample 497"};
    stop_run("capture_skipped_end/antenna 0", condition, 8'h01, '{0, 12}, -1, 0, -1, 0);

    load_stop_case("skipped_end");
    stream_stop[1] = stream_beat(0, 1, period_of(0, 483));
    stream_resume[1] = stream_beat(0, 1, period_of(1, 0));
    resume_step[1] = period_of(0, 507) + 3;
    condition = {"carrier 0 alone, antenna 1 ahead by 3, antenna 1 last fed at A sample 482 and again from B sample 0",
                 " (frame start) while antenna 0 is at A sample 507"};
    stop_run("capture_skipped_end/antenna 1", condition, 8'h01, '{3, 0}, -1, 0, -1, 0);
  endtask

  // Antenna 0 runs 54 samples ahead and stops for good after sample 309 of A. Antenna 1 runs on alone at one beat
  // every 20 cycles, a sample period of 20 cycles, so it enters B while A's first half correlates and its filter lasts
  // 34 periods instead of 17. Antenna 1 then overwrites A's first samples before the filter reads them. A's first half
  // must come equal to the model's or be dropped and counted, and nothing else may come.
  //
  // The same with antenna 1 ahead by 3 and stopping after sample 309 of A, and antenna 0 running on alone.
  task automatic test_capture_alone_overrun();
    string condition;

    load_stop_case("alone_overrun");
    stream_stop[0] = stream_beat(0, 0, period_of(0, 310));
    condition = "carrier 0 alone, antenna 0 ahead by 54, antenna 0 last fed at A sample 309, antenna 1 alone to the end of C";
    stop_run("capture_alone_overrun/antenna 1 alone", condition, 8'h01, '{0, 54}, -1, 0, 0, 0);

    load_stop_case("alone_overrun");
    stream_stop[1] = stream_beat(0, 1, period_of(0, 310));
    condition = "carrier 0 alone, antenna 1 ahead by 3, antenna 1 last fed at A sample 309, antenna 0 alone to the end of C";
    stop_run("capture_alone_overrun/antenna 0 alone", condition, 8'h01, '{3, 0}, -1, 0, 0, 0);
  endtask

  // TEST: ORDER OF A CARRIER'S STREAMS

  // Carrier 0 of case reorder is fed with one antenna (first) half a sample ahead of the other up to the end of B, and
  // with the other antenna half a sample ahead from C's marker on. The capture then meets the markers of B and C in the
  // order first, other, other, first, so one stream passes two markers in a row although neither stops. Every burst of
  // A to E must come equal to the model's within the latency limit, and DROP_COUNT stays 0. A gap of 200 cycles gives a
  // sample period of 400 cycles with its two beats 200 cycles apart.
  task automatic reorder_run(string name, int first, int gap);
    string condition;

    load_stop_case("reorder");
    if (slot_starts != 5)
      fatal($sformatf("case reorder has %0d slot starts, expected 5", slot_starts));
    for (int period = 0; period < beat_count / 16; period++)
      beat_offset[stream_beat(0, 1, period)] = (period < period_of(2, 0)) == (first == 1) ? -4 : 4;
    condition = $sformatf("carrier 0 alone, antenna %0d half a sample ahead to the end of B and antenna %0d from C's marker on,",
                          first, 1 - first);
    condition = {condition, $sformatf(" one beat every %0d cycles", gap > BEAT_SPACING ? gap : BEAT_SPACING)};
    stop_run(name, condition, 8'h01, '{0, 0}, -1, gap, -1, 1);
  endtask

  task automatic test_capture_reorder();
    reorder_run("capture_reorder/antenna 1 first", 1, 200);
    reorder_run("capture_reorder/antenna 1 first, fastest", 1, 0);
    reorder_run("capture_reorder/antenna 0 first", 0, 200);
  endtask

  function automatic int jitter_offset();
    int size = random_range(1, 7);
    return random_range(0, 1) == 1 ? size : -size;
  endfunction

  // Carriers 0 and 1 of case jitter are fed at the stream's fastest pace, four beats a sample period. Antenna 1 of each
  // carrier is placed up to seven eighths of a sample to either side of its antenna 0, drawn afresh at every slot-start
  // marker and at one random sample within each slot, so the order of a carrier's two markers changes at random from
  // slot to slot. Every burst must come equal to the model's within the latency limit, and DROP_COUNT stays 0.
  task automatic test_capture_jitter();
    int turns = 0;
    string condition;

    load_stop_case("jitter");
    for (int carrier = 0; carrier < 2; carrier++) begin
      int slot = -1;
      int change = 0;
      int offset = 0;
      int marker_offset = 0;
      for (int period = 0; period < beat_count / 16; period++) begin
        if (slot + 1 < slot_starts && period == slot_period[slot + 1]) begin
          slot++;
          offset = jitter_offset();
          change = random_range(period + 1, period + 508);
          if (slot > 0 && (offset < 0) != (marker_offset < 0))
            turns++;
          marker_offset = offset;
        end else if (period == 0 || period == change) begin
          offset = jitter_offset();
        end
        beat_offset[stream_beat(carrier, 1, period)] = offset;
      end
    end
    condition = $sformatf("carriers 0 and 1, antenna 1 within 7/8 of a sample of antenna 0, marker order turned at %0d of %0d",
                          turns, 2 * (slot_starts - 1));
    condition = {condition, $sformatf(" slot starts, one beat every %0d cycles", BEAT_SPACING)};
    stop_run("capture_jitter", condition, 8'h03, '{0, 0}, -1, 0, -1, 1);
  endtask

  // TEST: STOLEN BURSTS

  // TS_SEL is 2 from the start of the last slot, so that slot is correlated with sequence 2 alone. Its sequence-2 bursts
  // come out as with both sequences enabled. Its sequence-1 bursts must report sequence 2, with contents that the case
  // does not give. Carriers 2 and 3, and 4 and 5, trade places, which puts sequence 2 on carriers 1, 5 and 6 in the first
  // slot and on carriers 0, 2 and 7 in the last, so both carriers of every partition but partition 1 see it.
  task automatic test_stolen();
    int last_ordinal;

    sink_mode = SINK_BRIEF;
    reset_both();
    carrier_map = '{3'd0, 3'd1, 3'd3, 3'd2, 3'd5, 3'd4, 3'd6, 3'd7};
    load_case("stolen");
    last_ordinal = burst_ordinal[burst_count - 1];
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_ordinal[burst] == last_ordinal && burst_first[burst] >= 0 && !expected_user(burst_first[burst])[4]) begin
        packet_loose[burst_first[burst]] = 1;
        if (burst_second[burst] >= 0)
          packet_loose[burst_second[burst]] = 1;
        set_loose[{burst_carrier[burst][2:0], expected_user(burst_first[burst])[6:5]}] = 1;
      end

    phase = "stolen";
    drive_point();
    write_case_config();
    clear_packets();
    check_packets = 1;
    start_feed(8'hFF);
    while (feed_index < slot_start_beat[slot_starts - 1])
      @(negedge clk);
    drive_point();
    write_ok(ADDR_TS_SEL, 32'h2);
    check_registers();
    wait_feed_done();
    wait_packets(20000);
    repeat (200) @(negedge clk);
    check_estimates();
    $display("NOTE case stolen: %0d packets matched, %0d wrong, %0d unexpected", packets_matched, packets_wrong,
             packets_unexpected);
  endtask

  // TEST: RST_N ALONE

  task automatic test_rst_alone();
    access_t access;
    access_t first;
    int core_in_reset = 0;
    bit id_in_reset = 0;

    sink_mode = SINK_BRIEF;
    reset_both();
    load_case("short");

    // One carrier in each partition is enabled and fed (0, 2, 5 and 7), so that every partition has written estimates and
    // a packet is in flight when rst_n asserts.
    phase = "configure";
    write_ok(ADDR_CARRIER_EN, 32'h0000_00A5);
    write_ok(ADDR_SOFT_SHIFT, 32'h0000_0005);
    write_ok(ADDR_TS_SEL, 32'h0000_0002);
    check_registers();

    phase = "traffic before rst_n";
    check_packets = 0;
    start_feed(8'hA5);
    wait_packet_in_flight(200000);

    // While rst_n is asserted an ID read, a core read and a core write are presented in turn. The read after release goes
    // out on the first drive point with the read channel free. Accesses outstanding at the assertion are the business of
    // the transfer run.
    phase = "rst_n";
    drive_point();
    fork
      begin
        while (rst_n)
          @(negedge clk);
        drive_point();
        reg_read(ADDR_ID, access);
        id_in_reset = access.in_reset;
        if (!rst_n) begin
          reg_read(ADDR_CARRIER_EN, access);
          core_in_reset += access.in_reset;
        end
        if (!rst_n) begin
          reg_write(ADDR_TS_SEL, 32'h1, 4'hF, access);
          core_in_reset += access.in_reset;
        end
      end
      begin
        assert_rst_n();
        feed_on = 0;
        repeat (RST_N_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        wait_read_free();
        reg_read(ADDR_CARRIER_EN, first);
      end
    join
    $display("NOTE %0d core accesses and %0d ID reads were taken during rst_n", core_in_reset, id_in_reset);
    $display("NOTE first read after rst_n taken %0d aclk cycles after release, answered %0d with %h", first.release_aclk,
             first.response, first.read_data);
    if (!id_in_reset)
      fail("no ID read was taken while rst_n was asserted");
    if (core_in_reset == 0)
      fail("no core access was taken while rst_n was asserted, so SLVERR went unchecked");
    if (first.response == OKAY && first.read_data != RW_DEFAULT[0])
      fail($sformatf("first read after rst_n returned CARRIER_EN %h", first.read_data));

    phase = "after rst_n";
    drive_point();
    wait_core_ready();
    check_registers();
    expect_read(ADDR_CARRIER_EN, RW_DEFAULT[0], "CARRIER_EN after rst_n");
    expect_read(ADDR_SOFT_SHIFT, RW_DEFAULT[1], "SOFT_SHIFT after rst_n");
    expect_read(ADDR_TS_SEL, RW_DEFAULT[2], "TS_SEL after rst_n");
    expect_read(ADDR_STATUS, 0, "STATUS after rst_n");
    expect_read(ADDR_DROP_COUNT, 0, "DROP_COUNT after rst_n");
    expect_read(ADDR_MBIST_MAP, 0, "MBIST_MAP after rst_n");
    expect_read(ADDR_ID, ID_VALUE, "ID after rst_n");
    repeat (CLEAR_CYCLES + 8) @(posedge clk);
    check_estimates_clear("after rst_n");

    phase = "short after rst_n";
    run_case("short", 0, 1);
  endtask

  // TEST: ARESETN ALONE

  task automatic test_areset_alone();
    access_t access;
    access_t cut;
    logic [31:0] value;

    // TS_SEL 0 behaves as 1, the value of case shift4.
    sink_mode = SINK_BRIEF;
    reset_both();
    load_case("shift4");
    if (config_line[2] != 1)
      fatal($sformatf("case shift4 has TS_SEL %h, expected 1", config_line[2]));
    config_line[2] = 0;
    phase = "configure";
    drive_point();
    write_case_config();

    phase = "shift4";
    clear_packets();
    check_packets = 1;
    start_feed(8'hFF);
    wait_packet_in_flight(400000);

    // A read is taken and still open when aresetn asserts.
    phase = "aresetn";
    drive_point();
    fork
      reg_read(ADDR_TS_SEL, cut);
      begin
        @(posedge aclk);
        @(negedge clk);
        pulse_aresetn();
      end
    join
    if (!cut.aborted)
      $display("NOTE read open at aresetn completed with %0d before the reset", cut.response);

    // access in the first aclk cycle after release
    phase = "after aresetn";
    reg_read(ADDR_SOFT_SHIFT, access);
    if (access.aborted || access.response != OKAY || access.read_data != config_line[1])
      fail($sformatf("first read after aresetn answered %0d with %h, expected OKAY with %h", access.response, access.read_data,
                     config_line[1]));
    expect_read(ADDR_CARRIER_EN, config_line[0], "CARRIER_EN after aresetn");
    expect_read(ADDR_TS_SEL, config_line[2], "TS_SEL after aresetn");
    expect_read(ADDR_ID, ID_VALUE, "ID after aresetn");
    read_ok(ADDR_DROP_COUNT, value);
    if (value != 0)
      fail($sformatf("DROP_COUNT %h after aresetn", value));

    phase = "shift4 after aresetn";
    wait_feed_done();
    wait_packets(20000);
    repeat (200) @(negedge clk);
    check_estimates();
    $display("NOTE case shift4 across aresetn: %0d packets matched, %0d wrong, %0d unexpected", packets_matched, packets_wrong,
             packets_unexpected);
  endtask

  // TEST: RESETS IN EVERY CYCLE OF A TRANSFER

  function automatic string operation_name(int operation);
    case (operation)
      0: return "register write";
      1: return "register read";
      default: return "estimate read";
    endcase
  endfunction

  function automatic string reset_name(int kind);
    case (kind)
      0: return "rst_n";
      1: return "aresetn";
      default: return "both resets";
    endcase
  endfunction

  task automatic xfer_access(int operation, logic [31:0] data, output access_t access);
    case (operation)
      0: reg_write(ADDR_CARRIER_EN, data, 4'hF, access);
      1: reg_read(ADDR_CARRIER_EN, access);
      default: reg_read(ADDR_EST + 12'h1A4, access);
    endcase
  endtask

  task automatic xfer_set_known(int step);
    drive_point();
    write_ok(ADDR_CARRIER_EN, step[0] ? 32'h0000_00A5 : 32'h0000_003C);
    write_ok(ADDR_SOFT_SHIFT, 32'(step % 16));
    write_ok(ADDR_TS_SEL, 32'(1 + step % 3));
    check_registers();
  endtask

  task automatic xfer_episode(bit use_rst_n, int operation, int offset, int step);
    access_t access;
    access_t after;
    logic [31:0] new_value;

    xfer_set_known(step);
    new_value = step[0] ? 32'h0000_005A : 32'h0000_00C3;
    drive_point();
    fork
      xfer_access(operation, new_value, access);
      begin
        repeat (offset) @(negedge clk);
        if (use_rst_n)
          pulse_rst_n();
        else
          pulse_aresetn();
        wait_read_free();
        reg_read(ADDR_CARRIER_EN, after);
      end
    join

    if (!use_rst_n) begin
      if (after.aborted || after.response != OKAY)
        fail($sformatf("aresetn at offset %0d of a %s: first read after release answered %0d (aborted %0d)", offset,
                       operation_name(operation), after.response, after.aborted));
    end else if (!access.aborted && access.response == OKAY && operation == 1 && access.epoch_end == access.epoch_start
                 && access.read_data != (step[0] ? 32'hA5 : 32'h3C)) begin
      fail($sformatf("read cut by rst_n at offset %0d returned %h", offset, access.read_data));
    end
    drive_point();
    if (use_rst_n) begin
      wait_core_ready();
      expect_read(ADDR_CARRIER_EN, RW_DEFAULT[0], $sformatf("CARRIER_EN after rst_n at offset %0d", offset));
      expect_read(ADDR_SOFT_SHIFT, RW_DEFAULT[1], $sformatf("SOFT_SHIFT after rst_n at offset %0d", offset));
      expect_read(ADDR_TS_SEL, RW_DEFAULT[2], $sformatf("TS_SEL after rst_n at offset %0d", offset));
    end else begin
      check_registers();
    end
  endtask

  task automatic measure_transfer(int operation, output int length);
    access_t access;
    xfer_set_known(0);
    drive_point();
    xfer_access(operation, 32'h0000_0011, access);
    length = int'(access.end_cycle - access.start_cycle);
    $display("NOTE %s takes %0d clk cycles from valid to the response handshake", operation_name(operation), length);
  endtask

  // CARRIER_EN holds FF and software writes 0F. aresetn falls sixteenths/16 of an aclk period after a rising aclk edge,
  // aclk_edges edges after the one that takes the address. The next edge opens the transfer, and the clk side takes the
  // write at the clk edge inside that aclk cycle. The write must land whole or not at all. Zero-delay simulation shows
  // only that outcome, so make bench-capture also checks when the transfer fields change (tb/rxeq_xfer_check.sv).
  task automatic xfer_take_episode(int aclk_edges, int sixteenths);
    access_t access;
    access_t after;

    drive_point();
    write_ok(ADDR_CARRIER_EN, 32'h0000_00FF);
    check_registers();
    drive_point();
    fork
      reg_write(ADDR_CARRIER_EN, 32'h0000_000F, 4'hF, access);
      begin
        do
          @(posedge aclk);
        while (!(s_axi_awvalid && s_axi_awready));
        repeat (aclk_edges) @(posedge aclk);
        #(period_ns * sixteenths / 8.0 * 1ns);
        aresetn = 1'b0;
        repeat (ARESETN_CYCLES) @(posedge aclk);
        @(negedge clk);
        aresetn = 1'b1;
        wait_read_free();
        reg_read(ADDR_CARRIER_EN, after);
      end
    join
    if (after.aborted || after.response != OKAY)
      fail($sformatf("aresetn %0d/16 aclk period after edge %0d of a write: first read after release answered %0d (aborted %0d)",
                     sixteenths, aclk_edges, after.response, after.aborted));
    drive_point();
    check_registers();
  endtask

  task automatic test_xfer_resets();
    int sixteenths [6] = '{1, 4, 7, 9, 12, 15};
    int length;
    int step = 0;
    int episodes = 0;

    sink_mode = SINK_READY;
    reset_both();
    for (int operation = 0; operation < 3; operation++) begin
      phase = $sformatf("measure %0d", operation);
      measure_transfer(operation, length);
      for (int reset_kind = 0; reset_kind < 2; reset_kind++)
        for (int offset = 0; offset <= length + 3; offset++) begin
          phase = $sformatf("%s at offset %0d of a %s", reset_name(reset_kind), offset, operation_name(operation));
          axi_jitter = 0;
          xfer_episode(reset_kind == 0, operation, offset, step);
          step++;
          episodes++;
        end
    end

    // around the clk side's take of a write
    for (int aclk_edges = 0; aclk_edges < 3; aclk_edges++)
      foreach (sixteenths[index]) begin
        phase = $sformatf("aresetn %0d/16 aclk period after edge %0d of a write", sixteenths[index], aclk_edges);
        xfer_take_episode(aclk_edges, sixteenths[index]);
        episodes++;
      end
    $display("NOTE %0d reset episodes across transfers", episodes);
  endtask

  // TEST: RANDOM RESETS

  bit random_traffic = 0;

  task automatic random_accesses();
    access_t access;
    logic [11:0] address;
    int index;
    while (random_traffic) begin
      drive_point();
      case (random_range(0, 5))
        // Writes keep carriers 0, 2, 5 and 7 enabled, so that their bursts reach the soft-bit port.
        0, 1: begin
          logic [31:0] data = random_word();
          index = random_range(0, 2);
          if (index == 0)
            data |= 32'hA5;
          reg_write(RW_ADDRESS[index], data, 4'(random_range(0, 15)), access);
        end
        2: reg_read(RW_ADDRESS[random_range(0, 2)], access);
        3: reg_read(ADDR_EST + 12'(random_range(0, 255) * 4), access);
        4: reg_read(ADDR_ID, access);
        default: begin
          address = 12'(random_range(0, 7) * 4);
          reg_read(address, access);
        end
      endcase
      repeat (random_range(0, 6)) @(negedge clk);
    end
  endtask

  task automatic random_reset(int kind);
    int skew;
    @(negedge clk);
    case (kind)
      0: begin
        feed_on = 0;
        pulse_rst_n();
      end
      1: pulse_aresetn();
      default: begin
        skew = random_range(-12, 12);
        fork
          begin
            if (skew > 0) repeat (skew) @(negedge clk);
            feed_on = 0;
            pulse_rst_n();
          end
          begin
            if (skew < 0) repeat (-skew) @(negedge clk);
            pulse_aresetn();
          end
        join
      end
    endcase
  endtask

  task automatic test_reset_random();
    int kinds [6] = '{0, 1, 2, 0, 1, 2};
    int swap;
    int other;

    reset_both();
    load_case("short");
    for (int index = 5; index > 0; index--) begin
      other = random_range(0, index);
      swap = kinds[index];
      kinds[index] = kinds[other];
      kinds[other] = swap;
    end
    // The last reset includes rst_n, so that the final case starts from defaults.
    for (int index = 0; index < 5 && kinds[5] == 1; index++)
      if (kinds[index] != 1) begin
        kinds[5] = kinds[index];
        kinds[index] = 1;
      end

    phase = "random";
    sink_mode = SINK_RANDOM;
    check_packets = 0;
    axi_jitter = 1;
    random_traffic = 1;
    fork
      random_accesses();
      begin
        // Mostly one carrier of case short is fed, so that its burst runs from about 12000 to 23000 cycles after a rst_n and
        // the resets fall in every stage of it. Carriers 2 and 7 carry noise only in this case, which still makes bursts.
        for (int episode = 0; episode < 6; episode++) begin
          feed_gap_percent = random_range(0, 20);
          if (!feed_on) begin
            int choice = random_range(0, 7);
            logic [7:0] single [4] = '{8'h01, 8'h04, 8'h20, 8'h80};
            feed_random = choice == 0;
            if (feed_random)
              feed_on = 1;
            else if (choice < 7)
              start_feed(single[random_range(0, 3)]);
            else
              start_feed(8'hA5);
          end
          $display("NOTE episode %0d feeds %s, mask %h, gaps %0d%%", episode, feed_random ? "random beats" : "case short",
                   feed_mask, feed_gap_percent);
          repeat (random_range(6000, 28000)) @(negedge clk);
          if (kinds[episode] != 1 && random_range(0, 1) == 1) begin
            int word = random_range(1, 43);
            int waited = 0;
            while (packet_length < word && waited < 20000) begin
              @(negedge clk);
              waited++;
            end
          end
          phase = $sformatf("random reset %0d (%s)", episode, reset_name(kinds[episode]));
          $display("NOTE %s at cycle %0d: %0d beats accepted, %0d packets seen, %0d words into a packet, AXI busy %b%b, CARRIER_EN%s",
                   phase, cycle, beats_accepted, packets_seen, packet_length, write_busy, read_busy, shadow_text(0));
          random_reset(kinds[episode]);
          phase = "random";
        end
        random_traffic = 0;
      end
    join
    feed_on = 0;
    feed_random = 0;
    feed_gap_percent = 0;
    axi_jitter = 0;
    $display("NOTE random phase: %0d packets seen, %0d abandoned by rst_n, %0d beats accepted", packets_seen, packets_abandoned,
             beats_accepted);

    // A random write taken after the last release may have landed, so the register model judges the values.
    phase = "after random resets";
    drive_point();
    wait_core_ready();
    check_registers();
    repeat (CLEAR_CYCLES + 8) @(posedge clk);
    sink_mode = SINK_BRIEF;
    run_case("short", 0, 1);
  endtask

  // TEST: BIST WITH TRAFFIC

  // Kaikoura-RXEQ specification, Test, Memory BIST: mbist_done rises on the 15,374th clk edge after mbist_en rises at
  // the pin, when the synchronizer takes mbist_en at the first edge. The bench changes mbist_en half a period before an
  // edge, so that edge always takes it.
  localparam longint MBIST_DONE_EDGES = 15374;

  // Value of cycle at the first falling clk edge at which mbist_done is high, -1 while it is low. cycle counts the
  // rising edges, so the difference to the value of cycle when mbist_en rose is the number of the edge it rose on.
  longint mbist_done_rise = -1;

  always @(negedge clk) begin
    if (mbist_done !== 1'b1)
      mbist_done_rise <= -1;
    else if (mbist_done_rise < 0)
      mbist_done_rise <= cycle;
  end

  task automatic test_mbist_traffic();
    logic [31:0] value;
    int waited;
    longint rise_cycle;

    sink_mode = SINK_READY;
    reset_both();
    load_case("short");
    phase = "short before BIST";
    drive_point();
    write_case_config();
    clear_packets();
    check_packets = 1;
    start_feed(config_line[0][7:0]);
    wait_packet_in_flight(200000);

    phase = "BIST";
    @(negedge clk);
    cut_pending = 1;
    cut_checked = 0;
    cut_word = packet_length;
    mbist_en = 1'b1;
    rise_cycle = cycle;
    $display("NOTE mbist_en rises after cycle %0d, at word %0d of packet %s", cycle, packet_length, user_text(packet_user));
    waited = 0;
    while (!cut_checked && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!cut_checked)
      fail("the packet in flight when mbist_en rose did not end within 2000 cycles");

    drive_point();
    read_ok(ADDR_STATUS, value);
    if (!mbist_done && (value[0] != 1'b1 || value[1] != 1'b0))
      fail($sformatf("STATUS %h while BIST runs, expected running", value));
    waited = 0;
    while (!mbist_done) begin
      @(negedge clk);
      waited++;
      if (waited > 400000)
        fatal("mbist_done did not rise within 400000 cycles");
    end
    wait (mbist_done_rise >= 0);
    $display("NOTE BIST finished %0d cycles after mbist_en rose", mbist_done_rise - rise_cycle);
    if (mbist_done_rise - rise_cycle != MBIST_DONE_EDGES)
      fail($sformatf("mbist_done rose on clk edge %0d after mbist_en rose, the specification gives %0d",
                     mbist_done_rise - rise_cycle, MBIST_DONE_EDGES));
    if (mbist_fail)
      fail("mbist_fail high after BIST of fault-free memories");
    drive_point();
    read_ok(ADDR_STATUS, value);
    if (value[2:0] != 3'b010)
      fail($sformatf("STATUS %h after BIST, expected done without fail", value));
    expect_read(ADDR_MBIST_MAP, 0, "MBIST_MAP after BIST");
    repeat (200) @(negedge clk);
    if (!mbist_done)
      fail("mbist_done fell while mbist_en is high");

    phase = "after BIST";
    @(negedge clk);
    mbist_en = 1'b0;
    repeat (16) @(negedge clk);
    if (mbist_done)
      fail("mbist_done still high 16 cycles after mbist_en fell");
    if (mbist_fail)
      fail("mbist_fail high after mbist_en fell");
    drive_point();
    read_ok(ADDR_STATUS, value);
    if (value[2] != 1'b0 || value[0] != 1'b0)
      fail($sformatf("STATUS %h after mbist_en fell", value));
    expect_read(ADDR_MBIST_MAP, 0, "MBIST_MAP after mbist_en fell");

    // The chain must stay stopped. The feeder keeps a beat waiting to prove it.
    start_feed(8'hFF);
    repeat (3000) @(negedge clk);
    if (beats_accepted > 0 && last_accept_cycle > rise_cycle)
      fail("a beat was accepted after BIST");
    feed_on = 0;

    // A second BIST is cut by rst_n while the controllers test the first SRAM, and mbist_en falls during the reset. The
    // controllers are cleared by rst_n, so the signal chain must then work as after any reset.
    phase = "rst_n during BIST";
    @(negedge clk);
    mbist_en = 1'b1;
    repeat (3000) @(negedge clk);
    if (mbist_done)
      fail("mbist_done high 3000 cycles into the second BIST");
    fork
      pulse_rst_n();
      begin
        repeat (RST_N_CYCLES / 2) @(negedge clk);
        mbist_en = 1'b0;
      end
    join
    drive_point();
    wait_core_ready();
    expect_read(ADDR_STATUS, 0, "STATUS after rst_n cut BIST");
    expect_read(ADDR_MBIST_MAP, 0, "MBIST_MAP after rst_n cut BIST");
    if (mbist_done || mbist_fail)
      fail($sformatf("mbist_done %b and mbist_fail %b after rst_n cut BIST", mbist_done, mbist_fail));
    repeat (CLEAR_CYCLES + 8) @(posedge clk);
    check_estimates_clear("after BIST and rst_n");
    phase = "short after BIST";
    run_case("short", 0, 1);
  endtask

  // TEST: SINK STALL

  function automatic bit burst_complete(int burst);
    return burst_first[burst] >= 0 && burst_second[burst] >= 0 && packet_got[burst_first[burst]] && packet_got[burst_second[burst]];
  endfunction

  // Holds m_sb_tready low while the feed runs from beat first to beat last. Every partition has a packet waiting at the
  // release, so the next four packets come from four partitions.
  task automatic stall_sink(int first, int last);
    int logged;
    int waited = 0;
    bit seen [4];

    while (feed_index < first)
      @(negedge clk);
    sink_mode = SINK_HOLD;
    $display("NOTE m_sb_tready held low from cycle %0d (beat %0d)", cycle, first);
    while (feed_index < last)
      @(negedge clk);
    sink_mode = SINK_READY;
    logged = port_packets;
    $display("NOTE m_sb_tready released at cycle %0d (beat %0d)", cycle, last);
    while (port_packets < logged + 4 && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    sink_mode = SINK_BRIEF;
    if (port_packets < logged + 4) begin
      fail("fewer than four packets followed the stall");
      return;
    end
    foreach (seen[p]) seen[p] = 0;
    for (int index = logged; index < logged + 4; index++) begin
      if (seen[port_partition[index]])
        fail($sformatf("partition %0d was served twice in the first four packets after the stall", port_partition[index]));
      seen[port_partition[index]] = 1;
    end
  endtask

  task automatic test_stall();
    int slot_beats;
    int incomplete [4];
    logic [31:0] value [256];
    logic [31:0] drops;
    int last_burst_of_set [256];
    int waited;

    sink_mode = SINK_BRIEF;
    reset_both();
    load_case("stall");
    if (slot_starts < 4)
      fatal($sformatf("case stall has %0d slot starts, expected 4", slot_starts));
    slot_beats = slot_start_beat[1] - slot_start_beat[0];

    // Slot 2 runs with TS_SEL 2. Many of its bursts wait at their midamble event for the running half of the previous
    // burst, and must still use the value taken then, so every packet of slot 2 reports sequence 2.
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_ordinal[burst] == 2 && burst_first[burst] >= 0) begin
        packet_loose[burst_first[burst]] = 1;
        if (burst_second[burst] >= 0)
          packet_loose[burst_second[burst]] = 1;
        set_loose[{burst_carrier[burst][2:0], expected_user(burst_first[burst])[6:5]}] = 1;
      end

    phase = "stall";
    drive_point();
    write_case_config();
    expect_read(ADDR_DROP_COUNT, 0, "DROP_COUNT before the stall");
    clear_packets();
    check_packets = 1;
    start_feed(8'hFF);

    // The first stall, 0.75 slot from the middle of slot 0, must lose nothing. It holds the first halves of slot 0 until
    // slot 1 has begun, so their second halves start after a slot-start marker. The second stall, 1.25 slots from 0.6
    // into slot 1, drops bursts of slots 1 and 2.
    stall_sink(slot_start_beat[0] + slot_beats / 2, slot_start_beat[1] + slot_beats / 4);
    fork
      stall_sink(slot_start_beat[1] + 3 * slot_beats / 5, slot_start_beat[2] + 17 * slot_beats / 20);
      begin
        while (feed_index < slot_start_beat[2])
          @(negedge clk);
        drive_point();
        write_ok(ADDR_TS_SEL, 32'h2);
        while (feed_index < slot_start_beat[3])
          @(negedge clk);
        drive_point();
        write_ok(ADDR_TS_SEL, 32'h3);
      end
    join

    wait_feed_done();
    waited = 0;
    while (waited < 20000) begin
      bit last_done = 1;
      for (int burst = 0; burst < burst_count; burst++)
        if (burst_ordinal[burst] == burst_ordinal[burst_count - 1] && !packet_got[burst_second[burst]])
          last_done = 0;
      if (last_done)
        break;
      @(negedge clk);
      waited++;
    end
    repeat (500) @(negedge clk);

    phase = "after stall";
    foreach (incomplete[p]) incomplete[p] = 0;
    for (int burst = 0; burst < burst_count; burst++) begin
      if (!burst_complete(burst)) begin
        incomplete[burst_carrier[burst] / 2]++;
        if (burst_ordinal[burst] == burst_ordinal[0] || burst_ordinal[burst] == burst_ordinal[burst_count - 1])
          fail($sformatf("burst of carrier %0d in slot ordinal %0d, outside the long stall, did not arrive complete",
                         burst_carrier[burst], burst_ordinal[burst]));
      end
    end
    drive_point();
    read_ok(ADDR_DROP_COUNT, drops);
    $display("NOTE incomplete bursts per partition %0d %0d %0d %0d, DROP_COUNT %h", incomplete[0], incomplete[1], incomplete[2],
             incomplete[3], drops);
    for (int partition = 0; partition < 4; partition++)
      if (int'(drops[8 * partition +: 8]) != incomplete[partition])
        fail($sformatf("partition %0d dropped %0d bursts by DROP_COUNT, but %0d did not arrive complete", partition,
                       drops[8 * partition +: 8], incomplete[partition]));

    // A dropped burst may have written its estimates or not. Counts run behind after a burst dropped before its fit.
    read_estimates(value);
    foreach (last_burst_of_set[index]) last_burst_of_set[index] = -1;
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_first[burst] >= 0)
        last_burst_of_set[{burst_carrier[burst][2:0], expected_user(burst_first[burst])[6:5]}] = burst;
    for (int set = 0; set < 32; set++) begin
      int burst = last_burst_of_set[set];
      bit equal = 1;
      bit zero = 1;
      for (int word = 0; word < 8; word++) begin
        logic [31:0] got = value[set * 8 + word];
        logic [31:0] expected = est_expected[set * 8 + word];
        if (word == 6) begin
          if (got[31:24] > expected[31:24] || got[24])
            equal = 0;
          got[31:24] = 0;
          expected[31:24] = 0;
        end
        if (got != expected) equal = 0;
        if (value[set * 8 + word] != 0) zero = 0;
      end
      if (set_loose[set]) begin
        if (!zero && !value[set * 8 + 6][23])
          fail($sformatf("timing word of carrier %0d slot %0d reads %h with only sequence 2 enabled", set >> 2, set & 3,
                         value[set * 8 + 6]));
      end else if (burst < 0 && !zero || burst >= 0 && !equal && !(zero && !burst_complete(burst)))
        fail($sformatf("estimates of carrier %0d slot %0d: timing word %h, expected %h", set >> 2, set & 3, value[set * 8 + 6],
                       est_expected[set * 8 + 6]));
    end
    $display("NOTE case stall: %0d packets matched, %0d wrong, %0d unexpected", packets_matched, packets_wrong, packets_unexpected);
    stall_last_words();
    stall_preempted(470);
    stall_preempted(500);
    stall_carrier_b();
  endtask

  // Only carrier 0 of case short is fed, and no other partition sends. The stall holds the last six words of its first
  // half and lasts until the latency limit has passed since the window close. The second half's pass has run by then,
  // and its packet must follow the first half's tlast within NEXT_PACKET_CYCLES.
  task automatic stall_last_words();
    int first = -1;
    int second = -1;
    int close_beat = 0;
    int waited = 0;
    longint held_from;
    longint tlast_cycle;
    longint gap;

    phase = "last words";
    sink_mode = SINK_READY;
    reset_both();
    load_case("short");
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_carrier[burst] == 0) begin
        first = burst_first[burst];
        second = burst_second[burst];
        close_beat = burst_beat[burst];
      end
    if (first < 0 || second < 0)
      fatal("case short has no burst of carrier 0 with both halves");
    drive_point();
    write_case_config();
    clear_packets();
    keep_carriers(8'h01);
    check_packets = 1;
    start_feed(8'h01);

    while (!(packet_length == PACKET_WORDS - HELD_WORDS && packet_user == expected_user(first))) begin
      @(negedge clk);
      waited++;
      if (waited > 100000)
        fatal($sformatf("packet %s never reached word %0d", user_text(expected_user(first)), PACKET_WORDS - HELD_WORDS));
    end

    // Driven here as well as through sink_mode, because the sink driver may already have run on this edge.
    sink_mode = SINK_HOLD;
    m_sb_tready = 1'b0;
    held_from = cycle;
    while (accept_cycle[close_beat] < 0 || cycle < accept_cycle[close_beat] + LATENCY_LIMIT)
      @(negedge clk);
    sink_mode = SINK_READY;
    $display("NOTE m_sb_tready held low from cycle %0d to %0d with %0d words of packet %s left, window closed at cycle %0d",
             held_from, cycle, HELD_WORDS, user_text(expected_user(first)), accept_cycle[close_beat]);

    waited = 0;
    while (!packet_got[first] && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (!packet_got[first])
      fatal($sformatf("packet %s did not end within 1000 cycles after the stall", user_text(expected_user(first))));
    tlast_cycle = packet_end[first];
    while (!m_sb_tvalid && cycle - tlast_cycle < 4000)
      @(negedge clk);
    gap = cycle - tlast_cycle;
    $display("NOTE next packet presented %0d cycles after the stalled packet's m_sb_tlast", gap);
    if (!m_sb_tvalid)
      fail($sformatf("packet %s not presented within %0d cycles after the m_sb_tlast of stalled packet %s",
                     user_text(expected_user(second)), gap, user_text(expected_user(first))));
    else if (gap > NEXT_PACKET_CYCLES)
      fail($sformatf("packet %s presented %0d cycles after the m_sb_tlast of stalled packet %s, over the limit of %0d",
                     user_text(expected_user(second)), gap, user_text(expected_user(first)), NEXT_PACKET_CYCLES));

    wait_feed_done();
    wait_packets(20000);
    repeat (200) @(negedge clk);
    expect_read(ADDR_DROP_COUNT, 0, "DROP_COUNT after a stall on the last words");
    $display("NOTE case short, carrier 0: %0d packets matched, %0d wrong, %0d unexpected", packets_matched, packets_wrong,
             packets_unexpected);
  endtask

  // Carriers 2 and 3 of case workload are fed at the stream's fastest pace, carrier 3 running 185 sample periods
  // behind. m_sb_tready is held low from carrier 2's slot-0 sample 300 until carrier 3's slot-0 sample release_sample
  // is accepted, so carrier 2's second half preempts carrier 3's first half and both finish only after the release.
  // Carrier 3's slot-0 burst must then arrive complete or be dropped once, and every packet that arrives must be the
  // model's. The latency limit holds for slot 1 alone.
  task automatic stall_preempted(int release_sample);
    int hold_beat;
    int release_beat;
    int late = -1;
    int waited = 0;
    bit late_complete;
    logic [31:0] drops;
    string condition;
    string outcome;

    phase = $sformatf("stall/preempted %0d", release_sample);
    condition = $sformatf("m_sb_tready low until carrier 3 sample %0d", release_sample);
    sink_mode = SINK_BRIEF;
    pause_beat = -1;
    stream_mask = 16'hFFFF;
    reset_both();
    load_case("workload");
    hold_beat = slot_start_beat[0] + 300 * 16 + 4;
    release_beat = slot_start_beat[0] + release_sample * 16 + 6;
    if (stim[hold_beat][35:32] != 4'h2 || stim[release_beat][35:32] != 4'h3)
      fatal("case workload: the stall beats are not carrier 2 and carrier 3 antenna 0");
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_carrier[burst] == 3 && burst_ordinal[burst] == burst_ordinal[0])
        late = burst;
    if (late < 0)
      fatal("case workload has no slot-0 burst of carrier 3");
    foreach (carrier_lag[c]) carrier_lag[c] = c == 3 ? 185 : 0;
    drive_point();
    write_case_config();
    clear_packets();
    keep_carriers(8'h0C);
    check_packets = 1;
    watchdog_limit = cycle + longint'(4 * (beat_count / 16 + 185)) * BEAT_SPACING + 60000;
    start_feed(8'h0C);

    while (accept_cycle[hold_beat] < 0)
      @(negedge clk);
    sink_mode = SINK_HOLD;
    $display("NOTE m_sb_tready held low from cycle %0d", cycle);
    while (accept_cycle[release_beat] < 0)
      @(negedge clk);
    sink_mode = SINK_BRIEF;
    $display("NOTE m_sb_tready released at cycle %0d", cycle);

    // wait for all but the late burst
    wait_feed_done();
    while (waited < 20000) begin
      bit done = 1;
      for (int index = 0; index < packet_count; index++)
        if (!packet_got[index] && index != burst_first[late] && index != burst_second[late])
          done = 0;
      if (done)
        break;
      @(negedge clk);
      waited++;
    end
    repeat (2000) @(negedge clk);
    set_lag(8'h00, 0);

    for (int burst = 0; burst < burst_count; burst++)
      if (burst != late && (burst_carrier[burst] == 2 || burst_carrier[burst] == 3) && !burst_complete(burst))
        fail($sformatf("burst %0d (carrier %0d slot ordinal %0d) did not arrive complete with %s", burst,
                       burst_carrier[burst], burst_ordinal[burst], condition));
    late_complete = burst_complete(late);
    outcome = "complete";
    if (!late_complete)
      outcome = "incomplete";
    drive_point();
    read_ok(ADDR_DROP_COUNT, drops);
    $display("NOTE carrier 3 slot-0 burst %s, DROP_COUNT %h", outcome, drops);
    if (drops != (late_complete ? 32'h0 : 32'h100))
      fail($sformatf("DROP_COUNT reads %h with carrier 3's slot-0 burst %s, %s", drops, outcome, condition));
    check_latency(8'h0C, condition, burst_ordinal[burst_count - 1]);
    $display("NOTE case workload, carriers 2 and 3, %s: %0d packets matched, %0d wrong, %0d unexpected", condition,
             packets_matched, packets_wrong, packets_unexpected);
  endtask

  // Only the odd carriers of case stall are fed, so carrier B alone runs in each partition. m_sb_tready is held low from
  // the arrival of the last slot-0 first-half packet until carrier 7's slot-2 input sample 323. The slot-0 second half
  // has not sent its packet by then, so that packet waits at the sink and holds the survivor store. The slot-1
  // first half then waits for the packer while running, and the slot-2 midamble event comes during that wait. The
  // slot-1 burst must be dropped once its first half has sent its packet, one drop per partition, and every other burst
  // must arrive complete.
  task automatic stall_carrier_b();
    int release_beat;
    bit first_halves;
    int dropped [4];
    int waited = 0;
    logic [31:0] drops;
    logic [31:0] expected_drops = '0;

    phase = "stall/carrier B first half";
    sink_mode = SINK_BRIEF;
    pause_beat = -1;
    stream_mask = 16'hFFFF;
    set_lag(8'h00, 0);
    reset_both();
    load_case("stall");
    if (slot_starts < 3)
      fatal($sformatf("case stall has %0d slot starts, expected at least 3", slot_starts));
    release_beat = slot_start_beat[2] + 323 * 16 + 15;
    if (stim[release_beat][35:32] != 4'hF)
      fatal("case stall: the release beat is not carrier 7 antenna 1");

    // expected outcome
    foreach (dropped[p]) dropped[p] = 0;
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_carrier[burst] % 2 == 1 && burst_ordinal[burst] == burst_ordinal[0] + 1) begin
        if (burst_first[burst] < 0 || burst_second[burst] < 0)
          fatal($sformatf("case stall: the slot-1 burst of carrier %0d lacks a half", burst_carrier[burst]));
        dropped[burst_carrier[burst] / 2]++;
      end
    foreach (dropped[p]) begin
      if (dropped[p] != 1)
        fatal($sformatf("case stall: partition %0d has %0d slot-1 bursts of carrier B, expected 1", p, dropped[p]));
      expected_drops[8 * p +: 8] = 8'(dropped[p]);
    end

    drive_point();
    write_case_config();
    clear_packets();
    keep_carriers(8'hAA);
    check_packets = 1;
    watchdog_limit = cycle + longint'(8 * (beat_count / 16)) * BEAT_SPACING + 60000;
    start_feed(8'hAA);

    do begin
      @(negedge clk);
      first_halves = 1;
      for (int burst = 0; burst < burst_count; burst++)
        if (burst_carrier[burst] % 2 == 1 && burst_ordinal[burst] == burst_ordinal[0] && !packet_got[burst_first[burst]])
          first_halves = 0;
    end while (!first_halves && feed_index < release_beat);
    if (!first_halves)
      fatal("the slot-0 first halves of the odd carriers had not all arrived by the release beat");
    sink_mode = SINK_HOLD;
    $display("NOTE m_sb_tready held low from cycle %0d", cycle);
    while (accept_cycle[release_beat] < 0)
      @(negedge clk);
    sink_mode = SINK_BRIEF;
    $display("NOTE m_sb_tready released at cycle %0d", cycle);

    // wait for every packet but the dropped second halves
    wait_feed_done();
    while (waited < 20000) begin
      bit done = 1;
      for (int burst = 0; burst < burst_count; burst++)
        if (burst_carrier[burst] % 2 == 1 && !packet_got[burst_first[burst]]
            || burst_carrier[burst] % 2 == 1 && burst_ordinal[burst] != burst_ordinal[0] + 1 && !packet_got[burst_second[burst]])
          done = 0;
      if (done)
        break;
      @(negedge clk);
      waited++;
    end
    repeat (2000) @(negedge clk);

    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst_carrier[burst] % 2 == 0)
        continue;
      if (burst_ordinal[burst] == burst_ordinal[0] + 1) begin
        if (!packet_got[burst_first[burst]])
          fail($sformatf("first half of the dropped slot-1 burst of carrier %0d did not arrive", burst_carrier[burst]));
        if (packet_got[burst_second[burst]])
          fail($sformatf("second half of the slot-1 burst of carrier %0d arrived, expected it dropped", burst_carrier[burst]));
      end else if (!burst_complete(burst))
        fail($sformatf("burst of carrier %0d in slot ordinal %0d did not arrive complete", burst_carrier[burst],
                       burst_ordinal[burst]));
    end
    check_estimates();
    drive_point();
    read_ok(ADDR_DROP_COUNT, drops);
    $display("NOTE carrier B first half running at its next midamble event: DROP_COUNT %h, expected %h", drops, expected_drops);
    for (int partition = 0; partition < 4; partition++)
      if (drops[8 * partition +: 8] != expected_drops[8 * partition +: 8])
        fail($sformatf("partition %0d dropped %0d bursts by DROP_COUNT, expected %0d (carrier %0d slot 1)", partition,
                       drops[8 * partition +: 8], expected_drops[8 * partition +: 8], 2 * partition + 1));
    $display("NOTE case stall, odd carriers: %0d packets matched, %0d wrong, %0d unexpected", packets_matched, packets_wrong,
             packets_unexpected);
  endtask

  // TEST: ESTIMATE READS AGAINST PARTITION WRITES

  task automatic test_est_seqlock();
    int carriers [2];
    int slot_number [2];
    logic [31:0] timing_before [2];
    logic [31:0] word_value [2][8];
    int step [2];
    int retries [2];
    int accepted [2];
    bit updated [2];
    int found = 0;
    bit traffic_over = 0;
    longint over_cycle = 0;
    access_t access;

    sink_mode = SINK_BRIEF;
    reset_both();
    load_case("short");
    for (int index = 0; index < packet_count && found < 2; index++)
      if (!expected_user(index)[3]) begin
        carriers[found] = int'(expected_user(index)[2:0]);
        slot_number[found] = int'(expected_user(index)[6:5]);
        found++;
      end
    if (found < 2)
      fatal("case short has fewer than two bursts");
    $display("NOTE reading estimate sets of carrier %0d slot %0d and carrier %0d slot %0d", carriers[0], slot_number[0],
             carriers[1], slot_number[1]);

    phase = "est_seqlock";
    drive_point();
    write_case_config();
    clear_packets();
    check_packets = 1;
    for (int k = 0; k < 2; k++) begin
      read_ok(ADDR_EST + 12'(((carriers[k] * 4 + slot_number[k]) * 8 + 6) * 4), timing_before[k]);
      step[k] = 0;
      retries[k] = 0;
      accepted[k] = 0;
      updated[k] = 0;
    end
    start_feed(8'hFF);

    // Sets are read in a chain: the timing word that closes one set opens the next, so no partition write can fall between sets.
    drive_point();
    while (!(updated[0] && updated[1])) begin
      for (int k = 0; k < 2; k++) begin
        int base = (carriers[k] * 4 + slot_number[k]) * 8;
        int word = step[k] < 6 ? step[k] : step[k] == 6 ? 7 : 6;
        if (updated[k])
          continue;
        read_ok(ADDR_EST + 12'((base + word) * 4), word_value[k][word]);
        step[k]++;
        if (word != 6)
          continue;
        step[k] = 0;
        if (word_value[k][6] != timing_before[k] || timing_before[k][24]) begin
          retries[k]++;
        end else begin
          bit zero = 1;
          bit equal = 1;
          accepted[k]++;
          for (int w = 0; w < 8; w++) begin
            if (word_value[k][w] != 0) zero = 0;
            if (word_value[k][w] != est_expected[base + w]) equal = 0;
          end
          if (word_value[k][6][31:24] == 0 && !zero)
            fail($sformatf("carrier %0d: consistent set with update count 0 holds data (word 0 %h)", carriers[k], word_value[k][0]));
          if (word_value[k][6][31:24] != 0 && !equal)
            for (int w = 0; w < 8; w++)
              if (word_value[k][w] != est_expected[base + w])
                fail($sformatf("carrier %0d: consistent set has word %0d %h, expected %h", carriers[k], w, word_value[k][w],
                               est_expected[base + w]));
          if (word_value[k][6][31:24] != 0)
            updated[k] = 1;
        end
        timing_before[k] = word_value[k][6];
      end
      if (feed_done() && !traffic_over) begin
        traffic_over = 1;
        over_cycle = cycle;
      end
      if (traffic_over && cycle > over_cycle + 20000)
        fatal($sformatf("estimate sets not updated by the end of the case (carrier %0d %0d, carrier %0d %0d)", carriers[0],
                        updated[0], carriers[1], updated[1]));
    end
    $display("NOTE seqlock: carrier %0d %0d sets accepted %0d retries, carrier %0d %0d sets accepted %0d retries", carriers[0],
             accepted[0], retries[0], carriers[1], accepted[1], retries[1]);
    for (int k = 0; k < 2; k++)
      if (retries[k] == 0)
        fail($sformatf("carrier %0d: the chained reads saw its update without a retry", carriers[k]));

    wait_feed_done();
    wait_packets(20000);
    repeat (200) @(negedge clk);
    check_estimates();
    $display("NOTE case short: %0d packets matched, %0d wrong, %0d unexpected", packets_matched, packets_wrong, packets_unexpected);
  endtask

  // TEST: REGISTER MAP

  task automatic same_cycle_write_read(logic [11:0] address, logic [31:0] data);
    access_t write_access;
    access_t read_access;
    fork
      reg_write(address, data, 4'hF, write_access);
      axi_read(address, read_access);
    join
    if (write_access.response != OKAY || read_access.response != OKAY)
      fail($sformatf("write and read of %h in one cycle answered %0d and %0d", address, write_access.response, read_access.response));
    if (read_access.read_data != (data & RW_MASK[rw_index(address)]))
      fail($sformatf("read presented with a write of %h to %h returned %h, expected the new value", data, address,
                     read_access.read_data));
    drive_point();
  endtask

  task automatic test_axi_map();
    logic [11:0] unmapped [8] = '{12'h01C, 12'h020, 12'h044, 12'h084, 12'h104, 12'h204, 12'h404, 12'h7FC};
    logic [31:0] value;
    int index;
    access_t access;

    sink_mode = SINK_READY;
    reset_both();
    phase = "identifier and defaults";
    drive_point();
    expect_read(ADDR_ID, ID_VALUE, "ID");
    write_ok(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    for (int reg_index = 0; reg_index < 3; reg_index++)
      expect_read(RW_ADDRESS[reg_index], RW_DEFAULT[reg_index], "default");
    expect_read(ADDR_STATUS, 0, "STATUS default");
    expect_read(ADDR_DROP_COUNT, 0, "DROP_COUNT default");
    expect_read(ADDR_MBIST_MAP, 0, "MBIST_MAP default");

    phase = "byte strobes";
    write_ok(ADDR_CARRIER_EN, 32'hFFFF_FF5A, 4'b0001);
    expect_read(ADDR_CARRIER_EN, 32'h5A, "CARRIER_EN byte 0");
    write_ok(ADDR_CARRIER_EN, 32'h0000_00A5, 4'b0000);
    expect_read(ADDR_CARRIER_EN, 32'h5A, "CARRIER_EN with no strobe");
    write_ok(ADDR_CARRIER_EN, 32'hFFFF_FF3C, 4'b1110);
    expect_read(ADDR_CARRIER_EN, 32'h5A, "CARRIER_EN with byte 0 not strobed");
    write_ok(ADDR_CARRIER_EN, 32'hFFFF_FFFF, 4'b1111);
    expect_read(ADDR_CARRIER_EN, 32'hFF, "CARRIER_EN unused bits");
    write_ok(ADDR_SOFT_SHIFT, 32'hFFFF_FFF3);
    expect_read(ADDR_SOFT_SHIFT, 32'h3, "SOFT_SHIFT unused bits");
    write_ok(ADDR_SOFT_SHIFT, 32'h0000_0707, 4'b0010);
    expect_read(ADDR_SOFT_SHIFT, 32'h3, "SOFT_SHIFT byte 1");
    write_ok(ADDR_SOFT_SHIFT, 32'h0000_000C, 4'b0001);
    expect_read(ADDR_SOFT_SHIFT, 32'hC, "SOFT_SHIFT byte 0");
    write_ok(ADDR_TS_SEL, 32'hFFFF_FFFE);
    expect_read(ADDR_TS_SEL, 32'h2, "TS_SEL unused bits");
    write_ok(ADDR_TS_SEL, 32'h1, 4'b0000);
    expect_read(ADDR_TS_SEL, 32'h2, "TS_SEL with no strobe");
    write_ok(ADDR_TS_SEL, 32'h1, 4'b0001);
    expect_read(ADDR_TS_SEL, 32'h1, "TS_SEL byte 0");
    for (int trial = 0; trial < 24; trial++) begin
      index = random_range(0, 2);
      write_ok(RW_ADDRESS[index], random_word(), 4'(random_range(0, 15)));
      check_registers();
    end

    phase = "read-only registers";
    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
    write_ok(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    write_ok(ADDR_MBIST_MAP, 32'hFFFF_FFFF);
    write_ok(ADDR_EST + 12'h010, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 0, "STATUS after a write");
    expect_read(ADDR_DROP_COUNT, 0, "DROP_COUNT after a write");
    expect_read(ADDR_MBIST_MAP, 0, "MBIST_MAP after a write");
    expect_read(ADDR_EST + 12'h010, 0, "estimate word 4 after a write");
    expect_read(ADDR_EST, 0, "estimate word 0 after rst_n");
    expect_read(ADDR_EST + 12'h3FC, 0, "estimate word 255 after rst_n");
    check_registers();

    phase = "unmapped addresses";
    for (int k = 0; k < 8; k++) begin
      reg_read(unmapped[k], access);
      if (access.response != OKAY || access.read_data != 0)
        fail($sformatf("unmapped %h read answered %0d with %h", unmapped[k], access.response, access.read_data));
      write_ok(unmapped[k], 32'hFFFF_FFFF);
      check_registers();
    end

    phase = "write and read in one cycle";
    same_cycle_write_read(ADDR_CARRIER_EN, 32'h0000_0077);
    same_cycle_write_read(ADDR_SOFT_SHIFT, 32'h0000_0005);
    same_cycle_write_read(ADDR_TS_SEL, 32'h0000_0002);
    same_cycle_write_read(ADDR_CARRIER_EN, 32'h0000_00E1);

    phase = "back-to-back accesses";
    for (int trial = 0; trial < 32; trial++) begin
      index = random_range(0, 2);
      if (trial % 2 == 0)
        reg_write(RW_ADDRESS[index], random_word(), 4'hF, access);
      else
        reg_read(RW_ADDRESS[index], access);
      if (access.response != OKAY)
        fail($sformatf("back-to-back access %0d answered %0d", trial, access.response));
    end
    axi_jitter = 1;
    for (int trial = 0; trial < 32; trial++) begin
      index = random_range(0, 2);
      if (trial % 3 == 0)
        reg_write(RW_ADDRESS[index], random_word(), 4'(random_range(0, 15)), access);
      else
        reg_read(RW_ADDRESS[random_range(0, 2)], access);
    end
    axi_jitter = 0;
    check_registers();
  endtask

  // RUN SELECTION

  // Cycles that a test may take, 0 for a name that is no test.
  function automatic longint test_cycles(string name);
    case (name)
      "workload": return 450000;
      "stolen": return 450000;
      "shift4": return 300000;
      "paced": return 400000;
      "areset_alone": return 240000;
      "rst_alone": return 150000;
      "xfer_resets": return 60000;
      "reset_random": return 260000;
      "mbist_traffic": return 250000;
      "stall": return 800000;
      "est_seqlock": return 240000;
      "axi_map": return 20000;
      "skew": return 100000;
      "skew_pair": return 100000;
      "stopped": return 100000;
      "resume_alone": return 100000;
      "capture_frame": return 100000;
      "capture_stop_frame": return 100000;
      "capture_split_start": return 100000;
      "capture_resume": return 100000;
      "capture_skipped_end": return 100000;
      "capture_alone_overrun": return 100000;
      "capture_reorder": return 100000;
      "capture_jitter": return 100000;
      default: return 0;
    endcase
  endfunction

  task automatic run_test(string name, bit lag_only, int lag_carrier, int lag_count, int lag_gap);
    phase = name;
    watchdog_limit = cycle + test_cycles(name);
    case (name)
      "workload": begin
        test_plain("workload", 1);

        // Sign-off's power window ends here, so the lag phase adds no activity to the power figure.
        $display("FIGURE workload_end_ns %0d", $time);
        test_pair_lag("workload/lag", 3, 217, BEAT_SPACING);
      end
      "stolen": test_stolen();
      "shift4": test_shift4();
      "paced": begin
        if (lag_only) begin
          test_pair_lag("paced/lag", lag_carrier, lag_count, lag_gap);
        end else begin
          test_paced();
          test_all_lag();
        end
      end
      "areset_alone": test_areset_alone();
      "rst_alone": test_rst_alone();
      "xfer_resets": test_xfer_resets();
      "reset_random": test_reset_random();
      "mbist_traffic": test_mbist_traffic();
      "stall": test_stall();
      "est_seqlock": test_est_seqlock();
      "axi_map": test_axi_map();
      "skew": test_skew();
      "skew_pair": test_skew_pair();
      "stopped": test_stopped();
      "resume_alone": test_resume_alone();
      "capture_frame": test_capture_frame();
      "capture_stop_frame": test_capture_stop_frame();
      "capture_split_start": test_capture_split_start();
      "capture_resume": test_capture_resume();
      "capture_skipped_end": test_capture_skipped_end();
      "capture_alone_overrun": test_capture_alone_overrun();
      "capture_reorder": test_capture_reorder();
      "capture_jitter": test_capture_jitter();
      default: ;
    endcase
  endtask

  initial begin
    int seed = 1;
    bit lag_only;
    int lag_carrier = 3;
    int lag_count = 217;
    int lag_gap = BEAT_SPACING;
    bit lag_option;
    string tests [$];
    int first = 0;

    shadow_defaults();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    $display("NOTE test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Sign-off takes twelve runs at most, so one run may name several tests, separated by commas.
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name.getc(index) == ",") begin
        tests.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end
    foreach (tests[index])
      if (test_cycles(tests[index]) == 0)
        fatal($sformatf("unknown test %s", tests[index]));

    // LAG PHASE OPTIONS
    lag_only = $test$plusargs("lag_only");
    lag_option = lag_only;
    if ($value$plusargs("lag_carrier=%d", lag_carrier))
      lag_option = 1;
    if ($value$plusargs("lag_periods=%d", lag_count))
      lag_option = 1;
    if ($value$plusargs("beat_gap=%d", lag_gap))
      lag_option = 1;
    if (lag_option && test_name != "paced")
      fatal($sformatf("+lag_only, +lag_carrier, +lag_periods and +beat_gap belong to test paced, not %s", test_name));
    if (lag_carrier < 0 || lag_carrier > 7)
      fatal($sformatf("+lag_carrier=%0d is not a carrier", lag_carrier));
    if (lag_count < 0)
      fatal($sformatf("+lag_periods=%0d is negative", lag_count));
    if (lag_gap < BEAT_SPACING)
      fatal($sformatf("+beat_gap=%0d is below the stream's spacing of %0d cycles", lag_gap, BEAT_SPACING));

    foreach (tests[index])
      run_test(tests[index], lag_only, lag_carrier, lag_count, lag_gap);
    if (run_worst_latency >= 0)
      $display("FIGURE burst_latency_cycles %0d", run_worst_latency);
    $display("NOTE %s finished at cycle %0d", test_name, cycle);
    finish_run();
  end

endmodule
