module rs_decoder #(
  parameter int RS_PAR = cheonan_pkg::RS_PAR
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic        in_valid,
  input  logic [39:0] in_data,
  input  logic        in_frame_start,
  output logic        in_ready,

  output logic        out_valid,
  output logic [39:0] out_data,
  output logic [3:0]  out_tag,
  output logic        out_frame_start,
  input  logic        out_ready,

  output logic [3:0]  corr_count,
  output logic [3:0]  uncorr_count
);

  import rs_pkg::*;

  localparam gf_t FIRST_POINT = alpha_power(253);
  localparam logic [99:0] STEP_SYMBOL = scale_map(1022);
  localparam logic [99:0] STEP_BEAT = scale_map(1021);

  logic clear;

  assign clear = rst || flush;

  // input framing
  logic       synced;
  logic [6:0] entry;
  logic       take;
  logic       syndrome_load;
  logic       data_write;
  logic       syndrome_space;
  logic       buffer_space;

  // Entries 125 and 126 carry parity only and entry 127 goes nowhere, so they
  // never wait for buffer space.
  assign in_ready = (synced && entry == 7'd127) || (syndrome_space && (entry >= 7'd125 || buffer_space));
  assign take = in_valid && in_ready && (synced || in_frame_start);
  assign syndrome_load = take && entry != 7'd127;
  assign data_write = take && entry < 7'd125;

  always_ff @(posedge clk) begin
    if (clear) begin
      synced <= 1'b0;
      entry <= '0;
    end else if (take) begin
      synced <= 1'b1;
      entry <= entry + 7'd1;
    end
  end

  // syndromes and solver
  logic        close;
  logic [39:0] syndrome_a;
  logic [39:0] syndrome_b;
  gf_t         locator1;
  gf_t         locator2;
  gf_t         value1;
  gf_t         value2;
  logic        result_valid;
  logic        result_second;
  logic        result_corrected;
  logic        result_failed;

  rs_syndrome #(
    .RS_PAR (RS_PAR)
  ) u_syndrome (
    .clk        (clk),
    .clear      (clear),
    .load       (syndrome_load),
    .load_data  (in_data),
    .space      (syndrome_space),
    .close      (close),
    .syndrome_a (syndrome_a),
    .syndrome_b (syndrome_b)
  );

  rs_solver u_solver (
    .clk              (clk),
    .clear            (clear),
    .start            (close),
    .syndrome_a       (syndrome_a),
    .syndrome_b       (syndrome_b),
    .result_valid     (result_valid),
    .result_second    (result_second),
    .result_corrected (result_corrected),
    .result_failed    (result_failed),
    .locator1         (locator1),
    .locator2         (locator2),
    .value1           (value1),
    .value2           (value2)
  );

  // event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_count <= '0;
      uncorr_count <= '0;
    end else begin
      if (result_valid && result_corrected)
        corr_count <= corr_count + 4'd1;
      if (result_valid && result_failed)
        uncorr_count <= uncorr_count + 4'd1;
    end
  end

  // Two result sets alternate by frame, one read out while the next is solved.
  // Index {set, codeword}; fields {value2, value1, locator2, locator1}, never
  // applied to a failed codeword.
  logic        frame_done;
  logic [1:0]  set_valid;
  logic        solve_set;
  logic        read_set;
  logic [3:0]  set_failed;
  logic [39:0] set_fields [4];

  always_ff @(posedge clk) begin
    if (clear) begin
      set_valid <= '0;
      solve_set <= 1'b0;
      read_set <= 1'b0;
      set_failed <= '0;
    end else begin
      if (result_valid)
        set_failed[{solve_set, result_second}] <= result_failed;
      if (result_valid && result_second) begin
        set_valid[solve_set] <= 1'b1;
        solve_set <= !solve_set;
      end
      if (frame_done) begin
        set_valid[read_set] <= 1'b0;
        read_set <= !read_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid)
      set_fields[{solve_set, result_second}] <= {value2, value1, locator2, locator1};
  end

  // codeword buffer, three entries in each pair of rows:
  // row 2k holds entry 3k in slots 0-3 and symbols 0-1 of entry 3k+1 in slots 4-5,
  // row 2k+1 holds entry 3k+2 in slots 0-3 and symbols 2-3 of entry 3k+1 in slots 4-5
  logic        memory_write;
  logic [6:0]  memory_write_address;
  logic [59:0] memory_write_data;
  logic [59:0] memory_write_mask;
  logic        memory_read;
  logic [6:0]  memory_read_address;
  logic [59:0] memory_read_data;

  mem_128x64 u_buffer (
    .clk           (clk),
    .write_enable  (memory_write),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .write_mask    (memory_write_mask),
    .read_enable   (memory_read),
    .read_address  (memory_read_address),
    .read_data     (memory_read_data)
  );

  // writer
  logic [5:0]  write_pair;
  logic [1:0]  write_place;
  logic        pending;
  logic [19:0] held;
  logic [7:0]  used;
  logic        beat_taken;

  // The upper half of a split entry waits in held and is written with the next
  // entry, or alone in the first cycle without a data entry.
  always_comb begin
    memory_write = data_write || pending;
    memory_write_data = {write_place == 2'd1 ? in_data[19:0] : held, in_data};
    memory_write_address = {write_pair, 1'b1};
    memory_write_mask = {{20{1'b1}}, 40'h0};
    if (data_write) begin
      case (write_place)
        2'd0: begin
          memory_write_address = {write_pair, 1'b0};
          memory_write_mask = {20'h0, {40{1'b1}}};
        end
        2'd1: begin
          memory_write_address = {write_pair, 1'b0};
          memory_write_mask = {{20{1'b1}}, 40'h0};
        end
        default: begin
          memory_write_address = {write_pair, 1'b1};
          memory_write_mask = {60{1'b1}};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pair <= '0;
      write_place <= '0;
      pending <= 1'b0;
      used <= '0;
    end else begin
      if (data_write) begin
        pending <= write_place == 2'd1;
        write_place <= write_place == 2'd2 ? 2'd0 : write_place + 2'd1;
        if (write_place == 2'd2)
          write_pair <= write_pair + 6'd1;
      end else begin
        pending <= 1'b0;
      end
      used <= used + {7'd0, data_write} - {7'd0, beat_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (data_write && write_place == 2'd1)
      held <= in_data[39:20];
  end

  assign buffer_space = used != 8'd192;

  // A frame may be read once its syndromes close, because its data entries are
  // all written by then.
  logic [1:0] frames_closed;
  logic       reader_start;

  always_ff @(posedge clk) begin
    if (clear)
      frames_closed <= '0;
    else
      frames_closed <= frames_closed + {1'b0, close} - {1'b0, reader_start};
  end

  // reader
  logic        active;
  logic        fetching;
  logic        loaded;
  logic [5:0]  read_pair;
  logic [1:0]  read_place;
  logic [6:0]  beat;
  logic [19:0] read_held;
  gf_t         point;
  logic        last_beat;

  assign reader_start = !active && frames_closed != 2'd0;
  assign last_beat = beat == 7'd124;
  assign beat_taken = out_valid && out_ready;
  assign frame_done = beat_taken && last_beat;

  // A new frame always reads its first rows again, since a row read with the
  // previous frame's last beat may predate the write of the new frame's entry.
  always_comb begin
    memory_read = 1'b0;
    memory_read_address = {read_pair, read_place == 2'd2};
    if (reader_start) begin
      memory_read = 1'b1;
    end else if (fetching) begin
      memory_read = 1'b1;
      memory_read_address = {read_pair, 1'b1};
    end else if (beat_taken && !last_beat && read_place != 2'd1) begin
      memory_read = 1'b1;
      memory_read_address = read_place == 2'd0 ? {read_pair, 1'b1} : {read_pair + 6'd1, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      active <= 1'b0;
      fetching <= 1'b0;
      loaded <= 1'b0;
      read_pair <= '0;
      read_place <= '0;
      beat <= '0;
    end else begin
      if (reader_start) begin
        active <= 1'b1;
        fetching <= read_place == 2'd1;
        loaded <= read_place != 2'd1;
      end
      if (fetching) begin
        fetching <= 1'b0;
        loaded <= 1'b1;
      end
      if (beat_taken) begin
        read_place <= read_place == 2'd2 ? 2'd0 : read_place + 2'd1;
        if (read_place == 2'd2)
          read_pair <= read_pair + 6'd1;
        beat <= last_beat ? 7'd0 : beat + 7'd1;
        if (last_beat) begin
          active <= 1'b0;
          loaded <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetching || (beat_taken && read_place == 2'd0))
      read_held <= memory_read_data[59:40];
    if (reader_start)
      point <= FIRST_POINT;
    else if (beat_taken)
      point <= gf_apply(STEP_BEAT, point);
  end

  // correction on read-out, point being alpha^(253 - 2 beat), the locator of the
  // beat's first data position
  logic [39:0] raw;
  gf_t         next_point;

  assign raw = read_place == 2'd1 ? {memory_read_data[59:40], read_held} : memory_read_data[39:0];
  assign next_point = gf_apply(STEP_SYMBOL, point);

  logic [39:0] fields;
  gf_t         locator;

  always_comb begin
    fields = '0;
    locator = '0;
    for (int s = 0; s < 4; s++) begin
      fields = set_fields[{read_set, s[0]}];
      locator = s < 2 ? point : next_point;
      out_tag[s] = set_failed[{read_set, s[0]}];
      out_data[10 * s +: 10] = raw[10 * s +: 10]
                               ^ (fields[9:0] == locator && !out_tag[s] ? fields[29:20] : 10'h000)
                               ^ (fields[19:10] == locator && !out_tag[s] ? fields[39:30] : 10'h000);
    end
  end

  assign out_valid = active && loaded && set_valid[read_set];
  assign out_frame_start = beat == 7'd0;

  // The first beat of a frame follows the entry with symbol 507 within nine
  // cycles when no earlier frame is still being read; latency_count serves this
  // check alone.
  logic [3:0] latency_count;

  always_ff @(posedge clk) begin
    if (clear || (out_valid && out_frame_start))
      latency_count <= '0;
    else if ((take && entry == 7'd126 && !active && frames_closed == 2'd0) || latency_count != 4'd0)
      latency_count <= latency_count + 4'd1;
  end

  always @(posedge clk) begin
    if (!clear) begin
      assert (latency_count < 4'd9 || (out_valid && out_frame_start));
      assert (used <= 8'd192);
      assert (!(result_valid && set_valid[solve_set]));
    end
  end

endmodule
