module lane_lock (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] rx_data,
  output logic [11:0] word,
  output logic [3:0]  word_phase,
  output logic        locked,
  output logic [3:0]  lock_loss_count,
  output logic        block_control,
  output logic        block_error
);

  localparam logic [3:0] HEADER_DATA    = 4'b0011;
  localparam logic [3:0] HEADER_CONTROL = 4'b1100;

  logic [11:0] rx_current;
  logic [11:0] rx_previous;
  logic [23:0] window;
  logic [11:0] offset_select;
  logic [3:0]  phase;
  logic [2:0]  valid_run;
  logic        lock_state;
  logic        lose;
  logic [1:0]  error_count;
  logic [3:0]  good_run;
  logic [11:0] is_data;
  logic [11:0] is_control;
  logic [11:0] selected_word;
  logic        header_data;
  logic        header_control;
  logic        header_valid;
  logic        check;
  logic [3:0]  phase_next;

  // input window
  always_ff @(posedge clk) begin
    rx_current  <= rx_data;
    rx_previous <= rx_current;
  end

  assign window = {rx_current, rx_previous};

  // header candidates
  // Every offset is classified in parallel, so the lock loop only sees a one-hot AND-OR
  // after the offset register.
  always_comb begin
    for (int o = 0; o < 12; o++) begin
      is_data[o]    = window[o +: 4] == HEADER_DATA;
      is_control[o] = window[o +: 4] == HEADER_CONTROL;
    end
  end

  assign header_data    = |(offset_select & is_data);
  assign header_control = |(offset_select & is_control);
  assign header_valid   = header_data | header_control;
  assign check          = phase == 4'd0;
  assign lose           = lock_state && !header_valid && error_count == 2'd3;

  // Phase 11 stands for phase 0 without a check. It follows the step from offset 11,
  // so that this candidate is also tested one block after the last one.
  always_comb begin
    if (phase == 4'd10)
      phase_next = 4'd0;
    else if (phase == 4'd11)
      phase_next = 4'd1;
    else
      phase_next = phase + 4'd1;
  end

  // realignment select
  always_comb begin
    selected_word = '0;
    for (int o = 0; o < 12; o++)
      if (offset_select[o])
        selected_word = selected_word | window[o +: 12];
  end

  // lock state
  always_ff @(posedge clk) begin
    if (rst) begin
      offset_select   <= 12'd1;
      phase           <= 4'd0;
      valid_run       <= 3'd0;
      lock_state      <= 1'b0;
      error_count     <= 2'd0;
      good_run        <= 4'd0;
      lock_loss_count <= 4'd0;
    end else if (!check) begin
      phase <= phase_next;
    end else if (!lock_state) begin
      if (header_valid) begin
        phase     <= 4'd1;
        valid_run <= valid_run + 3'd1;
        if (valid_run == 3'd7) begin
          lock_state  <= 1'b1;
          error_count <= 2'd0;
          good_run    <= 4'd0;
        end
      end else begin
        valid_run <= 3'd0;
        if (offset_select[11]) begin
          offset_select <= 12'd1;
          phase         <= 4'd11;
        end else begin
          offset_select <= offset_select << 1;
          phase         <= 4'd1;
        end
      end
    end else begin
      phase <= 4'd1;
      if (header_valid) begin
        good_run <= good_run + 4'd1;
        if (good_run == 4'd15)
          error_count <= 2'd0;
      end else begin
        good_run <= 4'd0;
        if (lose) begin
          lock_state      <= 1'b0;
          valid_run       <= 3'd0;
          lock_loss_count <= lock_loss_count + 4'd1;
        end else begin
          error_count <= error_count + 2'd1;
        end
      end
    end
  end

  // aligned word
  always_ff @(posedge clk)
    word <= selected_word;

  // A block counts as locked when the lane was locked before its header and stays
  // locked after it: the header that completes lock and the one that loses it are not
  // passed on.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_phase    <= 4'd0;
      locked        <= 1'b0;
      block_control <= 1'b0;
      block_error   <= 1'b0;
    end else begin
      word_phase <= phase;
      if (check) begin
        locked        <= lock_state && !lose;
        block_control <= header_control;
        block_error   <= !header_valid;
      end
    end
  end

endmodule
