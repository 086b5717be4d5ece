module packet_builder (
  input  logic        clk_h,
  input  logic        rst_h,
  input  logic        link_rst_h,
  input  logic        line_ready,
  input  logic [11:0] line_bytes,
  input  logic [3:0]  line_slices,
  input  logic [11:0] line_chunk,
  input  logic [1:0]  line_vc,
  input  logic [5:0]  line_dt,
  input  logic [7:0]  line_mark,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data,
  output logic        line_done,
  output logic        wr_en,
  output logic [63:0] wr_data,
  output logic [7:0]  wr_keep,
  output logic        wr_last,
  output logic        wr_mark,
  input  logic        wr_full
);

  // DSI packet header ECC, parity bits 0 to 5 over data identifier and word count
  function automatic logic [5:0] header_ecc(input logic [23:0] d);
    header_ecc[0] = ^{d[0], d[1], d[2], d[4], d[5], d[7], d[10], d[11], d[13], d[16], d[20],
                      d[21], d[22], d[23]};
    header_ecc[1] = ^{d[0], d[1], d[3], d[4], d[6], d[8], d[10], d[12], d[14], d[17], d[20],
                      d[21], d[22], d[23]};
    header_ecc[2] = ^{d[0], d[2], d[3], d[5], d[6], d[9], d[11], d[12], d[15], d[18], d[20],
                      d[21], d[22]};
    header_ecc[3] = ^{d[1], d[2], d[3], d[7], d[8], d[9], d[13], d[14], d[15], d[19], d[20],
                      d[21], d[23]};
    header_ecc[4] = ^{d[4], d[5], d[6], d[7], d[8], d[9], d[16], d[17], d[18], d[19], d[20],
                      d[22], d[23]};
    header_ecc[5] = ^{d[10], d[11], d[12], d[13], d[14], d[15], d[16], d[17], d[18], d[19],
                      d[21], d[22], d[23]};
  endfunction

  // CRC-16 x^16 + x^12 + x^5 + 1, one byte, least significant bit first
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c >> 1) ^ ((c[0] ^ data[i]) ? 16'h8408 : 16'h0000);
    return c;
  endfunction

  logic        active;
  logic        first;
  logic [7:0]  word;
  logic [11:0] bytes_left;
  logic        fetched;
  logic        absorbed;
  logic        crc_done;
  logic [15:0] crc;
  logic [31:0] prev;
  logic [4:0]  slice;
  logic [11:0] slice_left;

  logic        start;
  logic        need_data;
  logic        crc_ok;
  logic        emit;
  logic        is_last;
  logic        absorb;
  logic [23:0] header;
  logic [15:0] crc_steps [9];
  logic [3:0]  crc_bytes;
  logic [15:0] crc_next;
  logic [3:0]  payload;
  logic [4:0]  slice_end;
  logic [4:0]  slice_next;
  logic [11:0] slice_left_next;
  logic [7:0]  slice_range;

  assign start     = !active && line_ready && !link_rst_h;
  assign need_data = bytes_left > 12'd6;
  assign crc_ok    = bytes_left > 12'd9 || crc_done;
  assign wr_en     = active && (!need_data || fetched) && crc_ok;
  assign emit      = wr_en && !wr_full;
  assign is_last   = bytes_left <= 12'd8;
  assign line_done = emit && is_last;
  assign absorb    = fetched && !absorbed;

  // read the next buffer word as the current one leaves
  assign rd_en   = start || (emit && bytes_left > 12'd14);
  assign rd_addr = start ? 8'd0 : word + 8'd1;

  // header bytes
  assign header = {4'd0, line_bytes, line_vc, line_dt};

  // payload CRC, one to eight bytes of the buffer word
  assign crc_bytes = bytes_left >= 12'd14 ? 4'd8 : 4'(bytes_left - 12'd6);

  always_comb begin
    crc_steps[0] = crc;
    for (int i = 0; i < 8; i++)
      crc_steps[i + 1] = crc_byte(crc_steps[i], rd_data[8*i +: 8]);
    crc_next = crc_steps[crc_bytes];
  end

  // link word bytes
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (bytes_left == 12'(i + 2))
        wr_data[8*i +: 8] = crc[7:0];
      else if (bytes_left == 12'(i + 1))
        wr_data[8*i +: 8] = crc[15:8];
      else if (bytes_left <= 12'(i))
        wr_data[8*i +: 8] = 8'd0;
      else if (i < 4)
        wr_data[8*i +: 8] = prev[8*i +: 8];
      else
        wr_data[8*i +: 8] = rd_data[8*(i-4) +: 8];
      wr_keep[i] = bytes_left > 12'(i);
    end
  end

  assign wr_last = is_last;

  // payload bytes in this word and the slices that they belong to
  always_comb begin
    logic [2:0]  divisor;
    logic [2:0]  beyond;
    logic [2:0]  quotient;
    logic [2:0]  remainder;

    if (first)
      payload = bytes_left >= 12'd10 ? 4'd4 : 4'(bytes_left - 12'd6);
    else if (bytes_left >= 12'd10)
      payload = 4'd8;
    else if (bytes_left >= 12'd2)
      payload = 4'(bytes_left - 12'd2);
    else
      payload = 4'd0;

    // fewer than eight bytes lie beyond the current slice, so only chunks below 8 need a divide
    beyond  = 3'(12'(payload) - slice_left);
    divisor = line_chunk >= 12'd8 ? 3'd1 : line_chunk[2:0];
    if (line_chunk >= 12'd8) begin
      quotient  = 3'd0;
      remainder = beyond;
    end else begin
      quotient  = beyond / divisor;
      remainder = beyond % divisor;
    end

    if (12'(payload) <= slice_left) begin
      slice_end = slice;
      if (12'(payload) == slice_left) begin
        slice_next      = slice + 5'd1;
        slice_left_next = line_chunk;
      end else begin
        slice_next      = slice;
        slice_left_next = slice_left - 12'(payload);
      end
    end else begin
      slice_end       = slice + 5'(quotient) + 5'(remainder != 3'd0);
      slice_next      = slice + 5'd1 + 5'(quotient);
      slice_left_next = line_chunk - 12'(remainder);
    end

    for (int s = 0; s < 8; s++)
      slice_range[s] = 5'(s) >= slice && 5'(s) <= slice_end && 4'(s) < line_slices;
  end

  assign wr_mark = payload != 4'd0 && |(slice_range & line_mark);

  // line state
  always_ff @(posedge clk_h) begin
    if (rst_h || link_rst_h) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (line_done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk_h) begin
    if (start) begin
      first      <= 1'b1;
      word       <= 8'd0;
      bytes_left <= line_bytes + 12'd6;
      crc        <= 16'hFFFF;
      crc_done   <= 1'b0;
      prev       <= {2'b00, header_ecc(header), header};
      slice      <= 5'd0;
      slice_left <= line_chunk;
    end else begin
      if (absorb) begin
        crc      <= crc_next;
        crc_done <= bytes_left <= 12'd14;
      end
      if (emit) begin
        first      <= 1'b0;
        word       <= word + 8'd1;
        bytes_left <= bytes_left - 12'd8;
        prev       <= rd_data[63:32];
        slice      <= slice_next;
        slice_left <= slice_left_next;
      end
    end
  end

  always_ff @(posedge clk_h) begin
    if (rst_h || link_rst_h) begin
      fetched  <= 1'b0;
      absorbed <= 1'b0;
    end else if (rd_en) begin
      fetched  <= 1'b1;
      absorbed <= 1'b0;
    end else begin
      fetched  <= fetched && !emit;
      absorbed <= absorbed || absorb;
    end
  end

endmodule
