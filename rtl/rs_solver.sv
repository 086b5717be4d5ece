module rs_solver (
  input  logic        clk,
  input  logic        clear,
  input  logic        start,
  input  logic [39:0] syndrome_a,
  input  logic [39:0] syndrome_b,
  output logic        result_valid,
  output logic        result_second,
  output logic        result_corrected,
  output logic        result_failed,
  output logic [9:0]  locator1,
  output logic [9:0]  locator2,
  output logic [9:0]  value1,
  output logic [9:0]  value2
);

  import rs_pkg::*;

  // Codeword A enters with start and codeword B two cycles later, so stage k
  // and stage k + 1 never work in the same cycle. Stages 0 and 1 share four
  // multipliers, and stages 2 and 3 share two. Each shared multiplier takes
  // its operands near the start of both stages, which keeps the paths through
  // it within one cycle.
  logic start_delayed;
  logic start_second;
  logic p0_valid;
  logic p1_valid;
  logic p1_second;
  logic p2_valid;
  logic p2_second;
  logic p3_valid;
  logic p3_second;

  assign p0_valid = start || start_second;

  always_ff @(posedge clk) begin
    if (clear) begin
      start_delayed <= 1'b0;
      start_second <= 1'b0;
      p1_valid <= 1'b0;
      p1_second <= 1'b0;
      p2_valid <= 1'b0;
      p2_second <= 1'b0;
      p3_valid <= 1'b0;
      p3_second <= 1'b0;
    end else begin
      start_delayed <= start;
      start_second <= start_delayed;
      p1_valid <= p0_valid;
      p1_second <= start_second;
      p2_valid <= p1_valid;
      p2_second <= p1_second;
      p3_valid <= p2_valid;
      p3_second <= p2_second;
    end
  end

  // multipliers of stages 0 and 1
  gf_t  s0;
  gf_t  s1;
  gf_t  s2;
  gf_t  s3;
  gf_t  p1_s0;
  gf_t  p1_s1;
  gf_t  p1_d;
  gf_t  p1_n1;
  gf_t  p1_n2;
  logic p1_all_zero;
  logic p1_d_zero;
  logic p1_n2_zero;
  gf_t  divisor;
  gf_t  divisor_conjugate;
  gf_t  n1_conjugate;
  gf_t  early_a [4];
  gf_t  early_b [4];
  gf_t  early_product [4];

  assign {s3, s2, s1, s0} = start_second ? syndrome_b : syndrome_a;

  // With D zero only one error is possible, and the D inverter takes S0 so that
  // the same product S1/S0 gives its locator.
  assign divisor = p1_d_zero ? p1_s0 : p1_d;
  assign divisor_conjugate = gf_apply(CONJUGATE_MAP, divisor);
  assign n1_conjugate = gf_apply(CONJUGATE_MAP, p1_n1);

  always_comb begin
    if (p1_valid) begin
      early_a[0] = p1_n2;
      early_b[0] = p1_d;
      early_a[1] = p1_s1;
      early_b[1] = p1_d;
      early_a[2] = divisor;
      early_b[2] = divisor_conjugate;
      early_a[3] = p1_n1;
      early_b[3] = n1_conjugate;
    end else begin
      early_a[0] = s0;
      early_b[0] = s2;
      early_a[1] = s0;
      early_b[1] = s3;
      early_a[2] = s1;
      early_b[2] = s2;
      early_a[3] = s1;
      early_b[3] = s3;
    end
    for (int i = 0; i < 4; i++)
      early_product[i] = gf_mul(early_a[i], early_b[i]);
  end

  // stage 0: D, N1 and N2
  gf_t d;
  gf_t n1;
  gf_t n2;

  assign d = gf_square(s1) ^ early_product[0];
  assign n1 = early_product[1] ^ early_product[2];
  assign n2 = early_product[3] ^ gf_square(s2);

  always_ff @(posedge clk) begin
    if (p0_valid) begin
      p1_all_zero <= {s3, s2, s1, s0} == 40'd0;
      p1_d_zero <= d == 10'd0;
      p1_n2_zero <= n2 == 10'd0;
      p1_s0 <= s0;
      p1_s1 <= s1;
      p1_d <= d;
      p1_n1 <= n1;
      p1_n2 <= n2;
    end
  end

  // stage 1: norms x^33 of D and N1, which lie in GF(2^5), and the products
  // taken before inversion
  gf_t        p2_s0;
  gf_t        p2_sigma_numerator;
  gf_t        p2_n2_times_d;
  gf_t        p2_s1_times_d;
  gf_t        p2_divisor_conjugate;
  gf_t        p2_n1_conjugate;
  logic [4:0] p2_divisor_key;
  logic [4:0] p2_n1_key;
  logic       p2_all_zero;
  logic       p2_d_zero;
  logic       p2_n2_zero;

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_all_zero <= p1_all_zero;
      p2_d_zero <= p1_d_zero;
      p2_n2_zero <= p1_n2_zero;
      p2_s0 <= p1_s0;
      p2_sigma_numerator <= p1_d_zero ? p1_s1 : p1_n1;
      p2_n2_times_d <= early_product[0];
      p2_s1_times_d <= early_product[1];
      p2_divisor_conjugate <= divisor_conjugate;
      p2_n1_conjugate <= n1_conjugate;
      p2_divisor_key <= norm_key(early_product[2], NORM_MASK);
      p2_n1_key <= norm_key(early_product[3], NORM_MASK);
    end
  end

  // multipliers of stages 2 and 3
  gf_t  p3_s0;
  gf_t  p3_sigma;
  gf_t  p3_c;
  gf_t  p3_s1_over_sigma;
  logic p3_all_zero;
  logic p3_d_zero;
  logic p3_n2_zero;
  gf_t  y;
  gf_t  late_a [2];
  gf_t  late_b [2];
  gf_t  late_product [2];

  always_comb begin
    if (p3_valid) begin
      late_a[0] = p3_sigma;
      late_b[0] = y;
      late_a[1] = p3_s0;
      late_b[1] = y ^ 10'h001;
    end else begin
      late_a[0] = p2_divisor_conjugate;
      late_b[0] = NORM_INVERSE[10 * p2_divisor_key +: 10];
      late_a[1] = p2_n1_conjugate;
      late_b[1] = NORM_INVERSE[10 * p2_n1_key +: 10];
    end
    for (int i = 0; i < 2; i++)
      late_product[i] = gf_mul(late_a[i], late_b[i]);
  end

  // stage 2: x^-1 = x^32 / x^33, then sigma = N1/D (S1/S0 for one error),
  // c = N2 D / N1^2 and S1/sigma = S1 D / N1
  gf_t divisor_inverse;
  gf_t n1_inverse;

  assign divisor_inverse = late_product[0];
  assign n1_inverse = late_product[1];

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      p3_all_zero <= p2_all_zero;
      p3_d_zero <= p2_d_zero;
      p3_n2_zero <= p2_n2_zero;
      p3_s0 <= p2_s0;
      p3_sigma <= gf_mul(p2_sigma_numerator, divisor_inverse);
      p3_c <= gf_mul(p2_n2_times_d, gf_square(n1_inverse));
      p3_s1_over_sigma <= gf_mul(p2_s1_times_d, n1_inverse);
    end
  end

  // stage 3: roots, values and the decision
  logic trace_zero;
  logic one_error;
  logic two_errors;

  // Y1 = (S1 + S0 X2) / sigma, rewritten with X2 = sigma (y + 1) as S1/sigma + S0 (y + 1)
  assign y = p3_d_zero ? 10'h001 : gf_apply(QUADRATIC_MAP, p3_c);
  assign trace_zero = ^(p3_c & TRACE_MASK) == 1'b0;
  assign locator1 = late_product[0];
  assign locator2 = locator1 ^ p3_sigma;
  assign value1 = p3_d_zero ? p3_s0 : p3_s1_over_sigma ^ late_product[1];
  assign value2 = p3_s0 ^ value1;

  // a single error leaves X2 zero
  assign one_error = p3_d_zero && p3_n2_zero && POSITION_TABLE[locator1];
  assign two_errors = !p3_d_zero && trace_zero && POSITION_TABLE[locator1] && POSITION_TABLE[locator2];

  assign result_valid = p3_valid;
  assign result_second = p3_second;
  assign result_corrected = !p3_all_zero && (one_error || two_errors);
  assign result_failed = !p3_all_zero && !one_error && !two_errors;

endmodule
