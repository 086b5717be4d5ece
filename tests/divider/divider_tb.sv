`timescale 1ns/1ps

module divider_tb;

  localparam real PERIOD_LN = 0.889;
  localparam real HIGH_LN = 0.445;
  localparam real PERIOD_TEST = 10.0;
  localparam real PERIOD_D = 4.0;
  localparam real DRIVE_NS = 0.1;
  localparam int RESET_CYCLES = 3;
  localparam int HOLD_EDGES = 12;
  localparam int WINDOW_EDGES = 40;
  localparam int TABLE_EDGES = 16;
  localparam int SHIFT_CYCLES = 37;

  logic        clk_ln = 1'b0;
  logic        rst_n = 1'b0;
  logic        clk_dsa = 1'b0;
  logic        dsa_rst_n = 1'b0;
  logic        clk_dsb = 1'b0;
  logic        dsb_rst_n = 1'b0;
  logic        test_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  logic [63:0] dsa_data;
  logic [7:0]  dsa_keep;
  logic        dsa_last;
  logic        dsa_mark;
  logic        dsa_valid;
  logic [63:0] dsb_data;
  logic [7:0]  dsb_keep;
  logic        dsb_last;
  logic        dsb_mark;
  logic        dsb_valid;
  logic        st_clk;
  logic        st_irq;
  logic [3:0]  st_lock;
  logic [15:0] st_corr_count;
  logic [15:0] st_uncorr_count;
  logic [7:0]  st_lost_a_count;
  logic [7:0]  st_lost_b_count;
  logic [7:0]  st_cfg_error_count;
  logic [7:0]  st_resync_count;
  logic [15:0] scan_out;

  cheonan_css dut (
    .clk_ln             (clk_ln),
    .rst_n              (rst_n),
    .rx0_data           (12'd0),
    .rx1_data           (12'd0),
    .rx2_data           (12'd0),
    .rx3_data           (12'd0),
    .clk_dsa            (clk_dsa),
    .dsa_rst_n          (dsa_rst_n),
    .dsa_data           (dsa_data),
    .dsa_keep           (dsa_keep),
    .dsa_last           (dsa_last),
    .dsa_mark           (dsa_mark),
    .dsa_valid          (dsa_valid),
    .dsa_ready          (1'b1),
    .clk_dsb            (clk_dsb),
    .dsb_rst_n          (dsb_rst_n),
    .dsb_data           (dsb_data),
    .dsb_keep           (dsb_keep),
    .dsb_last           (dsb_last),
    .dsb_mark           (dsb_mark),
    .dsb_valid          (dsb_valid),
    .dsb_ready          (1'b1),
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

  logic clk_ln_root;
  logic clk_h;
  logic clk_q;
  logic rst_ln;
  logic rst_h;
  logic rst_q;

`ifdef NETLIST
  // The final netlist is flat and repair renames nets, so the clocks are taken at the mux
  // cells. Synthesis merges rst_q into rst_h, which is the same register.
  assign clk_ln_root = dut.\u_clock_gen/u_root_mux/u_and_or .Y;
  assign clk_h = dut.\u_clock_gen/u_h_mux/u_and_or .Y;
  assign clk_q = dut.\u_clock_gen/u_q_mux/u_and_or .Y;
  assign rst_ln = dut.rst_ln;
  assign rst_h = dut.rst_h;
  assign rst_q = dut.rst_h;
`else
  assign clk_ln_root = dut.clk_ln_root;
  assign clk_h = dut.clk_h;
  assign clk_q = dut.clk_q;
  assign rst_ln = dut.rst_ln;
  assign rst_h = dut.rst_h;
  assign rst_q = dut.rst_q;
`endif

  // waveform
  initial begin
    string vcd;
    if ($value$plusargs("vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(1, clk_ln, rst_n, test_clk, test_mode, clk_ln_root, clk_h, clk_q, rst_ln, rst_h,
                rst_q, st_clk);
    end
  end

  // clocks
  initial
    forever begin
      #(PERIOD_LN - HIGH_LN) clk_ln = 1'b1;
      #(HIGH_LN) clk_ln = 1'b0;
    end

  initial
    forever
      #(PERIOD_D / 2.0) clk_dsa = ~clk_dsa;

  initial begin
    #(1.3);
    forever
      #(PERIOD_D / 2.0) clk_dsb = ~clk_dsb;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 100)
      $display("DIVIDER FAIL: %s (at %0.3f ns)", message, $realtime);
  endtask

  // edge times
  realtime ln_rise = -1.0;
  realtime test_rise = -1.0;
  realtime h_rise = -1.0;
  realtime q_rise = -1.0;

  always @(posedge clk_ln)
    ln_rise = $realtime;

  always @(posedge test_clk)
    test_rise = $realtime;

  // Rises are judged after a zero delay, because in one time step the bench may see a
  // clock rise before the rise of the clock that it is compared with.
  int shift_rises [4];

  always @(posedge clk_h) begin
    h_rise = $realtime;
    #0;
    if (!test_mode && ln_rise != h_rise)
      fail("clk_h rises without clk_ln");
    if (test_mode && test_rise != h_rise)
      fail("clk_h rises in shift mode without test_clk");
    if (test_mode)
      shift_rises[1]++;
  end

  always @(posedge clk_q) begin
    q_rise = $realtime;
    #0;
    if (!test_mode && ln_rise != q_rise)
      fail("clk_q rises without clk_ln");
    if (!test_mode && h_rise != q_rise)
      fail("clk_q rises without clk_h");
    if (test_mode && test_rise != q_rise)
      fail("clk_q rises in shift mode without test_clk");
    if (test_mode)
      shift_rises[2]++;
  end

  always @(posedge clk_ln_root) begin
    #0;
    if (test_mode) begin
      shift_rises[0]++;
      if (test_rise != $realtime)
        fail("clk_ln_root rises in shift mode without test_clk");
    end
  end

  always @(posedge st_clk) begin
    #0;
    if (q_rise != $realtime)
      fail("st_clk rises without clk_q");
    if (test_mode)
      shift_rises[3]++;
  end

  // pulse widths
  // No level of a divided clock may last less than one clk_ln period, also at reset and
  // at the change of mode. The first known level starts the measurement.
  realtime h_change = 0.0;
  realtime q_change = 0.0;
  bit      h_known = 1'b0;
  bit      q_known = 1'b0;
  realtime h_shortest = 1.0e9;
  realtime q_shortest = 1.0e9;

  always @(clk_h) begin
    if (h_known && !$isunknown(clk_h)) begin
      if ($realtime - h_change < PERIOD_LN - 0.002)
        fail($sformatf("clk_h level lasts only %0.3f ns", $realtime - h_change));
      if ($realtime - h_change < h_shortest)
        h_shortest = $realtime - h_change;
    end
    h_change = $realtime;
    h_known = !$isunknown(clk_h);
  end

  always @(clk_q) begin
    if (q_known && !$isunknown(clk_q)) begin
      if ($realtime - q_change < PERIOD_LN - 0.002)
        fail($sformatf("clk_q level lasts only %0.3f ns", $realtime - q_change));
      if ($realtime - q_change < q_shortest)
        q_shortest = $realtime - q_change;
    end
    q_change = $realtime;
    q_known = !$isunknown(clk_q);
  end

  // divided clocks stop low in reset
  bit loaded = 1'b0;
  int stopped_cycles = 0;

  always @(posedge clk_ln)
    loaded <= !test_mode && rst_ln === 1'b1;

  always @(negedge clk_ln)
    if (loaded) begin
      stopped_cycles++;
      if (clk_h !== 1'b0 || clk_q !== 1'b0)
        fail($sformatf("divided clocks not held low in reset: clk_h %b clk_q %b", clk_h, clk_q));
    end

  // window after each release
  // Edge E0 is the clk_ln edge at which the clk_ln reset releases, and E1 to E40 follow it.
  bit      window_open = 1'b0;
  bit      window_done = 1'b0;
  int      edge_index = 0;
  realtime edge_time [WINDOW_EDGES + 1];
  logic    h_seen_reset [WINDOW_EDGES + 1];
  logic    q_seen_reset [WINDOW_EDGES + 1];
  realtime h_times [$];
  realtime q_times [$];
  int      h_fall_edge = -1;
  int      q_fall_edge = -1;

  always @(negedge rst_ln)
    if (!test_mode && ln_rise == $realtime && !window_open) begin
      window_open = 1'b1;
      window_done = 1'b0;
      edge_index = 0;
      edge_time[0] = $realtime;
      h_times.delete();
      q_times.delete();
      h_fall_edge = -1;
      q_fall_edge = -1;
    end

  always @(posedge clk_ln)
    if (window_open) begin
      edge_index++;
      edge_time[edge_index] = $realtime;
      h_seen_reset[edge_index] = rst_h;
      q_seen_reset[edge_index] = rst_q;
    end

  always @(posedge clk_h)
    if (window_open)
      h_times.push_back($realtime);

  always @(posedge clk_q)
    if (window_open)
      q_times.push_back($realtime);

  always @(negedge rst_h)
    if (window_open && h_fall_edge < 0)
      h_fall_edge = ln_rise == $realtime ? edge_index : -2;

  always @(negedge rst_q)
    if (window_open && q_fall_edge < 0)
      q_fall_edge = ln_rise == $realtime ? edge_index : -2;

  always @(negedge clk_ln)
    if (window_open && edge_index >= WINDOW_EDGES) begin
      window_open = 1'b0;
      window_done = 1'b1;
    end

  function automatic int edge_of(input realtime t);
    for (int k = 1; k <= WINDOW_EDGES; k++)
      if (edge_time[k] == t)
        return k;
    return -1;
  endfunction

  function automatic bit h_rises_at(input realtime t);
    foreach (h_times[i])
      if (h_times[i] == t)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit q_rises_at(input realtime t);
    foreach (q_times[i])
      if (q_times[i] == t)
        return 1'b1;
    return 1'b0;
  endfunction

  // Judges the window that just closed against the reset sequence of the specification:
  // clk_h rises on E1, E3, ... and clk_q on E1, E5, ..., every clk_q rise with a clk_h and a
  // clk_ln rise, rst_h and rst_q fall together on E12, and the divided domains see reset on
  // 6 clk_h and 3 clk_q edges and leave it on E13, where both clocks rise.
  int h_edges [$];
  int q_edges [$];

  task automatic judge_window(input string name, input bit with_table);
    int h_in_reset;
    int q_in_reset;
    int first_out;
    string line;

    h_edges.delete();
    q_edges.delete();
    h_in_reset = 0;
    q_in_reset = 0;
    first_out = -1;
    foreach (h_times[i]) begin
      int k;
      k = edge_of(h_times[i]);
      if (k < 0)
        fail($sformatf("%s: clk_h rise at %0.3f ns is not on a clk_ln rise", name, h_times[i]));
      h_edges.push_back(k);
      if (k > 0 && h_seen_reset[k] === 1'b1)
        h_in_reset++;
      if (k > 0 && h_seen_reset[k] === 1'b0 && first_out < 0)
        first_out = k;
    end
    foreach (q_times[i]) begin
      int k;
      k = edge_of(q_times[i]);
      if (k < 0)
        fail($sformatf("%s: clk_q rise at %0.3f ns is not on a clk_ln rise", name, q_times[i]));
      if (!h_rises_at(q_times[i]))
        fail($sformatf("%s: clk_q rise at %0.3f ns without a clk_h rise", name, q_times[i]));
      q_edges.push_back(k);
      if (k > 0 && q_seen_reset[k] === 1'b1)
        q_in_reset++;
    end

    if (h_edges.size() != WINDOW_EDGES / 2)
      fail($sformatf("%s: %0d clk_h rises in %0d clk_ln edges", name, h_edges.size(), WINDOW_EDGES));
    foreach (h_edges[i])
      if (h_edges[i] != 2 * i + 1)
        fail($sformatf("%s: clk_h rise %0d on E%0d, expected E%0d", name, i, h_edges[i], 2 * i + 1));
    if (q_edges.size() != WINDOW_EDGES / 4)
      fail($sformatf("%s: %0d clk_q rises in %0d clk_ln edges", name, q_edges.size(), WINDOW_EDGES));
    foreach (q_edges[i])
      if (q_edges[i] != 4 * i + 1)
        fail($sformatf("%s: clk_q rise %0d on E%0d, expected E%0d", name, i, q_edges[i], 4 * i + 1));

    if (h_fall_edge != HOLD_EDGES || q_fall_edge != HOLD_EDGES)
      fail($sformatf("%s: rst_h falls on E%0d and rst_q on E%0d, expected E%0d", name, h_fall_edge,
                     q_fall_edge, HOLD_EDGES));
    if (h_in_reset != HOLD_EDGES / 2 || q_in_reset != HOLD_EDGES / 4)
      fail($sformatf("%s: %0d clk_h and %0d clk_q rises in reset, expected %0d and %0d", name,
                     h_in_reset, q_in_reset, HOLD_EDGES / 2, HOLD_EDGES / 4));
    if (first_out != HOLD_EDGES + 1 || !q_rises_at(edge_time[HOLD_EDGES + 1]))
      fail($sformatf("%s: first clk_h rise out of reset on E%0d, expected E%0d with clk_q", name,
                     first_out, HOLD_EDGES + 1));

    if (with_table) begin
      $display("  rst_h and rst_q as sampled by the edge");
      $display("  %-5s %10s  %-6s %-6s %-6s %-6s", "edge", "time ns", "clk_h", "clk_q", "rst_h", "rst_q");
      for (int k = 0; k <= TABLE_EDGES; k++)
        $display("  E%-4d %10.3f  %-6s %-6s %-6b %-6b", k, edge_time[k],
                 h_rises_at(edge_time[k]) ? "rise" : "-", q_rises_at(edge_time[k]) ? "rise" : "-",
                 k == 0 ? 1'b1 : h_seen_reset[k], k == 0 ? 1'b1 : q_seen_reset[k]);
    end
    line = $sformatf("  E0 %0.3f ns: clk_h rises on E%0d", edge_time[0], h_edges.size() > 0 ? h_edges[0] : -1);
    for (int i = 1; i < h_edges.size() && i < 4; i++)
      line = {line, $sformatf(", E%0d", h_edges[i])};
    line = {line, $sformatf(" ... (%0d rises), clk_q on E%0d", h_edges.size(), q_edges.size() > 0 ? q_edges[0] : -1)};
    for (int i = 1; i < q_edges.size() && i < 4; i++)
      line = {line, $sformatf(", E%0d", q_edges[i])};
    $display("%s ... (%0d rises)", line, q_edges.size());
    $display("  rst_h falls on E%0d and rst_q on E%0d, clk_h samples reset on %0d edges and clk_q on %0d, first clk_h edge out of reset E%0d",
             h_fall_edge, q_fall_edge, h_in_reset, q_in_reset, first_out);
  endtask

  task automatic wait_window(input string name, input bit with_table);
    wait (window_done);
    window_done = 1'b0;
    judge_window(name, with_table);
  endtask

  task automatic after_ln_edge(input int edges);
    repeat (edges)
      @(posedge clk_ln);
    #(DRIVE_NS);
  endtask

  task automatic reset_pulse();
    rst_n = 1'b0;
    after_ln_edge(RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  // scan shift
  int shift_reset_edges = 2;

  // rst_n is high during shift, so the bypassed divider runs on test_clk and stops in any
  // state. rst_n must then be low on two test_clk edges before test_mode falls: they load
  // the divider with (0,0) and fill the synchronizer, so that the bypass muxes switch to two
  // low clocks and a short clk_ln_root pulse at the switch only loads the divider again.
  // With shift_reset_edges=0 the divider keeps its shift state and clk_h restarts with a
  // pulse shorter than a clk_ln period.
  task automatic shift_and_return(input int cycles, input bit clk_ln_high, input bit with_table);
    realtime switched;

    @(posedge clk_q);
    after_ln_edge(1);
    rst_n = 1'b0;
    after_ln_edge(RESET_CYCLES);
    @(negedge clk_ln);
    #(DRIVE_NS);
    test_mode = 1'b1;
    #(1.0);
    scan_en = 1'b1;
    rst_n = 1'b1;
    foreach (shift_rises[i])
      shift_rises[i] = 0;
    repeat (cycles) begin
      #(PERIOD_TEST / 2.0) test_clk = 1'b1;
      #(PERIOD_TEST / 2.0) test_clk = 1'b0;
    end
    #(1.0);
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (shift_reset_edges) begin
      #(PERIOD_TEST / 2.0) test_clk = 1'b1;
      #(PERIOD_TEST / 2.0) test_clk = 1'b0;
    end
    #(1.0);
    if (clk_ln_high)
      @(posedge clk_ln);
    else
      @(negedge clk_ln);
    #(DRIVE_NS);
    test_mode = 1'b0;
    switched = $realtime;

    $display("");
    $display("scan shift: %0d test_clk cycles, then %0d with rst_n low; rises in shift: clk_ln_root %0d, clk_h %0d, clk_q %0d, st_clk %0d",
             cycles, shift_reset_edges, shift_rises[0], shift_rises[1], shift_rises[2], shift_rises[3]);
    foreach (shift_rises[i])
      if (shift_rises[i] != cycles + shift_reset_edges)
        fail("a clock in shift mode does not follow test_clk");
    after_ln_edge(RESET_CYCLES);
    rst_n = 1'b1;
    $display("after return from scan shift: test_mode low at %0.3f ns with clk_ln %0d, rst_n released at %0.3f ns",
             switched, clk_ln_high, $realtime);
    wait_window("shift return", with_table);
  endtask

  // schedule
  initial begin
    realtime released;

    $display("divider phase, clk_ln period %0.3f ns, zero-delay cell models, rst_n low for %0d clk_ln cycles each time",
             PERIOD_LN, RESET_CYCLES);

    // power-up
    fork
      begin
        after_ln_edge(RESET_CYCLES);
        rst_n = 1'b1;
        released = $realtime;
      end
      begin
        repeat (3)
          @(posedge clk_dsa);
        #(DRIVE_NS);
        dsa_rst_n = 1'b1;
      end
      begin
        repeat (3)
          @(posedge clk_dsb);
        #(DRIVE_NS);
        dsb_rst_n = 1'b1;
      end
    join
    $display("");
    $display("after power-up: rst_n released at %0.3f ns", released);
    wait_window("power-up", 1'b1);

    // rst_n at each phase of clk_q, counted in clk_ln edges after a clk_q rise
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge clk_q);
      after_ln_edge(phase);
      $display("");
      $display("after rst_n asserted %0d clk_ln edges after a clk_q rise, at %0.3f ns", phase, $realtime);
      reset_pulse();
      wait_window($sformatf("phase %0d", phase), 1'b0);
    end

    void'($value$plusargs("shift_reset_edges=%d", shift_reset_edges));
    shift_and_return(SHIFT_CYCLES, 1'b0, 1'b1);
    shift_and_return(SHIFT_CYCLES + 2, 1'b1, 1'b0);

    after_ln_edge(8);
    $display("");
    $display("shortest level: clk_h %0.3f ns, clk_q %0.3f ns; divided clocks held low in %0d clk_ln cycles of reset",
             h_shortest, q_shortest, stopped_cycles);
    if (errors == 0)
      $display("DIVIDER PASS");
    else
      $display("DIVIDER FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(3000.0);
    fail("watchdog: the schedule did not end");
    $display("DIVIDER FAIL: %0d errors", errors);
    $finish;
  end

endmodule
