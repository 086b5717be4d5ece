module parser_packets (
  input  logic         clk,
  input  logic         rst,

  // framed words
  input  logic         frame_valid,
  input  logic [191:0] frame_data,
  input  logic [5:0]   frame_tag,
  input  logic [5:0]   frame_select,
  input  logic         frame_restart,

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
  output logic         active_new,
  output logic         picture_event,
  output logic [2:0]   picture_errors,
  output logic [1:0]   pps_rejects,
  output logic [1:0]   vendor_end,
  output logic [1:0]   vendor_late,
  output logic [1:0]   vendor_tag,
  output logic [95:0]  vendor_data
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
    logic        active_ok;
    logic        use_view;
    logic        view_ok;
    logic [5:0]  view_match;
    logic [9:0]  view_slots;
    logic [1:0]  view_low;
    logic [3:0]  view_final;
    logic        view_one;
    logic        view_two;
  } state_t;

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

  // active and pending picture parameters
  logic         active_ok_q;
  logic [4:0]   active_slices_q;
  logic [11:0]  active_chunk_q;
  logic [15:0]  active_height_q;
  logic         pending_ok_q;
  logic [4:0]   pending_slices_q;
  logic [11:0]  pending_chunk_q;
  logic [15:0]  pending_height_q;

  // last two stream slots of the words before
  logic [31:0]  history_data_q [2];
  logic         history_tag_q [2];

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
  logic [5:0]   length_zero;
  logic [11:0]  length [6];
  logic [3:0]   number [6];
  logic [3:0]   slice [6];
  logic [10:0]  own_slots [6];

  // the two stream slots before each slot, and after the word
  logic [31:0]  previous_data [7];
  logic         previous_tag [7];
  logic [31:0]  second_data [7];
  logic         second_tag [7];

  // a parameter set that would end in each slot
  logic [5:0]   pps_ok;
  logic [4:0]   pps_slices [6];
  logic [11:0]  pps_chunk [6];
  logic [15:0]  pps_height [6];
  logic [9:0]   pps_slots [6];
  logic [5:0]   pps_match [6];
  logic [3:0]   pps_final [6];
  logic [5:0]   pps_one;
  logic [5:0]   pps_two;

  // pending parameters at the start of the pass
  logic [5:0]   pending_match;
  logic [9:0]   pending_slots;
  logic [3:0]   pending_final;
  logic [9:0]   active_slots;
  logic         active_one;
  logic         active_two;
  logic [3:0]   held_zero;
  logic [3:0]   held_final;
  logic [3:0]   start_final;

  // chain through the slots of one pass
  state_t       start;
  state_t       state;
  logic [2:0]   left;
  logic         in_line;
  logic         from_start;
  logic [1:0]   steps;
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
  logic [5:0]   pps_end_at;
  logic [5:0]   vendor_end_at;

  // end of the pass
  logic [5:0]   pps_last;
  logic         end_ok;
  logic [4:0]   end_slices;
  logic [11:0]  end_chunk;
  logic [15:0]  end_height;
  logic [4:0]   view_slices;
  logic [11:0]  view_chunk;
  logic [15:0]  view_height;
  logic [4:0]   slices_now;
  logic [11:0]  chunk_now;
  logic [15:0]  height_now;
  logic [15:0]  row_once;
  logic [15:0]  row_twice;
  logic [15:0]  row_position;
  logic [5:0]   vendor_first;
  logic [5:0]   vendor_second;
  logic [5:0]   picture_after;
  logic [95:0]  vendor_capture;
  logic [1:0]   vendor_late_now;
  logic [1:0]   vendor_tag_now;
  logic [2:0]   picture_count;
  logic [1:0]   reject_count;

  // chunk size limit for half the slices per line, 2,048 bytes per link
  function automatic logic [11:0] chunk_limit(input logic [3:0] half);
    case (half)
      4'd1:    chunk_limit = 12'd2048;
      4'd2:    chunk_limit = 12'd1024;
      4'd3:    chunk_limit = 12'd682;
      4'd4:    chunk_limit = 12'd512;
      4'd5:    chunk_limit = 12'd409;
      4'd6:    chunk_limit = 12'd341;
      4'd7:    chunk_limit = 12'd292;
      default: chunk_limit = 12'd256;
    endcase
  endfunction

  // slot fields
  for (genvar t = 0; t < 6; t++) begin : gen_slot
    logic [7:0]  byte0;
    logic [7:0]  byte1;
    logic [7:0]  byte2;
    logic [7:0]  byte3;
    logic [3:0]  check;

    assign byte0     = frame_data[32*t +: 8];
    assign byte1     = frame_data[32*t + 8 +: 8];
    assign byte2     = frame_data[32*t + 16 +: 8];
    assign byte3     = frame_data[32*t + 24 +: 8];
    assign length[t] = {byte3[3:0], byte2};
    assign check     = byte0[7:4] ^ byte0[3:0] ^ byte1[7:4] ^ byte1[3:0] ^ byte2[7:4] ^ byte2[3:0] ^ byte3[3:0];

    assign clean[t]         = !frame_tag[t] && byte3[7:4] == check;
    assign zero[t]          = frame_data[32*t +: 32] == 32'd0;
    assign is_pps[t]        = byte0[7:4] == 4'd5 && length[t] == 12'd10;
    assign is_vendor[t]     = byte0[7:4] == 4'd6 && length[t] == 12'd6;
    assign is_chunk[t]      = byte0[7:4] == 4'd1;
    assign line_zero[t]     = byte1[5:0] == 6'h20;
    assign inner_form[t]    = byte1[7:4] == 4'd0;
    assign pic_flag[t]      = byte1[7];
    assign row_flag[t]      = byte1[6];
    assign flags_ok[t]      = !byte1[7] || (byte1[6] && byte0[3:0] == 4'd0);
    assign length_active[t] = length[t] == active_chunk_q;
    assign length_zero[t]   = length[t] == 12'd0;
    assign pending_match[t] = length[t] == pending_chunk_q;
    assign number[t]        = byte0[3:0];
    assign slice[t]         = byte1[3:0];
    assign own_slots[t]     = 11'(({1'b0, length[t]} + 13'd3) >> 2);
  end

  // The payload of a configuration packet is the stream slots just before its last slot, in this
  // word or the words before. They are found from the slot selection alone, so every slot's
  // check runs beside the chain instead of after it.
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      previous_data[k] = history_data_q[0];
      previous_tag[k]  = history_tag_q[0];
      second_data[k]   = history_data_q[1];
      second_tag[k]    = history_tag_q[1];
      for (int j = 0; j < 6; j++) begin
        if (j < k && frame_select[j]) begin
          second_data[k]   = previous_data[k];
          second_tag[k]    = previous_tag[k];
          previous_data[k] = frame_data[32*j +: 32];
          previous_tag[k]  = frame_tag[j];
        end
      end
    end
  end

  // picture parameter set ending in each slot
  for (genvar k = 0; k < 6; k++) begin : gen_pps
    logic [15:0] crc;
    logic [7:0]  slices;
    logic [15:0] chunk;

    parser_crc16 #(
      .BYTES(8)
    ) u_crc (
      .data ({previous_data[k], second_data[k]}),
      .crc  (crc)
    );

    assign slices        = previous_data[k][23:16];
    assign chunk         = previous_data[k][15:0];
    assign pps_height[k] = second_data[k][31:16];
    assign pps_slices[k] = slices[4:0];
    assign pps_chunk[k]  = chunk[11:0];
    assign pps_slots[k]  = 10'((chunk[11:0] + 12'd3) >> 2);
    assign pps_one[k]    = pps_height[k] == 16'd1;
    assign pps_two[k]    = pps_height[k] == 16'd2;

    assign pps_ok[k] = !second_tag[k]
                    && !previous_tag[k]
                    && !frame_tag[k]
                    && crc == frame_data[32*k +: 16]
                    && !slices[0]
                    && slices >= 8'd2
                    && slices <= 8'd16
                    && chunk != 16'd0
                    && chunk <= {4'd0, chunk_limit(slices[4:1])}
                    && pps_height[k] != 16'd0;

    for (genvar j = 0; j < 3; j++) begin : gen_final
      assign pps_final[k][j] = slices == 8'(j + 2);
    end

    assign pps_final[k][3] = 1'b0;

    for (genvar t = 0; t < 6; t++) begin : gen_match
      if (t > k) begin : gen_later
        assign pps_match[k][t] = length[t] == chunk[11:0];
      end else begin : gen_earlier
        assign pps_match[k][t] = 1'b0;
      end
    end
  end

  assign pending_slots = 10'((pending_chunk_q + 12'd3) >> 2);
  assign active_slots  = 10'((active_chunk_q + 12'd3) >> 2);
  assign active_one    = active_height_q == 16'd1;
  assign active_two    = active_height_q == 16'd2;

  // Row position after up to two line ends in a pass. The chain carries only the count, since a
  // 16-bit increment in each slot step would lengthen the loop through the six slots.
  assign held_zero[0] = row_position_q == 16'd0;
  assign held_zero[1] = row_position_q + 16'd1 == active_height_q;
  assign held_zero[2] = held_zero[1] ? active_one : row_position_q + 16'd2 == active_height_q;
  assign held_zero[3] = 1'b0;

  // Last slice of the line at the first, second and third chunk header inside a line in a pass,
  // counted from the slice held at the start or from a line start in the pass.
  for (genvar j = 0; j < 3; j++) begin : gen_final
    assign held_final[j]    = {1'b0, next_slice_q} + 5'(j + 1) == active_slices_q;
    assign start_final[j]   = active_slices_q == 5'(j + 2);
    assign pending_final[j] = pending_slices_q == 5'(j + 2);
  end

  assign held_final[3]    = 1'b0;
  assign start_final[3]   = 1'b0;
  assign pending_final[3] = 1'b0;

  // state at the start of the pass
  always_comb begin
    start.seek            = seek_q;
    start.base            = remain_q;
    start.used            = 3'd0;
    start.kind            = kind_q;
    start.chunk_first     = chunk_first_q;
    start.chunk_slice     = chunk_slice_q;
    start.chunk_mark      = chunk_mark_q;
    start.chunk_line      = chunk_line_q;
    start.chunk_row       = chunk_row_q;
    start.chunk_pic       = chunk_pic_q;
    start.next_slice      = next_slice_q;
    start.line_number     = line_number_q;
    start.expected_number = expected_number_q;
    start.row_from_zero   = 1'b0;
    start.row_ends        = 2'd0;
    start.row_known       = row_known_q;
    start.drop_pending    = drop_pending_q;
    start.active_ok       = active_ok_q;
    start.use_view        = 1'b0;
    start.view_ok         = pending_ok_q;
    start.view_match      = pending_match;
    start.view_slots      = pending_slots;
    start.view_low        = pending_chunk_q[1:0];
    start.view_final      = pending_final;
    start.view_one        = pending_height_q == 16'd1;
    start.view_two        = pending_height_q == 16'd2;

    // resynchronization
    if (frame_restart) begin
      start.seek         = 1'b1;
      start.base         = 11'd0;
      start.next_slice   = 4'd0;
      start.row_known    = 1'b0;
      start.drop_pending = 1'b1;
    end
  end

  // The slots of a word are taken in order, all six in one pass. A parameter set that ends in
  // the pass is the view of a picture start after it, and picture starts and discards are
  // marked on their slots, so nothing ends a pass early.
  always_comb begin
    state            = start;
    left             = remain_q > 11'd7 ? 3'd7 : remain_q[2:0];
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
    pps_end_at       = 6'd0;
    vendor_end_at    = 6'd0;
    in_line          = next_slice_q != 4'd0 && !frame_restart;
    from_start       = 1'b0;
    steps            = 2'd0;
    if (frame_restart)
      left = 3'd0;

    for (int t = 0; t < 6; t++) begin
      logic       between;
      logic       header;
      logic       starting;
      logic       params_ok;
      logic       length_ok;
      logic       start_ok;
      logic       row_zero;
      logic       consistent;
      logic       found;
      logic       inner_ok;
      logic       final_slot;
      logic       one_here;
      logic       two_here;
      logic [9:0] slots_here;
      logic [1:0] low_here;
      logic       view_match;
      logic [3:0] final_here;

      one_here   = state.use_view ? state.view_one : active_one;
      two_here   = state.use_view ? state.view_two : active_two;
      slots_here = state.use_view ? state.view_slots : active_slots;
      low_here   = state.use_view ? state.view_low : active_chunk_q[1:0];
      view_match = |(state.view_match & (6'd1 << t));
      final_here = state.use_view ? state.view_final : start_final;

      header     = 1'b0;
      inner_ok   = 1'b0;
      final_slot = 1'b0;
      between    = !in_line;
      starting   = line_zero[t] && pic_flag[t] && flags_ok[t];
      params_ok  = starting ? state.view_ok : state.active_ok;
      length_ok  = pic_flag[t] || state.use_view ? view_match : length_active[t];
      start_ok   = line_zero[t] && length_ok && flags_ok[t];
      row_zero   = state.row_from_zero
                 ? state.row_ends == 2'd0 || one_here || (state.row_ends == 2'd2 && two_here)
                 : held_zero[state.row_ends];
      consistent = !state.seek
                && number[t] == state.expected_number
                && (!state.row_known || row_flag[t] == row_zero);
      found      = clean[t] && (zero[t] || is_pps[t] || is_vendor[t]
                                || (is_chunk[t] && line_zero[t] && (!params_ok || start_ok)));

      if (frame_valid && frame_select[t]) begin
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
              size[2*t +: 2]      = final_slot ? low_here - 2'd1 : 2'd3;
              slice_out[4*t +: 4] = state.chunk_slice;
              mark[t]             = state.chunk_mark || frame_tag[t];
              line_start[t]       = state.chunk_line && state.chunk_first;
              row_start[t]        = state.chunk_row && state.chunk_first;
              pic_start[t]        = state.chunk_pic && state.chunk_first;
              drop[t]             = state.drop_pending;
              state.drop_pending  = 1'b0;
              state.chunk_first   = 1'b0;
            end
            PPS: begin
              // a set that ends here is the view of any picture start after it
              if (final_slot) begin
                pps_end_at[t]    = 1'b1;
                state.view_ok    = pps_ok[t];
                state.view_match = pps_match[t];
                state.view_slots = pps_slots[t];
                state.view_low   = pps_chunk[t][1:0];
                state.view_final = pps_final[t];
                state.view_one   = pps_one[t];
                state.view_two   = pps_two[t];
              end
            end
            VENDOR: begin
              vendor_end_at[t] = final_slot;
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
                             && (state.use_view ? view_match : length_active[t]);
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
            if (from_start ? final_here[steps] : held_final[steps]) begin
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
            state.kind = is_pps[t] ? PPS : VENDOR;
            left       = is_pps[t] ? 3'd3 : 3'd2;
            state.base = is_pps[t] ? 11'd3 : 11'd2;
            state.used = 3'd0;
          end else if (!is_chunk[t]) begin
            state.seek = !zero[t];
          end else if (!params_ok) begin
            // no valid parameters: follow the chunk by its own length and deliver nothing
            if (starting) begin
              state.active_ok     = 1'b0;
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
              picture_at[t]       = 1'b1;
              slots_here          = state.view_slots;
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
  end

  // Last parameter set of the pass. A valid picture start takes at least four slots to its
  // line end, so no set ends after it in the same pass and the last set is also its view.
  always_comb begin
    pps_last   = 6'd0;
    end_ok     = 1'b0;
    end_slices = 5'd0;
    end_chunk  = 12'd0;
    end_height = 16'd0;
    for (int k = 0; k < 6; k++) begin
      pps_last[k] = pps_end_at[k] && (pps_end_at >> (k + 1)) == 6'd0;
      end_ok      = end_ok | (pps_last[k] && pps_ok[k]);
      end_slices  = end_slices | (pps_last[k] ? pps_slices[k] : 5'd0);
      end_chunk   = end_chunk | (pps_last[k] ? pps_chunk[k] : 12'd0);
      end_height  = end_height | (pps_last[k] ? pps_height[k] : 16'd0);
    end
  end

  assign view_slices = pps_end_at != 6'd0 ? end_slices : pending_slices_q;
  assign view_chunk  = pps_end_at != 6'd0 ? end_chunk : pending_chunk_q;
  assign view_height = pps_end_at != 6'd0 ? end_height : pending_height_q;

  // active parameters at the end of the pass
  assign slices_now = state.use_view ? view_slices : active_slices_q;
  assign chunk_now  = state.use_view ? view_chunk : active_chunk_q;
  assign height_now = state.use_view ? view_height : active_height_q;

  // row position after the pass, from the held position or from a row start in the pass
  assign row_once  = held_zero[1] ? 16'd0 : row_position_q + 16'd1;
  assign row_twice = held_zero[2] ? 16'd0 : row_once + 16'd1;

  always_comb begin
    if (state.row_from_zero) begin
      if (state.row_ends == 2'd0 || height_now == 16'd1)
        row_position = 16'd0;
      else if (state.row_ends == 2'd1)
        row_position = 16'd1;
      else
        row_position = height_now == 16'd2 ? 16'd0 : 16'd2;
    end else begin
      if (state.row_ends == 2'd0)
        row_position = row_position_q;
      else if (state.row_ends == 2'd1)
        row_position = row_once;
      else
        row_position = row_twice;
    end
  end

  // Vendor packets of the pass, at most two. One that ends after the last picture start of the
  // pass waits for the next picture.
  assign vendor_first  = vendor_end_at & (~vendor_end_at + 6'd1);
  assign vendor_second = vendor_end_at & ~vendor_first;

  always_comb begin
    vendor_capture  = 96'd0;
    vendor_late_now = 2'd0;
    vendor_tag_now  = 2'd0;
    for (int k = 0; k < 6; k++) begin
      picture_after[k]      = (picture_at >> (k + 1)) != 6'd0;
      vendor_capture[47:0]  = vendor_capture[47:0]
                            | (vendor_first[k] ? {frame_data[32*k +: 16], previous_data[k]} : 48'd0);
      vendor_capture[95:48] = vendor_capture[95:48]
                            | (vendor_second[k] ? {frame_data[32*k +: 16], previous_data[k]} : 48'd0);
      vendor_late_now[0]    = vendor_late_now[0] | (vendor_first[k] && !picture_after[k]);
      vendor_late_now[1]    = vendor_late_now[1] | (vendor_second[k] && !picture_after[k]);
      vendor_tag_now[0]     = vendor_tag_now[0] | (vendor_first[k] && (previous_tag[k] || frame_tag[k]));
      vendor_tag_now[1]     = vendor_tag_now[1] | (vendor_second[k] && (previous_tag[k] || frame_tag[k]));
    end
  end

  always_comb begin
    picture_count = 3'd0;
    reject_count  = 2'd0;
    for (int t = 0; t < 6; t++) begin
      picture_count = picture_count + 3'(picture_error_at[t]);
      reject_count  = reject_count + 2'(pps_end_at[t] && !pps_ok[t]);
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
    end else begin
      seek_q            <= state.seek;
      remain_q          <= state.base - 11'(state.used);
      next_slice_q      <= state.next_slice;
      expected_number_q <= state.expected_number;
      row_known_q       <= state.row_known;
      drop_pending_q    <= state.drop_pending;
      active_ok_q       <= state.active_ok;
      if (pps_end_at != 6'd0)
        pending_ok_q <= end_ok;
    end
  end

  always_ff @(posedge clk) begin
    kind_q          <= state.kind;
    chunk_first_q   <= state.chunk_first;
    chunk_slice_q   <= state.chunk_slice;
    chunk_mark_q    <= state.chunk_mark;
    chunk_line_q    <= state.chunk_line;
    chunk_row_q     <= state.chunk_row;
    chunk_pic_q     <= state.chunk_pic;
    line_number_q   <= state.line_number;
    row_position_q  <= row_position;
    active_slices_q <= slices_now;
    active_chunk_q  <= chunk_now;
    active_height_q <= height_now;
    if (pps_end_at != 6'd0) begin
      pending_slices_q <= end_slices;
      pending_chunk_q  <= end_chunk;
      pending_height_q <= end_height;
    end
    if (frame_valid) begin
      history_data_q[0] <= previous_data[6];
      history_tag_q[0]  <= previous_tag[6];
      history_data_q[1] <= second_data[6];
      history_tag_q[1]  <= second_tag[6];
    end
  end

  // parsed word
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_deliver   <= 6'd0;
      active_new     <= 1'b0;
      picture_event  <= 1'b0;
      picture_errors <= 3'd0;
      pps_rejects    <= 2'd0;
      vendor_end     <= 2'd0;
    end else begin
      slot_deliver   <= deliver;
      active_new     <= state.use_view;
      picture_event  <= picture_at != 6'd0;
      picture_errors <= picture_count;
      pps_rejects    <= reject_count;
      vendor_end     <= {vendor_second != 6'd0, vendor_first != 6'd0};
    end
  end

  always_ff @(posedge clk) begin
    slot_data       <= frame_data;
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
    vendor_late     <= vendor_late_now;
    vendor_tag      <= vendor_tag_now;
    vendor_data     <= vendor_capture;
  end

endmodule
