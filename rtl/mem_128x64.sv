module mem_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [59:0] write_data,
  input  logic [59:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [59:0] read_data
);

  // columns 63:60 are never written
  logic [3:0] unused_columns;

  fakeregfile_128x64 u_regfile (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({4'h0, write_data}),
    .wmask_in  ({4'h0, write_mask}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out ({unused_columns, read_data})
  );

endmodule
