// Event port and counters. Commits and timeouts are kept as pending bits per reader and errors in a
// 16-entry queue, and each of the three sources offers one candidate, taken round robin into the port
// register. A skid register behind the port register lets the sources see a registered ready, so
// evt_ready only steers the two registers. The 20 counters count at the source, so an error lost to a
// full queue is still counted.
module events (
  input  logic         clk,
  input  logic         rst_n,

  // sources
  input  logic [255:0] commit_set,
  input  logic [255:0] copy_bits,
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

  typedef enum logic [1:0] {
    KIND_COMMIT,
    KIND_TIMEOUT,
    KIND_ERROR
  } kind_t;

  // sources
  logic [255:0] timeout_set;
  logic         commit_candidate_valid;
  logic [7:0]   commit_candidate_reader;
  logic         commit_active;
  logic         timeout_candidate_valid;
  logic [7:0]   timeout_candidate_reader;
  logic         timeout_active;
  logic         error_valid;
  logic [12:0]  error_entry;
  logic [1:0]   error_lost;
  logic         error_active;

  // port and skid registers
  logic        source_ready;
  logic        port_free;
  logic        pick_commit;
  logic        pick_timeout;
  logic        pick_error;
  logic        new_valid;
  logic [31:0] new_data;
  kind_t       last_kind_q;
  logic        evt_valid_q;
  logic [31:0] evt_data_q;
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic [31:0] commit_word;
  logic [31:0] timeout_word;
  logic [31:0] error_word;

  // counters
  logic [COUNTERS-1:0][31:0] counter_q;
  logic [COUNTERS-1:0][1:0]  counter_step;

  // commit and timeout pending bits
  pending_vector u_commit_pending (
    .clk              (clk),
    .rst_n            (rst_n),
    .set              (commit_set),
    .take             (source_ready & pick_commit),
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
    .take             (source_ready & pick_timeout),
    .candidate_valid  (timeout_candidate_valid),
    .candidate_reader (timeout_candidate_reader),
    .active           (timeout_active)
  );

  // error entries: code, reader named, reader
  error_queue u_error_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .first_valid  (perr_valid),
    .first_entry  ({perr_code, perr_reader_valid, perr_reader_valid ? perr_reader : 8'd0}),
    .second_valid (serr_valid),
    .second_entry ({serr_code, serr_reader_valid, serr_reader_valid ? serr_reader : 8'd0}),
    .take         (source_ready & pick_error),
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
      KIND_COMMIT: begin
        pick_timeout = timeout_candidate_valid;
        pick_error = ~timeout_candidate_valid & error_valid;
        pick_commit = ~timeout_candidate_valid & ~error_valid & commit_candidate_valid;
      end
      KIND_TIMEOUT: begin
        pick_error = error_valid;
        pick_commit = ~error_valid & commit_candidate_valid;
        pick_timeout = ~error_valid & ~commit_candidate_valid & timeout_candidate_valid;
      end
      default: begin
        pick_commit = commit_candidate_valid;
        pick_timeout = ~commit_candidate_valid & timeout_candidate_valid;
        pick_error = ~commit_candidate_valid & ~timeout_candidate_valid & error_valid;
      end
    endcase
  end

  // event words, a commit with the copy bit as it is when the event is handed over
  assign commit_word = {4'd1, 19'd0, copy_bits[commit_candidate_reader], commit_candidate_reader};
  assign timeout_word = {4'd2, 20'd0, timeout_candidate_reader};
  assign error_word = {4'd3, error_entry[12:9], 15'd0, error_entry[8:0]};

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
      last_kind_q <= KIND_ERROR;
    end else begin
      if (port_free) begin
        evt_valid_q <= skid_valid_q | new_valid;
        skid_valid_q <= 1'b0;
      end else if (new_valid) begin
        skid_valid_q <= 1'b1;
      end
      if (new_valid) begin
        if (pick_commit) begin
          last_kind_q <= KIND_COMMIT;
        end else if (pick_timeout) begin
          last_kind_q <= KIND_TIMEOUT;
        end else begin
          last_kind_q <= KIND_ERROR;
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
  end

  assign evt_valid = evt_valid_q;
  assign evt_data = evt_data_q;

  // counter steps: frames, errors by code, tag passes, accepts, unmatched, lost errors
  always_comb begin
    counter_step = '0;
    counter_step[0] = {1'b0, count_frame};
    for (int code = 1; code < 16; code++) begin
      counter_step[code] = {1'b0, perr_valid & (perr_code == 4'(code))} + {1'b0, serr_valid & (serr_code == 4'(code))};
    end
    counter_step[16] = {1'b0, count_message};
    counter_step[17] = {1'b0, count_accept};
    counter_step[18] = {1'b0, count_unmatched};
    counter_step[19] = error_lost;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_q <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter_q[index] <= counter_q[index] + {30'd0, counter_step[index]};
      end
    end
  end

  assign cnt_value = (cnt_index < 5'(COUNTERS)) ? counter_q[cnt_index] : 32'd0;

  assign busy = evt_valid_q | skid_valid_q | commit_active | timeout_active | error_active;

endmodule
