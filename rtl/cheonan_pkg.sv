package cheonan_pkg;

  // decoder symbols per clk_h cycle, 3 to 5
  localparam int RS_PAR = 3;

endpackage
