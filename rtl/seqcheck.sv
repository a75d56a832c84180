// The sequence check reads and compares each DataSetMessage's writer state as soon as its header is
// decrypted, and the result waits in the commit queue until the tag result. A compare passes four
// stages (register, SRAM read, data, compare), and the compare stage sees the state left by every
// earlier compare through forwarding from the queue and from the compares just ahead of it, so
// back-to-back messages of one writer never stall. After a passing tag the flip vector goes to the
// image at once, and the queue drains as write-backs and error events ahead of the host and the
// timeout sweep.
module seqcheck (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst_n,

  // compares from the parser
  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic [7:0]   cmp_reader,
  input  logic [15:0]  cmp_seq,
  input  logic [31:0]  cmp_nonce_seq,
  input  logic [3:0]   cmp_gen,
  input  logic [10:0]  cmp_timeout,
  input  logic         cmp_keyframe,
  input  logic [3:0]   cmp_status,
  output logic         cmp_done,
  output logic         cmp_accept,
  input  logic         msg_abort,

  // tag result from crypto
  input  logic         tag_valid,
  input  logic         tag_pass,

  // commit to the image
  output logic         commit_valid,
  output logic [255:0] commit_readers,
  input  logic [255:0] flip_pending,

  // events and counters
  output logic         serr_valid,
  output logic [3:0]   serr_code,
  output logic         serr_reader_valid,
  output logic [7:0]   serr_reader,
  output logic         count_message,
  output logic         count_accept,

  // timeout sweep
  input  logic         tick,
  input  logic [15:0]  sweep_ticks,
  output logic         timeout_valid,
  output logic [7:0]   timeout_reader,

  // host port
  input  logic         state_host_req,
  input  logic         state_host_write,
  input  logic [7:0]   state_host_addr,
  input  logic [63:0]  state_host_wdata,
  output logic         state_host_done,
  output logic [63:0]  state_host_rdata,

  output logic         busy
);

  // error codes raised here
  localparam logic [3:0] SEQ_REPLAY = 4'd9;
  localparam logic [3:0] NONCE_REPLAY = 4'd10;
  localparam logic [3:0] HOLD_DROP = 4'd12;

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_READ,
    SWEEP_CAPTURE,
    SWEEP_WRITE
  } sweep_state_t;

  // writer state word: valid, timeout count, key generation, nonce sequence, sequence
  logic [63:0] sram_rdata;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;

  logic accept_compare;
  logic drop;
  logic commit;

  // read stage
  logic        read_valid_q;
  logic [7:0]  read_reader_q;
  logic [15:0] read_seq_q;
  logic [31:0] read_nonce_q;
  logic [3:0]  read_gen_q;
  logic [10:0] read_timeout_q;
  logic        read_keyframe_q;
  logic [3:0]  read_status_q;

  // data stage
  logic        data_valid_q;
  logic [7:0]  data_reader_q;
  logic [15:0] data_seq_q;
  logic [31:0] data_nonce_q;
  logic [3:0]  data_gen_q;
  logic [10:0] data_timeout_q;
  logic        data_keyframe_q;
  logic [3:0]  data_status_q;
  logic        data_loop_match;
  logic [63:0] data_base;
  logic        forward_hit;
  logic [62:0] forward_state;

  // compare stage
  logic        check_valid_q;
  logic [7:0]  check_reader_q;
  logic [15:0] check_seq_q;
  logic [31:0] check_nonce_q;
  logic [3:0]  check_gen_q;
  logic [10:0] check_timeout_q;
  logic        check_keyframe_q;
  logic [3:0]  check_status_q;
  logic        check_hold_q;
  logic        check_chain_q;
  logic [63:0] check_base_q;

  // Compare-and-update loop registers, holding the state left by the previous cycle's compare
  logic        loop_valid_q;
  logic [7:0]  loop_reader_q;
  logic [63:0] loop_state_q;

  // compare logic
  logic        loop_fresh;
  logic        loop_seq_behind;
  logic [3:0]  loop_gen_step;
  logic        loop_nonce_newer;
  logic        loop_seq_ok;
  logic        loop_nonce_ok;
  logic        base_fresh;
  logic        base_seq_behind;
  logic [3:0]  base_gen_step;
  logic        base_nonce_newer;
  logic        base_seq_ok;
  logic        base_nonce_ok;
  logic        seq_ok;
  logic        nonce_ok;
  logic [3:0]  result_code;
  logic        result_accept;
  logic [63:0] new_state;
  logic [63:0] result_state;

  // done stage
  logic        done_valid_q;
  logic        done_accept_q;
  logic        done_keyframe_q;
  logic [7:0]  done_reader_q;

  // tag handling and flip vector
  logic         tag_wait_q;
  logic         tag_pass_q;
  logic         tag_event;
  logic         tag_pass_now;
  logic         tag_go;
  logic         in_flight;
  logic         commit_valid_q;
  logic         flip_clear_q;
  logic [255:0] flip_set_q;
  logic         flip_add;

  // queue head
  logic        queue_empty;
  logic        queue_space;
  logic        head_ready;
  logic        head_accepted;
  logic [7:0]  head_reader;
  logic [62:0] head_state;
  logic [3:0]  head_code;
  logic        head_advance;
  logic        drain_error;

  // SRAM port users
  logic writeback_wants;
  logic host_wants;
  logic sweep_wants;
  logic port_compare;
  logic port_writeback;
  logic port_sweep;
  logic port_host;

  // sweep
  logic         sweep_request;
  logic         sweep_start;
  sweep_state_t sweep_state_q;
  logic [7:0]   sweep_index_q;
  logic [63:0]  sweep_word_q;
  logic         sweep_expire_q;
  logic         sweep_skip_q;
  logic         sweep_cancel_q;
  logic         sweep_next;
  logic         other_write_hits;
  logic [10:0]  sweep_count;

  // pulses out
  logic        serr_valid_q;
  logic [3:0]  serr_code_q;
  logic [7:0]  serr_reader_q;
  logic        count_accept_q;
  logic        timeout_valid_q;
  logic [7:0]  timeout_reader_q;
  logic        host_done_q;

  // message outcome
  assign in_flight = read_valid_q | data_valid_q | check_valid_q;
  assign tag_event = tag_valid | tag_wait_q;
  assign tag_pass_now = tag_valid ? tag_pass : tag_pass_q;

  // A tag that arrives while compares are still in the pipeline waits for them.
  assign tag_go = tag_event & ~in_flight;
  assign commit = tag_go & tag_pass_now;
  assign drop = msg_abort | (tag_go & ~tag_pass_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_wait_q <= 1'b0;
      tag_pass_q <= 1'b0;
      commit_valid_q <= 1'b0;
      flip_clear_q <= 1'b0;
    end else begin
      tag_wait_q <= tag_event & in_flight & ~msg_abort;
      if (tag_valid) begin
        tag_pass_q <= tag_pass;
      end
      commit_valid_q <= commit;
      flip_clear_q <= tag_go;
    end
  end

  // read stage
  assign accept_compare = cmp_valid & cmp_ready;
  assign cmp_ready = rst_n & queue_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
      check_valid_q <= 1'b0;
      done_valid_q <= 1'b0;
      loop_valid_q <= 1'b0;
    end else begin
      read_valid_q <= accept_compare & ~drop;
      data_valid_q <= read_valid_q & ~drop;
      check_valid_q <= data_valid_q & ~drop;
      done_valid_q <= check_valid_q & ~drop;
      loop_valid_q <= check_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_reader_q <= cmp_reader;
    read_seq_q <= cmp_seq;
    read_nonce_q <= cmp_nonce_seq;
    read_gen_q <= cmp_gen;
    read_timeout_q <= cmp_timeout;
    read_keyframe_q <= cmp_keyframe;
    read_status_q <= cmp_status;
  end

  // data stage
  always_ff @(posedge clk) begin
    data_reader_q <= read_reader_q;
    data_seq_q <= read_seq_q;
    data_nonce_q <= read_nonce_q;
    data_gen_q <= read_gen_q;
    data_timeout_q <= read_timeout_q;
    data_keyframe_q <= read_keyframe_q;
    data_status_q <= read_status_q;
  end

  // The base state comes from the compare two ahead (now in the loop register), else from the queue
  // search, else from the SRAM. The compare one ahead is taken in the compare stage itself.
  assign data_loop_match = loop_valid_q & (loop_reader_q == data_reader_q);
  assign data_base = data_loop_match ? loop_state_q : forward_hit ? {1'b1, forward_state} : sram_rdata;

  always_ff @(posedge clk) begin
    check_reader_q <= data_reader_q;
    check_seq_q <= data_seq_q;
    check_nonce_q <= data_nonce_q;
    check_gen_q <= data_gen_q;
    check_timeout_q <= data_timeout_q;
    check_keyframe_q <= data_keyframe_q;
    check_status_q <= data_status_q;
    check_hold_q <= flip_pending[data_reader_q];
    check_chain_q <= check_valid_q & (check_reader_q == data_reader_q);
    check_base_q <= data_base;
  end

  // Compare stage. The new values are compared with both possible bases at once and the results
  // are picked afterwards, which keeps the multiplexer out of the loop's compare path. Bit 15 of
  // (seq - last) is taken from a 15-bit compare, so no subtraction is in the loop.
  assign loop_fresh = ~loop_state_q[63];
  assign loop_seq_behind = check_seq_q[15] ^ loop_state_q[15] ^ (check_seq_q[14:0] < loop_state_q[14:0]);
  assign loop_gen_step = check_gen_q - loop_state_q[51:48];
  assign loop_nonce_newer = check_nonce_q > loop_state_q[47:16];
  assign loop_seq_ok = loop_fresh | ((check_seq_q != loop_state_q[15:0]) & ~loop_seq_behind);
  assign loop_nonce_ok = loop_fresh | ((loop_gen_step != 4'd0) & ~loop_gen_step[3]) | ((loop_gen_step == 4'd0) & loop_nonce_newer);

  assign base_fresh = ~check_base_q[63];
  assign base_seq_behind = check_seq_q[15] ^ check_base_q[15] ^ (check_seq_q[14:0] < check_base_q[14:0]);
  assign base_gen_step = check_gen_q - check_base_q[51:48];
  assign base_nonce_newer = check_nonce_q > check_base_q[47:16];
  assign base_seq_ok = base_fresh | ((check_seq_q != check_base_q[15:0]) & ~base_seq_behind);
  assign base_nonce_ok = base_fresh | ((base_gen_step != 4'd0) & ~base_gen_step[3]) | ((base_gen_step == 4'd0) & base_nonce_newer);

  assign seq_ok = check_chain_q ? loop_seq_ok : base_seq_ok;
  assign nonce_ok = check_chain_q ? loop_nonce_ok : base_nonce_ok;

  always_comb begin
    if (check_status_q != 4'd0) begin
      result_code = check_status_q;
    end else if (~nonce_ok) begin
      result_code = NONCE_REPLAY;
    end else if (~seq_ok) begin
      result_code = SEQ_REPLAY;
    end else if (check_hold_q) begin
      result_code = HOLD_DROP;
    end else begin
      result_code = 4'd0;
    end
  end

  assign result_accept = (check_status_q == 4'd0) & nonce_ok & seq_ok & ~check_hold_q;
  assign new_state = {1'b1, check_timeout_q, check_gen_q, check_nonce_q, check_seq_q};
  assign result_state = result_accept ? new_state : check_chain_q ? loop_state_q : check_base_q;

  always_ff @(posedge clk) begin
    loop_reader_q <= check_reader_q;
    loop_state_q <= result_state;
    done_accept_q <= result_accept;
    done_keyframe_q <= check_keyframe_q;
    done_reader_q <= check_reader_q;
  end

  assign cmp_done = done_valid_q;
  assign cmp_accept = done_accept_q;

  // flip vector of the message, shown with commit_valid and cleared after it
  assign flip_add = done_valid_q & done_accept_q & done_keyframe_q & ~drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_set_q <= '0;
    end else begin
      for (int reader = 0; reader < 256; reader++) begin
        flip_set_q[reader] <= (flip_set_q[reader] & ~flip_clear_q & ~drop) | (flip_add & (done_reader_q == 8'(reader)));
      end
    end
  end

  assign commit_valid = commit_valid_q;
  assign commit_readers = flip_set_q;
  assign count_message = commit_valid_q;

  commit_queue u_commit_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .reserve       (accept_compare & ~drop),
    .space         (queue_space),
    .insert        (check_valid_q),
    .insert_reader (check_reader_q),
    .insert_state  (new_state[62:0]),
    .insert_code   (result_code),
    .commit        (commit),
    .drop          (drop),
    .search_reader (cmp_reader),
    .forward_hit   (forward_hit),
    .forward_state (forward_state),
    .head_ready    (head_ready),
    .head_accepted (head_accepted),
    .head_reader   (head_reader),
    .head_state    (head_state),
    .head_code     (head_code),
    .head_advance  (head_advance),
    .empty         (queue_empty)
  );

  // SRAM port, in priority order: compare read, write-back, host, sweep
  assign writeback_wants = head_ready & head_accepted;
  assign host_wants = state_host_req & ~host_done_q;
  assign sweep_wants = (sweep_state_q == SWEEP_READ) | ((sweep_state_q == SWEEP_WRITE) & ~sweep_cancel_q & ~sweep_skip_q);
  assign port_compare = read_valid_q;
  assign port_writeback = ~read_valid_q & writeback_wants;
  assign port_host = ~read_valid_q & ~writeback_wants & host_wants;
  assign port_sweep = ~read_valid_q & ~writeback_wants & ~host_wants & sweep_wants;

  assign sram_ce = port_compare | port_writeback | port_sweep | port_host;
  assign sram_we = port_writeback | (port_sweep & (sweep_state_q == SWEEP_WRITE)) | (port_host & state_host_write);

  always_comb begin
    if (port_compare) begin
      sram_addr = read_reader_q;
    end else if (port_writeback) begin
      sram_addr = head_reader;
    end else if (port_host) begin
      sram_addr = state_host_addr;
    end else begin
      sram_addr = sweep_index_q;
    end
  end

  always_comb begin
    if (port_writeback) begin
      sram_wdata = {1'b1, head_state};
    end else if (port_host) begin
      sram_wdata = state_host_wdata;
    end else begin
      sram_wdata = sweep_word_q;
    end
  end

  sram_256x64 writer_state (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // drain, where only write-backs need the port
  assign drain_error = head_ready & ~head_accepted;
  assign head_advance = port_writeback | drain_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serr_valid_q <= 1'b0;
      count_accept_q <= 1'b0;
      host_done_q <= 1'b0;
    end else begin
      serr_valid_q <= drain_error;
      count_accept_q <= port_writeback;
      host_done_q <= port_host;
    end
  end

  always_ff @(posedge clk) begin
    serr_code_q <= head_code;
    serr_reader_q <= head_reader;
  end

  assign serr_valid = serr_valid_q;
  assign serr_code = serr_code_q;
  assign serr_reader_valid = 1'b1;
  assign serr_reader = serr_reader_q;
  assign count_accept = count_accept_q;
  assign state_host_done = host_done_q;
  assign state_host_rdata = sram_rdata;

  // sweep period on the free-running clock
  assign sweep_start = (sweep_state_q == SWEEP_IDLE) & sweep_request;

  sweep_timer u_sweep_timer (
    .clk           (clk_free),
    .rst_n         (rst_n),
    .tick          (tick),
    .sweep_ticks   (sweep_ticks),
    .sweep_start   (sweep_start),
    .sweep_request (sweep_request)
  );

  // Another write to the entry between the sweep's read and its write is newer, so the sweep's
  // write of that entry is dropped.
  assign other_write_hits = ((port_writeback & (head_reader == sweep_index_q))
                          | (port_host & state_host_write & (state_host_addr == sweep_index_q)))
                          & ((sweep_state_q == SWEEP_CAPTURE) | (sweep_state_q == SWEEP_WRITE));

  assign sweep_count = sram_rdata[62:52];
  assign sweep_next = (sweep_state_q == SWEEP_WRITE) & (sweep_skip_q | sweep_cancel_q | port_sweep);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_state_q <= SWEEP_IDLE;
      sweep_index_q <= '0;
      sweep_cancel_q <= 1'b0;
      timeout_valid_q <= 1'b0;
    end else begin
      timeout_valid_q <= port_sweep & (sweep_state_q == SWEEP_WRITE) & sweep_expire_q;
      case (sweep_state_q)
        SWEEP_IDLE: begin
          if (sweep_request) begin
            sweep_state_q <= SWEEP_READ;
          end
        end
        SWEEP_READ: begin
          if (port_sweep) begin
            sweep_state_q <= SWEEP_CAPTURE;
          end
        end
        SWEEP_CAPTURE: begin
          sweep_state_q <= SWEEP_WRITE;
        end
        default: ;
      endcase
      if (sweep_next) begin
        sweep_index_q <= sweep_index_q + 8'd1;
        if (sweep_index_q == 8'd255) begin
          sweep_state_q <= SWEEP_IDLE;
        end else begin
          sweep_state_q <= SWEEP_READ;
        end
      end
      if (sweep_state_q == SWEEP_READ) begin
        sweep_cancel_q <= 1'b0;
      end else if (other_write_hits) begin
        sweep_cancel_q <= 1'b1;
      end
    end
  end

  // The count is decremented straight behind the SRAM, which is acceptable for an 11-bit decrement.
  // An entry whose count is already 0 is not written.
  always_ff @(posedge clk) begin
    if (sweep_state_q == SWEEP_CAPTURE) begin
      sweep_word_q <= {sram_rdata[63], sweep_count - 11'd1, sram_rdata[51:0]};
      sweep_expire_q <= sweep_count == 11'd1;
      sweep_skip_q <= sweep_count == 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    timeout_reader_q <= sweep_index_q;
  end

  assign timeout_valid = timeout_valid_q;
  assign timeout_reader = timeout_reader_q;

  assign busy = in_flight | done_valid_q | loop_valid_q | ~queue_empty | tag_wait_q | flip_clear_q
              | serr_valid_q | count_accept_q | timeout_valid_q | host_done_q | sweep_request
              | (sweep_state_q != SWEEP_IDLE);

endmodule
