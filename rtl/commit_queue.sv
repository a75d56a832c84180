// The commit queue holds sixteen compare results in arrival order, each a reader, its new writer
// state and a code.
// Entries of the message being decrypted are pending until the tag result commits them or drops
// them all. Committed entries leave from the head one per cycle. A search finds the newest accepted
// entry of a reader that is still in the queue, whose state the writer-state SRAM does not hold yet.
module commit_queue (
  input  logic        clk,
  input  logic        rst_n,

  // slot reservation for a compare entering the pipeline
  input  logic        reserve,
  output logic        space,

  // insert
  input  logic        insert,
  input  logic [7:0]  insert_reader,
  input  logic [62:0] insert_state,
  input  logic [3:0]  insert_code,

  // message outcome
  input  logic        commit,
  input  logic        drop,

  // forwarding search, with the reader a cycle before the search and the result a cycle after it
  input  logic [7:0]  search_reader,
  output logic        forward_hit,
  output logic [62:0] forward_state,

  // head
  output logic        head_ready,
  output logic        head_accepted,
  output logic [7:0]  head_reader,
  output logic [62:0] head_state,
  output logic [3:0]  head_code,
  input  logic        head_advance,

  output logic        empty
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][7:0]  entry_reader_q;
  logic [DEPTH-1:0][62:0] entry_state_q;
  logic [DEPTH-1:0][3:0]  entry_code_q;

  // pointers carry a wrap bit above the index
  logic [4:0] head_q;
  logic [4:0] tail_q;
  logic [4:0] commit_q;
  logic [4:0] head_next;
  logic [4:0] tail_next;
  logic [4:0] commit_next;
  logic [4:0] reserved_q;

  logic [DEPTH-1:0] live_q;
  logic [DEPTH-1:0] pending_q;
  logic [DEPTH-1:0] accepted_q;
  logic [DEPTH-1:0] insert_bit;
  logic [DEPTH-1:0] free_bit;
  logic [DEPTH-1:0] dropped;
  logic             insert_valid;

  logic [DEPTH-1:0] equal_q;
  logic [DEPTH-1:0] search_equal;
  logic [DEPTH-1:0] newer_than_tail;
  logic [DEPTH-1:0] match_newer;
  logic [DEPTH-1:0] match_select;
  logic [3:0]       quad_any;
  logic [DEPTH-1:0] newest;
  logic [DEPTH-1:0] newest_q;

  logic        head_ready_q;
  logic        head_accepted_q;
  logic [7:0]  head_reader_q;
  logic [62:0] head_state_q;
  logic [3:0]  head_code_q;

  // pointer and flag updates
  assign insert_valid = insert & ~drop;
  assign insert_bit = insert_valid ? DEPTH'(1) << tail_q[3:0] : '0;
  assign free_bit = head_advance ? DEPTH'(1) << head_q[3:0] : '0;
  assign dropped = drop ? pending_q : '0;

  assign head_next = head_q + {4'd0, head_advance};
  assign tail_next = drop ? commit_q : tail_q + {4'd0, insert_valid};
  assign commit_next = commit ? tail_next : commit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      commit_q <= '0;
      reserved_q <= '0;
      live_q <= '0;
      pending_q <= '0;
      head_ready_q <= 1'b0;
    end else begin
      head_q <= head_next;
      tail_q <= tail_next;
      commit_q <= commit_next;
      if (drop) begin
        reserved_q <= commit_q - head_next;
      end else begin
        reserved_q <= reserved_q + {4'd0, reserve} - {4'd0, head_advance};
      end
      live_q <= (live_q & ~free_bit & ~dropped) | insert_bit;
      if (commit | drop) begin
        pending_q <= '0;
      end else begin
        pending_q <= pending_q | insert_bit;
      end
      // An entry committed in its own insert cycle is loaded into the head register a cycle late.
      head_ready_q <= (head_next != commit_next) & ~(insert_valid & commit);
    end
  end

  assign space = ~reserved_q[4];
  assign empty = ~|live_q;

  // entry storage
  always_ff @(posedge clk) begin
    if (insert_valid) begin
      entry_reader_q[tail_q[3:0]] <= insert_reader;
      entry_state_q[tail_q[3:0]] <= insert_state;
      entry_code_q[tail_q[3:0]] <= insert_code;
      accepted_q[tail_q[3:0]] <= insert_code == 4'd0;
    end
  end

  // head register, reloaded every cycle so that the SRAM is driven from flops
  always_ff @(posedge clk) begin
    head_reader_q <= entry_reader_q[head_next[3:0]];
    head_state_q <= entry_state_q[head_next[3:0]];
    head_code_q <= entry_code_q[head_next[3:0]];
    head_accepted_q <= accepted_q[head_next[3:0]];
  end

  assign head_ready = head_ready_q;
  assign head_accepted = head_accepted_q;
  assign head_reader = head_reader_q;
  assign head_state = head_state_q;
  assign head_code = head_code_q;

  // The reader is compared a cycle ahead of the search, against the entries and the one being
  // inserted. A slot that is filled in the search cycle itself is not live yet and drops out.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_equal
    always_ff @(posedge clk) begin
      if (insert_valid & (tail_q[3:0] == 4'(slot))) begin
        equal_q[slot] <= insert_reader == search_reader;
      end else begin
        equal_q[slot] <= entry_reader_q[slot] == search_reader;
      end
    end
  end

  // In the search cycle, the matches below the tail index are the newer ones once the queue has
  // wrapped. The newest match is the highest slot among those, else among all.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_search
    assign search_equal[slot] = live_q[slot] & accepted_q[slot] & equal_q[slot];
    assign newer_than_tail[slot] = slot < tail_q[3:0];
  end

  assign match_newer = search_equal & newer_than_tail;
  assign match_select = |match_newer ? match_newer : search_equal;

  // highest set slot as a one-hot, from the highest quad with a match and the highest match in it
  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    assign quad_any[quad] = |match_select[4*quad +: 4];
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_newest
    localparam int QUAD = slot / 4;
    logic quad_top;
    logic slot_top;
    if (QUAD == 3) begin : g_top_quad
      assign quad_top = quad_any[QUAD];
    end else begin : g_lower_quad
      assign quad_top = quad_any[QUAD] & ~|quad_any[3:QUAD+1];
    end
    if (slot % 4 == 3) begin : g_top_slot
      assign slot_top = match_select[slot];
    end else begin : g_lower_slot
      assign slot_top = match_select[slot] & ~|match_select[4*QUAD+3:slot+1];
    end
    assign newest[slot] = quad_top & slot_top;
  end

  always_ff @(posedge clk) begin
    newest_q <= newest;
  end

  // chosen entry, a cycle after the search
  always_comb begin
    forward_state = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      forward_state = forward_state | (newest_q[slot] ? entry_state_q[slot] : 63'd0);
    end
  end

  assign forward_hit = |newest_q;

endmodule
