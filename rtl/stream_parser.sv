module stream_parser (
  input  logic         clk,
  input  logic         rst,

  // merged words
  input  logic         word_valid,
  input  logic [191:0] word_data,
  input  logic [5:0]   word_tag,
  input  logic         word_flush,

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
  output logic [3:0]   mtp_error_count,
  output logic [3:0]   cfg_error_count,
  output logic [7:0]   irq_enable
);

  logic         frame_valid;
  logic [191:0] frame_data;
  logic [5:0]   frame_tag;
  logic [5:0]   frame_select;
  logic         frame_restart;

  logic [191:0] slot_data;
  logic [5:0]   slot_deliver;
  logic [5:0]   slot_first;
  logic [5:0]   slot_last;
  logic [11:0]  slot_size;
  logic [23:0]  slot_slice;
  logic [5:0]   slot_mark;
  logic [5:0]   slot_line_start;
  logic [5:0]   slot_row_start;
  logic [5:0]   slot_pic_start;
  logic [5:0]   slot_drop;
  logic [4:0]   active_slices;
  logic [11:0]  active_chunk;
  logic         active_new;
  logic         picture_event;
  logic [2:0]   picture_errors;
  logic [1:0]   pps_rejects;
  logic [1:0]   vendor_end;
  logic [1:0]   vendor_late;
  logic [1:0]   vendor_tag;
  logic [95:0]  vendor_data;

  parser_framing u_framing (
    .clk             (clk),
    .rst             (rst),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_tag        (word_tag),
    .word_flush      (word_flush),
    .frame_valid     (frame_valid),
    .frame_data      (frame_data),
    .frame_tag       (frame_tag),
    .frame_select    (frame_select),
    .frame_restart   (frame_restart),
    .mtp_error_count (mtp_error_count)
  );

  parser_packets u_packets (
    .clk             (clk),
    .rst             (rst),
    .frame_valid     (frame_valid),
    .frame_data      (frame_data),
    .frame_tag       (frame_tag),
    .frame_select    (frame_select),
    .frame_restart   (frame_restart),
    .slot_data       (slot_data),
    .slot_deliver    (slot_deliver),
    .slot_first      (slot_first),
    .slot_last       (slot_last),
    .slot_size       (slot_size),
    .slot_slice      (slot_slice),
    .slot_mark       (slot_mark),
    .slot_line_start (slot_line_start),
    .slot_row_start  (slot_row_start),
    .slot_pic_start  (slot_pic_start),
    .slot_drop       (slot_drop),
    .active_slices   (active_slices),
    .active_chunk    (active_chunk),
    .active_new      (active_new),
    .picture_event   (picture_event),
    .picture_errors  (picture_errors),
    .pps_rejects     (pps_rejects),
    .vendor_end      (vendor_end),
    .vendor_late     (vendor_late),
    .vendor_tag      (vendor_tag),
    .vendor_data     (vendor_data)
  );

  parser_output u_output (
    .clk             (clk),
    .rst             (rst),
    .slot_data       (slot_data),
    .slot_deliver    (slot_deliver),
    .slot_first      (slot_first),
    .slot_last       (slot_last),
    .slot_size       (slot_size),
    .slot_slice      (slot_slice),
    .slot_mark       (slot_mark),
    .slot_line_start (slot_line_start),
    .slot_row_start  (slot_row_start),
    .slot_pic_start  (slot_pic_start),
    .slot_drop       (slot_drop),
    .active_slices   (active_slices),
    .active_chunk    (active_chunk),
    .active_new      (active_new),
    .picture_event   (picture_event),
    .picture_errors  (picture_errors),
    .pps_rejects     (pps_rejects),
    .vendor_end      (vendor_end),
    .vendor_late     (vendor_late),
    .vendor_tag      (vendor_tag),
    .vendor_data     (vendor_data),
    .pay_count       (pay_count),
    .pay_data        (pay_data),
    .pay_bytes       (pay_bytes),
    .pay_first       (pay_first),
    .pay_last        (pay_last),
    .pay_slice       (pay_slice),
    .pay_mark        (pay_mark),
    .pay_line_start  (pay_line_start),
    .pay_row_start   (pay_row_start),
    .pay_pic_start   (pay_pic_start),
    .pay_drop        (pay_drop),
    .cfg_slices      (cfg_slices),
    .cfg_chunk       (cfg_chunk),
    .cfg_vc_a        (cfg_vc_a),
    .cfg_dt_a        (cfg_dt_a),
    .cfg_vc_b        (cfg_vc_b),
    .cfg_dt_b        (cfg_dt_b),
    .cfg_error_count (cfg_error_count),
    .irq_enable      (irq_enable)
  );

endmodule
