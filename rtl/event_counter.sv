// 32-bit wrapping counter stepping by 0 to 2.
// The upper bytes carry in through registered all-ones flags of the bytes below them, so no carry
// runs through more than the low byte and two flags. A plain 32-bit increment leaves the carry to
// the mapper, which builds it as a ripple chain wherever the counter is not its critical path.
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  step,
  output logic [31:0] value
);

  logic [3:0][7:0] byte_q;
  logic [3:0][7:0] byte_next;
  logic [2:1]      ones_q;
  logic [8:0]      low_sum;
  logic [3:1]      carry;

  // low byte adds the step, upper bytes increment on their carry
  assign low_sum = {1'b0, byte_q[0]} + {7'd0, step};
  assign carry[1] = low_sum[8];
  assign carry[2] = carry[1] & ones_q[1];
  assign carry[3] = carry[2] & ones_q[2];

  assign byte_next[0] = low_sum[7:0];
  for (genvar index = 1; index < 4; index++) begin : g_byte
    assign byte_next[index] = carry[index] ? byte_q[index] + 8'd1 : byte_q[index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_q <= '0;
      ones_q <= '0;
    end else begin
      byte_q <= byte_next;
      for (int index = 1; index < 3; index++) begin
        ones_q[index] <= &byte_next[index];
      end
    end
  end

  assign value = byte_q;

endmodule
