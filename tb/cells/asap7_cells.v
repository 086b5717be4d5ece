module INVx2_ASAP7_75t_R (
  Y,
  A
);

  output Y;
  input  A;

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  Y,
  A1,
  A2,
  B1,
  B2
);

  output Y;
  input  A1;
  input  A2;
  input  B1;
  input  B2;

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module DFFHQNx1_ASAP7_75t_R (
  QN,
  D,
  CLK
);

  output reg QN;
  input      D;
  input      CLK;

  always @(posedge CLK)
    QN <= ~D;

endmodule

module DFFHQNx2_ASAP7_75t_L (
  QN,
  D,
  CLK
);

  output reg QN;
  input      D;
  input      CLK;

  always @(posedge CLK)
    QN <= ~D;

endmodule

// enable latch is open while CLK is low
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
