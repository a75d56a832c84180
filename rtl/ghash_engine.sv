// Digit-serial GHASH over the blocks of one message, DIGIT_BITS of the multiplier per cycle.
// A block is folded into ghash_acc_q by Horner's rule, highest powers first, in 128/DIGIT_BITS
// cycles. The first step takes its digit straight from ghash_acc_q xor block, which lets the next
// block start in the cycle after the last step. Ports carry GCM byte order (byte 0 in bits 7:0),
// and inside we reflect each byte, so that bit i is the coefficient of x^i.

module ghash_engine #(
  parameter int DIGIT_BITS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         rehash,
  input  logic         key_load,
  input  logic [127:0] key_block,
  input  logic         block_valid,
  input  logic [127:0] block,
  output logic         block_ready,
  output logic         idle,
  output logic [127:0] digest
);

  localparam int STEPS = 128 / DIGIT_BITS;
  localparam int STEP_BITS = $clog2(STEPS);

  function automatic logic [127:0] reflect_bytes(input logic [127:0] value);
    for (int i = 0; i < 128; i++) begin
      reflect_bytes[i] = value[(i & ~7) + 7 - (i & 7)];
    end
  endfunction

  // Loop register, one scheduled clock group
  logic [127:0] ghash_acc_q;

  logic [127:0]           hash_key_q;
  logic                   key_valid_q;
  logic [127-DIGIT_BITS:0] operand_q;
  logic                   active_q;
  logic [STEP_BITS-1:0]   step_q;

  logic                   first;
  logic [127:0]           folded;
  logic [DIGIT_BITS-1:0]  digit;
  logic [127:0]           carried;
  logic [127:0]           product;

  assign block_ready = key_valid_q && !active_q;
  assign first = block_valid && block_ready;

  // Select the operands on active_q alone, which keeps block_valid and key_valid_q out of the
  // select that fans out to every partial product. The product is stored only under first or
  // active_q, so the choice in an idle cycle does not matter.
  assign folded = ghash_acc_q ^ reflect_bytes(block);
  assign digit = active_q ? operand_q[127-DIGIT_BITS -: DIGIT_BITS] : folded[127 -: DIGIT_BITS];
  assign carried = active_q ? ghash_acc_q : 128'd0;

  gf128_digit_mul #(
    .DIGIT_BITS(DIGIT_BITS)
  ) u_mul (
    .acc     (carried),
    .digit   (digit),
    .hash_key(reflect_bytes(hash_key_q)),
    .product (product)
  );

  // Datapath
  always_ff @(posedge clk) begin
    if (clear || rehash) begin
      ghash_acc_q <= 128'd0;
    end else if (first || active_q) begin
      ghash_acc_q <= product;
    end

    if (first) begin
      operand_q <= folded[127-DIGIT_BITS:0];
    end else if (active_q) begin
      operand_q <= operand_q << DIGIT_BITS;
    end

    if (key_load) begin
      hash_key_q <= key_block;
    end
  end

  // Step control
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      key_valid_q <= 1'b0;
      active_q <= 1'b0;
      step_q <= '0;
    end else if (rehash) begin
      // a new pass over the same message keeps H
      active_q <= 1'b0;
      step_q <= '0;
      if (key_load) begin
        key_valid_q <= 1'b1;
      end
    end else begin
      if (key_load) begin
        key_valid_q <= 1'b1;
      end

      if (first) begin
        active_q <= 1'b1;
        step_q <= STEP_BITS'(1);
      end else if (active_q) begin
        active_q <= (step_q != STEP_BITS'(STEPS - 1));
        step_q <= step_q + STEP_BITS'(1);
      end
    end
  end

  assign idle = !active_q;
  assign digest = reflect_bytes(ghash_acc_q);

endmodule
