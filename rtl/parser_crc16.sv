module parser_crc16 #(
  parameter int BYTES = 4
) (
  input  logic [8*BYTES-1:0] data,
  output logic [15:0]        crc
);

  localparam int BITS = 8 * BYTES;

  // bytes in order, least significant bit first, reflected polynomial
  function automatic logic [15:0] serial(input logic [BITS-1:0] value);
    logic [15:0] state;
    state = 16'hFFFF;
    for (int i = 0; i < BITS; i++) begin
      if (state[0] ^ value[i])
        state = (state >> 1) ^ 16'h8408;
      else
        state = state >> 1;
    end
    return state;
  endfunction

  // The CRC is linear in the data, so each bit is the seed term XOR a parity of data bits.
  // Written this way it synthesizes as balanced XOR trees instead of a bit-serial chain.
  function automatic logic [BITS-1:0] column(input logic [3:0] j);
    logic [BITS-1:0] mask;
    logic [15:0]     empty;
    logic [15:0]     single;
    empty = serial('0);
    for (int i = 0; i < BITS; i++) begin
      single  = serial(BITS'(1) << i);
      mask[i] = single[j] ^ empty[j];
    end
    return mask;
  endfunction

  localparam logic [15:0] SEED = serial('0);

  for (genvar j = 0; j < 16; j++) begin : gen_bit
    localparam logic [BITS-1:0] MASK = column(4'(j));

    assign crc[j] = SEED[j] ^ (^(data & MASK));
  end

endmodule
