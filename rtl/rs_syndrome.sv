module rs_syndrome #(
  parameter int RS_PAR = cheonan_pkg::RS_PAR
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        load,
  input  logic [39:0] load_data,
  output logic        space,
  output logic        close,
  output logic [39:0] syndrome_a,
  output logic [39:0] syndrome_b
);

  import rs_pkg::*;

  // Leading zeros before symbol 0 fill the frame's 508 codeword symbols to whole
  // windows. They leave the syndromes unchanged, since window 0 starts from
  // cleared accumulators.
  localparam int PAD = (RS_PAR - 508 % RS_PAR) % RS_PAR;
  localparam int WINDOWS = (508 + PAD) / RS_PAR;
  localparam int EVEN = (RS_PAR + 1) / 2;
  localparam int ODD = RS_PAR / 2;

  // column block 4m + j multiplies by alpha^(j m)
  function automatic logic [1599:0] horner_maps();
    logic [1599:0] maps;
    for (int m = 0; m < 4; m++)
      for (int j = 0; j < 4; j++)
        maps[100 * (4 * m + j) +: 100] = scale_map(j * m);
    return maps;
  endfunction

  localparam logic [1599:0] HORNER = horner_maps();

  function automatic gf_t horner_step(int m, int j, gf_t x);
    return gf_apply(HORNER[100 * (4 * m + j) +: 100], x);
  endfunction

  logic [79:0] entries;
  logic [1:0]  entry_count;
  logic [1:0]  offset;
  logic [7:0]  window;
  logic        hold;
  logic [39:0] accumulator_even;
  logic [39:0] accumulator_odd;

  logic        first;
  logic        last;
  logic [3:0]  available;
  logic [2:0]  need;
  logic        run;
  logic [3:0]  advance;
  logic [1:0]  freed;
  logic [1:0]  remaining;

  // Windows pause for one cycle after the last window of a frame, so that the
  // accumulators keep codeword B's syndromes until the solver takes them.
  assign first = window == 8'd0;
  assign last = window == 8'(WINDOWS - 1);
  assign available = entry_count == 2'd0 ? 4'd0 : {entry_count, 2'b00} - {2'b00, offset};
  assign need = first ? 3'(RS_PAR - PAD) : 3'(RS_PAR);
  assign run = !hold && available >= {1'b0, need};
  assign advance = {2'b00, offset} + (run ? {1'b0, need} : 4'd0);
  assign freed = advance[3:2];
  assign remaining = entry_count - freed;
  assign space = remaining != 2'd2;

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_count <= '0;
      offset <= '0;
      window <= '0;
      hold <= 1'b0;
    end else begin
      entry_count <= remaining + {1'b0, load};
      offset <= advance[1:0];
      hold <= run && last;
      if (run)
        window <= last ? 8'd0 : window + 8'd1;
    end
  end

  // entry buffer, oldest entry in the low half
  always_ff @(posedge clk) begin
    if (load && remaining == 2'd0)
      entries[39:0] <= load_data;
    else if (freed != 2'd0)
      entries[39:0] <= entries[79:40];
    if (load && remaining == 2'd1)
      entries[79:40] <= load_data;
  end

  // window symbols
  logic [99:0]              padded;
  logic [10 * RS_PAR - 1:0] slots;

  assign padded = {entries, 20'h00000};

  always_comb begin
    for (int t = 0; t < RS_PAR; t++)
      slots[10 * t +: 10] = padded[10 * (t + int'(offset) + 2 - (first ? PAD : 0)) +: 10];
  end

  // Horner steps, even slots into one accumulator and odd slots into the other
  logic [39:0] next_even;
  logic [39:0] next_odd;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      next_even[10 * j +: 10] = first ? '0 : horner_step(EVEN, j, accumulator_even[10 * j +: 10]);
      next_odd[10 * j +: 10] = first ? '0 : horner_step(ODD, j, accumulator_odd[10 * j +: 10]);
      for (int t = 0; t < RS_PAR; t += 2)
        next_even[10 * j +: 10] = next_even[10 * j +: 10] ^ horner_step(EVEN - 1 - t / 2, j, slots[10 * t +: 10]);
      for (int t = 1; t < RS_PAR; t += 2)
        next_odd[10 * j +: 10] = next_odd[10 * j +: 10] ^ horner_step(ODD - 1 - t / 2, j, slots[10 * t +: 10]);
    end
  end

  // With an odd window the next window starts on the other codeword, so the
  // accumulators trade places after every step.
  always_ff @(posedge clk) begin
    if (run) begin
      if (RS_PAR % 2 == 1) begin
        accumulator_even <= next_odd;
        accumulator_odd <= next_even;
      end else begin
        accumulator_even <= next_even;
        accumulator_odd <= next_odd;
      end
    end
  end

  // Codeword A goes to the solver straight from the last window, codeword B
  // from its accumulator two cycles later. Symbol 508 is even, so after the last
  // window B is in the odd accumulator.
  assign close = run && last;
  assign syndrome_a = RS_PAR % 2 == 1 ? next_odd : next_even;
  assign syndrome_b = accumulator_odd;

endmodule
