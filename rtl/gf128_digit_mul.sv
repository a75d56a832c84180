// acc * x^d + digit * H in GF(2^128) with the GCM polynomial, bit i holding the coefficient of x^i

module gf128_digit_mul #(
  parameter int DIGIT_BITS = 32
) (
  input  logic [127:0]           acc,
  input  logic [DIGIT_BITS-1:0]  digit,
  input  logic [127:0]           hash_key,
  output logic [127:0]           product
);

  localparam int WIDE_BITS = 128 + DIGIT_BITS;

  logic [WIDE_BITS-1:0]  wide;
  logic [DIGIT_BITS-1:0] high;

  // Partial products
  always_comb begin
    wide = {acc, {DIGIT_BITS{1'b0}}};
    for (int j = 0; j < DIGIT_BITS; j++) begin
      wide = wide ^ ({WIDE_BITS{digit[j]}} & (WIDE_BITS'(hash_key) << j));
    end
  end

  // Reduction, x^128 = x^7 + x^2 + x + 1
  assign high = wide[WIDE_BITS-1:128];
  assign product = wide[127:0] ^ 128'(high) ^ (128'(high) << 1) ^ (128'(high) << 2) ^ (128'(high) << 7);

endmodule
