module lane_gearbox (
  input  logic        clk_ln,
  input  logic        rst_ln,
  input  logic        ln_phase,
  input  logic [11:0] word,
  input  logic [3:0]  word_phase,
  input  logic        locked,
  input  logic        block_control,
  input  logic        block_error,
  input  logic        clk_h,
  input  logic        rst_h,
  output logic        entry_valid,
  output logic [39:0] entry_data,
  output logic [5:0]  entry_tag,
  output logic        entry_locked,
  output logic        frame_error
);

  logic [11:0] first_word;
  logic        first_start;
  logic        first_control;
  logic        first_error;
  logic        first_locked;
  logic        second_start;
  logic [23:0] join_data;
  logic        join_start;
  logic        join_second;
  logic        join_control;
  logic        join_first_error;
  logic        join_second_error;
  logic        join_locked;

  logic [23:0] pair_data;
  logic        pair_start;
  logic        pair_second;
  logic        pair_control;
  logic        pair_first_error;
  logic        pair_second_error;
  logic        pair_locked;

  logic        framed;
  logic [5:0]  block_index;
  logic [39:0] accumulator;
  logic [5:0]  fill;
  logic        fill_error;
  logic [6:0]  entry_index;

  logic        frame_end;
  logic        header_error;
  logic        header_data;
  logic        reframe;
  logic        misplaced;
  logic        unframe;
  logic        active;
  logic        frame_begin;
  logic [5:0]  start_fill;
  logic [5:0]  position;
  logic [39:0] base;
  logic        base_error;
  logic [4:0]  first_bits;
  logic [5:0]  pair_bits;
  logic [6:0]  total;
  logic [6:0]  second_at;
  logic [63:0] combined;
  logic        wrap;
  logic        emit;
  logic        emit_error;
  logic        left_error;

  // first word of each pair
  always_ff @(posedge clk_ln)
    if (ln_phase)
      first_word <= word;

  always_ff @(posedge clk_ln) begin
    if (rst_ln) begin
      first_start   <= 1'b0;
      first_control <= 1'b0;
      first_error   <= 1'b0;
      first_locked  <= 1'b0;
    end else if (ln_phase) begin
      first_start   <= word_phase == 4'd0;
      first_control <= block_control;
      first_error   <= block_error;
      first_locked  <= locked;
    end
  end

  // header strip and pairing
  // The pair is taken on the clk_ln edge between two clk_h edges and holds across the
  // next one, so that the clk_h side never samples a register that changes on its own
  // edge. A pair holds at most one block start and carries 20 or 24 payload bits.
  assign second_start = word_phase == 4'd0;

  always_ff @(posedge clk_ln) begin
    if (!ln_phase) begin
      if (first_start)
        join_data <= {4'd0, word, first_word[11:4]};
      else if (second_start)
        join_data <= {4'd0, word[11:4], first_word};
      else
        join_data <= {word, first_word};
    end
  end

  always_ff @(posedge clk_ln) begin
    if (rst_ln) begin
      join_start        <= 1'b0;
      join_second       <= 1'b0;
      join_control      <= 1'b0;
      join_first_error  <= 1'b0;
      join_second_error <= 1'b0;
      join_locked       <= 1'b0;
    end else if (!ln_phase) begin
      join_start        <= first_start | second_start;
      join_second       <= second_start;
      join_control      <= first_start ? first_control : block_control;
      join_first_error  <= first_error;
      join_second_error <= block_error;
      join_locked       <= first_locked & locked;
    end
  end

  // ln to h transfer
  always_ff @(posedge clk_h)
    pair_data <= join_data;

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      pair_start        <= 1'b0;
      pair_second       <= 1'b0;
      pair_control      <= 1'b0;
      pair_first_error  <= 1'b0;
      pair_second_error <= 1'b0;
      pair_locked       <= 1'b0;
    end else begin
      pair_start        <= join_start;
      pair_second       <= join_second;
      pair_control      <= join_control;
      pair_first_error  <= join_first_error;
      pair_second_error <= join_second_error;
      pair_locked       <= join_locked;
    end
  end

  // framing
  assign frame_end    = block_index == 6'd39;
  assign header_error = pair_second ? pair_second_error : pair_first_error;
  assign header_data  = pair_start && !pair_control && !header_error;
  assign reframe      = pair_locked && pair_start && pair_control && !(framed && frame_end);
  assign misplaced    = pair_locked && framed && pair_start && (pair_control ? !frame_end : header_data && frame_end);
  assign unframe      = !pair_locked || (framed && header_data && frame_end);
  assign active       = reframe || (framed && !unframe);
  assign frame_begin  = active && pair_start && (reframe || frame_end);

  // packing
  // A new frame start discards what is held. When it lies in the second word, the first
  // word still completes one entry, which is dropped, and the frame begins at bit 0 of the next.
  assign start_fill = pair_second ? 6'd28 : 6'd0;
  assign base       = reframe ? '0 : accumulator;
  assign base_error = !reframe && fill_error;
  assign first_bits = pair_start && !pair_second ? 5'd8 : 5'd12;
  assign pair_bits  = pair_start ? 6'd20 : 6'd24;

  assign position  = reframe ? start_fill : fill;
  assign total     = {1'b0, position} + {1'b0, pair_bits};
  assign second_at = {1'b0, position} + {2'b0, first_bits};
  assign combined  = {24'd0, base} | ({40'd0, pair_data} << position);
  assign wrap      = total >= 7'd40;
  assign emit      = active && wrap && !(reframe && pair_second);

  assign emit_error = base_error | pair_first_error | (second_at < 7'd40 && pair_second_error);
  assign left_error = (second_at > 7'd40 && pair_first_error) | (total > 7'd40 && pair_second_error);

  // framing always resumes with a reframe, which ignores the accumulator
  always_ff @(posedge clk_h) begin
    if (active) begin
      if (wrap)
        accumulator <= {16'd0, combined[63:40]};
      else
        accumulator <= combined[39:0];
    end
  end

  always_ff @(posedge clk_h) begin
    if (rst_h || !active) begin
      fill       <= 6'd0;
      fill_error <= 1'b0;
    end else if (wrap) begin
      fill       <= 6'(total - 7'd40);
      fill_error <= left_error;
    end else begin
      fill       <= total[5:0];
      fill_error <= base_error | pair_first_error | pair_second_error;
    end
  end

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      framed      <= 1'b0;
      block_index <= 6'd0;
      entry_index <= 7'd0;
    end else begin
      if (reframe)
        framed <= 1'b1;
      else if (unframe)
        framed <= 1'b0;
      if (frame_begin)
        block_index <= 6'd0;
      else if (active && pair_start)
        block_index <= block_index + 6'd1;
      if (!active || reframe)
        entry_index <= 7'd0;
      else if (emit)
        entry_index <= entry_index + 7'd1;
    end
  end

  // entries
  always_ff @(posedge clk_h)
    if (emit)
      entry_data <= combined[39:0];

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      entry_valid  <= 1'b0;
      entry_tag    <= 6'd0;
      entry_locked <= 1'b0;
      frame_error  <= 1'b0;
    end else begin
      entry_valid  <= emit;
      entry_tag    <= {entry_index[3:0], emit_error, entry_index == 7'd0};
      entry_locked <= pair_locked;
      frame_error  <= misplaced;
    end
  end

  always_ff @(posedge clk_h)
    if (!rst_h && frame_begin && !reframe)
      assert (pair_second ? fill == 6'd28 && entry_index == 7'd127 : fill == 6'd0 && entry_index == 7'd0);

endmodule
