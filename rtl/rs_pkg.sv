package rs_pkg;

  typedef logic [9:0] gf_t;

  // x^10 = x^3 + 1
  localparam gf_t REDUCE = 10'h009;

  function automatic gf_t gf_times_alpha(gf_t x);
    return {x[8:0], 1'b0} ^ ({10{x[9]}} & REDUCE);
  endfunction

  function automatic logic [8:0] carryless_mul5(logic [4:0] a, logic [4:0] b);
    logic [8:0] product;
    product = '0;
    for (int i = 0; i < 5; i++)
      product = product ^ ({9{b[i]}} & ({4'b0, a} << i));
    return product;
  endfunction

  // one Karatsuba step on the halves, then reduction
  function automatic gf_t gf_mul(gf_t a, gf_t b);
    logic [8:0]  low;
    logic [8:0]  high;
    logic [8:0]  middle;
    logic [18:0] product;
    low = carryless_mul5(a[4:0], b[4:0]);
    high = carryless_mul5(a[9:5], b[9:5]);
    middle = carryless_mul5(a[4:0] ^ a[9:5], b[4:0] ^ b[9:5]) ^ low ^ high;
    product = {high, 10'b0} ^ {5'b0, middle, 5'b0} ^ {10'b0, low};
    for (int i = 18; i >= 10; i--) begin
      product[i - 10] = product[i - 10] ^ product[i];
      product[i - 7] = product[i - 7] ^ product[i];
    end
    return product[9:0];
  endfunction

  function automatic gf_t alpha_power(int k);
    gf_t x;
    x = 10'h001;
    for (int i = 0; i < k % 1023; i++)
      x = gf_times_alpha(x);
    return x;
  endfunction

  // linear maps over GF(2) are ten columns, column i being the image of alpha^i
  function automatic gf_t gf_apply(logic [99:0] columns, gf_t x);
    gf_t y;
    y = '0;
    for (int i = 0; i < 10; i++)
      y = y ^ ({10{x[i]}} & columns[10 * i +: 10]);
    return y;
  endfunction

  // x -> alpha^k x
  function automatic logic [99:0] scale_map(int k);
    logic [99:0] columns;
    for (int i = 0; i < 10; i++)
      columns[10 * i +: 10] = alpha_power(k + i);
    return columns;
  endfunction

  // x -> x^(2^e)
  function automatic logic [99:0] frobenius_map(int e);
    logic [99:0] columns;
    for (int i = 0; i < 10; i++)
      columns[10 * i +: 10] = alpha_power((i << e) % 1023);
    return columns;
  endfunction

  // bit i is the trace of alpha^i, so the trace of x is the parity of x & mask
  function automatic gf_t trace_mask();
    gf_t mask;
    gf_t sum;
    gf_t term;
    for (int i = 0; i < 10; i++) begin
      term = alpha_power(i);
      sum = term;
      for (int k = 1; k < 10; k++) begin
        term = gf_mul(term, term);
        sum = sum ^ term;
      end
      mask[i] = sum[0];
    end
    return mask;
  endfunction

  // y with y^2 + y = c wherever the trace of c is zero; the degree is even, so
  // the half-trace does not exist and the solution is built from a delta of trace one
  function automatic logic [99:0] quadratic_map();
    logic [99:0] columns;
    logic [99:0] delta_powers;
    gf_t mask;
    gf_t delta;
    gf_t coefficient;
    gf_t term;
    gf_t y;
    mask = trace_mask();
    delta = '0;
    for (int i = 9; i >= 0; i--)
      if (mask[i])
        delta = alpha_power(i);
    delta_powers[9:0] = delta;
    for (int j = 1; j < 10; j++)
      delta_powers[10 * j +: 10] = gf_mul(delta_powers[10 * (j - 1) +: 10], delta_powers[10 * (j - 1) +: 10]);
    for (int i = 0; i < 10; i++) begin
      term = alpha_power(i);
      y = '0;
      for (int a = 0; a < 9; a++) begin
        coefficient = '0;
        for (int j = a + 1; j < 10; j++)
          coefficient = coefficient ^ delta_powers[10 * j +: 10];
        y = y ^ gf_mul(coefficient, term);
        term = gf_mul(term, term);
      end
      columns[10 * i +: 10] = y;
    end
    return columns;
  endfunction

  // bit x is set when x = alpha^k for k from 0 to 253
  function automatic logic [1023:0] position_table();
    logic [1023:0] table_bits;
    gf_t x;
    table_bits = '0;
    x = 10'h001;
    for (int k = 0; k < 254; k++) begin
      table_bits[x] = 1'b1;
      x = gf_times_alpha(x);
    end
    return table_bits;
  endfunction

  // five bit positions that tell the 32 elements of the subfield GF(2^5) apart
  function automatic gf_t norm_key_mask();
    logic [49:0] rows;
    logic [9:0] swap;
    gf_t gamma;
    gf_t power;
    gf_t mask;
    int rank;
    int pivot;
    gamma = alpha_power(33);
    power = 10'h001;
    for (int k = 0; k < 5; k++) begin
      rows[10 * k +: 10] = power;
      power = gf_mul(power, gamma);
    end
    mask = '0;
    rank = 0;
    for (int column = 0; column < 10; column++) begin
      pivot = -1;
      for (int k = 0; k < 5; k++)
        if (pivot < 0 && k >= rank && rows[10 * k + column])
          pivot = k;
      if (pivot >= 0) begin
        swap = rows[10 * rank +: 10];
        rows[10 * rank +: 10] = rows[10 * pivot +: 10];
        rows[10 * pivot +: 10] = swap;
        for (int k = 0; k < 5; k++)
          if (k != rank && rows[10 * k + column])
            rows[10 * k +: 10] = rows[10 * k +: 10] ^ rows[10 * rank +: 10];
        mask[column] = 1'b1;
        rank = rank + 1;
      end
    end
    return mask;
  endfunction

  function automatic logic [4:0] norm_key(gf_t x, gf_t mask);
    logic [4:0] key;
    int n;
    key = '0;
    n = 0;
    for (int i = 0; i < 10; i++)
      if (mask[i]) begin
        key[n] = x[i];
        n = n + 1;
      end
    return key;
  endfunction

  // inverse of each subfield element, indexed by its key
  function automatic logic [319:0] norm_inverse_table();
    logic [319:0] table_bits;
    gf_t mask;
    gf_t gamma;
    gf_t power;
    mask = norm_key_mask();
    gamma = alpha_power(33);
    table_bits = '0;
    power = 10'h001;
    for (int k = 0; k < 31; k++) begin
      table_bits[10 * norm_key(power, mask) +: 10] = alpha_power(33 * ((31 - k) % 31));
      power = gf_mul(power, gamma);
    end
    return table_bits;
  endfunction

  localparam logic [99:0] SQUARE_MAP = frobenius_map(1);
  localparam logic [99:0] CONJUGATE_MAP = frobenius_map(5);
  localparam logic [99:0] QUADRATIC_MAP = quadratic_map();
  localparam gf_t TRACE_MASK = trace_mask();
  localparam logic [1023:0] POSITION_TABLE = position_table();
  localparam gf_t NORM_MASK = norm_key_mask();
  localparam logic [319:0] NORM_INVERSE = norm_inverse_table();

  function automatic gf_t gf_square(gf_t x);
    return gf_apply(SQUARE_MAP, x);
  endfunction

  // x^-1 = x^32 / x^33, where the norm x^33 lies in GF(2^5) and is inverted by table
  function automatic gf_t gf_inverse(gf_t x);
    gf_t conjugate;
    gf_t norm;
    conjugate = gf_apply(CONJUGATE_MAP, x);
    norm = gf_mul(x, conjugate);
    return gf_mul(conjugate, NORM_INVERSE[10 * norm_key(norm, NORM_MASK) +: 10]);
  endfunction

endpackage
