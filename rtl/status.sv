module status (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  locked,
  input  logic [15:0] corr_count,
  input  logic [15:0] uncorr_count,
  input  logic [3:0]  resync_count,
  input  logic [3:0]  mtp_error_count,
  input  logic [3:0]  cfg_error_count,
  input  logic [7:0]  irq_enable,
  input  logic [3:0]  lost_a_count,
  input  logic [3:0]  lost_b_count,
  output logic [3:0]  st_lock,
  output logic [15:0] st_corr_count,
  output logic [15:0] st_uncorr_count,
  output logic [7:0]  st_lost_a_count,
  output logic [7:0]  st_lost_b_count,
  output logic [7:0]  st_cfg_error_count,
  output logic [7:0]  st_resync_count,
  output logic        st_irq
);

  // samples of the source counters
  logic [15:0] corr_sample;
  logic [15:0] uncorr_sample;
  logic [3:0]  resync_sample;
  logic [3:0]  mtp_sample;
  logic [3:0]  cfg_sample;
  logic [3:0]  lost_a_sample;
  logic [3:0]  lost_b_sample;
  logic [15:0] corr_last;
  logic [15:0] uncorr_last;
  logic [3:0]  resync_last;
  logic [3:0]  mtp_last;
  logic [3:0]  cfg_last;
  logic [3:0]  lost_a_last;
  logic [3:0]  lost_b_last;
  logic        sampled;

  always_ff @(posedge clk) begin
    corr_sample   <= corr_count;
    uncorr_sample <= uncorr_count;
    resync_sample <= resync_count;
    mtp_sample    <= mtp_error_count;
    cfg_sample    <= cfg_error_count;
    lost_a_sample <= lost_a_count;
    lost_b_sample <= lost_b_count;
    corr_last     <= corr_sample;
    uncorr_last   <= uncorr_sample;
    resync_last   <= resync_sample;
    mtp_last      <= mtp_sample;
    cfg_last      <= cfg_sample;
    lost_a_last   <= lost_a_sample;
    lost_b_last   <= lost_b_sample;
  end

  // events since the last sample
  logic [3:0] corr_step [4];
  logic [3:0] uncorr_step [4];
  logic [5:0] corr_events;
  logic [5:0] uncorr_events;
  logic [3:0] resync_events;
  logic [3:0] mtp_events;
  logic [3:0] cfg_events;
  logic [3:0] lost_a_events;
  logic [3:0] lost_b_events;

  always_comb begin
    corr_events = '0;
    uncorr_events = '0;
    for (int lane = 0; lane < 4; lane++) begin
      corr_step[lane] = corr_sample[4*lane +: 4] - corr_last[4*lane +: 4];
      uncorr_step[lane] = uncorr_sample[4*lane +: 4] - uncorr_last[4*lane +: 4];
      corr_events = corr_events + 6'(corr_step[lane]);
      uncorr_events = uncorr_events + 6'(uncorr_step[lane]);
    end
  end

  assign resync_events = resync_sample - resync_last;
  assign mtp_events = mtp_sample - mtp_last;
  assign cfg_events = cfg_sample - cfg_last;
  assign lost_a_events = lost_a_sample - lost_a_last;
  assign lost_b_events = lost_b_sample - lost_b_last;

  // Lane lock-loss events (from release 1.1): the previous value of st_lock, kept without a
  // reset like the counter samples. A stale value after reset cannot raise st_irq, since every
  // interrupt enable is 0 from reset to the next picture start, and by then lock_last holds the
  // previous st_lock. The comparison reads registered clk_q values only.
  logic [3:0] lock_last;
  logic       lock_fall;

  always_ff @(posedge clk) begin
    lock_last <= st_lock;
  end

  assign lock_fall = |(lock_last & ~st_lock);

  // counters and interrupt
  logic irq_event;

  assign irq_event = (irq_enable[0] && uncorr_events != '0)
                  || (irq_enable[1] && (lost_a_events != '0 || lost_b_events != '0))
                  || (irq_enable[2] && cfg_events != '0)
                  || (irq_enable[3] && (resync_events != '0 || mtp_events != '0))
                  || (irq_enable[4] && corr_events != '0)
                  || (irq_enable[5] && lock_fall);

  // the first cycle after reset only loads the samples, so counts that moved in reset are not added
  always_ff @(posedge clk) begin
    if (rst) begin
      sampled            <= 1'b0;
      st_lock            <= '0;
      st_corr_count      <= '0;
      st_uncorr_count    <= '0;
      st_lost_a_count    <= '0;
      st_lost_b_count    <= '0;
      st_cfg_error_count <= '0;
      st_resync_count    <= '0;
      st_irq             <= 1'b0;
    end else begin
      sampled            <= 1'b1;
      st_lock            <= locked;
      if (sampled) begin
        st_corr_count      <= st_corr_count + 16'(corr_events);
        st_uncorr_count    <= st_uncorr_count + 16'(uncorr_events);
        st_lost_a_count    <= st_lost_a_count + 8'(lost_a_events);
        st_lost_b_count    <= st_lost_b_count + 8'(lost_b_events);
        st_cfg_error_count <= st_cfg_error_count + 8'(cfg_events);
        st_resync_count    <= st_resync_count + 8'(resync_events) + 8'(mtp_events);
        st_irq             <= irq_event;
      end
    end
  end

endmodule
