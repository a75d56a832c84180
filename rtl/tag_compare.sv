// GCM tag check with two comparators of different form over two separately computed E(K, J0).
// Form A tests (S xor ej0_a) == T and form B tests (S xor T) == ej0_b. The first XOR of each form
// is registered on its own, so synthesis cannot share logic between the two, and a fault in one
// pass of the AES engine or one comparator shows as a mismatch. Both must pass.

module tag_compare (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         mask_a_load,
  input  logic         mask_b_load,
  input  logic [127:0] mask,
  input  logic         tag_load,
  input  logic [127:0] tag,
  input  logic         start,
  input  logic [127:0] digest,
  output logic         masks_valid,
  output logic         masks_loaded,
  output logic         result_valid,
  output logic         result_pass
);

  logic [127:0] ej0_a_q;
  logic [127:0] ej0_b_q;
  logic [127:0] tag_q;
  logic [127:0] check_a_q;
  logic [127:0] check_b_q;
  logic         mask_a_valid_q;
  logic         mask_b_valid_q;
  logic         compare_q;
  logic         result_valid_q;
  logic         result_pass_q;

  // Operands
  always_ff @(posedge clk) begin
    if (mask_a_load) begin
      ej0_a_q <= mask;
    end

    if (mask_b_load) begin
      ej0_b_q <= mask;
    end

    if (tag_load) begin
      tag_q <= tag;
    end
  end

  // First stage, one XOR per form
  always_ff @(posedge clk) begin
    if (start) begin
      check_a_q <= digest ^ ej0_a_q;
      check_b_q <= digest ^ tag_q;
    end
  end

  // Second stage, compare and combine
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      mask_a_valid_q <= 1'b0;
      mask_b_valid_q <= 1'b0;
      compare_q <= 1'b0;
      result_valid_q <= 1'b0;
      result_pass_q <= 1'b0;
    end else begin
      if (mask_a_load) begin
        mask_a_valid_q <= 1'b1;
      end

      if (mask_b_load) begin
        mask_b_valid_q <= 1'b1;
      end

      compare_q <= start;
      result_valid_q <= compare_q;

      if (compare_q) begin
        result_pass_q <= (check_a_q == tag_q) && (check_b_q == ej0_b_q);
      end
    end
  end

  // The compare may start in the cycle in which E(K, J0) B arrives, since its second stage is the
  // first to read ej0_b_q. This saves a cycle on a sign-only message, whose tag can wait for it.
  assign masks_valid = mask_a_valid_q && (mask_b_valid_q || mask_b_load);
  assign masks_loaded = mask_a_valid_q && mask_b_valid_q;
  assign result_valid = result_valid_q;
  assign result_pass = result_pass_q;

endmodule
