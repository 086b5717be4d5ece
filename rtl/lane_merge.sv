module lane_merge (
  input  logic         clk_h,
  input  logic         rst_h,
  input  logic         h_phase,
  input  logic         flush,
  input  logic [3:0]   in_valid,
  input  logic [159:0] in_data,
  input  logic [15:0]  in_tag,
  input  logic [3:0]   in_frame_start,
  output logic         in_ready,
  input  logic         clk_q,
  input  logic         rst_q,
  output logic         word_valid,
  output logic [191:0] word_data,
  output logic [5:0]   word_tag,
  output logic         word_flush
);

  // Each lane holds up to ten bytes: a word takes six from every lane in each clk_q cycle
  // and a beat brings five, which keeps one word per clk_q cycle while the decoders deliver.
  // A beat always enters at the bottom and moves the older bytes up by five, so the oldest
  // byte sits at position count - 1 and only the word read needs a position mux.
  localparam int DEPTH = 10;

  logic [3:0]  count;
  logic [3:0]  count_left;
  logic        take;
  logic        push;
  logic        flush_pending;
  // packed, so that synthesis keeps one register per lane byte and does not merge the lanes
  // into a wider memory
  logic [3:0][DEPTH-1:0][7:0] lane_bytes;
  logic [3:0][DEPTH-1:0]      lane_tags;
  logic [7:0]  word_bytes [4][6];
  logic        word_tags [4][6];

  // word take and beat push
  assign take       = h_phase && count >= 4'd6 && !flush;
  assign count_left = take ? count - 4'd6 : count;
  assign in_ready   = !flush && count_left <= 4'(DEPTH - 5);
  assign push       = in_ready && in_valid[0];

  always_ff @(posedge clk_h) begin
    if (rst_h || flush)
      count <= 4'd0;
    else
      count <= push ? count_left + 4'd5 : count_left;
  end

  // lane byte buffers
  for (genvar n = 0; n < 4; n++) begin : gen_lane
    logic beat_tags [5];

    // a byte is tagged if either symbol under it is
    assign beat_tags[0] = in_tag[4*n];
    assign beat_tags[1] = in_tag[4*n] | in_tag[4*n + 1];
    assign beat_tags[2] = in_tag[4*n + 1] | in_tag[4*n + 2];
    assign beat_tags[3] = in_tag[4*n + 2] | in_tag[4*n + 3];
    assign beat_tags[4] = in_tag[4*n + 3];

    always_ff @(posedge clk_h) begin
      if (push) begin
        for (int p = 0; p < 5; p++) begin
          lane_bytes[n][p + 5] <= lane_bytes[n][p];
          lane_tags[n][p + 5]  <= lane_tags[n][p];
          lane_bytes[n][4 - p] <= in_data[40*n + 8*p +: 8];
          lane_tags[n][4 - p]  <= beat_tags[p];
        end
      end
    end

    // oldest six bytes
    always_comb begin
      for (int t = 0; t < 6; t++) begin
        word_bytes[n][t] = '0;
        word_tags[n][t]  = 1'b0;
        for (int c = 6; c <= DEPTH; c++) begin
          if (count == 4'(c)) begin
            word_bytes[n][t] = lane_bytes[n][c - 1 - t];
            word_tags[n][t]  = lane_tags[n][c - 1 - t];
          end
        end
      end
    end
  end

  // flush to the parser
  // A flush in the first clk_h cycle of a clk_q cycle is held one cycle for the clk_q edge.
  always_ff @(posedge clk_h) begin
    if (rst_h || h_phase)
      flush_pending <= 1'b0;
    else if (flush)
      flush_pending <= 1'b1;
  end

  // h to q transfer
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      word_valid <= 1'b0;
      word_flush <= 1'b0;
    end else begin
      word_valid <= take;
      word_flush <= flush || flush_pending;
    end
  end

  always_ff @(posedge clk_q) begin
    if (take) begin
      for (int t = 0; t < 6; t++) begin
        for (int b = 0; b < 4; b++)
          word_data[32*t + 8*b +: 8] <= word_bytes[b][t];
        word_tag[t] <= word_tags[0][t] | word_tags[1][t] | word_tags[2][t] | word_tags[3][t];
      end
    end
  end

  // lanes in step
  always_ff @(posedge clk_h)
    if (!rst_h && in_ready)
      assert ((in_valid == 4'b0000 || in_valid == 4'b1111)
              && (in_valid == 4'b0000 || in_frame_start == 4'b0000 || in_frame_start == 4'b1111));

endmodule
