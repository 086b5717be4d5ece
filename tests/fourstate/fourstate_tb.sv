`timescale 1ns/1ps

module fourstate_tb;

  localparam real PERIOD_LN = 0.889;
  localparam real HIGH_LN = 0.445;
  localparam real PERIOD_A = 3.98;
  localparam real PERIOD_B = 4.02;
  localparam real OFFSET_A = 0.7;
  localparam real OFFSET_B = 2.3;
  localparam int LANE_DEPTH = 1 << 16;
  localparam int REPORT_LIMIT = 5;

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

  // settings
  string lanes_path = "";
  int    run_cycles = 7000;
  int    reset_cycles = 16;
  int    link_reset_edges = 8;

  logic [47:0] lane_words [LANE_DEPTH];
  int          lane_count = 0;
  int          lane_cycle = 0;

  // clocks
  // test_clk keeps running in functional mode, where the clock muxes must keep it out.
  initial
    forever begin
      #(PERIOD_LN - HIGH_LN) clk_ln = 1'b1;
      #(HIGH_LN) clk_ln = 1'b0;
    end

  initial begin
    #(OFFSET_A);
    forever
      #(PERIOD_A / 2.0) clk_dsa = ~clk_dsa;
  end

  initial begin
    #(OFFSET_B);
    forever
      #(PERIOD_B / 2.0) clk_dsb = ~clk_dsb;
  end

  initial
    forever
      #(5.0) test_clk = ~test_clk;

  // edge counts
  int ln_edges = 0;
  int dsa_edges = 0;
  int dsb_edges = 0;

  always @(posedge clk_ln)
    ln_edges <= ln_edges + 1;

  always @(posedge clk_dsa)
    dsa_edges <= dsa_edges + 1;

  always @(posedge clk_dsb)
    dsb_edges <= dsb_edges + 1;

  // lane stimulus
  always @(posedge clk_ln) begin
    if (lane_cycle < lane_count)
      {rx3_data, rx2_data, rx1_data, rx0_data} <= lane_words[lane_cycle];
    else
      {rx3_data, rx2_data, rx1_data, rx0_data} <= '0;
    lane_cycle <= lane_cycle + 1;
  end

  // Ready is low in 5 of every 16 byte clock cycles, so that the output registers hold words.
  always @(posedge clk_dsa)
    dsa_ready <= (dsa_edges % 16) >= 5;

  always @(posedge clk_dsb)
    dsb_ready <= ((dsb_edges + 7) % 16) >= 5;

  // resets
  // All three resets are asserted from time 0. The link resets are released after
  // link_reset_edges of their clocks, rst_n after reset_cycles clk_ln cycles. With
  // reset_cycles = 0 rst_n is never asserted, which the specification does not allow.
  int release_edge = 0;

  initial begin
    void'($value$plusargs("lanes=%s", lanes_path));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("link_reset_edges=%d", link_reset_edges));

    if (lanes_path != "") begin
      int file;
      string line;
      logic [47:0] word;
      file = $fopen(lanes_path, "r");
      if (file == 0) begin
        $display("FOURSTATE FAIL: cannot read %s", lanes_path);
        $finish;
      end
      while (lane_count < LANE_DEPTH && $fgets(line, file) > 0)
        if ($sscanf(line, "%h", word) == 1) begin
          lane_words[lane_count] = word;
          lane_count++;
        end
      $fclose(file);
    end

    release_edge = reset_cycles;
    if (reset_cycles == 0)
      rst_n = 1'b1;
  end

  initial begin
    #(0.1);
    wait (ln_edges >= reset_cycles);
    #(0.1) rst_n = 1'b1;
  end

  initial begin
    #(0.1);
    wait (dsa_edges >= link_reset_edges);
    #(0.1) dsa_rst_n = 1'b1;
  end

  initial begin
    #(0.1);
    wait (dsb_edges >= link_reset_edges);
    #(0.1) dsb_rst_n = 1'b1;
  end

  // control outputs
  // The status outputs, st_clk and scan_out are checked at every falling clk_ln edge, and
  // each link's valid at every falling edge of its clock. keep, last and mark are checked
  // only while valid is high, since they are not defined while it is low. dsa_data and
  // dsb_data are left out: they carry payload from the line buffer and FIFO macros, which
  // start unknown, and bytes outside keep are not defined. Each check starts where the
  // specification defines the output: st_clk once the divider is loaded (4 clk_ln edges),
  // the status outputs in the first clk_q cycle after the rst_n release (4 clk_ln edges),
  // and valid once the link's reset synchronizer has seen its reset (4 byte clock edges).
  localparam int OUTPUTS = 14;

  string names [OUTPUTS] = '{"st_clk", "st_irq", "st_lock", "st_corr_count", "st_uncorr_count",
                             "st_lost_a_count", "st_lost_b_count", "st_cfg_error_count",
                             "st_resync_count", "scan_out", "dsa_valid", "dsa_keep/last/mark",
                             "dsb_valid", "dsb_keep/last/mark"};
  int      unknown_count [OUTPUTS];
  int      checked_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];
  int      sideband_idle_unknown [2];
  int      offered_words [2];
  realtime first_offer [2];

  task automatic judge(input int index, input bit unknown, input string value);
    checked_count[index]++;
    if (!unknown)
      return;
    if (unknown_count[index] == 0)
      first_unknown[index] = $realtime;
    last_unknown[index] = $realtime;
    unknown_count[index]++;
    if (unknown_count[index] <= REPORT_LIMIT)
      $display("FOURSTATE X: %s = %s at %0.3f ns", names[index], value, $realtime);
  endtask

  always @(negedge clk_ln) begin
    if (ln_edges >= 4)
      judge(0, $isunknown(st_clk), $sformatf("%b", st_clk));
    if (ln_edges >= release_edge + 4) begin
      judge(1, $isunknown(st_irq), $sformatf("%b", st_irq));
      judge(2, $isunknown(st_lock), $sformatf("%b", st_lock));
      judge(3, $isunknown(st_corr_count), $sformatf("%h", st_corr_count));
      judge(4, $isunknown(st_uncorr_count), $sformatf("%h", st_uncorr_count));
      judge(5, $isunknown(st_lost_a_count), $sformatf("%h", st_lost_a_count));
      judge(6, $isunknown(st_lost_b_count), $sformatf("%h", st_lost_b_count));
      judge(7, $isunknown(st_cfg_error_count), $sformatf("%h", st_cfg_error_count));
      judge(8, $isunknown(st_resync_count), $sformatf("%h", st_resync_count));
      judge(9, $isunknown(scan_out), $sformatf("%h", scan_out));
    end
  end

  // st_clk is a clock, so every change is judged as well as its level
  always @(st_clk)
    if (ln_edges >= 4)
      judge(0, $isunknown(st_clk), $sformatf("%b", st_clk));

  task automatic judge_link(input int link, input logic valid, input logic [7:0] keep,
                            input logic last, input logic mark);
    judge(10 + 2 * link, $isunknown(valid), $sformatf("%b", valid));
    if (valid !== 1'b0) begin
      judge(11 + 2 * link, $isunknown({keep, last, mark}), $sformatf("%b %b %b", keep, last, mark));
      if (offered_words[link] == 0)
        first_offer[link] = $realtime;
      offered_words[link]++;
    end else if ($isunknown({keep, last, mark})) begin
      sideband_idle_unknown[link]++;
    end
  endtask

  always @(negedge clk_dsa)
    if (dsa_edges >= 4)
      judge_link(0, dsa_valid, dsa_keep, dsa_last, dsa_mark);

  always @(negedge clk_dsb)
    if (dsb_edges >= 4)
      judge_link(1, dsb_valid, dsb_keep, dsb_last, dsb_mark);

  // summary
  initial begin
    int failures;
    #(0.2);
    wait (ln_edges >= release_edge + run_cycles);
    @(negedge clk_ln);

    failures = 0;
    if (lanes_path == "")
      lanes_path = "all zero";
    $display("four-state run: rst_n low for %0d clk_ln cycles, link resets for %0d byte clock edges, %0d clk_ln cycles after release, lanes %s",
             reset_cycles, link_reset_edges, run_cycles, lanes_path);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] > 0) begin
        failures++;
        $display("FOURSTATE FAIL: %s unknown in %0d of %0d checks, from %0.3f ns to %0.3f ns",
                 names[i], unknown_count[i], checked_count[i], first_unknown[i], last_unknown[i]);
      end else if (checked_count[i] == 0) begin
        failures++;
        $display("FOURSTATE FAIL: %s never checked", names[i]);
      end else begin
        $display("  %-20s known in all %0d checks", names[i], checked_count[i]);
      end
    end
    $display("  link A: %0d checks with valid not low from %0.3f ns, %0d with valid low and an unknown keep, last or mark",
             offered_words[0], first_offer[0], sideband_idle_unknown[0]);
    $display("  link B: %0d checks with valid not low from %0.3f ns, %0d with valid low and an unknown keep, last or mark",
             offered_words[1], first_offer[1], sideband_idle_unknown[1]);
    $display("  final status: lock %b corr %0d uncorr %0d lost %0d/%0d cfg %0d resync %0d",
             st_lock, st_corr_count, st_uncorr_count, st_lost_a_count, st_lost_b_count,
             st_cfg_error_count, st_resync_count);
    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d outputs unknown", failures);
    $finish;
  end

endmodule
