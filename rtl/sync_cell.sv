module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_n;

  // each flop inverts, so the pair passes d through unchanged
  DFFHQNx1_ASAP7_75t_R u_stage0 (
    .CLK (clk),
    .D   (d),
    .QN  (first_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (first_n),
    .QN  (q)
  );

endmodule
