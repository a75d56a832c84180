// Pending bits of one event kind, one per reader, and the candidate for the event port.
// Every cycle the pending bits are searched in 16 groups of 16, and the lowest pending reader of each
// group and the group to serve next are registered, so the candidate is only a multiplexer away. The
// sets enter the bits alone, which keeps the search off the path from the image. A bit stays set
// until its event has been taken from the port, so sets before then merge into one event.
module pending_vector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] set,
  input  logic         clear_valid,
  input  logic [7:0]   clear_reader,
  output logic         candidate_valid,
  output logic [7:0]   candidate_reader,
  output logic         active
);

  logic [255:0]     pending_q;
  logic [255:0]     pending_kept;
  logic [255:0]     clear_bit;
  logic [15:0]      group_any_next;
  logic [15:0][3:0] group_low_next;
  logic [15:0]      group_any_q;
  logic [15:0][3:0] group_low_q;
  logic [3:0]       group_q;

  logic [15:0] group_present;
  logic [15:0] after_group;
  logic        later_found;
  logic [3:0]  later_group;
  logic        any_found;
  logic [3:0]  any_group;

  // A clear comes a cycle after the take, so a set in that cycle is a new event and wins over it.
  for (genvar reader = 0; reader < 256; reader++) begin : g_clear
    assign clear_bit[reader] = clear_valid & (clear_reader == 8'(reader));
  end

  assign pending_kept = pending_q & ~clear_bit;

  // lowest pending reader of every group
  for (genvar group = 0; group < 16; group++) begin : g_group
    priority_encoder_16 u_low (
      .request (pending_kept[16*group +: 16]),
      .found   (group_any_next[group]),
      .index   (group_low_next[group])
    );
  end

  // The groups with pending bits take turns cycle by cycle, so that none waits behind another and
  // a group whose candidate is still in flight does not hold the others up. The turns ignore this
  // cycle's clear to keep its decoder off the path, so a group that has just emptied may get one
  // idle turn.
  for (genvar group = 0; group < 16; group++) begin : g_present
    assign group_present[group] = |pending_q[16*group +: 16];
  end

  assign after_group = 16'hFFFE << group_q;

  priority_encoder_16 u_later_group (
    .request (group_present & after_group),
    .found   (later_found),
    .index   (later_group)
  );

  priority_encoder_16 u_any_group (
    .request (group_present),
    .found   (any_found),
    .index   (any_group)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      group_any_q <= '0;
      group_q <= '0;
    end else begin
      pending_q <= pending_kept | set;
      group_any_q <= group_any_next;
      if (later_found) begin
        group_q <= later_group;
      end else if (any_found) begin
        group_q <= any_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    group_low_q <= group_low_next;
  end

  assign candidate_valid = group_any_q[group_q];
  assign candidate_reader = {group_q, group_low_q[group_q]};
  assign active = |pending_q;

endmodule
