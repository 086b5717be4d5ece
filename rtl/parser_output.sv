module parser_output (
  input  logic         clk,
  input  logic         rst,

  // parsed slots, in place
  input  logic [191:0] slot_data,
  input  logic [5:0]   slot_deliver,
  input  logic [5:0]   slot_first,
  input  logic [5:0]   slot_last,
  input  logic [11:0]  slot_size,
  input  logic [23:0]  slot_slice,
  input  logic [5:0]   slot_mark,
  input  logic [5:0]   slot_line_start,
  input  logic [5:0]   slot_row_start,
  input  logic [5:0]   slot_pic_start,
  input  logic [5:0]   slot_drop,

  // configuration events
  input  logic [4:0]   active_slices,
  input  logic [11:0]  active_chunk,
  input  logic         active_new,
  input  logic         picture_event,
  input  logic [2:0]   picture_errors,
  input  logic [1:0]   pps_rejects,
  input  logic [1:0]   vendor_end,
  input  logic [1:0]   vendor_late,
  input  logic [1:0]   vendor_tag,
  input  logic [95:0]  vendor_data,

  // slot stream
  output logic [2:0]   pay_count,
  output logic [191:0] pay_data,
  output logic [17:0]  pay_bytes,
  output logic [5:0]   pay_first,
  output logic [5:0]   pay_last,
  output logic [23:0]  pay_slice,
  output logic [5:0]   pay_mark,
  output logic [5:0]   pay_line_start,
  output logic [5:0]   pay_row_start,
  output logic [5:0]   pay_pic_start,
  output logic [5:0]   pay_drop,

  // active configuration
  output logic [4:0]   cfg_slices,
  output logic [11:0]  cfg_chunk,
  output logic [1:0]   cfg_vc_a,
  output logic [5:0]   cfg_dt_a,
  output logic [1:0]   cfg_vc_b,
  output logic [5:0]   cfg_dt_b,

  // status
  output logic [3:0]   cfg_error_count,
  output logic [7:0]   irq_enable
);

  logic [15:0]  vendor_crc [2];
  logic [1:0]   vendor_ok;
  logic [1:0]   vendor_reject;
  logic [1:0]   vendor_early;
  logic [7:0]   pending_a_q;
  logic [7:0]   pending_b_q;
  logic [7:0]   pending_irq_q;
  logic [7:0]   pending_a;
  logic [7:0]   pending_b;
  logic [7:0]   pending_irq;
  logic [7:0]   starting_a;
  logic [7:0]   starting_b;
  logic [7:0]   starting_irq;
  logic [7:0]   active_a_q;
  logic [7:0]   active_b_q;
  logic [7:0]   active_a;
  logic [7:0]   active_b;

  logic [2:0]   rank [6];
  logic [2:0]   count;
  logic [191:0] data;
  logic [17:0]  bytes;
  logic [5:0]   first;
  logic [5:0]   last;
  logic [23:0]  slice;
  logic [5:0]   mark;
  logic [5:0]   line_start;
  logic [5:0]   row_start;
  logic [5:0]   pic_start;
  logic [5:0]   drop;

  // vendor data packets, the first and the second of a word
  for (genvar v = 0; v < 2; v++) begin : gen_vendor
    parser_crc16 #(
      .BYTES(4)
    ) u_vendor_crc (
      .data (vendor_data[48*v +: 32]),
      .crc  (vendor_crc[v])
    );

    assign vendor_ok[v]     = vendor_end[v] && !vendor_tag[v] && vendor_crc[v] == vendor_data[48*v + 32 +: 16];
    assign vendor_reject[v] = vendor_end[v] && !vendor_ok[v];
    assign vendor_early[v]  = vendor_ok[v] && !vendor_late[v];
  end

  // the last accepted packet wins
  always_comb begin
    pending_a   = pending_a_q;
    pending_b   = pending_b_q;
    pending_irq = pending_irq_q;
    for (int v = 0; v < 2; v++) begin
      if (vendor_ok[v]) begin
        pending_a   = vendor_data[48*v +: 8];
        pending_b   = vendor_data[48*v + 8 +: 8];
        pending_irq = vendor_data[48*v + 16 +: 8];
      end
    end
  end

  // Vendor values become active at the picture start header, which can precede its first slot.
  // A vendor packet that ends after the last picture start header of its word waits for the
  // next picture.
  always_comb begin
    starting_a   = pending_a_q;
    starting_b   = pending_b_q;
    starting_irq = pending_irq_q;
    for (int v = 0; v < 2; v++) begin
      if (vendor_early[v]) begin
        starting_a   = vendor_data[48*v +: 8];
        starting_b   = vendor_data[48*v + 8 +: 8];
        starting_irq = vendor_data[48*v + 16 +: 8];
      end
    end
  end

  assign active_a = picture_event ? starting_a : active_a_q;
  assign active_b = picture_event ? starting_b : active_b_q;

  // The configuration is the active one at the end of the pass. The steering unit applies it from
  // the word's first picture start on, and the one of the word before to the slots ahead of it.
  assign cfg_vc_a = active_a_q[7:6];
  assign cfg_dt_a = active_a_q[5:0];
  assign cfg_vc_b = active_b_q[7:6];
  assign cfg_dt_b = active_b_q[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_a_q     <= 8'h0B;
      pending_b_q     <= 8'h0B;
      pending_irq_q   <= 8'd0;
      active_a_q      <= 8'h0B;
      active_b_q      <= 8'h0B;
      irq_enable      <= 8'd0;
      cfg_error_count <= 4'd0;
      cfg_slices      <= 5'd2;
      cfg_chunk       <= 12'd1;
    end else begin
      pending_a_q     <= pending_a;
      pending_b_q     <= pending_b;
      pending_irq_q   <= pending_irq;
      cfg_error_count <= cfg_error_count + 4'(pps_rejects) + 4'(vendor_reject[0]) + 4'(vendor_reject[1])
                                       + 4'(picture_errors);
      active_a_q      <= active_a;
      active_b_q      <= active_b;
      if (picture_event)
        irq_enable <= starting_irq;
      if (active_new) begin
        cfg_slices <= active_slices;
        cfg_chunk  <= active_chunk;
      end
    end
  end

  // compaction of the delivered slots
  always_comb begin
    rank[0] = 3'd0;
    for (int t = 1; t < 6; t++)
      rank[t] = rank[t-1] + 3'(slot_deliver[t-1]);
    count = rank[5] + 3'(slot_deliver[5]);
  end

  always_comb begin
    data       = 192'd0;
    bytes      = 18'd0;
    first      = 6'd0;
    last       = 6'd0;
    slice      = 24'd0;
    mark       = 6'd0;
    line_start = 6'd0;
    row_start  = 6'd0;
    pic_start  = 6'd0;
    drop       = 6'd0;
    for (int j = 0; j < 6; j++) begin
      for (int t = j; t < 6; t++) begin
        if (slot_deliver[t] && rank[t] == 3'(j)) begin
          data[32*j +: 32] = data[32*j +: 32] | slot_data[32*t +: 32];
          bytes[3*j +: 3]  = bytes[3*j +: 3] | ({1'b0, slot_size[2*t +: 2]} + 3'd1);
          slice[4*j +: 4]  = slice[4*j +: 4] | slot_slice[4*t +: 4];
          first[j]         = first[j] | slot_first[t];
          last[j]          = last[j] | slot_last[t];
          mark[j]          = mark[j] | slot_mark[t];
          line_start[j]    = line_start[j] | slot_line_start[t];
          row_start[j]     = row_start[j] | slot_row_start[t];
          pic_start[j]     = pic_start[j] | slot_pic_start[t];
          drop[j]          = drop[j] | slot_drop[t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pay_count      <= 3'd0;
      pay_drop       <= 6'd0;
      pay_first      <= 6'd0;
      pay_last       <= 6'd0;
      pay_mark       <= 6'd0;
      pay_line_start <= 6'd0;
      pay_row_start  <= 6'd0;
      pay_pic_start  <= 6'd0;
    end else begin
      pay_count      <= count;
      pay_drop       <= drop;
      pay_first      <= first;
      pay_last       <= last;
      pay_mark       <= mark;
      pay_line_start <= line_start;
      pay_row_start  <= row_start;
      pay_pic_start  <= pic_start;
    end
  end

  always_ff @(posedge clk) begin
    pay_data  <= data;
    pay_bytes <= bytes;
    pay_slice <= slice;
  end

endmodule
