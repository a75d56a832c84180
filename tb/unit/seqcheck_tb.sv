// Unit testbench of seqcheck: replay rules, rollover, key generations, forwarding, commit, sweep
module seqcheck_tb;

  // writer state word as stored in the SRAM
  typedef struct packed {
    logic        valid;
    logic [10:0] count;
    logic [3:0]  gen;
    logic [31:0] nonce;
    logic [15:0] seq;
  } state_t;

  typedef struct {
    int          reader;
    logic [15:0] seq;
    logic [31:0] nonce;
    logic [3:0]  gen;
    logic [10:0] timeout;
    bit          keyframe;
    logic [3:0]  status;
  } compare_t;

  localparam logic [3:0] SEQ_REPLAY = 4'd9;
  localparam logic [3:0] NONCE_REPLAY = 4'd10;
  localparam logic [3:0] HOLD_DROP = 4'd12;

  // sweep states of the DUT
  localparam logic [1:0] SWEEP_IDLE = 2'd0;
  localparam logic [1:0] SWEEP_READ = 2'd1;
  localparam logic [1:0] SWEEP_CAPTURE = 2'd2;

  // clocks and the root clock gate as the top builds it
  logic clk = 1'b0;
  logic gate_open;
  logic gated_clk;
  logic rst_n;

  always #0.5 clk = ~clk;

  // DUT ports
  logic         cmp_valid;
  logic         cmp_ready;
  logic [7:0]   cmp_reader;
  logic [15:0]  cmp_seq;
  logic [31:0]  cmp_nonce_seq;
  logic [3:0]   cmp_gen;
  logic [10:0]  cmp_timeout;
  logic         cmp_keyframe;
  logic [3:0]   cmp_status;
  logic         cmp_done;
  logic         cmp_accept;
  logic         msg_abort;
  logic         tag_valid;
  logic         tag_pass;
  logic         commit_valid;
  logic [255:0] commit_readers;
  logic [255:0] flip_pending;
  logic         serr_valid;
  logic [3:0]   serr_code;
  logic         serr_reader_valid;
  logic [7:0]   serr_reader;
  logic         count_message;
  logic         count_accept;
  logic         tick;
  logic [15:0]  sweep_ticks;
  logic         timeout_valid;
  logic [7:0]   timeout_reader;
  logic         state_host_req;
  logic         state_host_write;
  logic [7:0]   state_host_addr;
  logic [63:0]  state_host_wdata;
  logic         state_host_done;
  logic [63:0]  state_host_rdata;
  logic         busy;

  logic gate_enable;
  assign gate_enable = busy | cmp_valid | tag_valid | msg_abort | state_host_req | ~rst_n;

  always_latch begin
    if (!clk) begin
      gate_open = gate_enable;
    end
  end

  assign gated_clk = clk & gate_open;

  seqcheck dut (
    .clk               (gated_clk),
    .clk_free          (clk),
    .rst_n             (rst_n),
    .cmp_valid         (cmp_valid),
    .cmp_ready         (cmp_ready),
    .cmp_reader        (cmp_reader),
    .cmp_seq           (cmp_seq),
    .cmp_nonce_seq     (cmp_nonce_seq),
    .cmp_gen           (cmp_gen),
    .cmp_timeout       (cmp_timeout),
    .cmp_keyframe      (cmp_keyframe),
    .cmp_status        (cmp_status),
    .cmp_done          (cmp_done),
    .cmp_accept        (cmp_accept),
    .msg_abort         (msg_abort),
    .tag_valid         (tag_valid),
    .tag_pass          (tag_pass),
    .commit_valid      (commit_valid),
    .commit_readers    (commit_readers),
    .flip_pending      (flip_pending),
    .serr_valid        (serr_valid),
    .serr_code         (serr_code),
    .serr_reader_valid (serr_reader_valid),
    .serr_reader       (serr_reader),
    .count_message     (count_message),
    .count_accept      (count_accept),
    .tick              (tick),
    .sweep_ticks       (sweep_ticks),
    .timeout_valid     (timeout_valid),
    .timeout_reader    (timeout_reader),
    .state_host_req    (state_host_req),
    .state_host_write  (state_host_write),
    .state_host_addr   (state_host_addr),
    .state_host_wdata  (state_host_wdata),
    .state_host_done   (state_host_done),
    .state_host_rdata  (state_host_rdata),
    .busy              (busy)
  );

  // results
  int checks = 0;
  int failures = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // reference model: states as the SRAM will hold them once every write-back is done
  state_t committed [256];
  state_t pending [int];
  compare_t message [$];
  bit expect_accept [$];
  logic [11:0] expect_serr [$];
  logic [255:0] expect_flips;
  int expect_accepts = 0;
  int expect_messages = 0;
  int expect_timeouts [$];

  function automatic logic [3:0] evaluate(input compare_t c, input state_t base, input bit held);
    logic [15:0] seq_step;
    logic [3:0] gen_step;
    bit nonce_ok;
    bit seq_ok;
    seq_step = c.seq - base.seq;
    gen_step = c.gen - base.gen;
    nonce_ok = !base.valid || (gen_step != 0 && gen_step < 8) || (gen_step == 0 && c.nonce > base.nonce);
    seq_ok = !base.valid || (seq_step != 0 && seq_step < 16'd32768);
    if (c.status != 0) begin
      return c.status;
    end else if (!nonce_ok) begin
      return NONCE_REPLAY;
    end else if (!seq_ok) begin
      return SEQ_REPLAY;
    end else if (held) begin
      return HOLD_DROP;
    end
    return 4'd0;
  endfunction

  // one compare into the model; returns whether it is accepted
  function automatic bit model_compare(input compare_t c);
    state_t base;
    logic [3:0] code;
    base = pending.exists(c.reader) ? pending[c.reader] : committed[c.reader];
    code = evaluate(c, base, flip_pending[c.reader]);
    message.push_back(c);
    if (code == 0) begin
      pending[c.reader] = '{valid: 1'b1, count: c.timeout, gen: c.gen, nonce: c.nonce, seq: c.seq};
    end
    return code == 0;
  endfunction

  // the tag passed: outcomes of every compare of the message, in order
  function automatic void model_commit();
    state_t states [int];
    expect_flips = '0;
    foreach (message[index]) begin
      compare_t c;
      state_t base;
      logic [3:0] code;
      c = message[index];
      base = states.exists(c.reader) ? states[c.reader] : committed[c.reader];
      code = evaluate(c, base, flip_pending[c.reader]);
      if (code == 0) begin
        states[c.reader] = '{valid: 1'b1, count: c.timeout, gen: c.gen, nonce: c.nonce, seq: c.seq};
        expect_accepts++;
        if (c.keyframe) begin
          expect_flips[c.reader] = 1'b1;
        end
      end else begin
        expect_serr.push_back({code, 8'(c.reader)});
      end
    end
    foreach (states[reader]) begin
      committed[reader] = states[reader];
    end
    expect_messages++;
    message.delete();
    pending.delete();
  endfunction

  function automatic void model_drop();
    message.delete();
    pending.delete();
  endfunction

  // monitors on the free-running clock; pulses last one gated cycle, which is one clock cycle
  int seen_accepts = 0;
  int seen_messages = 0;
  int gated_cycles = 0;
  bit commit_expected = 1'b0;
  int commit_wait = 0;
  int timeouts_seen [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (!gate_open) begin
        gated_cycles++;
      end
      if (cmp_done) begin
        check(expect_accept.size() != 0, "cmp_done without a compare");
        if (expect_accept.size() != 0) begin
          check(cmp_accept == expect_accept.pop_front(), $sformatf("cmp_accept %0b of reader %0d", cmp_accept, dut.done_reader_q));
        end
      end
      if (msg_abort) begin
        expect_accept.delete();
      end
      if (serr_valid) begin
        check(expect_serr.size() != 0, $sformatf("unexpected serr %0d reader %0d", serr_code, serr_reader));
        if (expect_serr.size() != 0) begin
          logic [11:0] expected;
          expected = expect_serr.pop_front();
          check({serr_code, serr_reader} == expected, $sformatf("serr %0d reader %0d, expected %0d reader %0d",
                serr_code, serr_reader, expected[11:8], expected[7:0]));
        end
        check(serr_reader_valid, "serr names its reader");
      end
      if (count_accept) begin
        seen_accepts++;
      end
      if (count_message) begin
        seen_messages++;
      end
      if (count_message || commit_valid) begin
        check(count_message == commit_valid, "count_message with commit_valid");
      end
      if (commit_valid) begin
        check(commit_expected, "unexpected commit_valid");
        check(commit_readers == expect_flips, "commit_readers");
        commit_expected = 1'b0;
      end else if (commit_expected) begin
        commit_wait++;
        check(commit_wait < 6, "commit_valid late");
      end
      if (timeout_valid) begin
        timeouts_seen.push_back(int'(timeout_reader));
      end
    end
  end

  // stimulus helpers, driven just after the clock edge
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic host_access(input bit write, input int addr, input logic [63:0] wdata, output logic [63:0] rdata);
    state_host_req = 1'b1;
    state_host_write = write;
    state_host_addr = 8'(addr);
    state_host_wdata = wdata;
    do begin
      @(posedge clk);
    end while (!state_host_done);
    rdata = state_host_rdata;
    #0.1;
    state_host_req = 1'b0;
  endtask

  task automatic write_state(input int reader, input state_t value);
    logic [63:0] unused;
    host_access(1'b1, reader, value, unused);
    committed[reader] = value;
  endtask

  task automatic read_state(input int reader, output state_t value);
    logic [63:0] data;
    host_access(1'b0, reader, 64'd0, data);
    value = data;
  endtask

  // sends one compare and records its expected outcome
  task automatic send(input compare_t c);
    cmp_valid = 1'b1;
    cmp_reader = 8'(c.reader);
    cmp_seq = c.seq;
    cmp_nonce_seq = c.nonce;
    cmp_gen = c.gen;
    cmp_timeout = c.timeout;
    cmp_keyframe = c.keyframe;
    cmp_status = c.status;
    expect_accept.push_back(model_compare(c));
    do begin
      @(posedge clk);
    end while (!cmp_ready);
    #0.1;
    cmp_valid = 1'b0;
  endtask

  function automatic compare_t make(input int reader, input int seq, input longint nonce, input int gen = 0,
                                    input bit keyframe = 1'b1, input int status = 0, input int timeout = 100);
    compare_t c;
    c.reader = reader;
    c.seq = 16'(seq);
    c.nonce = 32'(nonce);
    c.gen = 4'(gen);
    c.keyframe = keyframe;
    c.status = 4'(status);
    c.timeout = 11'(timeout);
    return c;
  endfunction

  task automatic wait_done();
    int guard;
    guard = 0;
    while (expect_accept.size() != 0 && guard < 100) begin
      step();
      guard++;
    end
    check(expect_accept.size() == 0, "compares did not complete");
  endtask

  task automatic tag(input bit pass);
    tag_valid = 1'b1;
    tag_pass = pass;
    if (pass) begin
      model_commit();
      commit_expected = 1'b1;
      commit_wait = 0;
    end else begin
      model_drop();
    end
    step();
    tag_valid = 1'b0;
  endtask

  task automatic abort();
    msg_abort = 1'b1;
    model_drop();
    step();
    msg_abort = 1'b0;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((busy || expect_serr.size() != 0) && guard < 5000) begin
      step();
      guard++;
    end
    step(3);
    check(!busy && expect_serr.size() == 0, "unit did not go idle");
  endtask

  task automatic check_states(input string where);
    state_t value;
    int wrong;
    wrong = 0;
    for (int reader = 0; reader < 256; reader++) begin
      read_state(reader, value);
      if (value != committed[reader]) begin
        wrong++;
        if (wrong <= 3) begin
          $display("  reader %0d: state %h, expected %h", reader, value, committed[reader]);
        end
      end
    end
    check(wrong == 0, $sformatf("%s: %0d writer states differ", where, wrong));
  endtask

  task automatic message_of(input compare_t list [$], input int gap = 0);
    foreach (list[index]) begin
      send(list[index]);
      if (gap > 0) begin
        step(gap);
      end
    end
    wait_done();
  endtask

  // tests
  task automatic test_basic();
    compare_t list [$];
    list = '{make(1, 100, 5)};
    message_of(list);
    tag(1'b1);
    list = '{make(1, 100, 5), make(1, 101, 5), make(1, 100, 6), make(1, 101, 6)};
    message_of(list);
    tag(1'b1);
    list = '{make(2, 7, 1, 0, 1'b0), make(3, 9, 1, 0, 1'b1, 13), make(4, 1, 1, 0, 1'b1, 15)};
    message_of(list);
    tag(1'b1);
    wait_idle();
    check(committed[1].seq == 101 && committed[1].nonce == 6, "model: reader 1 after two messages");
    check_states("basic");
  endtask

  task automatic test_rollover();
    compare_t list [$];
    write_state(20, '{valid: 1'b1, count: 11'd5, gen: 4'd3, nonce: 32'd1000, seq: 16'd65535});
    write_state(21, '{valid: 1'b1, count: 11'd5, gen: 4'd3, nonce: 32'd1000, seq: 16'd0});
    list = '{make(20, 0, 1001, 3), make(20, 65535, 1002, 3), make(20, 1, 1003, 3),
             make(21, 32768, 1001, 3), make(21, 32767, 1002, 3), make(21, 65535, 1003, 3)};
    message_of(list);
    tag(1'b1);
    wait_idle();
    check(committed[20].seq == 1 && committed[21].seq == 32767, "model: rollover outcome");
    check_states("rollover");
  endtask

  task automatic test_generation();
    compare_t list [$];
    write_state(30, '{valid: 1'b1, count: 11'd5, gen: 4'd1, nonce: 32'd500, seq: 16'd10});
    // newer generation restarts the nonce, older ones and equal ones without progress are replays
    list = '{make(30, 11, 1, 2), make(30, 12, 600, 1), make(30, 13, 1, 2), make(30, 14, 2, 2),
             make(30, 15, 1, 10), make(30, 16, 1, 9), make(30, 17, 0, 2), make(30, 18, 5, 9)};
    message_of(list);
    tag(1'b1);
    wait_idle();
    check(committed[30].gen == 9 && committed[30].nonce == 5 && committed[30].seq == 18, "model: generation outcome");
    check_states("generation");
  endtask

  // back-to-back compares of one reader at every spacing the pipeline has
  task automatic test_forwarding();
    compare_t list [$];
    for (int gap = 0; gap < 5; gap++) begin
      int base_seq;
      base_seq = 1000 * (gap + 1);
      list = '{make(40, base_seq, base_seq), make(40, base_seq + 1, base_seq + 1), make(40, base_seq + 1, base_seq + 2),
               make(41, 5, 5), make(40, base_seq + 2, base_seq + 3), make(40, base_seq + 2, base_seq + 3),
               make(41, 5, 6), make(40, base_seq + 3, base_seq + 4), make(41, 6, 7), make(40, base_seq + 4, base_seq + 5)};
      message_of(list, gap);
      tag(1'b1);
      // the next message follows at once, so its compares meet the write-backs of this one
      list = '{make(42, gap, gap), make(43, gap, gap), make(44, gap, gap), make(40, base_seq + 4, base_seq + 6),
               make(40, base_seq + 5, base_seq + 7)};
      message_of(list, gap);
      tag(1'b1);
      list = '{make(40, base_seq + 5, base_seq + 8), make(40, base_seq + 6, base_seq + 9)};
      message_of(list);
      tag(1'b1);
    end
    wait_idle();
    check_states("forwarding");
  endtask

  // a message whose writes are still queued when the next one compares the same readers
  task automatic test_queued_forwarding();
    compare_t list [$];
    list.delete();
    for (int index = 0; index < 12; index++) begin
      list.push_back(make(50 + index, 200, 200));
    end
    message_of(list);
    tag(1'b1);
    list = '{make(61, 200, 201), make(61, 201, 201), make(61, 201, 202), make(60, 199, 300), make(59, 201, 201)};
    message_of(list);
    tag(1'b1);
    wait_idle();
    check_states("queued forwarding");
  endtask

  task automatic test_hold_and_errors();
    compare_t list [$];
    flip_pending = '0;
    flip_pending[70] = 1'b1;
    list = '{make(70, 1, 1), make(71, 1, 1), make(72, 1, 1, 0, 1'b1, 11), make(71, 1, 2), make(70, 2, 2, 0, 1'b0)};
    message_of(list);
    tag(1'b1);
    wait_idle();
    flip_pending = '0;
    // a failing tag and an abort change nothing and raise nothing
    list = '{make(71, 50, 50), make(73, 1, 1, 0, 1'b1, 14)};
    message_of(list);
    tag(1'b0);
    list = '{make(71, 60, 60), make(71, 61, 61), make(74, 1, 1)};
    send(list[0]);
    send(list[1]);
    step(2);
    abort();
    step(5);
    list = '{make(71, 2, 3)};
    message_of(list);
    tag(1'b1);
    wait_idle();
    check_states("hold and errors");
  endtask

  // A tag that arrives while the message's last compare is in the pipeline waits for it.
  task automatic test_early_tag();
    compare_t list [$];
    list = '{make(80, 1, 1), make(80, 2, 2)};
    send(list[0]);
    send(list[1]);
    tag(1'b1);
    wait_done();
    wait_idle();
    check_states("early tag");
  endtask

  task automatic random_messages(input int count);
    compare_t list [$];
    for (int number = 0; number < count; number++) begin
      int size;
      int ending;
      size = 1 + int'($urandom_range(0, 15));
      list.delete();
      for (int index = 0; index < size; index++) begin
        compare_t c;
        int reader;
        reader = 100 + int'($urandom_range(0, 5));
        c = make(reader, 0, 0);
        c.seq = committed[reader].seq + 16'($urandom_range(0, 4)) - 16'd1;
        c.nonce = committed[reader].nonce + 32'($urandom_range(0, 4)) - 32'd1;
        c.gen = committed[reader].gen + 4'($urandom_range(0, 2) == 0 ? $urandom_range(0, 9) : 0);
        c.keyframe = $urandom_range(0, 3) != 0;
        c.status = $urandom_range(0, 9) == 0 ? 4'd13 : 4'd0;
        c.timeout = 11'($urandom_range(0, 2047));
        list.push_back(c);
      end
      flip_pending = '0;
      if ($urandom_range(0, 7) == 0) begin
        flip_pending[100 + $urandom_range(0, 5)] = 1'b1;
      end
      ending = int'($urandom_range(0, 19));
      foreach (list[index]) begin
        send(list[index]);
        if ($urandom_range(0, 2) == 0) begin
          step(int'($urandom_range(1, 3)));
        end
        if (ending == 0 && index == size / 2) begin
          break;
        end
      end
      if (ending == 0) begin
        step(int'($urandom_range(0, 3)));
        abort();
      end else begin
        wait_done();
        step(int'($urandom_range(0, 4)));
        tag(ending != 1);
      end
      step(int'($urandom_range(0, 6)));
    end
    wait_idle();
    flip_pending = '0;
    check_states("random messages");
  endtask

  task automatic tick_pulse();
    tick = 1'b1;
    step();
    tick = 1'b0;
    step(int'($urandom_range(5, 10)));
  endtask

  task automatic wait_sweep();
    int guard;
    guard = 0;
    while (dut.sweep_state_q == SWEEP_IDLE && guard < 20) begin
      step();
      guard++;
    end
    while (dut.sweep_state_q != SWEEP_IDLE && guard < 5000) begin
      step();
      guard++;
    end
    check(guard < 5000, "sweep did not finish");
  endtask

  // one sweep every two ticks; counts of 0 stay, 1 times out, others count down
  task automatic test_sweep();
    int expected [$];
    sweep_ticks = 16'd2;
    for (int reader = 0; reader < 256; reader++) begin
      state_t value;
      value = committed[reader];
      value.count = 11'(reader % 4);
      write_state(reader, value);
    end
    timeouts_seen.delete();
    tick_pulse();
    step(50);
    check(dut.sweep_state_q == SWEEP_IDLE, "no sweep after one tick");
    tick_pulse();
    wait_sweep();
    step(3);
    for (int reader = 0; reader < 256; reader++) begin
      if (committed[reader].count != 0) begin
        committed[reader].count--;
        if (committed[reader].count == 0) begin
          expected.push_back(reader);
        end
      end
    end
    check(timeouts_seen == expected, $sformatf("timeouts: %0d seen, %0d expected", timeouts_seen.size(), expected.size()));
    check_states("sweep");
    sweep_ticks = 16'd0;
    tick_pulse();
    tick_pulse();
    check(dut.sweep_state_q == SWEEP_IDLE && !dut.sweep_request, "sweep_ticks of 0 stops the sweep");
  endtask

  // A write-back to the entry being swept wins over the sweep's own write of it.
  task automatic test_sweep_collision(input bit late);
    compare_t list [$];
    int reader;
    int guard;
    reader = late ? 91 : 90;
    write_state(reader, '{valid: 1'b1, count: 11'd1, gen: 4'd0, nonce: 32'd10, seq: 16'd10});
    list = '{make(reader, 11, 11, 0, 1'b1, 0, 7)};
    message_of(list);
    sweep_ticks = 16'd1;
    timeouts_seen.delete();
    step();
    tick_pulse();
    sweep_ticks = 16'd0;
    // tag so that the write-back lands in the capture or write cycle of that entry
    guard = 0;
    while (!(dut.sweep_index_q == 8'(reader) && dut.sweep_state_q == (late ? SWEEP_CAPTURE : SWEEP_READ)
             && (late || dut.port_sweep)) && guard < 2000) begin
      step();
      guard++;
    end
    check(guard < 2000, "sweep did not reach the entry");
    tag(1'b1);
    wait_sweep();
    wait_idle();
    foreach (timeouts_seen[index]) begin
      check(timeouts_seen[index] != reader, "timeout of a reader whose write-back met the sweep");
    end
    for (int other = 0; other < 256; other++) begin
      if (other != reader && committed[other].count != 0) begin
        committed[other].count--;
      end
    end
    check(committed[reader].count == 7, "model: collision keeps the reloaded count");
    check_states(late ? "sweep collision in the write cycle" : "sweep collision in the capture cycle");
  endtask

  // A host write between the sweep's read and its write of an entry also wins.
  task automatic test_sweep_host_collision();
    int guard;
    write_state(92, '{valid: 1'b1, count: 11'd1, gen: 4'd0, nonce: 32'd10, seq: 16'd10});
    sweep_ticks = 16'd1;
    timeouts_seen.delete();
    step();
    tick_pulse();
    sweep_ticks = 16'd0;
    guard = 0;
    while (!(dut.sweep_index_q == 8'd92 && dut.sweep_state_q == SWEEP_CAPTURE) && guard < 2000) begin
      step();
      guard++;
    end
    check(guard < 2000, "sweep did not reach entry 92");
    write_state(92, '{valid: 1'b1, count: 11'd5, gen: 4'd0, nonce: 32'd20, seq: 16'd20});
    wait_sweep();
    wait_idle();
    foreach (timeouts_seen[index]) begin
      check(timeouts_seen[index] != 92, "timeout of an entry written by the host during its sweep");
    end
    for (int other = 0; other < 256; other++) begin
      if (other != 92 && committed[other].count != 0) begin
        committed[other].count--;
      end
    end
    check_states("host write during the sweep");
  endtask

  // host accesses wait for free cycles while compares stream
  task automatic test_host_contention();
    compare_t list [$];
    state_t value;
    list.delete();
    for (int index = 0; index < 16; index++) begin
      list.push_back(make(120 + index, 7, 7));
    end
    fork
      begin
        message_of(list);
        tag(1'b1);
      end
      begin
        step(2);
        read_state(5, value);
        check(value == committed[5], "host read during compares");
      end
    join
    wait_idle();
    check_states("host contention");
  endtask

  initial begin
    rst_n = 1'b0;
    cmp_valid = 1'b0;
    cmp_reader = '0;
    cmp_seq = '0;
    cmp_nonce_seq = '0;
    cmp_gen = '0;
    cmp_timeout = '0;
    cmp_keyframe = 1'b0;
    cmp_status = '0;
    msg_abort = 1'b0;
    tag_valid = 1'b0;
    tag_pass = 1'b0;
    flip_pending = '0;
    tick = 1'b0;
    sweep_ticks = 16'd0;
    state_host_req = 1'b0;
    state_host_write = 1'b0;
    state_host_addr = '0;
    state_host_wdata = '0;
    step(5);
    check(!cmp_ready, "cmp_ready low in reset");
    rst_n = 1'b1;
    step(2);
    for (int reader = 0; reader < 256; reader++) begin
      write_state(reader, '0);
    end

    $display("%0t test_basic", $time);
    test_basic();
    $display("%0t test_rollover", $time);
    test_rollover();
    $display("%0t test_generation", $time);
    test_generation();
    $display("%0t test_forwarding", $time);
    test_forwarding();
    $display("%0t test_queued_forwarding", $time);
    test_queued_forwarding();
    $display("%0t test_hold_and_errors", $time);
    test_hold_and_errors();
    $display("%0t test_early_tag", $time);
    test_early_tag();
    $display("%0t test_host_contention", $time);
    test_host_contention();
    $display("%0t random_messages", $time);
    random_messages(400);
    $display("%0t test_sweep", $time);
    test_sweep();
    $display("%0t test_sweep_collision", $time);
    test_sweep_collision(1'b0);
    $display("%0t test_sweep_collision", $time);
    test_sweep_collision(1'b1);
    $display("%0t test_sweep_host_collision", $time);
    test_sweep_host_collision();

    wait_idle();
    check(seen_accepts == expect_accepts, $sformatf("count_accept pulses %0d, expected %0d", seen_accepts, expect_accepts));
    check(seen_messages == expect_messages, $sformatf("count_message pulses %0d, expected %0d", seen_messages, expect_messages));
    check(gated_cycles > 0, "the clock gate never closed");
    $display("seqcheck: %0d accepts, %0d messages, clock gated for %0d cycles", seen_accepts, seen_messages, gated_cycles);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $finish;
  end

endmodule
