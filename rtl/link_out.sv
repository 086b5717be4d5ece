module link_out (
  input  logic        clk_d,
  input  logic        link_rst_d,
  input  logic        core_rst_d,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic [7:0]  rd_keep,
  input  logic        rd_last,
  input  logic        rd_mark,
  output logic        rd_en,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,
  output logic        out_mark,
  output logic        out_valid,
  input  logic        out_ready
);

  logic in_reset;
  logic load;
  logic move;
  logic packet_open;
  logic open_next;
  logic abort_pending;

  assign in_reset = link_rst_d || core_rst_d;
  assign load     = !out_valid || out_ready;
  assign move     = out_valid && out_ready;
  assign rd_en    = load && !in_reset && !abort_pending;

  // packet open between its first moved word and its last
  assign open_next = link_rst_d ? 1'b0 : move ? !out_last : packet_open;

  always_ff @(posedge clk_d) begin
    packet_open <= open_next;
  end

  // a FIFO reset by the core alone arms the abort while a packet is open
  always_ff @(posedge clk_d) begin
    if (link_rst_d)
      abort_pending <= 1'b0;
    else if (core_rst_d)
      abort_pending <= open_next;
    else if (load)
      abort_pending <= 1'b0;
  end

  // output registers
  always_ff @(posedge clk_d) begin
    if (in_reset)
      out_valid <= 1'b0;
    else if (load)
      out_valid <= abort_pending || rd_valid;
  end

  always_ff @(posedge clk_d) begin
    if (load) begin
      if (abort_pending) begin
        out_data <= 64'd0;
        out_keep <= 8'd0;
        out_last <= 1'b1;
        out_mark <= 1'b1;
      end else begin
        out_data <= rd_data;
        out_keep <= rd_keep;
        out_last <= rd_last;
        out_mark <= rd_mark;
      end
    end
  end

endmodule
