module slice_steer (
  input  logic         clk_h,
  input  logic         rst_h,
  input  logic         h_phase,
  input  logic         scan_en,

  // slot stream from the parser (clk_q)
  input  logic [2:0]   pay_count,
  input  logic [191:0] pay_data,
  input  logic [17:0]  pay_bytes,
  input  logic [5:0]   pay_first,
  input  logic [5:0]   pay_last,
  input  logic [23:0]  pay_slice,
  input  logic [5:0]   pay_mark,
  input  logic [5:0]   pay_line_start,
  input  logic [5:0]   pay_row_start,
  input  logic [5:0]   pay_pic_start,
  input  logic [5:0]   pay_drop,
  input  logic [4:0]   cfg_slices,
  input  logic [11:0]  cfg_chunk,
  input  logic [1:0]   cfg_vc_a,
  input  logic [5:0]   cfg_dt_a,
  input  logic [1:0]   cfg_vc_b,
  input  logic [5:0]   cfg_dt_b,

  // link A
  input  logic         link_rst_h_a,
  output logic         line_ready_a,
  output logic [11:0]  line_bytes_a,
  output logic [3:0]   line_slices_a,
  output logic [11:0]  line_chunk_a,
  output logic [1:0]   line_vc_a,
  output logic [5:0]   line_dt_a,
  output logic [7:0]   line_mark_a,
  input  logic         rd_en_a,
  input  logic [7:0]   rd_addr_a,
  output logic [63:0]  rd_data_a,
  input  logic         line_done_a,
  output logic [3:0]   lost_count_a,

  // link B
  input  logic         link_rst_h_b,
  output logic         line_ready_b,
  output logic [11:0]  line_bytes_b,
  output logic [3:0]   line_slices_b,
  output logic [11:0]  line_chunk_b,
  output logic [1:0]   line_vc_b,
  output logic [5:0]   line_dt_b,
  output logic [7:0]   line_mark_b,
  input  logic         rd_en_b,
  input  logic [7:0]   rd_addr_b,
  output logic [63:0]  rd_data_b,
  input  logic         line_done_b,
  output logic [3:0]   lost_count_b
);

  // elastic buffer entry: end, start, buffer, link, byte count less one, four bytes
  localparam int ENTRY_BITS = 38;
  localparam int END_BIT    = 37;
  localparam int START_BIT  = 36;
  localparam int BUF_BIT    = 35;
  localparam int LINK_BIT   = 34;

  // line description: marks, data type, virtual channel, chunk size, slices
  localparam int META_BITS = 32;

  logic [1:0]            link_rst;
  logic [1:0]            line_done;
  logic [1:0]            rd_en;
  logic [7:0]            rd_addr [2];

  assign link_rst  = {link_rst_h_b, link_rst_h_a};
  assign line_done = {line_done_b, line_done_a};
  assign rd_en     = {rd_en_b, rd_en_a};
  assign rd_addr   = '{rd_addr_a, rd_addr_b};

  // Configuration of the word before. The slots of a word ahead of its first picture start still
  // belong to lines of that configuration, a discarded line among them.
  logic [4:0]            prior_slices_q;
  logic [11:0]           prior_chunk_q;
  logic [1:0]            prior_vc_a_q;
  logic [5:0]            prior_dt_a_q;
  logic [1:0]            prior_vc_b_q;
  logic [5:0]            prior_dt_b_q;
  logic [5:0]            word_new;

  always_ff @(posedge clk_h) begin
    if (h_phase) begin
      prior_slices_q <= cfg_slices;
      prior_chunk_q  <= cfg_chunk;
      prior_vc_a_q   <= cfg_vc_a;
      prior_dt_a_q   <= cfg_dt_a;
      prior_vc_b_q   <= cfg_vc_b;
      prior_dt_b_q   <= cfg_dt_b;
    end
  end

  assign word_new[0] = pay_pic_start[0];

  for (genvar s = 1; s < 6; s++) begin : gen_word_new
    assign word_new[s] = word_new[s-1] || pay_pic_start[s];
  end

  // slots of this clk_h cycle: slots 0 to 2 while h_phase is low, 3 to 5 while it is high
  logic [2:0]            half_count;
  logic [31:0]           slot_data [3];
  logic [1:0]            slot_size [3];
  logic [2:0]            slot_valid;
  logic [2:0]            slot_link;
  logic [2:0]            slot_index [3];
  logic [2:0]            slot_start;
  logic [2:0]            slot_end;
  logic [2:0]            slot_row;
  logic [2:0]            slot_mark;
  logic [2:0]            slot_drop;
  logic [2:0]            slot_new;
  logic                  overflow;

  always_comb begin
    if (h_phase)
      half_count = pay_count > 3'd3 ? pay_count - 3'd3 : 3'd0;
    else
      half_count = pay_count > 3'd3 ? 3'd3 : pay_count;
  end

  for (genvar t = 0; t < 3; t++) begin : gen_slot
    logic [2:0] s;
    logic [3:0] slice;
    logic [2:0] bytes;
    logic [4:0] slices;
    logic [3:0] half_slices;

    assign s           = h_phase ? 3'(t + 3) : 3'(t);
    assign slice       = pay_slice[4*s +: 4];
    assign bytes       = pay_bytes[3*s +: 3];
    assign slices      = word_new[s] ? cfg_slices : prior_slices_q;
    assign half_slices = slices[4:1];

    assign slot_data[t]  = pay_data[32*s +: 32];
    assign slot_size[t]  = 2'(bytes - 3'd1);
    assign slot_valid[t] = 3'(t) < half_count;
    assign slot_link[t]  = {slice, 1'b0} >= slices;
    assign slot_index[t] = slot_link[t] ? 3'(slice - half_slices) : slice[2:0];
    assign slot_start[t] = slot_link[t] ? pay_first[s] && slice == half_slices : pay_line_start[s];
    assign slot_end[t]   = pay_last[s] && 4'(slot_index[t]) == half_slices - 4'd1;
    assign slot_row[t]   = pay_row_start[s] || pay_pic_start[s];
    assign slot_mark[t]  = pay_mark[s];
    assign slot_drop[t]  = pay_drop[s];
    assign slot_new[t]   = word_new[s];
  end

  // Line decisions, per link, for the three slots in stream order. A line start takes the
  // link's next buffer if it is free, else the line is lost and the link discards to a row start.
  logic [1:0]            read_buf_q;
  logic [2:0]            keep_link [2];
  logic [2:0]            buf_link [2];
  logic [1:0]            capture [2];
  logic [1:0]            capture_new [2];
  logic [7:0]            capture_mark [2][2];
  logic [3:0]            lost_count [2];
  logic [2:0]            keep;
  logic [2:0]            slot_buf;

  for (genvar l = 0; l < 2; l++) begin : gen_link
    logic       open_q;
    logic       discard_q;
    logic       fill_buf_q;
    logic       next_buf_q;
    logic [1:0] busy_q;
    logic [7:0] sticky_q;
    logic [3:0] lost_q;
    logic       open_d;
    logic       discard_d;
    logic       fill_buf_d;
    logic       next_buf_d;
    logic [1:0] busy_d;
    logic [7:0] sticky_d;
    logic [2:0] lost_inc;
    logic [1:0] capture_d;
    logic [1:0] capture_new_d;
    logic [7:0] capture_mark_d [2];
    logic       mine;

    always_comb begin
      open_d         = open_q;
      discard_d      = discard_q;
      fill_buf_d     = fill_buf_q;
      next_buf_d     = next_buf_q;
      busy_d         = busy_q;
      sticky_d       = sticky_q;
      lost_inc       = 3'd0;
      capture_d      = 2'd0;
      capture_new_d  = 2'd0;
      capture_mark_d = '{8'd0, 8'd0};
      keep_link[l]   = 3'd0;
      buf_link[l]    = 3'd0;
      mine           = 1'b0;

      // a link reset counts every line that holds a buffer
      if (link_rst[l]) begin
        lost_inc   = 3'(busy_q[0]) + 3'(busy_q[1]);
        busy_d     = 2'd0;
        open_d     = 1'b0;
        discard_d  = 1'b1;
        next_buf_d = 1'b0;
      end else if (overflow) begin
        if (open_d) begin
          lost_inc           = 3'd1;
          busy_d[fill_buf_d] = 1'b0;
          open_d             = 1'b0;
        end
        discard_d = 1'b1;
      end

      for (int t = 0; t < 3; t++) begin
        mine = slot_valid[t] && slot_link[t] == 1'(l);

        // a discard drops the lines in progress on both links
        if (slot_valid[t] && slot_drop[t]) begin
          if (open_d) begin
            lost_inc           = lost_inc + 3'd1;
            busy_d[fill_buf_d] = 1'b0;
            open_d             = 1'b0;
          end
          discard_d = 1'b1;
        end

        // a line start while the line is open cuts that line
        if (mine && slot_start[t] && open_d) begin
          lost_inc           = lost_inc + 3'd1;
          busy_d[fill_buf_d] = 1'b0;
          open_d             = 1'b0;
          discard_d          = 1'b1;
        end

        // a slice row start ends the discard and clears the marks
        if (slot_valid[t] && slot_row[t]) begin
          if (!link_rst[l] && !overflow)
            discard_d = 1'b0;
          sticky_d = 8'd0;
        end

        if (mine && slot_start[t]) begin
          if (discard_d) begin
            lost_inc = lost_inc + 3'd1;
          end else if (busy_d[next_buf_d]) begin
            lost_inc  = lost_inc + 3'd1;
            discard_d = 1'b1;
          end else begin
            busy_d[next_buf_d] = 1'b1;
            open_d             = 1'b1;
            fill_buf_d         = next_buf_d;
          end
        end

        keep_link[l][t] = mine && open_d;
        buf_link[l][t]  = fill_buf_d;
        if (mine)
          sticky_d[slot_index[t]] = sticky_d[slot_index[t]] | slot_mark[t];

        if (mine && slot_end[t] && open_d) begin
          open_d                     = 1'b0;
          next_buf_d                 = !next_buf_d;
          capture_d[fill_buf_d]      = 1'b1;
          capture_mark_d[fill_buf_d] = sticky_d;
          capture_new_d[fill_buf_d]  = slot_new[t];
        end
      end
    end

    always_ff @(posedge clk_h) begin
      if (rst_h) begin
        open_q     <= 1'b0;
        discard_q  <= 1'b1;
        fill_buf_q <= 1'b0;
        next_buf_q <= 1'b0;
        busy_q     <= 2'b00;
        sticky_q   <= 8'd0;
        lost_q     <= 4'd0;
      end else begin
        open_q     <= open_d;
        discard_q  <= discard_d;
        fill_buf_q <= fill_buf_d;
        next_buf_q <= next_buf_d;
        busy_q     <= busy_d & ~(line_done[l] ? 2'b01 << read_buf_q[l] : 2'b00);
        sticky_q   <= sticky_d;
        lost_q     <= lost_q + 4'(lost_inc);
      end
    end

    assign capture[l]         = capture_d;
    assign capture_new[l]     = capture_new_d;
    assign capture_mark[l][0] = capture_mark_d[0];
    assign capture_mark[l][1] = capture_mark_d[1];
    assign lost_count[l]      = lost_q;
  end

  for (genvar t = 0; t < 3; t++) begin : gen_keep
    assign keep[t]     = keep_link[0][t] || keep_link[1][t];
    assign slot_buf[t] = slot_link[t] ? buf_link[1][t] : buf_link[0][t];
  end

  assign lost_count_a = lost_count[0];
  assign lost_count_b = lost_count[1];

  // line descriptions, stored as each link's part of a line ends
  logic [META_BITS-1:0]  meta_q [2][2];

  for (genvar l = 0; l < 2; l++) begin : gen_meta_link
    for (genvar b = 0; b < 2; b++) begin : gen_meta_buf
      logic                 meta_clk;
      logic [META_BITS-1:0] meta;

      clock_gate u_gate (
        .clk         (clk_h),
        .enable      (capture[l][b]),
        .test_enable (scan_en),
        .gated_clk   (meta_clk)
      );

      always_ff @(posedge meta_clk) begin
        if (l == 0 && capture_new[l][b])
          meta <= {capture_mark[l][b], cfg_dt_a, cfg_vc_a, cfg_chunk, cfg_slices[4:1]};
        else if (l == 0)
          meta <= {capture_mark[l][b], prior_dt_a_q, prior_vc_a_q, prior_chunk_q, prior_slices_q[4:1]};
        else if (capture_new[l][b])
          meta <= {capture_mark[l][b], cfg_dt_b, cfg_vc_b, cfg_chunk, cfg_slices[4:1]};
        else
          meta <= {capture_mark[l][b], prior_dt_b_q, prior_vc_b_q, prior_chunk_q, prior_slices_q[4:1]};
      end

      assign meta_q[l][b] = meta;
    end
  end

  // elastic buffer write: kept slots in order from the write pointer, one per bank
  logic [5:0]            write_ptr_q;
  logic [5:0]            write_ptr_next;
  logic [5:0]            read_ptr_q;
  logic [5:0]            read_ptr_next;
  logic [ENTRY_BITS-1:0] ring_q [4][8];
  logic [ENTRY_BITS-1:0] slot_entry [3];
  logic [ENTRY_BITS-1:0] packed_entry [3];
  logic [1:0]            kept_count;
  logic [ENTRY_BITS-1:0] bank_in [4];
  logic [3:0]            bank_write;
  logic [2:0]            bank_row [4];

  for (genvar t = 0; t < 3; t++) begin : gen_entry
    assign slot_entry[t] = {slot_end[t], slot_start[t], slot_buf[t], slot_link[t], slot_size[t],
                            slot_data[t]};
  end

  assign kept_count = 2'(keep[0]) + 2'(keep[1]) + 2'(keep[2]);

  always_comb begin
    packed_entry[0] = keep[0] ? slot_entry[0] : keep[1] ? slot_entry[1] : slot_entry[2];
    packed_entry[1] = keep[0] && keep[1] ? slot_entry[1] : slot_entry[2];
    packed_entry[2] = slot_entry[2];
  end

  for (genvar j = 0; j < 4; j++) begin : gen_bank_in
    logic [1:0] rank;

    assign rank          = 2'(j) - write_ptr_q[1:0];
    assign bank_write[j] = rank < kept_count;
    assign bank_in[j]    = packed_entry[rank == 2'd3 ? 2'd2 : rank];
    assign bank_row[j]   = 3'((write_ptr_q[4:0] + 5'(rank)) >> 2);
  end

  assign write_ptr_next = write_ptr_q + 6'(kept_count);

  for (genvar j = 0; j < 4; j++) begin : gen_bank
    for (genvar r = 0; r < 8; r++) begin : gen_row
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] entry;

      clock_gate u_gate (
        .clk         (clk_h),
        .enable      (bank_write[j] && bank_row[j] == 3'(r)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= bank_in[j];
      end

      assign ring_q[j][r] = entry;
    end
  end

  // elastic buffer read: two entries from the read pointer
  logic [5:0]            occupancy;
  logic [ENTRY_BITS-1:0] bank_out [4];
  logic [ENTRY_BITS-1:0] head [2];
  logic [1:0]            head_valid;

  for (genvar j = 0; j < 4; j++) begin : gen_bank_out
    logic [1:0] rank;
    logic [2:0] row;

    assign rank        = 2'(j) - read_ptr_q[1:0];
    assign row         = 3'((read_ptr_q[4:0] + 5'(rank)) >> 2);
    assign bank_out[j] = ring_q[j][row];
  end

  assign occupancy     = write_ptr_q - read_ptr_q;
  assign head[0]       = bank_out[read_ptr_q[1:0]];
  assign head[1]       = bank_out[read_ptr_q[1:0] + 2'd1];
  assign head_valid[0] = occupancy != 6'd0;
  assign head_valid[1] = occupancy > 6'd1;

  // Packing into 64-bit buffer words, one part of a line at a time. Entries of a link that
  // was reset while they waited here lie before its fence and are dropped.
  logic [119:0]          pack_q;
  logic [3:0]            pack_count_q;
  logic                  pack_open_q;
  logic                  pack_end_q;
  logic                  pack_link_q;
  logic                  pack_buf_q;
  logic [7:0]            write_addr_q;
  logic [1:0]            stale_q;
  logic [5:0]            fence_q [2];

  logic                  pack_drop;
  logic                  emit;
  logic                  emit_end;
  logic [2:0]            count_left;
  logic [119:0]          pack_left;
  logic                  open_left;
  logic                  head_stale;
  logic                  take0;
  logic                  take1;
  logic                  use0;
  logic                  use1;
  logic                  restart;
  logic [2:0]            base;
  logic [119:0]          incoming;
  logic [119:0]          hold_mask;

  assign pack_drop  = pack_open_q && (link_rst[pack_link_q] || stale_q[pack_link_q]);
  assign emit       = pack_open_q && !pack_drop
                   && (pack_count_q >= 4'd8 || (pack_end_q && pack_count_q != 4'd0));
  assign emit_end   = emit && pack_end_q && pack_count_q <= 4'd8;
  assign count_left = emit && pack_count_q < 4'd8 ? 3'd0 : pack_count_q[2:0];
  assign pack_left  = emit ? pack_q >> 64 : pack_q;
  assign open_left  = pack_open_q && !pack_drop && !emit_end;

  // a second entry joins only behind a full one of the same part
  assign head_stale = link_rst[head[0][LINK_BIT]]
                   || (stale_q[head[0][LINK_BIT]] && fence_q[head[0][LINK_BIT]] != read_ptr_q);
  assign take0      = head_valid[0] && !(head[0][START_BIT] && !head_stale && open_left && pack_end_q);
  assign use0       = take0 && !head_stale && (head[0][START_BIT] || (open_left && !pack_end_q));
  assign take1      = take0 && head_valid[1] && !head[0][END_BIT] && !head[1][START_BIT]
                   && head[0][33:32] == 2'd3;
  assign use1       = take1 && use0;
  assign restart    = use0 && head[0][START_BIT];

  assign base          = restart ? 3'd0 : count_left;
  assign incoming      = {56'd0, head[1][31:0], head[0][31:0]} << (8 * base);
  assign hold_mask     = ~(120'(-1) << (8 * base));
  assign read_ptr_next = read_ptr_q + 6'(take0) + 6'(take1);

  always_ff @(posedge clk_h) begin
    pack_q       <= (pack_left & hold_mask) | (incoming & ~hold_mask);
    pack_count_q <= 4'(base) + (use0 ? 4'(head[0][33:32]) + 4'd1 : 4'd0)
                             + (use1 ? 4'(head[1][33:32]) + 4'd1 : 4'd0);
    write_addr_q <= restart ? 8'd0 : write_addr_q + 8'(emit);
    if (restart) begin
      pack_link_q <= head[0][LINK_BIT];
      pack_buf_q  <= head[0][BUF_BIT];
    end
    if (use0)
      pack_end_q <= use1 ? head[1][END_BIT] : head[0][END_BIT];
  end

  // Writes stop while fewer than three entries are free. The test is set up for each
  // possible number of writes, since that number settles late in the cycle.
  logic [5:0]            filled;
  logic [3:0]            room;

  assign filled = write_ptr_q - read_ptr_next;

  for (genvar n = 0; n < 4; n++) begin : gen_room
    assign room[n] = filled > 6'(29 - n);
  end

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      pack_open_q <= 1'b0;
      write_ptr_q <= 6'd0;
      read_ptr_q  <= 6'd0;
      overflow    <= 1'b0;
      stale_q     <= 2'b00;
    end else begin
      pack_open_q <= restart || open_left;
      write_ptr_q <= write_ptr_next;
      read_ptr_q  <= read_ptr_next;
      overflow    <= room[kept_count];
      for (int l = 0; l < 2; l++) begin
        if (link_rst[l])
          stale_q[l] <= 1'b1;
        else if (fence_q[l] - read_ptr_q <= read_ptr_next - read_ptr_q)
          stale_q[l] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_h) begin
    for (int l = 0; l < 2; l++)
      if (link_rst[l])
        fence_q[l] <= write_ptr_next;
  end

  // buffer states seen by the packet builders
  logic [1:0]            written_q [2];
  logic [11:0]           bytes_q [2][2];

  always_ff @(posedge clk_h) begin
    for (int l = 0; l < 2; l++) begin
      if (rst_h || link_rst[l]) begin
        written_q[l]  <= 2'b00;
        read_buf_q[l] <= 1'b0;
      end else begin
        if (line_done[l]) begin
          written_q[l][read_buf_q[l]] <= 1'b0;
          read_buf_q[l]               <= !read_buf_q[l];
        end
        if (emit_end && pack_link_q == 1'(l))
          written_q[l][pack_buf_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_h) begin
    if (emit_end)
      bytes_q[pack_link_q][pack_buf_q] <= {write_addr_q, 3'd0} + 12'(pack_count_q);
  end

  // chunk buffers, written by the packing stage and read by the packet builders
  logic [63:0]           mem_data [2][2];

  for (genvar l = 0; l < 2; l++) begin : gen_mem_link
    for (genvar b = 0; b < 2; b++) begin : gen_mem_buf
      logic write;
      logic read;

      assign write = emit && pack_link_q == 1'(l) && pack_buf_q == 1'(b);
      assign read  = rd_en[l] && read_buf_q[l] == 1'(b);

      mem_256x64 u_mem (
        .clk          (clk_h),
        .enable       (write || read),
        .write_enable (write),
        .address      (write ? write_addr_q : rd_addr[l]),
        .write_data   (pack_q[63:0]),
        .read_data    (mem_data[l][b])
      );

      // the packing stage never writes the buffer that the builder reads
      always_ff @(posedge clk_h)
        if (!rst_h)
          assert (!(write && read));
    end
  end

  // builder ports
  assign line_ready_a = written_q[0][read_buf_q[0]];
  assign line_bytes_a = bytes_q[0][read_buf_q[0]];
  assign rd_data_a    = mem_data[0][read_buf_q[0]];
  assign {line_mark_a, line_dt_a, line_vc_a, line_chunk_a, line_slices_a} = meta_q[0][read_buf_q[0]];

  assign line_ready_b = written_q[1][read_buf_q[1]];
  assign line_bytes_b = bytes_q[1][read_buf_q[1]];
  assign rd_data_b    = mem_data[1][read_buf_q[1]];
  assign {line_mark_b, line_dt_b, line_vc_b, line_chunk_b, line_slices_b} = meta_q[1][read_buf_q[1]];

endmodule
