module clock_flop (
  input  logic clk,
  input  logic d,
  output logic q_n
);

  DFFHQNx2_ASAP7_75t_L u_flop (
    .CLK (clk),
    .D   (d),
    .QN  (q_n)
  );

endmodule
