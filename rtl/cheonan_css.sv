module cheonan_css #(
  parameter int RS_PAR = cheonan_pkg::RS_PAR
) (
  input  logic        clk_ln,
  input  logic        rst_n,
  input  logic [11:0] rx0_data,
  input  logic [11:0] rx1_data,
  input  logic [11:0] rx2_data,
  input  logic [11:0] rx3_data,

  input  logic        clk_dsa,
  input  logic        dsa_rst_n,
  output logic [63:0] dsa_data,
  output logic [7:0]  dsa_keep,
  output logic        dsa_last,
  output logic        dsa_mark,
  output logic        dsa_valid,
  input  logic        dsa_ready,

  input  logic        clk_dsb,
  input  logic        dsb_rst_n,
  output logic [63:0] dsb_data,
  output logic [7:0]  dsb_keep,
  output logic        dsb_last,
  output logic        dsb_mark,
  output logic        dsb_valid,
  input  logic        dsb_ready,

  output logic        st_clk,
  output logic        st_irq,
  output logic [3:0]  st_lock,
  output logic [15:0] st_corr_count,
  output logic [15:0] st_uncorr_count,
  output logic [7:0]  st_lost_a_count,
  output logic [7:0]  st_lost_b_count,
  output logic [7:0]  st_cfg_error_count,
  output logic [7:0]  st_resync_count,

  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic clk_ln_root;
  logic clk_h;
  logic clk_q;
  logic clk_dsa_root;
  logic clk_dsb_root;
  logic rst_ln;
  logic rst_h;
  logic rst_q;
  logic ln_phase;
  logic h_phase;

  clock_gen u_clock_gen (
    .clk_ln       (clk_ln),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .clk_dsa      (clk_dsa),
    .clk_dsb      (clk_dsb),
    .clk_ln_root  (clk_ln_root),
    .clk_h        (clk_h),
    .clk_q        (clk_q),
    .clk_dsa_root (clk_dsa_root),
    .clk_dsb_root (clk_dsb_root),
    .rst_ln       (rst_ln),
    .rst_h        (rst_h),
    .rst_q        (rst_q),
    .ln_phase     (ln_phase),
    .h_phase      (h_phase)
  );

  assign st_clk = clk_q;
  assign scan_out = '0;

  // lane front end
  logic [11:0]  rx_data [4];
  logic [11:0]  word [4];
  logic [3:0]   word_phase [4];
  logic [3:0]   locked;
  logic [15:0]  lock_loss_count;
  logic [3:0]   block_control;
  logic [3:0]   block_error;
  logic [3:0]   entry_valid;
  logic [159:0] entry_data;
  logic [23:0]  entry_tag;
  logic [3:0]   entry_locked;
  logic [3:0]   frame_error;

  assign rx_data[0] = rx0_data;
  assign rx_data[1] = rx1_data;
  assign rx_data[2] = rx2_data;
  assign rx_data[3] = rx3_data;

  lane_lock u_lock0 (
    .clk             (clk_ln_root),
    .rst             (rst_ln),
    .rx_data         (rx_data[0]),
    .word            (word[0]),
    .word_phase      (word_phase[0]),
    .locked          (locked[0]),
    .lock_loss_count (lock_loss_count[3:0]),
    .block_control   (block_control[0]),
    .block_error     (block_error[0])
  );

  lane_gearbox u_gearbox0 (
    .clk_ln        (clk_ln_root),
    .rst_ln        (rst_ln),
    .ln_phase      (ln_phase),
    .word          (word[0]),
    .word_phase    (word_phase[0]),
    .locked        (locked[0]),
    .block_control (block_control[0]),
    .block_error   (block_error[0]),
    .clk_h         (clk_h),
    .rst_h         (rst_h),
    .entry_valid   (entry_valid[0]),
    .entry_data    (entry_data[39:0]),
    .entry_tag     (entry_tag[5:0]),
    .entry_locked  (entry_locked[0]),
    .frame_error   (frame_error[0])
  );

  lane_lock u_lock1 (
    .clk             (clk_ln_root),
    .rst             (rst_ln),
    .rx_data         (rx_data[1]),
    .word            (word[1]),
    .word_phase      (word_phase[1]),
    .locked          (locked[1]),
    .lock_loss_count (lock_loss_count[7:4]),
    .block_control   (block_control[1]),
    .block_error     (block_error[1])
  );

  lane_gearbox u_gearbox1 (
    .clk_ln        (clk_ln_root),
    .rst_ln        (rst_ln),
    .ln_phase      (ln_phase),
    .word          (word[1]),
    .word_phase    (word_phase[1]),
    .locked        (locked[1]),
    .block_control (block_control[1]),
    .block_error   (block_error[1]),
    .clk_h         (clk_h),
    .rst_h         (rst_h),
    .entry_valid   (entry_valid[1]),
    .entry_data    (entry_data[79:40]),
    .entry_tag     (entry_tag[11:6]),
    .entry_locked  (entry_locked[1]),
    .frame_error   (frame_error[1])
  );

  lane_lock u_lock2 (
    .clk             (clk_ln_root),
    .rst             (rst_ln),
    .rx_data         (rx_data[2]),
    .word            (word[2]),
    .word_phase      (word_phase[2]),
    .locked          (locked[2]),
    .lock_loss_count (lock_loss_count[11:8]),
    .block_control   (block_control[2]),
    .block_error     (block_error[2])
  );

  lane_gearbox u_gearbox2 (
    .clk_ln        (clk_ln_root),
    .rst_ln        (rst_ln),
    .ln_phase      (ln_phase),
    .word          (word[2]),
    .word_phase    (word_phase[2]),
    .locked        (locked[2]),
    .block_control (block_control[2]),
    .block_error   (block_error[2]),
    .clk_h         (clk_h),
    .rst_h         (rst_h),
    .entry_valid   (entry_valid[2]),
    .entry_data    (entry_data[119:80]),
    .entry_tag     (entry_tag[17:12]),
    .entry_locked  (entry_locked[2]),
    .frame_error   (frame_error[2])
  );

  lane_lock u_lock3 (
    .clk             (clk_ln_root),
    .rst             (rst_ln),
    .rx_data         (rx_data[3]),
    .word            (word[3]),
    .word_phase      (word_phase[3]),
    .locked          (locked[3]),
    .lock_loss_count (lock_loss_count[15:12]),
    .block_control   (block_control[3]),
    .block_error     (block_error[3])
  );

  lane_gearbox u_gearbox3 (
    .clk_ln        (clk_ln_root),
    .rst_ln        (rst_ln),
    .ln_phase      (ln_phase),
    .word          (word[3]),
    .word_phase    (word_phase[3]),
    .locked        (locked[3]),
    .block_control (block_control[3]),
    .block_error   (block_error[3]),
    .clk_h         (clk_h),
    .rst_h         (rst_h),
    .entry_valid   (entry_valid[3]),
    .entry_data    (entry_data[159:120]),
    .entry_tag     (entry_tag[23:18]),
    .entry_locked  (entry_locked[3]),
    .frame_error   (frame_error[3])
  );

  // deskew
  logic         dsk_valid;
  logic [159:0] dsk_data;
  logic         dsk_frame_start;
  logic         dec_ready;
  logic         flush;
  logic [3:0]   resync_count;
  logic [3:0]   dec_in_ready;

  assign dec_ready = &dec_in_ready;

  deskew u_deskew (
    .clk             (clk_h),
    .rst             (rst_h),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .entry_tag       (entry_tag),
    .entry_locked    (entry_locked),
    .frame_error     (frame_error),
    .dec_ready       (dec_ready),
    .dsk_valid       (dsk_valid),
    .dsk_data        (dsk_data),
    .dsk_frame_start (dsk_frame_start),
    .flush           (flush),
    .resync_count    (resync_count)
  );

  // decoders and descramblers
  logic [3:0]   dec_valid;
  logic [159:0] dec_data;
  logic [15:0]  dec_tag;
  logic [3:0]   dec_frame_start;
  logic [3:0]   dec_ready_out;
  logic [15:0]  corr_count;
  logic [15:0]  uncorr_count;
  logic [3:0]   dsc_valid;
  logic [159:0] dsc_data;
  logic [15:0]  dsc_tag;
  logic [3:0]   dsc_frame_start;
  logic         merge_ready;

  rs_decoder #(
    .RS_PAR (RS_PAR)
  ) u_decoder0 (
    .clk             (clk_h),
    .rst             (rst_h),
    .flush           (flush),
    .in_valid        (dsk_valid & dec_ready),
    .in_data         (dsk_data[39:0]),
    .in_frame_start  (dsk_frame_start),
    .in_ready        (dec_in_ready[0]),
    .out_valid       (dec_valid[0]),
    .out_data        (dec_data[39:0]),
    .out_tag         (dec_tag[3:0]),
    .out_frame_start (dec_frame_start[0]),
    .out_ready       (dec_ready_out[0]),
    .corr_count      (corr_count[3:0]),
    .uncorr_count    (uncorr_count[3:0])
  );

  descrambler #(
    .LANE (0)
  ) u_descrambler0 (
    .clk             (clk_h),
    .rst             (rst_h),
    .flush           (flush),
    .in_valid        (dec_valid[0]),
    .in_data         (dec_data[39:0]),
    .in_tag          (dec_tag[3:0]),
    .in_frame_start  (dec_frame_start[0]),
    .in_ready        (dec_ready_out[0]),
    .out_valid       (dsc_valid[0]),
    .out_data        (dsc_data[39:0]),
    .out_tag         (dsc_tag[3:0]),
    .out_frame_start (dsc_frame_start[0]),
    .out_ready       (merge_ready)
  );

  rs_decoder #(
    .RS_PAR (RS_PAR)
  ) u_decoder1 (
    .clk             (clk_h),
    .rst             (rst_h),
    .flush           (flush),
    .in_valid        (dsk_valid & dec_ready),
    .in_data         (dsk_data[79:40]),
    .in_frame_start  (dsk_frame_start),
    .in_ready        (dec_in_ready[1]),
    .out_valid       (dec_valid[1]),
    .out_data        (dec_data[79:40]),
    .out_tag         (dec_tag[7:4]),
    .out_frame_start (dec_frame_start[1]),
    .out_ready       (dec_ready_out[1]),
    .corr_count      (corr_count[7:4]),
    .uncorr_count    (uncorr_count[7:4])
  );

  descrambler #(
    .LANE (1)
  ) u_descrambler1 (
    .clk             (clk_h),
    .rst             (rst_h),
    .flush           (flush),
    .in_valid        (dec_valid[1]),
    .in_data         (dec_data[79:40]),
    .in_tag          (dec_tag[7:4]),
    .in_frame_start  (dec_frame_start[1]),
    .in_ready        (dec_ready_out[1]),
    .out_valid       (dsc_valid[1]),
    .out_data        (dsc_data[79:40]),
    .out_tag         (dsc_tag[7:4]),
    .out_frame_start (dsc_frame_start[1]),
    .out_ready       (merge_ready)
  );

  rs_decoder #(
    .RS_PAR (RS_PAR)
  ) u_decoder2 (
    .clk             (clk_h),
    .rst             (rst_h),
    .flush           (flush),
    .in_valid        (dsk_valid & dec_ready),
    .in_data         (dsk_data[119:80]),
    .in_frame_start  (dsk_frame_start),
    .in_ready        (dec_in_ready[2]),
    .out_valid       (dec_valid[2]),
    .out_data        (dec_data[119:80]),
    .out_tag         (dec_tag[11:8]),
    .out_frame_start (dec_frame_start[2]),
    .out_ready       (dec_ready_out[2]),
    .corr_count      (corr_count[11:8]),
    .uncorr_count    (uncorr_count[11:8])
  );

  descrambler #(
    .LANE (2)
  ) u_descrambler2 (
    .clk             (clk_h),
    .rst             (rst_h),
    .flush           (flush),
    .in_valid        (dec_valid[2]),
    .in_data         (dec_data[119:80]),
    .in_tag          (dec_tag[11:8]),
    .in_frame_start  (dec_frame_start[2]),
    .in_ready        (dec_ready_out[2]),
    .out_valid       (dsc_valid[2]),
    .out_data        (dsc_data[119:80]),
    .out_tag         (dsc_tag[11:8]),
    .out_frame_start (dsc_frame_start[2]),
    .out_ready       (merge_ready)
  );

  rs_decoder #(
    .RS_PAR (RS_PAR)
  ) u_decoder3 (
    .clk             (clk_h),
    .rst             (rst_h),
    .flush           (flush),
    .in_valid        (dsk_valid & dec_ready),
    .in_data         (dsk_data[159:120]),
    .in_frame_start  (dsk_frame_start),
    .in_ready        (dec_in_ready[3]),
    .out_valid       (dec_valid[3]),
    .out_data        (dec_data[159:120]),
    .out_tag         (dec_tag[15:12]),
    .out_frame_start (dec_frame_start[3]),
    .out_ready       (dec_ready_out[3]),
    .corr_count      (corr_count[15:12]),
    .uncorr_count    (uncorr_count[15:12])
  );

  descrambler #(
    .LANE (3)
  ) u_descrambler3 (
    .clk             (clk_h),
    .rst             (rst_h),
    .flush           (flush),
    .in_valid        (dec_valid[3]),
    .in_data         (dec_data[159:120]),
    .in_tag          (dec_tag[15:12]),
    .in_frame_start  (dec_frame_start[3]),
    .in_ready        (dec_ready_out[3]),
    .out_valid       (dsc_valid[3]),
    .out_data        (dsc_data[159:120]),
    .out_tag         (dsc_tag[15:12]),
    .out_frame_start (dsc_frame_start[3]),
    .out_ready       (merge_ready)
  );

  // lane merge and parser
  logic         word_valid;
  logic [191:0] word_data;
  logic [5:0]   word_tag;
  logic         word_flush;

  lane_merge u_merge (
    .clk_h          (clk_h),
    .rst_h          (rst_h),
    .h_phase        (h_phase),
    .flush          (flush),
    .in_valid       (dsc_valid),
    .in_data        (dsc_data),
    .in_tag         (dsc_tag),
    .in_frame_start (dsc_frame_start),
    .in_ready       (merge_ready),
    .clk_q          (clk_q),
    .rst_q          (rst_q),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_tag       (word_tag),
    .word_flush     (word_flush)
  );

  logic [2:0]   pay_count;
  logic [191:0] pay_data;
  logic [17:0]  pay_bytes;
  logic [5:0]   pay_first;
  logic [5:0]   pay_last;
  logic [23:0]  pay_slice;
  logic [5:0]   pay_mark;
  logic [5:0]   pay_line_start;
  logic [5:0]   pay_row_start;
  logic [5:0]   pay_pic_start;
  logic [5:0]   pay_drop;
  logic [4:0]   cfg_slices;
  logic [11:0]  cfg_chunk;
  logic [1:0]   cfg_vc_a;
  logic [5:0]   cfg_dt_a;
  logic [1:0]   cfg_vc_b;
  logic [5:0]   cfg_dt_b;
  logic [3:0]   mtp_error_count;
  logic [3:0]   cfg_error_count;
  logic [7:0]   irq_enable;

  stream_parser u_parser (
    .clk             (clk_q),
    .rst             (rst_q),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_tag        (word_tag),
    .word_flush      (word_flush),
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
    .mtp_error_count (mtp_error_count),
    .cfg_error_count (cfg_error_count),
    .irq_enable      (irq_enable)
  );

  // steering
  logic        link_rst_h_a;
  logic        link_rst_h_b;
  logic        line_ready_a;
  logic [11:0] line_bytes_a;
  logic [3:0]  line_slices_a;
  logic [11:0] line_chunk_a;
  logic [1:0]  line_vc_a;
  logic [5:0]  line_dt_a;
  logic [7:0]  line_mark_a;
  logic        rd_en_a;
  logic [7:0]  rd_addr_a;
  logic [63:0] rd_data_a;
  logic        line_done_a;
  logic [3:0]  lost_count_a;
  logic        line_ready_b;
  logic [11:0] line_bytes_b;
  logic [3:0]  line_slices_b;
  logic [11:0] line_chunk_b;
  logic [1:0]  line_vc_b;
  logic [5:0]  line_dt_b;
  logic [7:0]  line_mark_b;
  logic        rd_en_b;
  logic [7:0]  rd_addr_b;
  logic [63:0] rd_data_b;
  logic        line_done_b;
  logic [3:0]  lost_count_b;

  slice_steer u_steer (
    .clk_h          (clk_h),
    .rst_h          (rst_h),
    .h_phase        (h_phase),
    .scan_en        (scan_en),
    .pay_count      (pay_count),
    .pay_data       (pay_data),
    .pay_bytes      (pay_bytes),
    .pay_first      (pay_first),
    .pay_last       (pay_last),
    .pay_slice      (pay_slice),
    .pay_mark       (pay_mark),
    .pay_line_start (pay_line_start),
    .pay_row_start  (pay_row_start),
    .pay_pic_start  (pay_pic_start),
    .pay_drop       (pay_drop),
    .cfg_slices     (cfg_slices),
    .cfg_chunk      (cfg_chunk),
    .cfg_vc_a       (cfg_vc_a),
    .cfg_dt_a       (cfg_dt_a),
    .cfg_vc_b       (cfg_vc_b),
    .cfg_dt_b       (cfg_dt_b),
    .link_rst_h_a   (link_rst_h_a),
    .line_ready_a   (line_ready_a),
    .line_bytes_a   (line_bytes_a),
    .line_slices_a  (line_slices_a),
    .line_chunk_a   (line_chunk_a),
    .line_vc_a      (line_vc_a),
    .line_dt_a      (line_dt_a),
    .line_mark_a    (line_mark_a),
    .rd_en_a        (rd_en_a),
    .rd_addr_a      (rd_addr_a),
    .rd_data_a      (rd_data_a),
    .line_done_a    (line_done_a),
    .lost_count_a   (lost_count_a),
    .link_rst_h_b   (link_rst_h_b),
    .line_ready_b   (line_ready_b),
    .line_bytes_b   (line_bytes_b),
    .line_slices_b  (line_slices_b),
    .line_chunk_b   (line_chunk_b),
    .line_vc_b      (line_vc_b),
    .line_dt_b      (line_dt_b),
    .line_mark_b    (line_mark_b),
    .rd_en_b        (rd_en_b),
    .rd_addr_b      (rd_addr_b),
    .rd_data_b      (rd_data_b),
    .line_done_b    (line_done_b),
    .lost_count_b   (lost_count_b)
  );

  // link A
  logic        wr_en_a;
  logic [63:0] wr_data_a;
  logic [7:0]  wr_keep_a;
  logic        wr_last_a;
  logic        wr_mark_a;
  logic        wr_full_a;
  logic        link_rst_d_a;
  logic        core_rst_d_a;
  logic        fifo_valid_a;
  logic [63:0] fifo_data_a;
  logic [7:0]  fifo_keep_a;
  logic        fifo_last_a;
  logic        fifo_mark_a;
  logic        fifo_read_a;

  packet_builder u_builder_a (
    .clk_h      (clk_h),
    .rst_h      (rst_h),
    .link_rst_h (link_rst_h_a),
    .line_ready (line_ready_a),
    .line_bytes (line_bytes_a),
    .line_slices(line_slices_a),
    .line_chunk (line_chunk_a),
    .line_vc    (line_vc_a),
    .line_dt    (line_dt_a),
    .line_mark  (line_mark_a),
    .rd_en      (rd_en_a),
    .rd_addr    (rd_addr_a),
    .rd_data    (rd_data_a),
    .line_done  (line_done_a),
    .wr_en      (wr_en_a),
    .wr_data    (wr_data_a),
    .wr_keep    (wr_keep_a),
    .wr_last    (wr_last_a),
    .wr_mark    (wr_mark_a),
    .wr_full    (wr_full_a)
  );

  link_fifo u_fifo_a (
    .clk_h      (clk_h),
    .rst_h      (rst_h),
    .link_rst_h (link_rst_h_a),
    .wr_en      (wr_en_a),
    .wr_data    (wr_data_a),
    .wr_keep    (wr_keep_a),
    .wr_last    (wr_last_a),
    .wr_mark    (wr_mark_a),
    .wr_full    (wr_full_a),
    .clk_d      (clk_dsa_root),
    .link_rst_n (dsa_rst_n),
    .test_mode  (test_mode),
    .link_rst_d (link_rst_d_a),
    .core_rst_d (core_rst_d_a),
    .rd_valid   (fifo_valid_a),
    .rd_data    (fifo_data_a),
    .rd_keep    (fifo_keep_a),
    .rd_last    (fifo_last_a),
    .rd_mark    (fifo_mark_a),
    .rd_en      (fifo_read_a)
  );

  link_out u_out_a (
    .clk_d      (clk_dsa_root),
    .link_rst_d (link_rst_d_a),
    .core_rst_d (core_rst_d_a),
    .rd_valid   (fifo_valid_a),
    .rd_data    (fifo_data_a),
    .rd_keep    (fifo_keep_a),
    .rd_last    (fifo_last_a),
    .rd_mark    (fifo_mark_a),
    .rd_en      (fifo_read_a),
    .out_data   (dsa_data),
    .out_keep   (dsa_keep),
    .out_last   (dsa_last),
    .out_mark   (dsa_mark),
    .out_valid  (dsa_valid),
    .out_ready  (dsa_ready)
  );

  // link B
  logic        wr_en_b;
  logic [63:0] wr_data_b;
  logic [7:0]  wr_keep_b;
  logic        wr_last_b;
  logic        wr_mark_b;
  logic        wr_full_b;
  logic        link_rst_d_b;
  logic        core_rst_d_b;
  logic        fifo_valid_b;
  logic [63:0] fifo_data_b;
  logic [7:0]  fifo_keep_b;
  logic        fifo_last_b;
  logic        fifo_mark_b;
  logic        fifo_read_b;

  packet_builder u_builder_b (
    .clk_h      (clk_h),
    .rst_h      (rst_h),
    .link_rst_h (link_rst_h_b),
    .line_ready (line_ready_b),
    .line_bytes (line_bytes_b),
    .line_slices(line_slices_b),
    .line_chunk (line_chunk_b),
    .line_vc    (line_vc_b),
    .line_dt    (line_dt_b),
    .line_mark  (line_mark_b),
    .rd_en      (rd_en_b),
    .rd_addr    (rd_addr_b),
    .rd_data    (rd_data_b),
    .line_done  (line_done_b),
    .wr_en      (wr_en_b),
    .wr_data    (wr_data_b),
    .wr_keep    (wr_keep_b),
    .wr_last    (wr_last_b),
    .wr_mark    (wr_mark_b),
    .wr_full    (wr_full_b)
  );

  link_fifo u_fifo_b (
    .clk_h      (clk_h),
    .rst_h      (rst_h),
    .link_rst_h (link_rst_h_b),
    .wr_en      (wr_en_b),
    .wr_data    (wr_data_b),
    .wr_keep    (wr_keep_b),
    .wr_last    (wr_last_b),
    .wr_mark    (wr_mark_b),
    .wr_full    (wr_full_b),
    .clk_d      (clk_dsb_root),
    .link_rst_n (dsb_rst_n),
    .test_mode  (test_mode),
    .link_rst_d (link_rst_d_b),
    .core_rst_d (core_rst_d_b),
    .rd_valid   (fifo_valid_b),
    .rd_data    (fifo_data_b),
    .rd_keep    (fifo_keep_b),
    .rd_last    (fifo_last_b),
    .rd_mark    (fifo_mark_b),
    .rd_en      (fifo_read_b)
  );

  link_out u_out_b (
    .clk_d      (clk_dsb_root),
    .link_rst_d (link_rst_d_b),
    .core_rst_d (core_rst_d_b),
    .rd_valid   (fifo_valid_b),
    .rd_data    (fifo_data_b),
    .rd_keep    (fifo_keep_b),
    .rd_last    (fifo_last_b),
    .rd_mark    (fifo_mark_b),
    .rd_en      (fifo_read_b),
    .out_data   (dsb_data),
    .out_keep   (dsb_keep),
    .out_last   (dsb_last),
    .out_mark   (dsb_mark),
    .out_valid  (dsb_valid),
    .out_ready  (dsb_ready)
  );

  // status
  status u_status (
    .clk                (clk_q),
    .rst                (rst_q),
    .locked             (locked),
    .corr_count         (corr_count),
    .uncorr_count       (uncorr_count),
    .resync_count       (resync_count),
    .mtp_error_count    (mtp_error_count),
    .cfg_error_count    (cfg_error_count),
    .irq_enable         (irq_enable),
    .lost_a_count       (lost_count_a),
    .lost_b_count       (lost_count_b),
    .st_lock            (st_lock),
    .st_corr_count      (st_corr_count),
    .st_uncorr_count    (st_uncorr_count),
    .st_lost_a_count    (st_lost_a_count),
    .st_lost_b_count    (st_lost_b_count),
    .st_cfg_error_count (st_cfg_error_count),
    .st_resync_count    (st_resync_count),
    .st_irq             (st_irq)
  );

endmodule
