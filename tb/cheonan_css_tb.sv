`timescale 1ns/1ps

module cheonan_css_tb;

  localparam int LANE_DEPTH = 1 << 20;
  localparam int WORD_DEPTH = 1 << 16;
  localparam int PACKET_DEPTH = 1 << 13;
  localparam real PERIOD_A = 3.98;
  localparam real PERIOD_B = 4.02;
  localparam real OFFSET_A = 0.7;
  localparam real OFFSET_B = 2.3;
  localparam real SETTLE_NS = 100.0;
  localparam real DRIVE_NS = 0.1;
  localparam real MIN_STREAM_GBPS = 27.5;
  localparam int ERROR_LIMIT = 20;
  localparam int RECORD_DEPTH = 64;
  localparam logic [7:0] RECORD_ENABLES = 8'd1;
  localparam logic [7:0] RECORD_LOCK_LOSS = 8'd2;
  localparam logic [7:0] RECORD_RESET = 8'd3;

  // Lane cycles from a picture start slot to its enables in the status unit, and from the
  // header that loses lock to st_lock; each bound leaves a margin over what the block takes.
  localparam int ENABLE_DELAY = 800;
  localparam int LOCK_DELAY_MIN = 2;
  localparam int LOCK_DELAY_MAX = 9;

  logic        clk_ln = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] rx0_data = '0;
  logic [11:0] rx1_data = '0;
  logic [11:0] rx2_data = '0;
  logic [11:0] rx3_data = '0;

  logic        clk_dsa = 1'b0;
  logic        dsa_rst_n = 1'b0;
  logic [63:0] dsa_data;
  logic [7:0]  dsa_keep;
  logic        dsa_last;
  logic        dsa_mark;
  logic        dsa_valid;
  logic        dsa_ready = 1'b1;

  logic        clk_dsb = 1'b0;
  logic        dsb_rst_n = 1'b0;
  logic [63:0] dsb_data;
  logic [7:0]  dsb_keep;
  logic        dsb_last;
  logic        dsb_mark;
  logic        dsb_valid;
  logic        dsb_ready = 1'b1;

  logic        st_clk;
  logic        st_irq;
  logic [3:0]  st_lock;
  logic [15:0] st_corr_count;
  logic [15:0] st_uncorr_count;
  logic [7:0]  st_lost_a_count;
  logic [7:0]  st_lost_b_count;
  logic [7:0]  st_cfg_error_count;
  logic [7:0]  st_resync_count;

  logic        test_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cheonan_css dut (
    .clk_ln             (clk_ln),
    .rst_n              (rst_n),
    .rx0_data           (rx0_data),
    .rx1_data           (rx1_data),
    .rx2_data           (rx2_data),
    .rx3_data           (rx3_data),
    .clk_dsa            (clk_dsa),
    .dsa_rst_n          (dsa_rst_n),
    .dsa_data           (dsa_data),
    .dsa_keep           (dsa_keep),
    .dsa_last           (dsa_last),
    .dsa_mark           (dsa_mark),
    .dsa_valid          (dsa_valid),
    .dsa_ready          (dsa_ready),
    .clk_dsb            (clk_dsb),
    .dsb_rst_n          (dsb_rst_n),
    .dsb_data           (dsb_data),
    .dsb_keep           (dsb_keep),
    .dsb_last           (dsb_last),
    .dsb_mark           (dsb_mark),
    .dsb_valid          (dsb_valid),
    .dsb_ready          (dsb_ready),
    .st_clk             (st_clk),
    .st_irq             (st_irq),
    .st_lock            (st_lock),
    .st_corr_count      (st_corr_count),
    .st_uncorr_count    (st_uncorr_count),
    .st_lost_a_count    (st_lost_a_count),
    .st_lost_b_count    (st_lost_b_count),
    .st_cfg_error_count (st_cfg_error_count),
    .st_resync_count    (st_resync_count),
    .test_clk           (test_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // case files
  logic [47:0] lane_words [LANE_DEPTH];
  logic [75:0] link_words_a [WORD_DEPTH];
  logic [75:0] link_words_b [WORD_DEPTH];
  logic [31:0] packets_a [PACKET_DEPTH];
  logic [31:0] packets_b [PACKET_DEPTH];
  logic [31:0] expect_words [16];
  logic [47:0] irq_records [RECORD_DEPTH];

  string test_name = "workload";
  string case_dir = "";
  int    seed = 1;
  real   period_ns = 0.889;
  int    error_count = 0;

  int lane_count = 0;
  int lane_cycle = 0;
  int word_total [2];
  int packet_count [2];
  int packet_start [2][PACKET_DEPTH];
  int max_packet_words [2];

  // link checker state
  int      next_packet [2];
  bit      packet_open [2];
  int      open_packet [2];
  int      word_index [2];
  bit      cut_pending [2];
  bit      loss_allowed [2];
  bit      window_open [2];
  bit      abort_allowed [2];
  realtime release_time [2];
  int      skipped_lines [2];
  int      aborts [2];
  int      packets_done [2];
  realtime packet_start_time [2];
  bit      link_live [2];
  bit      link_broken [2];
  logic [2:0] reset_history [2];
  bit      offer_pending [2];
  logic [73:0] offer_word [2];

  longint  payload_bytes = 0;
  realtime first_word_time = 0.0;
  realtime last_word_time = 0.0;
  bit      payload_seen = 1'b0;
  bit [8:0] last_sizes = '0;

  // status monitor state
  bit          st_clk_level = 1'b0;
  int          q_phase = 0;
  int          status_rises = 0;
  bit          status_checks = 1'b0;
  bit          status_known = 1'b0;
  bit          lock_reached = 1'b0;
  bit          lock_must_hold = 1'b0;
  bit          counters_monotonic = 1'b0;
  realtime     st_clk_change = 0.0;
  logic [3:0]  lock_seen = '0;
  logic [15:0] corr_seen = '0;
  logic [15:0] uncorr_seen = '0;
  logic [7:0]  lost_a_seen = '0;
  logic [7:0]  lost_b_seen = '0;
  logic [7:0]  cfg_error_seen = '0;
  logic [7:0]  resync_seen = '0;

  bit schedule_done = 1'b0;
  bit core_reset_seen = 1'b0;
  bit irq_seen = 1'b0;
  int phases_used = 0;

  // interrupt records of the case
  int         record_count = 0;
  int         next_loss = 0;
  logic [7:0] enables_expected = '0;
  bit         lock_irq_due = 1'b0;
  bit         reset_window = 1'b0;
  int         lock_pulses = 0;
  int         shared_pulses = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish;
    end
  endtask

  function automatic string link_name(input int link);
    return link == 0 ? "A" : "B";
  endfunction

  function automatic logic [73:0] expected_word(input int link, input int index);
    return link == 0 ? link_words_a[index][73:0] : link_words_b[index][73:0];
  endfunction

  // Bytes outside keep are not defined at the port, so they are left out of the comparison.
  function automatic bit same_word(input logic [73:0] word, input logic [73:0] expected);
    logic [63:0] mask;
    for (int b = 0; b < 8; b++)
      mask[8 * b +: 8] = {8{expected[64 + b]}};
    return word[73:64] == expected[73:64] && (word[63:0] & mask) == (expected[63:0] & mask);
  endfunction

  function automatic logic [31:0] packet_info(input int link, input int packet);
    return link == 0 ? packets_a[packet] : packets_b[packet];
  endfunction

  function automatic bit is_row_start(input int link, input int packet);
    logic [31:0] info;
    info = packet_info(link, packet);
    return info[16];
  endfunction

  function automatic int packet_words(input int link, input int packet);
    logic [31:0] info;
    info = packet_info(link, packet);
    return int'(info[15:0]);
  endfunction

  function automatic bit break_ok(input int link);
    return window_open[link] || loss_allowed[link];
  endfunction

  function automatic int byte_count(input logic [7:0] keep);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += int'(keep[i]);
    return count;
  endfunction

  // case loading
  task automatic load_case();
    string path;
    int total;
    logic [31:0] info;
    logic [73:0] last_word;

    for (int i = 0; i < 16; i++)
      expect_words[i] = '1;
    path = {case_dir, "/expect.hex"};
    $readmemh(path, expect_words);
    if (expect_words[0] == '1 || expect_words[0] == 0 || expect_words[0] > LANE_DEPTH) begin
      fail({"cannot read ", path});
      $finish;
    end
    lane_count = int'(expect_words[0]);
    word_total[0] = int'(expect_words[1]);
    word_total[1] = int'(expect_words[2]);
    if (word_total[0] >= WORD_DEPTH || word_total[1] >= WORD_DEPTH) begin
      fail("expected link words exceed the bench's memory");
      $finish;
    end

    lane_words[lane_count - 1] = '1;
    $readmemh({case_dir, "/lanes.hex"}, lane_words);
    if (lane_words[lane_count - 1] == '1)
      fail({"lanes.hex of ", case_dir, " is missing or shorter than expect.hex says"});

    if (word_total[0] > 0)
      link_words_a[word_total[0] - 1] = '1;
    if (word_total[1] > 0)
      link_words_b[word_total[1] - 1] = '1;
    packets_a[0] = '1;
    packets_b[0] = '1;
    $readmemh({case_dir, "/dsa.hex"}, link_words_a);
    $readmemh({case_dir, "/dsb.hex"}, link_words_b);
    $readmemh({case_dir, "/dsa_packets.hex"}, packets_a);
    $readmemh({case_dir, "/dsb_packets.hex"}, packets_b);
    if (word_total[0] > 0 && link_words_a[word_total[0] - 1][75])
      fail("dsa.hex is missing or shorter than expect.hex says");
    if (word_total[1] > 0 && link_words_b[word_total[1] - 1][75])
      fail("dsb.hex is missing or shorter than expect.hex says");

    // packet boundaries
    for (int link = 0; link < 2; link++) begin
      total = 0;
      packet_count[link] = 0;
      max_packet_words[link] = 0;
      while (total < word_total[link]) begin
        info = packet_count[link] < PACKET_DEPTH ? packet_info(link, packet_count[link]) : '1;
        if (info[15:0] == 0 || info[31:28] != 0) begin
          fail($sformatf("packet list of link %s does not cover its %0d words", link_name(link), word_total[link]));
          break;
        end
        packet_start[link][packet_count[link]] = total;
        total += packet_words(link, packet_count[link]);
        if (packet_words(link, packet_count[link]) > max_packet_words[link])
          max_packet_words[link] = packet_words(link, packet_count[link]);
        last_word = total <= word_total[link] ? expected_word(link, total - 1) : '1;
        if (!last_word[72])
          fail($sformatf("link %s packet %0d does not end on a last word", link_name(link), packet_count[link]));
        packet_count[link]++;
      end
      if (total != word_total[link])
        fail($sformatf("packet list of link %s sums to %0d words, not %0d", link_name(link), total, word_total[link]));
    end
    $display("case %s: %0d lane cycles, link A %0d words in %0d packets, link B %0d words in %0d packets",
             test_name, lane_count, word_total[0], packet_count[0], word_total[1], packet_count[1]);

    // interrupt records, in order of lane cycle
    record_count = int'(expect_words[14]);
    if (record_count > RECORD_DEPTH) begin
      fail("irq.hex holds more records than the bench's memory");
      $finish;
    end
    if (record_count > 0) begin
      irq_records[record_count - 1] = '1;
      $readmemh({case_dir, "/irq.hex"}, irq_records);
      for (int r = 0; r < record_count; r++)
        if (irq_records[r][47:40] < RECORD_ENABLES || irq_records[r][47:40] > RECORD_RESET
            || (r > 0 && irq_records[r][31:0] < irq_records[r - 1][31:0])) begin
          fail($sformatf("irq.hex is missing, shorter than expect.hex says, or out of order at record %0d", r));
          $finish;
        end
      $display("%0d interrupt records, %0d lock-loss interrupts", record_count, expect_words[15]);
    end
  endtask

  // clocks
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0) clk_ln = 1'b1;
      #(real'(high_ps) / 1000.0) clk_ln = 1'b0;
    end
  end

  initial begin
    #(OFFSET_A);
    forever begin
      #(PERIOD_A / 2.0) clk_dsa = ~clk_dsa;
    end
  end

  initial begin
    #(OFFSET_B);
    forever begin
      #(PERIOD_B / 2.0) clk_dsb = ~clk_dsb;
    end
  end

  // test_clk runs in functional mode too, where the clock muxes must shut it out
  initial begin
    forever begin
      #(5.0) test_clk = ~test_clk;
    end
  end

  // lane stimulus
  always @(posedge clk_ln) begin
    if (lane_cycle < lane_count)
      {rx3_data, rx2_data, rx1_data, rx0_data} <= lane_words[lane_cycle];
    lane_cycle <= lane_cycle + 1;
  end

  // link checking
  task automatic cut_packet(input int link);
    packet_open[link] = 1'b0;
    cut_pending[link] = 1'b1;
    next_packet[link] = open_packet[link] + 1;
  endtask

  task automatic accept_word(input int link, input logic [73:0] word);
    int candidate;
    logic [73:0] expected;

    // abort word
    if (word[73] && word[72] && word[71:64] == 8'h00) begin
      if (word[63:0] != 64'h0)
        fail($sformatf("link %s abort word carries data %h", link_name(link), word[63:0]));
      if (!packet_open[link])
        fail($sformatf("link %s sends an abort word with no packet open", link_name(link)));
      else if (!(window_open[link] && abort_allowed[link]))
        fail($sformatf("link %s sends an abort word without a reset by rst_n alone", link_name(link)));
      else begin
        aborts[link]++;
        cut_packet(link);
      end
      return;
    end

    // first word of a packet
    if (!packet_open[link]) begin
      if (next_packet[link] >= packet_count[link]) begin
        fail($sformatf("link %s delivers %h after its last expected packet", link_name(link), word));
        return;
      end
      candidate = next_packet[link];
      if (break_ok(link))
        while (candidate < packet_count[link] && !same_word(word, expected_word(link, packet_start[link][candidate])))
          candidate++;
      if (candidate >= packet_count[link] || !same_word(word, expected_word(link, packet_start[link][candidate]))) begin
        fail($sformatf("link %s packet %0d word 0: got %h expected %h", link_name(link), next_packet[link],
                       word, expected_word(link, packet_start[link][next_packet[link]])));
        link_broken[link] = 1'b1;
        return;
      end
      if (candidate != next_packet[link] || cut_pending[link]) begin
        if (!break_ok(link))
          fail($sformatf("link %s resumes at packet %0d after a cut packet outside any reset or stall",
                         link_name(link), candidate));
        else if (!is_row_start(link, candidate))
          fail($sformatf("link %s resumes at packet %0d after lines %0d to %0d were lost, not at a slice row start",
                         link_name(link), candidate, next_packet[link] - (cut_pending[link] ? 1 : 0),
                         candidate - 1));
      end
      skipped_lines[link] += candidate - next_packet[link];
      next_packet[link] = candidate;
      packet_open[link] = 1'b1;
      open_packet[link] = candidate;
      word_index[link] = 0;
      packet_start_time[link] = $realtime;
      if (!payload_seen) begin
        payload_seen = 1'b1;
        first_word_time = $realtime;
      end
      if (window_open[link] && release_time[link] >= 0.0 && $realtime >= release_time[link] + SETTLE_NS) begin
        window_open[link] = 1'b0;
        abort_allowed[link] = 1'b0;
      end
    end

    // words in order
    expected = expected_word(link, packet_start[link][open_packet[link]] + word_index[link]);
    if (!same_word(word, expected)) begin
      if (word_index[link] > 0 && window_open[link] && abort_allowed[link])
        fail($sformatf("link %s packet %0d is cut after word %0d without an abort word, then %h",
                       link_name(link), open_packet[link], word_index[link] - 1, word));
      else
        fail($sformatf("link %s packet %0d word %0d: got %h expected %h", link_name(link), open_packet[link],
                       word_index[link], word, expected));
      link_broken[link] = 1'b1;
      return;
    end
    word_index[link]++;
    if (word[72]) begin
      packet_open[link] = 1'b0;
      cut_pending[link] = 1'b0;
      next_packet[link] = open_packet[link] + 1;
      packets_done[link]++;
      expected = expected_word(link, packet_start[link][open_packet[link]]);
      payload_bytes += longint'(expected[23:8]);
      last_word_time = $realtime;
      last_sizes[byte_count(word[71:64])] = 1'b1;
    end
  endtask

  // Outputs are judged only after the link's own reset has been seen, because a random start state may
  // present anything before that.
  task automatic link_edge(input int link, input logic link_rst_n, input logic valid, input logic ready,
                           input logic [73:0] word);
    bit in_reset;

    in_reset = !reset_history[link][2];
    if (in_reset) begin
      link_live[link] = 1'b1;
      offer_pending[link] = 1'b0;
      if (packet_open[link])
        cut_packet(link);
      if (valid)
        fail($sformatf("link %s valid is high while its logic is in reset", link_name(link)));
    end else if (link_live[link] && !link_broken[link]) begin
      if (offer_pending[link] && !window_open[link] && (!valid || word != offer_word[link]))
        fail($sformatf("link %s withdraws or changes an offered word before it is accepted", link_name(link)));
      if (packet_open[link] && !window_open[link] && !valid)
        fail($sformatf("link %s drops valid inside packet %0d", link_name(link), open_packet[link]));
      if (valid && ready)
        accept_word(link, word);
      offer_pending[link] = valid && !ready;
      offer_word[link] = word;
    end
    reset_history[link] = {reset_history[link][1:0], link_rst_n};
  endtask

  always @(posedge clk_dsa)
    link_edge(0, dsa_rst_n, dsa_valid, dsa_ready, {dsa_mark, dsa_last, dsa_keep, dsa_data});

  always @(posedge clk_dsb)
    link_edge(1, dsb_rst_n, dsb_valid, dsb_ready, {dsb_mark, dsb_last, dsb_keep, dsb_data});

  // interrupt checking
  task automatic match_lock_loss(input logic [3:0] fell);
    logic [7:0] lanes;
    int delay;
    while (fell != 0) begin
      while (next_loss < record_count && irq_records[next_loss][47:40] != RECORD_LOCK_LOSS)
        next_loss++;
      if (next_loss >= record_count) begin
        fail($sformatf("st_lock falls from %h to %h, and the case loses no more lock", lock_seen, st_lock));
        return;
      end
      lanes = irq_records[next_loss][39:32];
      delay = lane_cycle - int'(irq_records[next_loss][31:0]);
      if ((lanes[3:0] & ~fell) != 0) begin
        fail($sformatf("st_lock falls from %h to %h, and the case loses lock of lanes %b together at lane cycle %0d",
                       lock_seen, st_lock, lanes[3:0], irq_records[next_loss][31:0]));
        return;
      end
      if (delay < LOCK_DELAY_MIN || delay > LOCK_DELAY_MAX)
        fail($sformatf("st_lock shows the lock loss of lanes %b %0d lane cycles after it, not %0d to %0d",
                       lanes[3:0], delay, LOCK_DELAY_MIN, LOCK_DELAY_MAX));
      if (lanes[7] != enables_expected[5])
        fail($sformatf("lock loss of lanes %b at lane cycle %0d: the case says interrupt %b, its enables %h",
                       lanes[3:0], irq_records[next_loss][31:0], lanes[7], enables_expected));
      $display("lock loss of lanes %b at lane cycle %0d seen after %0d cycles, interrupt %b", lanes[3:0],
               irq_records[next_loss][31:0], delay, lanes[7]);
      lock_irq_due |= lanes[7];
      fell &= ~lanes[3:0];
      next_loss++;
    end
  endtask

  // Each st_clk cycle is held to the enables of the case: st_irq is high exactly in the cycle after
  // st_lock shows a lock loss with bit 5 active and in each cycle in which an enabled counter
  // advances.
  task automatic check_interrupt();
    bit counted;
    bit due;

    due = lock_irq_due;
    lock_irq_due = 1'b0;
    if (reset_window || !status_known) begin
      if (st_irq)
        fail("st_irq is high around rst_n");
      return;
    end
    counted = (enables_expected[0] && st_uncorr_count != uncorr_seen)
           || (enables_expected[1] && (st_lost_a_count != lost_a_seen || st_lost_b_count != lost_b_seen))
           || (enables_expected[2] && st_cfg_error_count != cfg_error_seen)
           || (enables_expected[3] && st_resync_count != resync_seen)
           || (enables_expected[4] && st_corr_count != corr_seen);
    if (st_irq && !due && !counted)
      fail($sformatf("st_irq is high with no enabled event in the cycle before it (enables %h)", enables_expected));
    if (!st_irq && due)
      fail("st_irq is low in the cycle after st_lock shows a lock loss with bit 5 active");
    if (!st_irq && counted)
      fail($sformatf("a counter advances with its interrupt enabled and st_irq stays low (enables %h)",
                     enables_expected));
    if (st_irq && due)
      lock_pulses++;
    if (st_irq && due && counted)
      shared_pulses++;
    if ((lock_seen & ~st_lock) != 0)
      match_lock_loss(lock_seen & ~st_lock);
  endtask

  // status monitor
  function automatic bit counter_went_back(input logic [15:0] later, input logic [15:0] earlier, input int width);
    logic [15:0] step;
    step = (later - earlier) & ((16'd1 << width) - 16'd1);
    return step >= (16'd1 << (width - 1));
  endfunction

  always @(negedge clk_ln) begin
    if (st_clk && !st_clk_level) begin
      q_phase = 0;
      status_rises++;
      if (status_checks && status_known && counters_monotonic && !reset_window) begin
        if (counter_went_back(st_corr_count, corr_seen, 16) || counter_went_back(st_uncorr_count, uncorr_seen, 16)
            || counter_went_back({8'h00, st_lost_a_count}, {8'h00, lost_a_seen}, 8)
            || counter_went_back({8'h00, st_lost_b_count}, {8'h00, lost_b_seen}, 8)
            || counter_went_back({8'h00, st_cfg_error_count}, {8'h00, cfg_error_seen}, 8)
            || counter_went_back({8'h00, st_resync_count}, {8'h00, resync_seen}, 8))
          fail("a status counter goes back without rst_n");
      end
      if (status_checks && status_known && counters_monotonic && record_count == 0 && st_irq
          && st_corr_count == corr_seen
          && st_uncorr_count == uncorr_seen && st_lost_a_count == lost_a_seen && st_lost_b_count == lost_b_seen
          && st_cfg_error_count == cfg_error_seen && st_resync_count == resync_seen)
        fail("st_irq is high in a cycle in which no counter advances");

      // The resets case enables every interrupt with its first picture, until rst_n clears the enables.
      if (status_checks && status_known && test_name == "resets" && packets_done[0] > 0 && !core_reset_seen
          && !st_irq && (st_corr_count != corr_seen || st_uncorr_count != uncorr_seen
          || st_lost_a_count != lost_a_seen || st_lost_b_count != lost_b_seen
          || st_cfg_error_count != cfg_error_seen || st_resync_count != resync_seen))
        fail("a counter advances with its interrupt enabled and st_irq stays low");
      if (st_irq && status_checks)
        irq_seen = 1'b1;

      // Every other case keeps all interrupts disabled in its vendor data.
      if (status_checks && test_name != "resets" && record_count == 0 && st_irq)
        fail("st_irq is high although the case enables no interrupt");
      if (status_checks && record_count > 0)
        check_interrupt();
      if (st_lock == 4'hF && status_checks)
        lock_reached = 1'b1;
      else if (lock_reached && lock_must_hold && status_checks)
        fail($sformatf("st_lock drops to %h in a case without framing loss", st_lock));
      lock_seen = st_lock;
      corr_seen = st_corr_count;
      uncorr_seen = st_uncorr_count;
      lost_a_seen = st_lost_a_count;
      lost_b_seen = st_lost_b_count;
      cfg_error_seen = st_cfg_error_count;
      resync_seen = st_resync_count;
      status_known = 1'b1;
    end else begin
      q_phase = (q_phase + 1) % 4;
    end
    st_clk_level = st_clk;
  end

  // No edge of st_clk may come sooner than one clk_ln period after the previous one, in running and at reset.
  always @(st_clk) begin
    if (status_checks && $realtime - st_clk_change < period_ns - 0.002)
      fail($sformatf("st_clk level lasts only %0.3f ns", $realtime - st_clk_change));
    st_clk_change = $realtime;
  end

  // helpers for the schedules
  task automatic link_clock_edge(input int link);
    if (link == 0)
      @(posedge clk_dsa);
    else
      @(posedge clk_dsb);
  endtask

  // Stimulus from these processes changes a little after the clock edge, because Verilator lets a
  // process resumed by an edge update its signals before the design samples that edge.
  task automatic after_edge();
    #(DRIVE_NS);
  endtask

  task automatic set_ready(input int link, input logic value);
    if (link == 0)
      dsa_ready = value;
    else
      dsb_ready = value;
  endtask

  task automatic set_link_reset(input int link, input logic value);
    if (link == 0)
      dsa_rst_n = value;
    else
      dsb_rst_n = value;
  endtask

  task automatic wait_mid_packet(input int link, input int words_before, input int words_after);
    forever begin
      link_clock_edge(link);
      if (packet_open[link] && word_index[link] >= words_before
          && packet_words(link, open_packet[link]) - word_index[link] >= words_after)
        break;
    end
  endtask

  task automatic wait_packets(input int link, input int count);
    wait (packets_done[link] >= count);
  endtask

  // one whole packet that starts after the release
  task automatic wait_recovery(input int link, input realtime since);
    int done;
    forever begin
      done = packets_done[link];
      wait (packets_done[link] > done);
      if (packet_start_time[link] > since)
        break;
    end
  endtask

  task automatic open_window(input int link, input bit abort_ok);
    window_open[link] = 1'b1;
    abort_allowed[link] = abort_ok;
    release_time[link] = -1.0;
  endtask

  task automatic clk_ln_phase_edge(input int phase);
    forever begin
      @(posedge clk_ln);
      if ((q_phase + 1) % 4 == phase)
        break;
    end
  endtask

  // Counters clear in the clk_q cycles after the release and no lane can lock within eight of them.
  task automatic check_cleared();
    int rises;
    rises = status_rises;
    wait (status_rises >= rises + 8);
    if (st_lock != 4'h0 || st_corr_count != 0 || st_uncorr_count != 0 || st_lost_a_count != 0
        || st_lost_b_count != 0 || st_cfg_error_count != 0 || st_resync_count != 0)
      fail($sformatf("status not cleared after rst_n: lock %h corr %0d uncorr %0d lost %0d/%0d cfg %0d resync %0d",
                     st_lock, st_corr_count, st_uncorr_count, st_lost_a_count, st_lost_b_count,
                     st_cfg_error_count, st_resync_count));
  endtask

  // resets run
  task automatic link_reset_alone(input int link);
    int offset;

    offset = 1 + int'($urandom_range(0, 6));
    wait_mid_packet(link, offset, 8);
    open_window(link, 1'b0);
    after_edge();
    set_ready(link, 1'b0);
    set_link_reset(link, 1'b0);
    repeat (3)
      link_clock_edge(link);
    after_edge();
    set_link_reset(link, 1'b1);
    set_ready(link, 1'b1);
    release_time[link] = $realtime;
    $display("reset of link %s alone, released at %0.3f ns", link_name(link), $realtime);
  endtask

  task automatic core_reset(input int link, input int phase, input bit fill_fifos, input bit with_links);
    realtime released;
    realtime asserted;
    string kind;

    wait_mid_packet(link, 2, fill_fifos ? 40 : 12);

    // Hold both links so that their FIFOs fill up before the reset comes.
    if (fill_fifos) begin
      after_edge();
      set_ready(0, 1'b0);
      @(posedge clk_dsb);
      after_edge();
      set_ready(1, 1'b0);
      repeat (32)
        @(posedge clk_dsa);
    end

    clk_ln_phase_edge(phase);
    open_window(0, !with_links);
    open_window(1, !with_links);
    after_edge();
    rst_n = 1'b0;
    core_reset_seen = 1'b1;
    if (with_links) begin
      dsa_rst_n = 1'b0;
      dsb_rst_n = 1'b0;
      set_ready(0, 1'b0);
      set_ready(1, 1'b0);
    end
    asserted = $realtime;
    phases_used |= 1 << phase;
    repeat (3)
      @(posedge clk_ln);
    after_edge();
    rst_n = 1'b1;
    released = $realtime;
    kind = with_links ? "with both link resets" : "alone";
    $display("rst_n %s at clk_ln phase %0d, released at %0.3f ns", kind, phase, released);

    fork
      check_cleared();
      begin
        if (with_links)
          while ($realtime < asserted + 3.0 * PERIOD_A)
            @(posedge clk_dsa);
        else
          @(posedge clk_dsa);
        after_edge();
        dsa_rst_n = 1'b1;
        dsa_ready = 1'b1;
        release_time[0] = $realtime;
      end
      begin
        if (with_links)
          while ($realtime < asserted + 3.0 * PERIOD_B)
            @(posedge clk_dsb);
        else
          @(posedge clk_dsb);
        after_edge();
        dsb_rst_n = 1'b1;
        dsb_ready = 1'b1;
        release_time[1] = $realtime;
      end
    join
    fork
      wait_recovery(0, released);
      wait_recovery(1, released);
    join
  endtask

  // Seeds 1 and 2 together assert rst_n at all four clk_ln phases of a clk_q cycle.
  task automatic resets_schedule();
    int first_phase;

    first_phase = (2 * seed) % 4;
    wait_packets(0, 2);
    wait_packets(1, 2);
    link_reset_alone(0);
    #(SETTLE_NS);
    link_reset_alone(1);
    fork
      wait_recovery(0, release_time[0]);
      wait_recovery(1, release_time[1]);
    join
    core_reset(int'($urandom_range(0, 1)), first_phase, 1'b1, 1'b0);
    core_reset(int'($urandom_range(0, 1)), (first_phase + 1) % 4, 1'b0, 1'b1);
    schedule_done = 1'b1;
    $display("reset schedule done, rst_n phases used %b", phases_used[3:0]);
  endtask

  // interrupt run: enables as the case's picture starts set them, and its rst_n
  task automatic interrupt_schedule();
    for (int r = 0; r < record_count; r++) begin
      if (irq_records[r][47:40] == RECORD_ENABLES) begin
        wait (lane_cycle >= int'(irq_records[r][31:0]) + ENABLE_DELAY);
        enables_expected = irq_records[r][39:32];
      end else if (irq_records[r][47:40] == RECORD_RESET) begin
        wait (lane_cycle >= int'(irq_records[r][31:0]));
        @(posedge clk_ln);
        after_edge();
        rst_n = 1'b0;
        reset_window = 1'b1;
        enables_expected = '0;
        repeat (8)
          @(posedge clk_ln);
        after_edge();
        rst_n = 1'b1;
        $display("rst_n at lane cycle %0d, released at %0.3f ns", irq_records[r][31:0], $realtime);
        check_cleared();
        reset_window = 1'b0;
      end
    end
    schedule_done = 1'b1;
  endtask

  // ready run
  task automatic stall(input int link, input real duration);
    link_clock_edge(link);
    after_edge();
    set_ready(link, 1'b0);
    #(duration);
    link_clock_edge(link);
    after_edge();
    set_ready(link, 1'b1);
    $display("ready of link %s low for %0.1f ns, released at %0.3f ns", link_name(link), duration, $realtime);
  endtask

  // ready high for one edge in every period edges
  task automatic throttle(input int link, input int period, input real duration);
    realtime stop;
    stop = $realtime + duration;
    while ($realtime < stop) begin
      link_clock_edge(link);
      after_edge();
      set_ready(link, 1'b1);
      link_clock_edge(link);
      after_edge();
      set_ready(link, 1'b0);
      repeat (period - 2)
        link_clock_edge(link);
    end
    link_clock_edge(link);
    after_edge();
    set_ready(link, 1'b1);
    $display("ready of link %s high one edge in %0d for %0.1f ns, released at %0.3f ns", link_name(link), period,
             duration, $realtime);
  endtask

  task automatic ready_schedule();
    real line_time;
    real packet_time;
    real safe_stall;

    line_time = real'(int'(expect_words[9]) - int'(expect_words[8])) * period_ns / real'(packet_count[0]);
    packet_time = real'(max_packet_words[0]) * PERIOD_A;
    safe_stall = 0.5 * (line_time - packet_time);
    $display("line time %0.1f ns, longest link A packet %0.1f ns", line_time, packet_time);
    wait_packets(0, 2);
    fork
      begin
        // A stall of half the margin between a line time and a packet time must lose nothing.
        if (safe_stall > 20.0) begin
          stall(0, safe_stall);
          #(3.0 * line_time);
        end else begin
          $display("note: line time leaves no margin for a lossless stall");
        end

        loss_allowed[0] = 1'b1;
        stall(0, line_time);
        #(4.0 * line_time);
        stall(0, 2.0 * line_time);
        #(4.0 * line_time);
        stall(0, 10.0 * line_time);
      end

      // Link B takes a word only every fourth edge, slower than its lines arrive, so that its FIFO
      // stays full while the read pointer steps through every value and lines are lost inside rows.
      begin
        #(2.0 * line_time);
        loss_allowed[1] = 1'b1;
        throttle(1, 4, 8.0 * line_time);
      end
    join

    // link B long enough to fill its FIFO, so that its full flag is exercised
    #(4.0 * line_time);
    stall(1, 3.0 * line_time);
    schedule_done = 1'b1;
  endtask

  // final checks
  task automatic check_status();
    int lost [2];

    lost[0] = skipped_lines[0];
    lost[1] = skipped_lines[1];
    if (!status_known) begin
      fail("st_clk never rose");
      return;
    end
    if (lock_seen != 4'hF)
      fail($sformatf("st_lock is %h at the end", lock_seen));
    if (record_count > 0) begin
      while (next_loss < record_count && irq_records[next_loss][47:40] != RECORD_LOCK_LOSS)
        next_loss++;
      if (next_loss < record_count)
        fail($sformatf("st_lock never shows the lock loss at lane cycle %0d", irq_records[next_loss][31:0]));
      if (lock_pulses != int'(expect_words[15]))
        fail($sformatf("%0d lock-loss interrupts, expected %0d", lock_pulses, expect_words[15]));
      if (test_name == "lockirq" && shared_pulses == 0)
        fail("no lock loss comes in the cycle of another enabled event");
      $display("%0d lock-loss interrupts, %0d of them shared with another event", lock_pulses, shared_pulses);
    end
    if (test_name == "resets") begin
      if (!irq_seen)
        fail("st_irq never rises although the resets case enables every interrupt");
      return;
    end

    if (corr_seen != expect_words[3][15:0])
      fail($sformatf("st_corr_count %0d, expected %0d", corr_seen, expect_words[3][15:0]));
    if (uncorr_seen != expect_words[4][15:0])
      fail($sformatf("st_uncorr_count %0d, expected %0d", uncorr_seen, expect_words[4][15:0]));
    if (cfg_error_seen != expect_words[5][7:0])
      fail($sformatf("st_cfg_error_count %0d, expected %0d", cfg_error_seen, expect_words[5][7:0]));
    if (resync_seen != expect_words[11][7:0])
      fail($sformatf("st_resync_count %0d, expected %0d", resync_seen, expect_words[11][7:0]));
    if (lost_a_seen != 8'(lost[0] + int'(expect_words[12][7:0])))
      fail($sformatf("st_lost_a_count %0d, expected %0d", lost_a_seen, lost[0] + int'(expect_words[12][7:0])));
    if (lost_b_seen != 8'(lost[1] + int'(expect_words[13][7:0])))
      fail($sformatf("st_lost_b_count %0d, expected %0d", lost_b_seen, lost[1] + int'(expect_words[13][7:0])));
  endtask

  task automatic check_links();
    for (int link = 0; link < 2; link++) begin
      if (link_broken[link])
        continue;
      if (packet_open[link])
        fail($sformatf("link %s ends inside packet %0d", link_name(link), open_packet[link]));
      if (next_packet[link] != packet_count[link])
        fail($sformatf("link %s delivered up to packet %0d of %0d", link_name(link), next_packet[link],
                       packet_count[link]));
      $display("link %s: %0d packets delivered, %0d lines lost, %0d aborts", link_name(link), packets_done[link],
               skipped_lines[link], aborts[link]);
    end
  endtask

  task automatic report_rate();
    real gbps;
    if (!payload_seen || last_word_time <= first_word_time) begin
      fail("no payload delivered for the stream rate");
      return;
    end
    gbps = real'(payload_bytes) * 8.0 / (last_word_time - first_word_time);
    $display("FIGURE stream_gbps %0.3f", gbps);
    $display("payload %0d bytes from %0.1f ns to %0.1f ns", payload_bytes, first_word_time, last_word_time);
    if (gbps < MIN_STREAM_GBPS)
      fail($sformatf("stream rate %0.3f Gbit/s is below %0.1f", gbps, MIN_STREAM_GBPS));
  endtask

  initial begin
    int core_reset_cycles;
    int link_reset_edges;
    realtime limit;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    // the cases of the patched copy, which the model of release 1.1 writes
    case_dir = {"build/eco1/src/tests/cases/", test_name};

    for (int link = 0; link < 2; link++) begin
      next_packet[link] = 0;
      packet_open[link] = 1'b0;
      open_packet[link] = 0;
      word_index[link] = 0;
      cut_pending[link] = 1'b0;
      loss_allowed[link] = 1'b0;
      window_open[link] = 1'b0;
      abort_allowed[link] = 1'b0;
      release_time[link] = 0.0;
      skipped_lines[link] = 0;
      aborts[link] = 0;
      packets_done[link] = 0;
      packet_start_time[link] = 0.0;
      link_live[link] = 1'b0;
      link_broken[link] = 1'b0;
      reset_history[link] = 3'b111;
      offer_pending[link] = 1'b0;
      offer_word[link] = '0;
    end

    load_case();
    lock_must_hold = test_name != "resets" && expect_words[11] == 0;
    counters_monotonic = test_name != "resets";

    // Resets start from a random state at their minimum lengths in the resets run.
    core_reset_cycles = test_name == "resets" ? 3 : 16;
    link_reset_edges = test_name == "resets" ? 3 : 8;
    limit = real'(lane_count + 64) * period_ns + 100.0;
    fork
      begin
        repeat (core_reset_cycles)
          @(posedge clk_ln);
        after_edge();
        rst_n = 1'b1;
        repeat (24)
          @(posedge clk_ln);
        status_checks = 1'b1;
      end
      begin
        repeat (link_reset_edges)
          @(posedge clk_dsa);
        after_edge();
        dsa_rst_n = 1'b1;
      end
      begin
        repeat (link_reset_edges)
          @(posedge clk_dsb);
        after_edge();
        dsb_rst_n = 1'b1;
      end
      begin
        #(limit);
        fail("watchdog: the run did not end");
        $finish;
      end
    join_none

    if (test_name == "resets")
      fork
        resets_schedule();
      join_none
    else if (test_name == "ready")
      fork
        ready_schedule();
      join_none
    else if (record_count > 0)
      fork
        interrupt_schedule();
      join_none
    else
      schedule_done = 1'b1;

    wait (lane_cycle >= lane_count);
    @(negedge clk_ln);

    if (!schedule_done)
      fail("the case ended before the run's schedule of stalls or resets");
    check_links();
    check_status();
    if (test_name == "params" && last_sizes[8:1] != 8'hFF)
      fail($sformatf("last words with only these byte counts were seen: %b", last_sizes[8:1]));
    if (test_name == "workload")
      report_rate();
    $display("FIGURE cycles %0d", lane_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
