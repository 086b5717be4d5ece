module parser_framing (
  input  logic         clk,
  input  logic         rst,

  // merged words
  input  logic         word_valid,
  input  logic [191:0] word_data,
  input  logic [5:0]   word_tag,
  input  logic         word_flush,

  // words that carry stream slots
  output logic         frame_valid,
  output logic [191:0] frame_data,
  output logic [5:0]   frame_tag,
  output logic [5:0]   frame_select,
  output logic         frame_restart,
  output logic [3:0]   mtp_error_count
);

  logic       locked_q;
  logic [5:0] position_q;
  logic       candidate_q;
  logic [5:0] distance_q;
  logic [5:0] first_q;
  logic [6:0] last_q;
  logic       miss_q;
  logic       restart_q;

  logic       locked;
  logic [5:0] position;
  logic       candidate;
  logic [5:0] distance;
  logic [5:0] first;
  logic [6:0] last;
  logic       miss;
  logic       loss;
  logic [5:0] select;
  logic       push;

  logic [5:0] header_ok;
  logic [5:0] legal;
  logic [5:0] usable;
  logic [5:0] slot_first [6];
  logic [6:0] slot_last [6];

  // header fields of every slot
  for (genvar t = 0; t < 6; t++) begin : gen_slot
    logic [7:0] sync;
    logic [7:0] start;
    logic [7:0] count;
    logic [7:0] check;

    assign sync          = word_data[32*t +: 8];
    assign start         = word_data[32*t + 8 +: 8];
    assign count         = word_data[32*t + 16 +: 8];
    assign check         = word_data[32*t + 24 +: 8];
    assign header_ok[t]  = sync == 8'hC5 && check == (sync ^ start ^ count);
    assign legal[t]      = start != 8'd0 && count <= 8'd36 && {1'b0, start} + {1'b0, count} <= 9'd64;
    assign usable[t]     = !word_tag[t] && header_ok[t] && legal[t];
    assign slot_first[t] = start[5:0];
    assign slot_last[t]  = start[6:0] + count[6:0];
  end

  // hunt, confirm and follow the MTP headers slot by slot
  always_comb begin
    locked    = locked_q && !word_flush;
    candidate = candidate_q && !word_flush;
    miss      = miss_q && !word_flush;
    position  = position_q;
    distance  = distance_q;
    first     = first_q;
    last      = last_q;
    loss      = 1'b0;
    select    = 6'd0;

    for (int t = 0; t < 6; t++) begin
      if (!locked) begin
        if (!candidate) begin
          if (usable[t]) begin
            candidate = 1'b1;
            distance  = 6'd0;
          end
        end else if (distance == 6'd0) begin
          candidate = 1'b0;
          if (usable[t]) begin
            locked   = 1'b1;
            position = 6'd0;
            first    = slot_first[t];
            last     = slot_last[t];
            miss     = 1'b0;
          end
        end
      end else if (position == 6'd0) begin
        if (!word_tag[t] && !header_ok[t]) begin
          if (miss) begin
            locked = 1'b0;
            miss   = 1'b0;
            loss   = 1'b1;
          end else begin
            miss = 1'b1;
          end
        end else if (!word_tag[t]) begin
          miss = 1'b0;
          if (legal[t]) begin
            first = slot_first[t];
            last  = slot_last[t];
          end
        end
      end else begin
        select[t] = position >= first && {1'b0, position} < last;
      end
      position = position + 6'd1;
      distance = distance + 6'd1;
    end
  end

  assign push = word_valid && select != 6'd0;

  // framing state
  always_ff @(posedge clk) begin
    if (rst) begin
      locked_q        <= 1'b0;
      candidate_q     <= 1'b0;
      miss_q          <= 1'b0;
      restart_q       <= 1'b0;
      mtp_error_count <= 4'd0;
    end else begin
      if (word_valid) begin
        locked_q    <= locked;
        candidate_q <= candidate;
        miss_q      <= miss;
        restart_q   <= loss || word_flush || (restart_q && !push);
      end else if (word_flush) begin
        locked_q    <= 1'b0;
        candidate_q <= 1'b0;
        miss_q      <= 1'b0;
        restart_q   <= 1'b1;
      end
      mtp_error_count <= mtp_error_count + 4'(loss && word_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      position_q <= position;
      distance_q <= distance;
      first_q    <= first;
      last_q     <= last;
    end
  end

  // framed word
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid   <= 1'b0;
      frame_restart <= 1'b0;
      frame_select  <= 6'd0;
    end else begin
      frame_valid   <= push;
      frame_restart <= push && restart_q;
      frame_select  <= push ? select : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    frame_data <= word_data;
    frame_tag  <= word_tag;
  end

endmodule
