// Pending bits of one event kind, one per reader, and the candidate for the event port. The 256-bit
// search is split over two cycles. A group of 16 readers is chosen round robin from registered group
// bits, and the lowest pending reader of that group becomes the candidate. A reader's bit stays set
// while it is the candidate and is cleared when its event is handed to the port registers, so any
// number of sets before then gives one event.
module pending_vector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] set,
  input  logic         take,
  output logic         candidate_valid,
  output logic [7:0]   candidate_reader,
  output logic         active
);

  logic [255:0] pending_q;
  logic [255:0] clear_bit;
  logic [15:0]  group_any_q;
  logic [3:0]   group_q;
  logic         candidate_valid_q;
  logic [7:0]   candidate_reader_q;

  logic [15:0] after_group;
  logic        later_found;
  logic [3:0]  later_group;
  logic        any_found;
  logic [3:0]  any_group;

  logic [15:0] slice;
  logic [15:0] candidate_mask;
  logic        bit_found;
  logic [3:0]  bit_index;
  logic        refill;

  // group stage, next group after the current one with a pending bit
  assign after_group = 16'hFFFE << group_q;

  priority_encoder_16 u_later_group (
    .request (group_any_q & after_group),
    .found   (later_found),
    .index   (later_group)
  );

  priority_encoder_16 u_any_group (
    .request (group_any_q),
    .found   (any_found),
    .index   (any_group)
  );

  // bit stage, lowest pending reader of the group other than the candidate
  assign slice = pending_q[16*group_q +: 16];
  assign candidate_mask = (candidate_valid_q & (candidate_reader_q[7:4] == group_q)) ? 16'd1 << candidate_reader_q[3:0] : 16'd0;

  priority_encoder_16 u_bit (
    .request (slice & ~candidate_mask),
    .found   (bit_found),
    .index   (bit_index)
  );

  assign refill = ~candidate_valid_q | take;

  for (genvar reader = 0; reader < 256; reader++) begin : g_clear
    assign clear_bit[reader] = take & (candidate_reader_q == 8'(reader));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      group_any_q <= '0;
      group_q <= '0;
      candidate_valid_q <= 1'b0;
      candidate_reader_q <= '0;
    end else begin
      // a set in the cycle of the take is a new event
      pending_q <= (pending_q & ~clear_bit) | set;
      for (int group = 0; group < 16; group++) begin
        group_any_q[group] <= |pending_q[16*group +: 16];
      end
      if (later_found) begin
        group_q <= later_group;
      end else if (any_found) begin
        group_q <= any_group;
      end
      if (refill) begin
        candidate_valid_q <= bit_found;
        candidate_reader_q <= {group_q, bit_index};
      end
    end
  end

  assign candidate_valid = candidate_valid_q;
  assign candidate_reader = candidate_reader_q;
  assign active = (|pending_q) | (|group_any_q);

endmodule
