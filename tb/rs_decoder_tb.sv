`timescale 1ns/1ps

module rs_decoder_tb;

  localparam int N = 254;
  localparam int K = 250;
  localparam int FRAME_SYMBOLS = 512;
  localparam int FRAME_ENTRIES = 128;
  localparam int DATA_SYMBOLS = 500;
  localparam int BEATS = 125;
  localparam int LAST_PAIR_ENTRY = 126;
  localparam int MAX_LATENCY = 9;
  localparam int SLOTS = 8;
  localparam int ERROR_LIMIT = 20;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        flush = 1'b0;
  logic        in_valid = 1'b0;
  logic [39:0] in_data = '0;
  logic        in_frame_start = 1'b0;
  logic        in_ready;
  logic        out_valid;
  logic [39:0] out_data;
  logic [3:0]  out_tag;
  logic        out_frame_start;
  logic        out_ready = 1'b1;
  logic [3:0]  corr_count;
  logic [3:0]  uncorr_count;

  rs_decoder dut (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_frame_start  (in_frame_start),
    .in_ready        (in_ready),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_tag         (out_tag),
    .out_frame_start (out_frame_start),
    .out_ready       (out_ready),
    .corr_count      (corr_count),
    .uncorr_count    (uncorr_count)
  );

  string test_name = "errors";
  int    seed = 1;
  real   period_ns = 1.778;
  int    frame_total = 120;
  int    error_count = 0;
  longint cycle = 0;

  // GF(2^10) with x^10 + x^3 + 1
  int gf_exp [2048];
  int gf_log [1024];
  int generator [5];

  // expected frames, a ring of SLOTS
  logic [9:0] sent [FRAME_SYMBOLS];
  logic [9:0] expect_symbol [SLOTS][DATA_SYMBOLS];
  bit         expect_tag [SLOTS][DATA_SYMBOLS];
  longint     accept_cycle [SLOTS];
  bit         latency_valid [SLOTS];
  int frames_sent = 0;
  int frames_accepted = 0;
  int frames_out = 0;
  int beat = 0;
  int flushes = 0;

  // counts
  int expect_corrected = 0;
  int expect_uncorrectable = 0;
  int frame_corrected = 0;
  int frame_uncorrectable = 0;
  int seen_corrected = 0;
  int seen_uncorrectable = 0;
  logic [3:0] corr_last = '0;
  logic [3:0] uncorr_last = '0;
  int miscorrected = 0;
  int position_rejects = 0;
  int corrected_by_errors [6];
  int max_latency = 0;
  int latency_checks = 0;

  // pacing and output state
  bit     ready_random = 1'b0;
  int     ready_percent = 100;
  bit     lane_pace = 1'b1;
  bit     flush_tests = 1'b0;
  bit     readout_busy = 1'b0;
  longint ready_low_cycle = -1;
  bit     offer_pending = 1'b0;
  logic [44:0] offer_beat = '0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish;
    end
  endtask

  function automatic int gf_mul(input int a, input int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int gf_div(input int a, input int b);
    if (a == 0)
      return 0;
    return gf_exp[gf_log[a] + 1023 - gf_log[b]];
  endfunction

  task automatic build_field();
    int value;
    value = 1;
    for (int i = 0; i < 2048; i++) begin
      gf_exp[i] = value;
      value = value << 1;
      if (value & 1024)
        value = value ^ 'h409;
    end
    gf_log[0] = -1;
    for (int i = 0; i < 1023; i++)
      gf_log[gf_exp[i]] = i;

    // (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3), generator[i] is the coefficient of x^i
    generator[0] = 1;
    for (int i = 1; i < 5; i++)
      generator[i] = 0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 4; i > 0; i--)
        generator[i] = generator[i - 1] ^ gf_mul(generator[i], gf_exp[j]);
      generator[0] = gf_mul(generator[0], gf_exp[j]);
    end
  endtask

  // codeword symbol i is the coefficient of x^(253 - i)
  task automatic encode(inout int word [N]);
    int remainder [4];
    int feedback;
    for (int i = 0; i < 4; i++)
      remainder[i] = 0;
    for (int i = 0; i < K; i++) begin
      feedback = word[i] ^ remainder[3];
      for (int j = 3; j > 0; j--)
        remainder[j] = remainder[j - 1] ^ gf_mul(feedback, generator[j]);
      remainder[0] = gf_mul(feedback, generator[0]);
    end
    for (int i = 0; i < 4; i++)
      word[K + i] = remainder[3 - i];
  endtask

  function automatic int syndrome(input int word [N], input int j);
    int value;
    value = 0;
    for (int i = 0; i < N; i++)
      value = gf_mul(value, gf_exp[j]) ^ word[i];
    return value;
  endfunction

  function automatic int valid_position(input int locator);
    if (locator == 0 || gf_log[locator] > N - 1)
      return -1;
    return N - 1 - gf_log[locator];
  endfunction

  function automatic int half_trace_root(input int c);
    for (int y = 0; y < 1024; y++)
      if ((gf_mul(y, y) ^ y) == c)
        return y;
    return -1;
  endfunction

  // Reference decoder, step by step as the specification states. Returns 0 clean, 1 corrected, 2 uncorrectable.
  function automatic int reference_decode(inout int word [N]);
    int s [4];
    int d;
    int n1;
    int n2;
    int c;
    int y;
    int x1;
    int x2;
    int y1;
    int p;
    int p1;
    int p2;

    for (int j = 0; j < 4; j++)
      s[j] = syndrome(word, j);
    if (s[0] == 0 && s[1] == 0 && s[2] == 0 && s[3] == 0)
      return 0;

    d = gf_mul(s[1], s[1]) ^ gf_mul(s[0], s[2]);
    if (d == 0) begin
      if (s[0] == 0 || gf_mul(s[1], s[3]) != gf_mul(s[2], s[2]))
        return 2;
      p = valid_position(gf_div(s[1], s[0]));
      if (p < 0) begin
        position_rejects++;
        return 2;
      end
      word[p] ^= s[0];
      return 1;
    end

    n1 = gf_mul(s[0], s[3]) ^ gf_mul(s[1], s[2]);
    n2 = gf_mul(s[1], s[3]) ^ gf_mul(s[2], s[2]);
    if (n1 == 0)
      return 2;
    c = gf_div(gf_mul(n2, d), gf_mul(n1, n1));
    y = half_trace_root(c);
    if (y < 0)
      return 2;
    x1 = gf_mul(gf_div(n1, d), y);
    x2 = x1 ^ gf_div(n1, d);
    p1 = valid_position(x1);
    p2 = valid_position(x2);
    if (p1 < 0 || p2 < 0 || p1 == p2) begin
      position_rejects++;
      return 2;
    end
    y1 = gf_div(gf_mul(s[1] ^ gf_mul(s[0], x2), d), n1);
    word[p1] ^= y1;
    word[p2] ^= y1 ^ s[0];
    return 1;
  endfunction

  // error patterns
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_MISCORRECT = 1;
  localparam int PATTERN_BEYOND = 2;

  task automatic add_errors(inout int word [N], input int count);
    int position [8];
    bit taken;
    for (int e = 0; e < count; e++) begin
      do begin
        position[e] = int'($urandom_range(0, N - 1));
        taken = 1'b0;
        for (int f = 0; f < e; f++)
          if (position[f] == position[e])
            taken = 1'b1;
      end while (taken);
      word[position[e]] ^= int'($urandom_range(1, 1023));
    end
  endtask

  // Three of the five terms of generator * x^shift leave the word two symbols from another codeword,
  // which is a miscorrection when all five lie inside the word and a rejected position when one lies beyond it.
  task automatic add_codeword_terms(inout int word [N], input int shift, input int count);
    int used;
    int position;
    used = 0;
    for (int i = 4; i >= 0 && used < count; i--) begin
      position = N - 1 - (shift + i);
      if (position >= 0 && position < N) begin
        word[position] ^= generator[i];
        used++;
      end
    end
  endtask

  function automatic int choose_error_count();
    int pick;
    pick = int'($urandom_range(0, 99));
    if (pick < 20)
      return 0;
    if (pick < 45)
      return 1;
    if (pick < 70)
      return 2;
    if (pick < 85)
      return 3;
    if (pick < 93)
      return 4;
    return int'($urandom_range(5, 8));
  endfunction

  task automatic make_frame(input int slot);
    int codeword [N];
    int original [N];
    int received [N];
    int count;
    int status;
    int kind;
    bit changed;

    frame_corrected = 0;
    frame_uncorrectable = 0;
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < K; i++)
        codeword[i] = int'($urandom_range(0, 1023));
      encode(codeword);
      for (int j = 0; j < 4; j++)
        if (syndrome(codeword, j) != 0)
          fail("bench encoder gives a nonzero syndrome");
      original = codeword;
      received = codeword;

      kind = PATTERN_RANDOM;
      count = 0;
      if (test_name != "clean") begin
        case ($urandom_range(0, 19))
          0: kind = PATTERN_MISCORRECT;
          1: kind = PATTERN_BEYOND;
          default: kind = PATTERN_RANDOM;
        endcase
      end
      if (kind == PATTERN_MISCORRECT) begin
        add_codeword_terms(received, int'($urandom_range(0, K - 1)), 3);
        count = 3;
      end else if (kind == PATTERN_BEYOND) begin
        add_codeword_terms(received, N - 4 + int'($urandom_range(0, 1)), 4);
        count = 4;
      end else if (test_name != "clean") begin
        count = choose_error_count();
        add_errors(received, count);
      end

      codeword = received;
      status = reference_decode(codeword);
      changed = 1'b0;
      for (int i = 0; i < K; i++)
        if (codeword[i] != original[i])
          changed = 1'b1;
      if (count <= 2 && (status == 2 || changed))
        fail($sformatf("bench reference decoder fails on %0d errors", count));
      if (kind == PATTERN_MISCORRECT && (status != 1 || !changed))
        fail("bench miscorrection pattern is not miscorrected by the reference");
      if (kind == PATTERN_BEYOND && status != 2)
        fail("bench pattern beyond the word is not rejected by the reference");
      if (status == 1 && changed)
        miscorrected++;
      if (status == 1)
        corrected_by_errors[count > 5 ? 5 : count]++;
      frame_corrected += status == 1 ? 1 : 0;
      frame_uncorrectable += status == 2 ? 1 : 0;

      for (int i = 0; i < N; i++)
        sent[2 * i + half] = 10'(received[i]);
      for (int i = 0; i < K; i++) begin
        expect_symbol[slot][2 * i + half] = status == 2 ? 10'(received[i]) : 10'(codeword[i]);
        expect_tag[slot][2 * i + half] = status == 2;
      end
    end

    // The reserved symbols must be ignored, so some frames carry garbage there.
    for (int i = 2 * N; i < FRAME_SYMBOLS; i++)
      sent[i] = test_name != "clean" && $urandom_range(0, 3) == 0 ? 10'($urandom_range(0, 1023)) : 10'h000;
  endtask

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // out_ready
  always @(posedge clk) begin
    if (ready_random)
      out_ready <= $urandom_range(0, 99) < ready_percent;
    else
      out_ready <= 1'b1;
    if (!out_ready)
      ready_low_cycle <= cycle;
  end

  // event counters, sampled every cycle
  always @(posedge clk) begin
    if (!rst) begin
      seen_corrected += int'(4'(corr_count - corr_last));
      seen_uncorrectable += int'(4'(uncorr_count - uncorr_last));
    end
    corr_last <= corr_count;
    uncorr_last <= uncorr_count;
  end

  // output check
  always @(posedge clk) begin
    int slot;
    int latency;
    logic [44:0] now_beat;

    now_beat = {out_frame_start, out_tag, out_data};
    if (!rst && offer_pending && (!out_valid || now_beat != offer_beat))
      fail("decoder withdraws or changes a beat before it is accepted");
    offer_pending = !rst && out_valid && !out_ready;
    offer_beat = now_beat;

    if (!rst && out_valid && beat == 0 && !readout_busy) begin
      slot = frames_out % SLOTS;
      if (frames_out >= frames_accepted)
        fail("decoder starts a frame before the frame's last codeword symbols are in");
      else begin
        latency = int'(cycle - accept_cycle[slot]);
        readout_busy = 1'b1;
        if (latency_valid[slot] && ready_low_cycle < accept_cycle[slot]) begin
          latency_checks++;
          if (latency > max_latency)
            max_latency = latency;
          latency_bound: assert (latency <= MAX_LATENCY)
            else $error("frame %0d: first beat %0d cycles after its last codeword symbols", frames_out, latency);
        end
      end
    end

    if (!rst && out_valid && out_ready) begin
      slot = frames_out % SLOTS;
      if (out_frame_start != (beat == 0))
        fail($sformatf("frame %0d beat %0d: out_frame_start is %b", frames_out, beat, out_frame_start));
      for (int k = 0; k < 4; k++) begin
        if (out_data[10 * k +: 10] != expect_symbol[slot][4 * beat + k] || out_tag[k] != expect_tag[slot][4 * beat + k])
          fail($sformatf("frame %0d data symbol %0d: got %h tag %b, expected %h tag %b", frames_out, 4 * beat + k,
                         out_data[10 * k +: 10], out_tag[k], expect_symbol[slot][4 * beat + k],
                         expect_tag[slot][4 * beat + k]));
      end
      beat++;
      if (beat == BEATS) begin
        beat = 0;
        frames_out++;
        readout_busy = 1'b0;
      end
    end

    // A flush drops the frame being received and every frame not yet read out, beats of this edge aside.
    if (!rst && flush) begin
      frames_out = frames_sent;
      frames_accepted = frames_sent;
      beat = 0;
      readout_busy = 1'b0;
      offer_pending = 1'b0;
      flushes++;
    end
  end

  // Inputs change a little after the clock edge, because Verilator lets a process resumed by an
  // edge update its signals before the design samples that edge.
  task automatic after_edge();
    #(0.1);
  endtask

  task automatic stop_input();
    after_edge();
    in_valid = 1'b0;
    in_frame_start = 1'b0;
  endtask

  // A paced entry comes at 0.582 entries per cycle on average, as a lane delivers them.
  task automatic send_entry(input int entry, input bit paced);
    if (paced)
      while ($urandom_range(0, 999) >= 582) begin
        stop_input();
        @(posedge clk);
      end
    after_edge();
    in_valid = 1'b1;
    in_frame_start = entry == 0;
    in_data = {sent[4 * entry + 3], sent[4 * entry + 2], sent[4 * entry + 1], sent[4 * entry]};
    do
      @(posedge clk);
    while (!in_ready);
    if (entry == LAST_PAIR_ENTRY) begin
      accept_cycle[frames_sent % SLOTS] = cycle;
      latency_valid[frames_sent % SLOTS] = !readout_busy && frames_out == frames_sent;
      frames_accepted = frames_sent + 1;
    end
  endtask

  task automatic flush_now();
    stop_input();
    @(posedge clk);
    after_edge();
    flush = 1'b1;
    @(posedge clk);
    after_edge();
    flush = 1'b0;
    @(posedge clk);
  endtask

  task automatic send_frames();
    int cut;
    for (int f = 0; f < frame_total; f++) begin
      if (frames_sent - frames_out >= SLOTS - 1) begin
        stop_input();
        wait (frames_sent - frames_out < SLOTS - 1);
      end
      make_frame(frames_sent % SLOTS);
      // Earlier frames are fully decoded 16 entries into the next one, so whether they count is settled.
      cut = flush_tests && f % 4 == 3 ? int'($urandom_range(16, LAST_PAIR_ENTRY - 1)) : FRAME_ENTRIES;
      for (int e = 0; e < FRAME_ENTRIES; e++) begin
        if (e == cut)
          break;
        send_entry(e, lane_pace || (f % 3 == 0));
      end
      if (cut < FRAME_ENTRIES) begin
        flush_now();
      end else begin
        expect_corrected += frame_corrected;
        expect_uncorrectable += frame_uncorrectable;
        frames_sent++;
      end
    end
  endtask

  initial begin
    int corrected_before;
    int uncorrectable_before;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < SLOTS; i++) begin
      accept_cycle[i] = 0;
      latency_valid[i] = 1'b0;
    end
    for (int i = 0; i < 6; i++)
      corrected_by_errors[i] = 0;
    build_field();

    case (test_name)
      "clean": begin
        frame_total = 24;
      end
      "errors": begin
        frame_total = 160;
        lane_pace = 1'b0;
      end
      "stall": begin
        frame_total = 120;
        ready_random = 1'b1;
        ready_percent = 62;
      end
      "flush": begin
        frame_total = 80;
        ready_random = 1'b1;
        ready_percent = 70;
        flush_tests = 1'b1;
      end
      default: begin
        fail({"unknown test ", test_name});
        $finish;
      end
    endcase

    fork
      begin
        #(real'(frame_total + 20) * 400.0 * period_ns);
        fail("watchdog: the run did not end");
        $finish;
      end
    join_none

    repeat (4)
      @(posedge clk);
    after_edge();
    rst = 1'b0;
    repeat (2)
      @(posedge clk);

    send_frames();
    stop_input();
    wait (frames_out == frames_sent);
    repeat (20)
      @(posedge clk);

    if (seen_corrected != expect_corrected || seen_uncorrectable != expect_uncorrectable)
      fail($sformatf("counted %0d corrected and %0d uncorrectable codewords, expected %0d and %0d",
                     seen_corrected, seen_uncorrectable, expect_corrected, expect_uncorrectable));
    if (latency_checks == 0)
      fail("no frame was timed against the latency bound");
    $display("frames %0d, flushes %0d, corrected %0d, uncorrectable %0d, miscorrected %0d, position rejects %0d",
             frames_out, flushes, seen_corrected, seen_uncorrectable, miscorrected, position_rejects);
    $display("corrected codewords by errors 0..5+: %0d %0d %0d %0d %0d %0d", corrected_by_errors[0],
             corrected_by_errors[1], corrected_by_errors[2], corrected_by_errors[3], corrected_by_errors[4],
             corrected_by_errors[5]);
    $display("latency: %0d frames timed, longest %0d cycles", latency_checks, max_latency);
    $display("clk_h cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
