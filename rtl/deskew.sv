module deskew (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   entry_valid,
  input  logic [159:0] entry_data,
  input  logic [23:0]  entry_tag,
  input  logic [3:0]   entry_locked,
  input  logic [3:0]   frame_error,
  input  logic         dec_ready,
  output logic         dsk_valid,
  output logic [159:0] dsk_data,
  output logic         dsk_frame_start,
  output logic         flush,
  output logic [3:0]   resync_count
);

  logic        aligning;
  logic [3:0]  started;
  logic [3:0]  locked_before;
  logic [5:0]  write_pointer [4];
  logic [5:0]  read_pointer;
  logic        held;
  logic [3:0]  write;
  logic [3:0]  full;
  logic [3:0]  restart;
  logic [3:0]  holding;
  logic [45:0] read_data [4];
  logic        read;
  logic        lock_lost;
  logic        overflow;
  logic        apart;
  logic        loss;
  logic        resync;

  // lane buffers
  for (genvar n = 0; n < 4; n++) begin : gen_lane
    logic [5:0] level;

    assign level      = write_pointer[n] - read_pointer;
    assign full[n]    = level[5];
    assign holding[n] = level != 6'd0;
    assign write[n]   = aligning && entry_valid[n] && (started[n] || entry_tag[6*n]);
    assign restart[n] = write[n] && full[n] && !(&started);

    mem_32x46 u_buffer (
      .clk           (clk),
      .write_enable  (write[n]),
      .write_address (write_pointer[n][4:0]),
      .write_data    ({entry_tag[6*n +: 6], entry_data[40*n +: 40]}),
      .read_enable   (read),
      .read_address  (read_pointer[4:0]),
      .read_data     (read_data[n])
    );

    assign dsk_data[40*n +: 40] = read_data[n][39:0];

    always_ff @(posedge clk) begin
      if (rst || loss || !aligning || restart[n]) begin
        write_pointer[n] <= 6'd0;
        started[n]       <= 1'b0;
      end else if (write[n]) begin
        write_pointer[n] <= write_pointer[n] + 6'd1;
        started[n]       <= 1'b1;
      end
    end
  end

  // framing loss
  // Each lane's buffer starts at address 0 with its frame marker, so entries of one read
  // must carry the same frame start and entry number. A lane that fills its buffer before
  // the others have started took the marker of an earlier frame than they will, and waits
  // for its next marker instead. A loss before all four lanes have started only restarts
  // the alignment, since nothing has been passed on since the last flush.
  assign lock_lost = |(locked_before & ~entry_locked);
  assign overflow  = |(write & full) && &started;
  assign apart     = held && (
                       read_data[1][40] != read_data[0][40] || read_data[1][45:42] != read_data[0][45:42] ||
                       read_data[2][40] != read_data[0][40] || read_data[2][45:42] != read_data[0][45:42] ||
                       read_data[3][40] != read_data[0][40] || read_data[3][45:42] != read_data[0][45:42]);
  assign loss      = aligning && (lock_lost || |frame_error || overflow || apart);
  assign resync    = loss && &started;

  // read all lanes together
  assign read            = aligning && &holding && (!held || dec_ready);
  assign dsk_valid       = held && !apart;
  assign dsk_frame_start = read_data[0][40];

  always_ff @(posedge clk) begin
    if (rst || loss || !aligning)
      read_pointer <= 6'd0;
    else if (read)
      read_pointer <= read_pointer + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || loss || !aligning)
      held <= 1'b0;
    else if (read)
      held <= 1'b1;
    else if (dec_ready)
      held <= 1'b0;
  end

  // alignment state
  always_ff @(posedge clk) begin
    if (rst) begin
      aligning      <= 1'b0;
      locked_before <= 4'd0;
      flush         <= 1'b0;
      resync_count  <= 4'd0;
    end else begin
      locked_before <= entry_locked;
      flush         <= resync;
      if (resync)
        resync_count <= resync_count + 4'd1;
      if (loss)
        aligning <= 1'b0;
      else if (&entry_locked)
        aligning <= 1'b1;
    end
  end

endmodule
