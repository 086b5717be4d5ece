module link_fifo (
  input  logic        clk_h,
  input  logic        rst_h,
  output logic        link_rst_h,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_keep,
  input  logic        wr_last,
  input  logic        wr_mark,
  output logic        wr_full,
  input  logic        clk_d,
  input  logic        link_rst_n,
  input  logic        test_mode,
  output logic        link_rst_d,
  output logic        core_rst_d,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic [7:0]  rd_keep,
  output logic        rd_last,
  output logic        rd_mark,
  input  logic        rd_en
);

  // write side state
  logic       core_wait;
  logic       core_wait_next;
  logic       write_hold;
  logic       write_run;
  logic       link_request_h;
  logic       read_hold_h;
  logic [6:0] write_count;
  logic [6:0] write_gray;
  logic [6:0] read_gray_h;
  logic       full;
  logic       push;

  // read side state
  logic       link_rst_sync;
  logic       link_reset;
  logic       link_request;
  logic       write_hold_d;
  logic       read_reset;
  logic       read_hold;
  logic [6:0] read_count;
  logic [6:0] read_gray;
  logic [6:0] write_gray_d;
  logic       empty;
  logic       head_valid;
  logic       pop;
  logic       fetch;

  // sideband under the same pointers
  logic       side_last [64];
  logic       side_mark [64];
  logic [2:0] side_size [64];
  logic [2:0] write_size;
  logic [2:0] head_size;

  // reset handshake crossings, bypassed in shift mode
  logic link_request_sync;
  logic read_hold_sync;
  logic write_hold_sync;

  sync_cell u_link_rst (
    .clk (clk_d),
    .d   (link_rst_n),
    .q   (link_rst_sync)
  );

  sync_cell u_link_request (
    .clk (clk_h),
    .d   (link_request),
    .q   (link_request_sync)
  );

  sync_cell u_read_hold (
    .clk (clk_h),
    .d   (read_hold),
    .q   (read_hold_sync)
  );

  sync_cell u_write_hold (
    .clk (clk_d),
    .d   (write_hold),
    .q   (write_hold_sync)
  );

  assign link_reset     = test_mode ? !link_rst_n : !link_rst_sync;
  assign link_request_h = test_mode ? link_request : link_request_sync;
  assign read_hold_h    = test_mode ? read_hold : read_hold_sync;
  assign write_hold_d   = test_mode ? write_hold : write_hold_sync;

  // pointer crossings
  for (genvar i = 0; i < 7; i++) begin : gen_pointer_sync
    sync_cell u_write_gray (
      .clk (clk_d),
      .d   (write_gray[i]),
      .q   (write_gray_d[i])
    );

    sync_cell u_read_gray (
      .clk (clk_h),
      .d   (read_gray[i]),
      .q   (read_gray_h[i])
    );
  end

  // write side reset: a core reset holds until the read side has answered,
  // and writing starts once the read side is seen released
  assign core_wait_next = rst_h || (core_wait && !read_hold_h);

  always_ff @(posedge clk_h) begin
    core_wait  <= core_wait_next;
    write_hold <= core_wait_next || link_request_h;
    write_run  <= !core_wait_next && !link_request_h && !read_hold_h;
  end

  assign link_rst_h = !write_run;

  // write pointer
  assign full    = write_gray == {~read_gray_h[6:5], read_gray_h[4:0]};
  assign wr_full = !write_run || full;
  assign push    = wr_en && !wr_full;

  always_ff @(posedge clk_h) begin
    if (!write_run) begin
      write_count <= 7'd0;
      write_gray  <= 7'd0;
    end else if (push) begin
      write_count <= write_count + 7'd1;
      write_gray  <= (write_count + 7'd1) ^ ((write_count + 7'd1) >> 1);
    end
  end

  // keep is contiguous from byte 0, so its top bit index is stored
  always_comb begin
    write_size = 3'd0;
    for (int i = 1; i < 8; i++)
      if (wr_keep[i])
        write_size = 3'(i);
  end

  always_ff @(posedge clk_h) begin
    if (push) begin
      side_last[write_count[5:0]] <= wr_last;
      side_mark[write_count[5:0]] <= wr_mark;
      side_size[write_count[5:0]] <= write_size;
    end
  end

  // read side reset: the link's own request is held until the write side has seen it
  assign read_reset = link_reset || link_request || write_hold_d;

  always_ff @(posedge clk_d) begin
    link_request <= link_reset || (link_request && !write_hold_d);
    read_hold    <= read_reset;
  end

  assign link_rst_d = link_reset || link_request;
  assign core_rst_d = read_hold && !link_rst_d;

  // read pointer and prefetched head
  assign empty    = read_gray == write_gray_d;
  assign pop      = rd_en && head_valid;
  assign fetch    = !read_reset && !empty && (!head_valid || pop);
  assign rd_valid = head_valid;

  always_ff @(posedge clk_d) begin
    if (read_reset) begin
      read_count <= 7'd0;
      read_gray  <= 7'd0;
      head_valid <= 1'b0;
    end else begin
      head_valid <= fetch || (head_valid && !pop);
      if (fetch) begin
        read_count <= read_count + 7'd1;
        read_gray  <= (read_count + 7'd1) ^ ((read_count + 7'd1) >> 1);
      end
    end
  end

  // The sideband flops are written on clk_h and read here once the synchronized write
  // pointer shows the entry, so this path is constrained as a crossing, not a timed path.
  always_ff @(posedge clk_d) begin
    if (fetch) begin
      rd_last   <= side_last[read_count[5:0]];
      rd_mark   <= side_mark[read_count[5:0]];
      head_size <= side_size[read_count[5:0]];
    end
  end

  assign rd_keep = 8'hFF >> (3'd7 - head_size);

  mem_64x64 u_mem (
    .write_clk     (clk_h),
    .write_enable  (push),
    .write_address (write_count[5:0]),
    .write_data    (wr_data),
    .read_clk      (clk_d),
    .read_enable   (fetch),
    .read_address  (read_count[5:0]),
    .read_data     (rd_data)
  );

endmodule
