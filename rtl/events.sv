// Event port and counters. Commits and timeouts are kept as pending bits per reader and errors in a
// 16-entry queue, and each of the three sources offers one candidate, handed round robin to the port
// register. A skid register behind the port register gives the sources a registered ready, and a
// taken event clears its pending bit a cycle later, so evt_ready only steers the port registers.
// The 20 counters count at the source, so an error lost to a full queue is still counted.
module events (
  input  logic         clk,
  input  logic         rst_n,

  // sources
  input  logic [255:0] commit_set,
  input  logic         timeout_valid,
  input  logic [7:0]   timeout_reader,
  input  logic         perr_valid,
  input  logic [3:0]   perr_code,
  input  logic         perr_reader_valid,
  input  logic [7:0]   perr_reader,
  input  logic         serr_valid,
  input  logic [3:0]   serr_code,
  input  logic         serr_reader_valid,
  input  logic [7:0]   serr_reader,
  input  logic [15:1]  event_mask,

  // count pulses
  input  logic         count_frame,
  input  logic         count_unmatched,
  input  logic         count_message,
  input  logic         count_accept,

  // counter read
  input  logic [4:0]   cnt_index,
  output logic [31:0]  cnt_value,

  // event port
  output logic [31:0]  evt_data,
  output logic         evt_valid,
  input  logic         evt_ready,

  output logic         busy
);

  localparam int COUNTERS = 20;

  // event kinds as they appear in bits 31:28
  localparam logic [3:0] KIND_COMMIT = 4'd1;
  localparam logic [3:0] KIND_TIMEOUT = 4'd2;
  localparam logic [3:0] KIND_ERROR = 4'd3;

  // sources
  logic [255:0] timeout_set;
  logic         commit_candidate_valid;
  logic [7:0]   commit_candidate_reader;
  logic         commit_blocked;
  logic         commit_active;
  logic         timeout_candidate_valid;
  logic [7:0]   timeout_candidate_reader;
  logic         timeout_blocked;
  logic         timeout_active;
  logic         error_valid;
  logic [12:0]  error_entry;
  logic [1:0]   error_lost;
  logic [1:0]   error_held;
  logic         error_active;
  logic [15:0]  code_mask;
  logic         perr_report;
  logic         serr_report;

  // port, skid and taken registers
  logic        source_ready;
  logic        port_free;
  logic        offer_commit;
  logic        offer_timeout;
  logic        pick_commit;
  logic        pick_timeout;
  logic        pick_error;
  logic        new_valid;
  logic [31:0] new_data;
  logic [1:0]  last_kind_q;
  logic        evt_valid_q;
  logic [31:0] evt_data_q;
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic        taken_valid_q;
  logic [3:0]  taken_kind_q;
  logic [7:0]  taken_reader_q;
  logic [31:0] commit_word;
  logic [31:0] timeout_word;
  logic [31:0] error_word;

  // counters
  logic        count_frame_q;
  logic        count_unmatched_q;
  logic        count_message_q;
  logic        count_accept_q;
  logic        perr_count_q;
  logic        serr_count_q;
  logic [3:0]  perr_code_q;
  logic [3:0]  serr_code_q;
  logic [1:0]  lost_q;
  logic [COUNTERS-1:0][31:0] counter_q;
  logic [COUNTERS-1:0][1:0]  counter_step;

  // commit and timeout pending bits
  pending_vector u_commit_pending (
    .clk              (clk),
    .rst_n            (rst_n),
    .set              (commit_set),
    .clear_valid      (taken_valid_q & (taken_kind_q == KIND_COMMIT)),
    .clear_reader     (taken_reader_q),
    .candidate_valid  (commit_candidate_valid),
    .candidate_reader (commit_candidate_reader),
    .active           (commit_active)
  );

  for (genvar reader = 0; reader < 256; reader++) begin : g_timeout_set
    assign timeout_set[reader] = timeout_valid & (timeout_reader == 8'(reader));
  end

  pending_vector u_timeout_pending (
    .clk              (clk),
    .rst_n            (rst_n),
    .set              (timeout_set),
    .clear_valid      (taken_valid_q & (taken_kind_q == KIND_TIMEOUT)),
    .clear_reader     (taken_reader_q),
    .candidate_valid  (timeout_candidate_valid),
    .candidate_reader (timeout_candidate_reader),
    .active           (timeout_active)
  );

  // A candidate whose event is already in the port, skid or taken register waits for its clear.
  assign commit_blocked = (evt_valid_q & (evt_data_q[31:28] == KIND_COMMIT) & (evt_data_q[7:0] == commit_candidate_reader))
                        | (skid_valid_q & (skid_data_q[31:28] == KIND_COMMIT) & (skid_data_q[7:0] == commit_candidate_reader))
                        | (taken_valid_q & (taken_kind_q == KIND_COMMIT) & (taken_reader_q == commit_candidate_reader));
  assign timeout_blocked = (evt_valid_q & (evt_data_q[31:28] == KIND_TIMEOUT) & (evt_data_q[7:0] == timeout_candidate_reader))
                         | (skid_valid_q & (skid_data_q[31:28] == KIND_TIMEOUT) & (skid_data_q[7:0] == timeout_candidate_reader))
                         | (taken_valid_q & (taken_kind_q == KIND_TIMEOUT) & (taken_reader_q == timeout_candidate_reader));
  assign offer_commit = commit_candidate_valid & ~commit_blocked;
  assign offer_timeout = timeout_candidate_valid & ~timeout_blocked;

  assign error_held = {1'b0, evt_valid_q & (evt_data_q[31:28] == KIND_ERROR)}
                    + {1'b0, skid_valid_q & (skid_data_q[31:28] == KIND_ERROR)};

  // A masked error is counted at its source but takes no place in the queue (release 1.2)
  assign code_mask = {event_mask, 1'b0};
  assign perr_report = perr_valid & ~code_mask[perr_code];
  assign serr_report = serr_valid & ~code_mask[serr_code];

  // error entries: code, reader named, reader
  error_queue u_error_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .first_valid  (perr_report),
    .first_entry  ({perr_code, perr_reader_valid, perr_reader_valid ? perr_reader : 8'd0}),
    .second_valid (serr_report),
    .second_entry ({serr_code, serr_reader_valid, serr_reader_valid ? serr_reader : 8'd0}),
    .take         (source_ready & pick_error),
    .held         (error_held),
    .head_valid   (error_valid),
    .head_entry   (error_entry),
    .lost         (error_lost),
    .active       (error_active)
  );

  // round robin over the three kinds, starting after the one sent last
  always_comb begin
    pick_commit = 1'b0;
    pick_timeout = 1'b0;
    pick_error = 1'b0;
    case (last_kind_q)
      2'd0: begin
        pick_timeout = offer_timeout;
        pick_error = ~offer_timeout & error_valid;
        pick_commit = ~offer_timeout & ~error_valid & offer_commit;
      end
      2'd1: begin
        pick_error = error_valid;
        pick_commit = ~error_valid & offer_commit;
        pick_timeout = ~error_valid & ~offer_commit & offer_timeout;
      end
      default: begin
        pick_commit = offer_commit;
        pick_timeout = ~offer_commit & offer_timeout;
        pick_error = ~offer_commit & ~offer_timeout & error_valid;
      end
    endcase
  end

  // event words
  assign commit_word = {KIND_COMMIT, 20'd0, commit_candidate_reader};
  assign timeout_word = {KIND_TIMEOUT, 20'd0, timeout_candidate_reader};
  assign error_word = {KIND_ERROR, error_entry[12:9], 15'd0, error_entry[8:0]};

  // The sources hand over an event whenever the skid register is empty; the event goes to the port
  // register if that is free in this cycle, else it waits in the skid register.
  assign source_ready = ~skid_valid_q;
  assign port_free = ~evt_valid_q | evt_ready;
  assign new_valid = source_ready & (pick_commit | pick_timeout | pick_error);
  assign new_data = ({32{pick_commit}} & commit_word) | ({32{pick_timeout}} & timeout_word) | ({32{pick_error}} & error_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      taken_valid_q <= 1'b0;
      last_kind_q <= 2'd2;
    end else begin
      if (port_free) begin
        evt_valid_q <= skid_valid_q | new_valid;
        skid_valid_q <= 1'b0;
      end else if (new_valid) begin
        skid_valid_q <= 1'b1;
      end
      taken_valid_q <= evt_valid_q & evt_ready;
      if (new_valid) begin
        if (pick_commit) begin
          last_kind_q <= 2'd0;
        end else if (pick_timeout) begin
          last_kind_q <= 2'd1;
        end else begin
          last_kind_q <= 2'd2;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      evt_data_q <= skid_valid_q ? skid_data_q : new_data;
    end
    if (source_ready) begin
      skid_data_q <= new_data;
    end
    taken_kind_q <= evt_data_q[31:28];
    taken_reader_q <= evt_data_q[7:0];
  end

  assign evt_valid = evt_valid_q;
  assign evt_data = evt_data_q;

  // The count pulses are registered first, so that the counter carries start from flops. A counter
  // read cannot tell the extra cycle apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_frame_q <= 1'b0;
      count_unmatched_q <= 1'b0;
      count_message_q <= 1'b0;
      count_accept_q <= 1'b0;
      perr_count_q <= 1'b0;
      serr_count_q <= 1'b0;
      lost_q <= '0;
    end else begin
      count_frame_q <= count_frame;
      count_unmatched_q <= count_unmatched;
      count_message_q <= count_message;
      count_accept_q <= count_accept;
      perr_count_q <= perr_valid;
      serr_count_q <= serr_valid;
      lost_q <= error_lost;
    end
  end

  always_ff @(posedge clk) begin
    perr_code_q <= perr_code;
    serr_code_q <= serr_code;
  end

  // Counter steps: frames, errors by code (1 to 8 from the parser, 9 to 15 from seqcheck), tag
  // passes, accepts, DataSetMessages without a reader, and lost errors, up to two a cycle.
  always_comb begin
    counter_step = '0;
    counter_step[0] = {1'b0, count_frame_q};
    for (int code = 1; code < 9; code++) begin
      counter_step[code] = {1'b0, perr_count_q & (perr_code_q == 4'(code))};
    end
    for (int code = 9; code < 16; code++) begin
      counter_step[code] = {1'b0, serr_count_q & (serr_code_q == 4'(code))};
    end
    counter_step[16] = {1'b0, count_message_q};
    counter_step[17] = {1'b0, count_accept_q};
    counter_step[18] = {1'b0, count_unmatched_q};
    counter_step[19] = lost_q;
  end

  // Each counter's upper bytes carry in through registered all-ones flags of the bytes below them,
  // so no carry runs through more than the low byte and two flags. A plain 32-bit increment leaves
  // the carry to the mapper, which builds it as a ripple chain wherever it is not the critical path.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [3:0][7:0] byte_next;
    logic [2:1]      ones_q;
    logic [8:0]      low_sum;
    logic [3:1]      carry;

    assign low_sum = {1'b0, counter_q[index][7:0]} + {7'd0, counter_step[index]};
    assign carry[1] = low_sum[8];
    assign carry[2] = carry[1] & ones_q[1];
    assign carry[3] = carry[2] & ones_q[2];

    assign byte_next[0] = low_sum[7:0];
    for (genvar part = 1; part < 4; part++) begin : g_byte
      assign byte_next[part] = carry[part] ? counter_q[index][8*part +: 8] + 8'd1 : counter_q[index][8*part +: 8];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter_q[index] <= '0;
        ones_q <= '0;
      end else begin
        counter_q[index] <= byte_next;
        ones_q[1] <= &byte_next[1];
        ones_q[2] <= &byte_next[2];
      end
    end
  end

  assign cnt_value = (cnt_index < 5'(COUNTERS)) ? counter_q[cnt_index] : 32'd0;

  assign busy = evt_valid_q | skid_valid_q | taken_valid_q | commit_active | timeout_active | error_active
              | count_frame_q | count_unmatched_q | count_message_q | count_accept_q | perr_count_q | serr_count_q
              | (lost_q != 2'd0);

endmodule
