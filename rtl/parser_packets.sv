module parser_packets (
  input  logic         clk,
  input  logic         rst,

  // framed words
  input  logic         frame_valid,
  input  logic [191:0] frame_data,
  input  logic [5:0]   frame_tag,
  input  logic [5:0]   frame_select,
  input  logic         frame_restart,
  output logic         overflow,

  // parsed slots, in place
  output logic [191:0] slot_data,
  output logic [5:0]   slot_deliver,
  output logic [5:0]   slot_first,
  output logic [5:0]   slot_last,
  output logic [11:0]  slot_size,
  output logic [23:0]  slot_slice,
  output logic [5:0]   slot_mark,
  output logic [5:0]   slot_line_start,
  output logic [5:0]   slot_row_start,
  output logic [5:0]   slot_pic_start,
  output logic [5:0]   slot_drop,

  // configuration
  output logic [4:0]   active_slices,
  output logic [11:0]  active_chunk,
  output logic         picture_event,
  output logic [2:0]   picture_errors,
  output logic         pps_reject,
  output logic         vendor_end,
  output logic         vendor_late,
  output logic         vendor_tag,
  output logic [47:0]  vendor_data
);

  localparam logic [1:0] CHUNK   = 2'd0;
  localparam logic [1:0] SKIPPED = 2'd1;
  localparam logic [1:0] PPS     = 2'd2;
  localparam logic [1:0] VENDOR  = 2'd3;

  // parser state carried from slot to slot and from word to word
  typedef struct packed {
    logic        seek;
    logic [10:0] base;
    logic [2:0]  used;
    logic [1:0]  kind;
    logic        chunk_first;
    logic [3:0]  chunk_slice;
    logic        chunk_mark;
    logic        chunk_line;
    logic        chunk_row;
    logic        chunk_pic;
    logic [3:0]  next_slice;
    logic [3:0]  line_number;
    logic [3:0]  expected_number;
    logic        row_from_zero;
    logic [1:0]  row_ends;
    logic        row_known;
    logic        drop_pending;
    logic        config_tag;
    logic        active_ok;
    logic        use_view;
    logic        pps_tag;
  } state_t;

  // word held for a further pass and the word behind it
  logic         hold_valid_q;
  logic [191:0] hold_data_q;
  logic [5:0]   hold_tag_q;
  logic [5:0]   hold_select_q;
  logic         hold_restart_q;
  logic         wait_valid_q;
  logic [191:0] wait_data_q;
  logic [5:0]   wait_tag_q;
  logic [5:0]   wait_select_q;
  logic         wait_restart_q;
  logic         overflow_restart_q;

  logic         in_valid;
  logic [191:0] in_data;
  logic [5:0]   in_tag;
  logic [5:0]   in_select;
  logic         in_restart;
  logic         accept;

  // registers of the parser state
  logic         seek_q;
  logic [10:0]  remain_q;
  logic [1:0]   kind_q;
  logic         chunk_first_q;
  logic [3:0]   chunk_slice_q;
  logic         chunk_mark_q;
  logic         chunk_line_q;
  logic         chunk_row_q;
  logic         chunk_pic_q;
  logic [3:0]   next_slice_q;
  logic [3:0]   line_number_q;
  logic [3:0]   expected_number_q;
  logic [15:0]  row_position_q;
  logic         row_known_q;
  logic         drop_pending_q;
  logic         config_tag_q;

  // active and pending picture parameters
  logic         active_ok_q;
  logic [4:0]   active_slices_q;
  logic [11:0]  active_chunk_q;
  logic [15:0]  active_height_q;
  logic         pending_ok_q;
  logic [4:0]   pending_slices_q;
  logic [11:0]  pending_chunk_q;
  logic [15:0]  pending_height_q;

  // configuration payloads
  logic [31:0]  pps_low_q;
  logic [31:0]  pps_high_q;
  logic [15:0]  pps_crc_q;
  logic         pps_tag_q;
  logic         pps_fresh_q;
  logic [31:0]  vendor_low_q;

  // slot fields
  logic [5:0]   clean;
  logic [5:0]   zero;
  logic [5:0]   is_pps;
  logic [5:0]   is_vendor;
  logic [5:0]   is_chunk;
  logic [5:0]   line_zero;
  logic [5:0]   inner_form;
  logic [5:0]   pic_flag;
  logic [5:0]   row_flag;
  logic [5:0]   flags_ok;
  logic [5:0]   length_active;
  logic [5:0]   length_view;
  logic [5:0]   length_zero;
  logic [3:0]   number [6];
  logic [3:0]   slice [6];
  logic [10:0]  own_slots [6];

  // pending parameters as a picture start sees them
  logic [15:0]  fresh_crc;
  logic [7:0]   fresh_slices;
  logic [15:0]  fresh_chunk;
  logic [15:0]  fresh_height;
  logic [11:0]  fresh_limit;
  logic         fresh_ok;
  logic         view_ok;
  logic [4:0]   view_slices;
  logic [11:0]  view_chunk;
  logic [15:0]  view_height;
  logic [9:0]   view_slots;
  logic [9:0]   active_slots;
  logic [3:0]   held_zero;
  logic [3:0]   held_final;
  logic [3:0]   start_final;
  logic [3:0]   view_final;

  // chain through the slots of one pass
  state_t       start;
  state_t       state;
  state_t       snapshot [7];
  state_t       final_state;
  logic [2:0]   left;
  logic         in_line;
  logic         from_start;
  logic [1:0]   steps;
  logic         delivered_seen;
  logic         pps_seen;
  logic         vendor_seen;
  logic         picture_seen;
  logic [5:0]   barrier;
  logic [5:0]   deliver;
  logic [5:0]   first;
  logic [5:0]   last;
  logic [11:0]  size;
  logic [23:0]  slice_out;
  logic [5:0]   mark;
  logic [5:0]   line_start;
  logic [5:0]   row_start;
  logic [5:0]   pic_start;
  logic [5:0]   drop;
  logic [5:0]   picture_at;
  logic [5:0]   picture_error_at;
  logic [5:0]   pps_low_at;
  logic [5:0]   pps_high_at;
  logic [5:0]   pps_crc_at;
  logic [5:0]   vendor_low_at;
  logic [5:0]   vendor_crc_at;
  logic [5:0]   vendor_late_at;
  logic [5:0]   vendor_tag_at;

  // end of the pass
  logic [2:0]   stop_at;
  logic         stop;
  logic [5:0]   below;
  logic [5:0]   keep;
  logic [4:0]   slices_now;
  logic [11:0]  chunk_now;
  logic [15:0]  height_now;
  logic [15:0]  row_once;
  logic [15:0]  row_twice;
  logic [15:0]  row_position;
  logic [31:0]  pps_low;
  logic [31:0]  pps_high;
  logic [15:0]  pps_crc;
  logic [31:0]  vendor_low;
  logic [15:0]  vendor_crc;
  logic [2:0]   picture_count;

  // word to parse
  assign in_valid   = hold_valid_q || frame_valid;
  assign in_data    = hold_valid_q ? hold_data_q : frame_data;
  assign in_tag     = hold_valid_q ? hold_tag_q : frame_tag;
  assign in_select  = hold_valid_q ? hold_select_q : frame_select;
  assign in_restart = hold_valid_q ? hold_restart_q : frame_restart || overflow_restart_q;

  // slot fields
  for (genvar t = 0; t < 6; t++) begin : gen_slot
    logic [7:0]  byte0;
    logic [7:0]  byte1;
    logic [7:0]  byte2;
    logic [7:0]  byte3;
    logic [11:0] length;
    logic [3:0]  check;

    assign byte0  = in_data[32*t +: 8];
    assign byte1  = in_data[32*t + 8 +: 8];
    assign byte2  = in_data[32*t + 16 +: 8];
    assign byte3  = in_data[32*t + 24 +: 8];
    assign length = {byte3[3:0], byte2};
    assign check  = byte0[7:4] ^ byte0[3:0] ^ byte1[7:4] ^ byte1[3:0] ^ byte2[7:4] ^ byte2[3:0] ^ byte3[3:0];

    assign clean[t]         = !in_tag[t] && byte3[7:4] == check;
    assign zero[t]          = in_data[32*t +: 32] == 32'd0;
    assign is_pps[t]        = byte0[7:4] == 4'd5 && length == 12'd10;
    assign is_vendor[t]     = byte0[7:4] == 4'd6 && length == 12'd6;
    assign is_chunk[t]      = byte0[7:4] == 4'd1;
    assign line_zero[t]     = byte1[5:0] == 6'h20;
    assign inner_form[t]    = byte1[7:4] == 4'd0;
    assign pic_flag[t]      = byte1[7];
    assign row_flag[t]      = byte1[6];
    assign flags_ok[t]      = !byte1[7] || (byte1[6] && byte0[3:0] == 4'd0);
    assign length_active[t] = length == active_chunk_q;
    assign length_view[t]   = length == view_chunk;
    assign length_zero[t]   = length == 12'd0;
    assign number[t]        = byte0[3:0];
    assign slice[t]         = byte1[3:0];
    assign own_slots[t]     = 11'(({1'b0, length} + 13'd3) >> 2);
  end

  // picture parameter set completed in the previous pass
  parser_crc16 #(
    .BYTES(8)
  ) u_pps_crc (
    .data ({pps_high_q, pps_low_q}),
    .crc  (fresh_crc)
  );

  assign fresh_height = pps_low_q[31:16];
  assign fresh_chunk  = pps_high_q[15:0];
  assign fresh_slices = pps_high_q[23:16];

  // chunk size limit for half the slices per line, 2,048 bytes per link
  always_comb begin
    case (fresh_slices[4:1])
      4'd1:    fresh_limit = 12'd2048;
      4'd2:    fresh_limit = 12'd1024;
      4'd3:    fresh_limit = 12'd682;
      4'd4:    fresh_limit = 12'd512;
      4'd5:    fresh_limit = 12'd409;
      4'd6:    fresh_limit = 12'd341;
      4'd7:    fresh_limit = 12'd292;
      default: fresh_limit = 12'd256;
    endcase
  end

  assign fresh_ok = !pps_tag_q
                 && fresh_crc == pps_crc_q
                 && !fresh_slices[0]
                 && fresh_slices >= 8'd2
                 && fresh_slices <= 8'd16
                 && fresh_chunk != 16'd0
                 && fresh_chunk <= {4'd0, fresh_limit}
                 && fresh_height != 16'd0;

  // A parameter set is checked in the cycle after its last slot and becomes pending at the end
  // of that cycle. A picture start in that cycle waits, which keeps the CRC out of the chain.
  assign view_ok     = pending_ok_q;
  assign view_slices = pending_slices_q;
  assign view_chunk  = pending_chunk_q;
  assign view_height = pending_height_q;
  assign view_slots  = 10'((view_chunk + 12'd3) >> 2);

  assign active_slots = 10'((active_chunk_q + 12'd3) >> 2);

  // Row position after up to two line ends in a pass. The chain carries only the count, since a
  // 16-bit increment in each slot step would lengthen the loop through the six slots.
  assign held_zero[0] = row_position_q == 16'd0;
  assign held_zero[1] = row_position_q + 16'd1 == active_height_q;
  assign held_zero[2] = held_zero[1] ? active_height_q == 16'd1 : row_position_q + 16'd2 == active_height_q;
  assign held_zero[3] = 1'b0;

  // Last slice of the line at the first, second and third chunk header inside a line in a pass,
  // counted from the slice held at the start or from a line start in the pass.
  for (genvar j = 0; j < 3; j++) begin : gen_final
    assign held_final[j]  = {1'b0, next_slice_q} + 5'(j + 1) == active_slices_q;
    assign start_final[j] = active_slices_q == 5'(j + 2);
    assign view_final[j]  = view_slices == 5'(j + 2);
  end

  assign held_final[3]  = 1'b0;
  assign start_final[3] = 1'b0;
  assign view_final[3]  = 1'b0;

  // state at the start of the pass
  always_comb begin
    start.seek             = seek_q;
    start.base             = remain_q;
    start.used             = 3'd0;
    start.kind             = kind_q;
    start.chunk_first      = chunk_first_q;
    start.chunk_slice      = chunk_slice_q;
    start.chunk_mark       = chunk_mark_q;
    start.chunk_line       = chunk_line_q;
    start.chunk_row        = chunk_row_q;
    start.chunk_pic        = chunk_pic_q;
    start.next_slice       = next_slice_q;
    start.line_number      = line_number_q;
    start.expected_number  = expected_number_q;
    start.row_from_zero    = 1'b0;
    start.row_ends         = 2'd0;
    start.row_known        = row_known_q;
    start.drop_pending     = drop_pending_q;
    start.config_tag       = config_tag_q;
    start.active_ok        = active_ok_q;
    start.use_view         = 1'b0;
    start.pps_tag          = pps_tag_q;

    // resynchronization
    if (in_restart) begin
      start.seek         = 1'b1;
      start.base         = 11'd0;
      start.next_slice   = 4'd0;
      start.row_known    = 1'b0;
      start.drop_pending = 1'b1;
    end
  end

  // The slots of a word are taken in order. A pass ends before a header that needs a result of
  // the same pass (a picture start after a parameter set, a second packet of one kind) or that
  // must open a new output cycle (a picture start or a discard after delivered slots). The
  // chain runs through all six slots without looking at these barriers, and the state is then
  // taken as it was before the first one, which keeps them out of the loop from slot to slot.
  always_comb begin
    state            = start;
    left             = remain_q > 11'd7 ? 3'd7 : remain_q[2:0];
    delivered_seen   = 1'b0;
    pps_seen         = 1'b0;
    vendor_seen      = 1'b0;
    picture_seen     = 1'b0;
    barrier          = 6'd0;
    deliver          = 6'd0;
    first            = 6'd0;
    last             = 6'd0;
    size             = 12'd0;
    slice_out        = 24'd0;
    mark             = 6'd0;
    line_start       = 6'd0;
    row_start        = 6'd0;
    pic_start        = 6'd0;
    drop             = 6'd0;
    picture_at       = 6'd0;
    picture_error_at = 6'd0;
    pps_low_at       = 6'd0;
    pps_high_at      = 6'd0;
    pps_crc_at       = 6'd0;
    vendor_low_at    = 6'd0;
    vendor_crc_at    = 6'd0;
    vendor_late_at   = 6'd0;
    vendor_tag_at    = 6'd0;
    in_line          = next_slice_q != 4'd0 && !in_restart;
    from_start       = 1'b0;
    steps            = 2'd0;
    if (in_restart)
      left = 3'd0;

    for (int t = 0; t < 6; t++) begin
      logic        examined;
      logic        between;
      logic        header;
      logic        params_ok;
      logic        length_ok;
      logic        start_ok;
      logic        row_zero;
      logic        consistent;
      logic        found;
      logic        cut;
      logic        inner_ok;
      logic        final_slot;
      logic [15:0] height_here;
      logic [9:0]  slots_here;
      logic [11:0] chunk_here;

      snapshot[t] = state;

      height_here = state.use_view ? view_height : active_height_q;
      slots_here  = state.use_view ? view_slots : active_slots;
      chunk_here  = state.use_view ? view_chunk : active_chunk_q;

      header     = 1'b0;
      inner_ok   = 1'b0;
      final_slot = 1'b0;
      examined   = state.seek || left == 3'd0;
      between    = !in_line;
      params_ok  = pic_flag[t] ? view_ok : state.active_ok;
      length_ok  = pic_flag[t] || state.use_view ? length_view[t] : length_active[t];
      start_ok   = line_zero[t] && length_ok && flags_ok[t];
      row_zero   = state.row_from_zero
                 ? state.row_ends == 2'd0 || height_here == 16'd1
                   || (state.row_ends == 2'd2 && height_here == 16'd2)
                 : held_zero[state.row_ends];
      consistent = !state.seek
                && number[t] == state.expected_number
                && (!state.row_known || row_flag[t] == row_zero);
      found      = clean[t] && (zero[t] || is_pps[t] || is_vendor[t]
                                || (is_chunk[t] && line_zero[t] && (!params_ok || start_ok)));
      cut        = clean[t] && is_chunk[t] && params_ok && start_ok
                && (pic_flag[t] || (!consistent && !row_flag[t]) || state.drop_pending);

      barrier[t] = in_valid && in_select[t] && examined && between && clean[t]
                && ((cut && delivered_seen)
                    || (is_chunk[t] && pic_flag[t] && (pps_seen || pps_fresh_q))
                    || (is_pps[t] && pps_seen)
                    || (is_vendor[t] && vendor_seen));

      if (in_valid && in_select[t]) begin
        if (state.seek) begin
          if (found) begin
            state.seek = 1'b0;
            header     = 1'b1;
          end
        end else if (left != 3'd0) begin
          final_slot = left == 3'd1;
          case (state.kind)
            CHUNK: begin
              deliver[t]          = 1'b1;
              first[t]            = state.chunk_first;
              last[t]             = final_slot;
              size[2*t +: 2]      = final_slot ? 2'(chunk_here - 12'd1) : 2'd3;
              slice_out[4*t +: 4] = state.chunk_slice;
              mark[t]             = state.chunk_mark || in_tag[t];
              line_start[t]       = state.chunk_line && state.chunk_first;
              row_start[t]        = state.chunk_row && state.chunk_first;
              pic_start[t]        = state.chunk_pic && state.chunk_first;
              drop[t]             = state.drop_pending;
              state.drop_pending  = 1'b0;
              state.chunk_first   = 1'b0;
              delivered_seen      = 1'b1;
            end
            PPS: begin
              pps_low_at[t]  = left == 3'd3;
              pps_high_at[t] = left == 3'd2;
              pps_crc_at[t]  = final_slot;
              if (final_slot) begin
                state.pps_tag = state.config_tag || in_tag[t];
                pps_seen      = 1'b1;
              end
              state.config_tag = state.config_tag || in_tag[t];
            end
            VENDOR: begin
              vendor_low_at[t] = left == 3'd2;
              vendor_crc_at[t] = final_slot;
              if (final_slot) begin
                vendor_late_at[t] = picture_seen;
                vendor_tag_at[t]  = state.config_tag || in_tag[t];
                vendor_seen       = 1'b1;
              end
              state.config_tag = state.config_tag || in_tag[t];
            end
            default: begin
            end
          endcase
          left       = left - 3'd1;
          state.used = state.used + 3'd1;
        end else begin
          header = 1'b1;
        end

        if (header) begin
          if (!between) begin
            // chunk inside a line, taken as the expected one whatever its header says
            inner_ok          = clean[t]
                             && is_chunk[t]
                             && inner_form[t]
                             && number[t] == state.line_number
                             && slice[t] == state.next_slice
                             && (state.use_view ? length_view[t] : length_active[t]);
            state.kind        = CHUNK;
            state.chunk_first = 1'b1;
            state.chunk_slice = state.next_slice;
            state.chunk_mark  = !inner_ok;
            state.chunk_line  = 1'b0;
            state.chunk_row   = 1'b0;
            state.chunk_pic   = 1'b0;
            left              = slots_here > 10'd7 ? 3'd7 : slots_here[2:0];
            state.base        = {1'b0, slots_here};
            state.used        = 3'd0;
            if (from_start ? (state.use_view ? view_final[steps] : start_final[steps]) : held_final[steps]) begin
              state.next_slice      = 4'd0;
              in_line               = 1'b0;
              state.expected_number = state.line_number + 4'd1;
              state.row_ends        = state.row_ends + 2'd1;
            end else begin
              state.next_slice = state.next_slice + 4'd1;
              steps            = steps + 2'd1;
            end
          end else if (!clean[t]) begin
            state.seek = 1'b1;
          end else if (is_pps[t] || is_vendor[t]) begin
            state.kind       = is_pps[t] ? PPS : VENDOR;
            left             = is_pps[t] ? 3'd3 : 3'd2;
            state.base       = is_pps[t] ? 11'd3 : 11'd2;
            state.used       = 3'd0;
            state.config_tag = 1'b0;
          end else if (!is_chunk[t]) begin
            state.seek = !zero[t];
          end else if (!params_ok) begin
            // no valid parameters: follow the chunk by its own length and deliver nothing
            if (pic_flag[t]) begin
              state.active_ok     = 1'b0;
              picture_seen        = 1'b1;
              picture_at[t]       = 1'b1;
              picture_error_at[t] = 1'b1;
            end
            if (!length_zero[t]) begin
              state.kind = SKIPPED;
              left       = own_slots[t] > 11'd7 ? 3'd7 : own_slots[t][2:0];
              state.base = own_slots[t];
              state.used = 3'd0;
            end
          end else if (!start_ok) begin
            state.seek = 1'b1;
          end else begin
            if (pic_flag[t]) begin
              state.active_ok     = 1'b1;
              state.use_view      = 1'b1;
              state.row_from_zero = 1'b1;
              state.row_ends      = 2'd0;
              state.row_known     = 1'b1;
              picture_seen        = 1'b1;
              picture_at[t]       = 1'b1;
              slots_here          = view_slots;
            end else begin
              if (!consistent && !row_flag[t])
                state.drop_pending = 1'b1;
              state.row_known = row_flag[t] || (consistent && state.row_known);
              if (row_flag[t]) begin
                state.row_from_zero = 1'b1;
                state.row_ends      = 2'd0;
              end
            end
            state.kind        = CHUNK;
            state.chunk_first = 1'b1;
            state.chunk_slice = 4'd0;
            state.chunk_mark  = 1'b0;
            state.chunk_line  = 1'b1;
            state.chunk_row   = row_flag[t] || pic_flag[t];
            state.chunk_pic   = pic_flag[t];
            left              = slots_here > 10'd7 ? 3'd7 : slots_here[2:0];
            state.base        = {1'b0, slots_here};
            state.used        = 3'd0;
            state.line_number = number[t];
            state.next_slice  = 4'd1;
            in_line           = 1'b1;
            from_start        = 1'b1;
            steps             = 2'd0;
          end
        end
      end
    end

    snapshot[6] = state;
  end

  // first barrier of the pass
  always_comb begin
    stop_at = 3'd6;
    for (int t = 5; t >= 0; t--)
      if (barrier[t])
        stop_at = 3'(t);
  end

  assign stop        = stop_at != 3'd6;
  assign below       = 6'((7'd1 << stop_at) - 7'd1);
  assign keep        = ~below;
  assign final_state = snapshot[stop_at];

  // active parameters at the end of the pass
  assign slices_now = final_state.use_view ? view_slices : active_slices_q;
  assign chunk_now  = final_state.use_view ? view_chunk : active_chunk_q;
  assign height_now = final_state.use_view ? view_height : active_height_q;

  // row position after the pass, from the held position or from a row start in the pass
  assign row_once = held_zero[1] ? 16'd0 : row_position_q + 16'd1;
  assign row_twice = held_zero[2] ? 16'd0 : row_once + 16'd1;

  always_comb begin
    if (final_state.row_from_zero) begin
      if (final_state.row_ends == 2'd0 || height_now == 16'd1)
        row_position = 16'd0;
      else if (final_state.row_ends == 2'd1)
        row_position = 16'd1;
      else
        row_position = height_now == 16'd2 ? 16'd0 : 16'd2;
    end else begin
      if (final_state.row_ends == 2'd0)
        row_position = row_position_q;
      else if (final_state.row_ends == 2'd1)
        row_position = row_once;
      else
        row_position = row_twice;
    end
  end

  // configuration payload slots, at most one of each in a pass
  always_comb begin
    pps_low    = (pps_low_at & below) == 6'd0 ? pps_low_q : 32'd0;
    pps_high   = (pps_high_at & below) == 6'd0 ? pps_high_q : 32'd0;
    pps_crc    = (pps_crc_at & below) == 6'd0 ? pps_crc_q : 16'd0;
    vendor_low = (vendor_low_at & below) == 6'd0 ? vendor_low_q : 32'd0;
    vendor_crc = 16'd0;
    for (int t = 0; t < 6; t++) begin
      pps_low    = pps_low | (pps_low_at[t] && below[t] ? in_data[32*t +: 32] : 32'd0);
      pps_high   = pps_high | (pps_high_at[t] && below[t] ? in_data[32*t +: 32] : 32'd0);
      pps_crc    = pps_crc | (pps_crc_at[t] && below[t] ? in_data[32*t +: 16] : 16'd0);
      vendor_low = vendor_low | (vendor_low_at[t] && below[t] ? in_data[32*t +: 32] : 32'd0);
      vendor_crc = vendor_crc | (vendor_crc_at[t] && below[t] ? in_data[32*t +: 16] : 16'd0);
    end
  end

  always_comb begin
    picture_count = 3'd0;
    for (int t = 0; t < 6; t++)
      picture_count = picture_count + 3'(picture_error_at[t] && below[t]);
  end

  // A pass that ends early leaves the word for the next cycle, and the word behind it waits in
  // a second entry, since a picture start can hold a word for two cycles. A word that finds both
  // entries taken is dropped, the parser restarts after it as after a resynchronization, and
  // the loss counts as an MTP error.
  assign accept   = frame_valid && !(hold_valid_q && stop && wait_valid_q);
  assign overflow = frame_valid && !accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid_q       <= 1'b0;
      hold_restart_q     <= 1'b0;
      wait_valid_q       <= 1'b0;
      wait_restart_q     <= 1'b0;
      overflow_restart_q <= 1'b0;
    end else begin
      if (stop) begin
        hold_valid_q   <= 1'b1;
        hold_restart_q <= 1'b0;
        if (hold_valid_q && !wait_valid_q) begin
          wait_valid_q   <= frame_valid;
          wait_restart_q <= frame_restart || overflow_restart_q;
        end
      end else if (wait_valid_q) begin
        hold_restart_q <= wait_restart_q;
        wait_valid_q   <= frame_valid;
        wait_restart_q <= frame_restart || overflow_restart_q;
      end else begin
        hold_valid_q   <= hold_valid_q && frame_valid;
        hold_restart_q <= frame_restart || overflow_restart_q;
      end
      if (frame_valid)
        overflow_restart_q <= !accept;
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      hold_select_q <= in_select & keep;
      if (!hold_valid_q) begin
        hold_data_q <= frame_data;
        hold_tag_q  <= frame_tag;
      end
    end else if (wait_valid_q) begin
      hold_data_q   <= wait_data_q;
      hold_tag_q    <= wait_tag_q;
      hold_select_q <= wait_select_q;
    end else if (hold_valid_q) begin
      hold_data_q   <= frame_data;
      hold_tag_q    <= frame_tag;
      hold_select_q <= frame_select;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid_q && (!stop || !wait_valid_q)) begin
      wait_data_q   <= frame_data;
      wait_tag_q    <= frame_tag;
      wait_select_q <= frame_select;
    end
  end

  // parser state
  always_ff @(posedge clk) begin
    if (rst) begin
      seek_q            <= 1'b1;
      remain_q          <= 11'd0;
      next_slice_q      <= 4'd0;
      expected_number_q <= 4'd0;
      row_known_q       <= 1'b0;
      drop_pending_q    <= 1'b0;
      active_ok_q       <= 1'b0;
      pending_ok_q      <= 1'b0;
      pps_fresh_q       <= 1'b0;
    end else begin
      seek_q            <= final_state.seek;
      remain_q          <= final_state.base - 11'(final_state.used);
      next_slice_q      <= final_state.next_slice;
      expected_number_q <= final_state.expected_number;
      row_known_q       <= final_state.row_known;
      drop_pending_q    <= final_state.drop_pending;
      active_ok_q       <= final_state.active_ok;
      pps_fresh_q       <= |(pps_crc_at & below);
      if (pps_fresh_q)
        pending_ok_q <= fresh_ok;
    end
  end

  always_ff @(posedge clk) begin
    kind_q          <= final_state.kind;
    chunk_first_q   <= final_state.chunk_first;
    chunk_slice_q   <= final_state.chunk_slice;
    chunk_mark_q    <= final_state.chunk_mark;
    chunk_line_q    <= final_state.chunk_line;
    chunk_row_q     <= final_state.chunk_row;
    chunk_pic_q     <= final_state.chunk_pic;
    line_number_q   <= final_state.line_number;
    row_position_q  <= row_position;
    config_tag_q    <= final_state.config_tag;
    pps_low_q       <= pps_low;
    pps_high_q      <= pps_high;
    pps_crc_q       <= pps_crc;
    pps_tag_q       <= final_state.pps_tag;
    vendor_low_q    <= vendor_low;
    active_slices_q <= slices_now;
    active_chunk_q  <= chunk_now;
    active_height_q <= height_now;
    if (pps_fresh_q) begin
      pending_slices_q <= fresh_slices[4:0];
      pending_chunk_q  <= fresh_chunk[11:0];
      pending_height_q <= fresh_height;
    end
  end

  // parsed word
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_deliver   <= 6'd0;
      picture_event  <= 1'b0;
      picture_errors <= 3'd0;
      pps_reject     <= 1'b0;
      vendor_end     <= 1'b0;
    end else begin
      slot_deliver   <= deliver & below;
      picture_event  <= |(picture_at & below);
      picture_errors <= picture_count;
      pps_reject     <= pps_fresh_q && !fresh_ok;
      vendor_end     <= |(vendor_crc_at & below);
    end
  end

  always_ff @(posedge clk) begin
    slot_data       <= in_data;
    slot_first      <= first;
    slot_last       <= last;
    slot_size       <= size;
    slot_slice      <= slice_out;
    slot_mark       <= mark;
    slot_line_start <= line_start;
    slot_row_start  <= row_start;
    slot_pic_start  <= pic_start;
    slot_drop       <= drop;
    active_slices   <= slices_now;
    active_chunk    <= chunk_now;
    vendor_late     <= |(vendor_late_at & below);
    vendor_tag      <= |(vendor_tag_at & below);
    vendor_data     <= {vendor_crc, vendor_low};
  end

endmodule
