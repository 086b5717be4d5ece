module descrambler #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  input  logic [3:0]  in_tag,
  input  logic        in_frame_start,
  output logic        in_ready,
  output logic        out_valid,
  output logic [39:0] out_data,
  output logic [3:0]  out_tag,
  output logic        out_frame_start,
  input  logic        out_ready
);

  localparam logic [22:0] SEED = 23'h7FFFF0 + 23'(LANE);

  // Each key bit and each bit of the state 40 steps on is a parity of the start state,
  // worked out here so that no XOR chain runs through the 40 steps. A mask of 23 bits per
  // state bit holds the start bits that it depends on.
  function automatic logic [23*23-1:0] shift_masks(logic [23*23-1:0] masks);
    shift_masks[22:0] = masks[22*23 +: 23] ^ masks[20*23 +: 23] ^ masks[15*23 +: 23]
                      ^ masks[7*23 +: 23] ^ masks[4*23 +: 23] ^ masks[1*23 +: 23];
    for (int i = 1; i < 23; i++)
      shift_masks[i*23 +: 23] = masks[(i - 1)*23 +: 23];
  endfunction

  function automatic logic [23*23-1:0] start_masks();
    for (int i = 0; i < 23; i++)
      start_masks[i*23 +: 23] = 23'd1 << i;
  endfunction

  function automatic logic [40*23-1:0] key_masks();
    logic [23*23-1:0] masks;
    masks = start_masks();
    for (int k = 0; k < 40; k++) begin
      key_masks[k*23 +: 23] = masks[22*23 +: 23];
      masks = shift_masks(masks);
    end
  endfunction

  function automatic logic [23*23-1:0] state_masks();
    state_masks = start_masks();
    for (int k = 0; k < 40; k++)
      state_masks = shift_masks(state_masks);
  endfunction

  localparam logic [40*23-1:0] KEY_MASKS   = key_masks();
  localparam logic [23*23-1:0] STATE_MASKS = state_masks();

  logic [22:0] state;
  logic [22:0] start;
  logic [22:0] state_next;
  logic [39:0] key;
  logic        advance;

  assign start = in_frame_start ? SEED : state;

  always_comb begin
    for (int k = 0; k < 40; k++)
      key[k] = ^(start & KEY_MASKS[k*23 +: 23]);
    for (int i = 0; i < 23; i++)
      state_next[i] = ^(start & STATE_MASKS[i*23 +: 23]);
  end

  assign in_ready = out_ready;
  assign advance  = in_valid && out_ready;

  always_ff @(posedge clk)
    if (advance)
      state <= state_next;

  always_ff @(posedge clk) begin
    if (rst || flush)
      out_valid <= 1'b0;
    else if (out_ready)
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data        <= in_data ^ key;
      out_tag         <= in_tag;
      out_frame_start <= in_frame_start;
    end
  end

endmodule
