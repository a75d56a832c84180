// Unit testbench of events: back-pressure, 256 pending readers, merging, error overflow, error mask, counters
module events_tb;

  logic clk = 1'b0;
  logic gate_open;
  logic gated_clk;
  logic rst_n;

  always #0.5 clk = ~clk;

  logic [255:0] commit_set;
  logic         timeout_valid;
  logic [7:0]   timeout_reader;
  logic         perr_valid;
  logic [3:0]   perr_code;
  logic         perr_reader_valid;
  logic [7:0]   perr_reader;
  logic         serr_valid;
  logic [3:0]   serr_code;
  logic         serr_reader_valid;
  logic [7:0]   serr_reader;
  logic [15:1]  event_mask;
  logic         count_frame;
  logic         count_unmatched;
  logic         count_message;
  logic         count_accept;
  logic [4:0]   cnt_index;
  logic [31:0]  cnt_value;
  logic [31:0]  evt_data;
  logic         evt_valid;
  logic         evt_ready;
  logic         busy;

  logic gate_enable;
  assign gate_enable = busy | (|commit_set) | timeout_valid | perr_valid | serr_valid | count_frame
                     | count_unmatched | count_message | count_accept | ~rst_n;

  always_latch begin
    if (!clk) begin
      gate_open = gate_enable;
    end
  end

  assign gated_clk = clk & gate_open;

  events dut (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .commit_set        (commit_set),
    .timeout_valid     (timeout_valid),
    .timeout_reader    (timeout_reader),
    .perr_valid        (perr_valid),
    .perr_code         (perr_code),
    .perr_reader_valid (perr_reader_valid),
    .perr_reader       (perr_reader),
    .serr_valid        (serr_valid),
    .serr_code         (serr_code),
    .serr_reader_valid (serr_reader_valid),
    .serr_reader       (serr_reader),
    .event_mask        (event_mask),
    .count_frame       (count_frame),
    .count_unmatched   (count_unmatched),
    .count_message     (count_message),
    .count_accept      (count_accept),
    .cnt_index         (cnt_index),
    .cnt_value         (cnt_value),
    .evt_data          (evt_data),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready),
    .busy              (busy)
  );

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

  // Reference model. A commit or timeout is owed until its event is handed to the port registers
  // (seen through the hand-over strobes), and from then on it is in flight until the event is taken.
  // Further sets of that reader merge in both states. The port must show the handed-over events in
  // order, each held until taken.
  bit          owed_commit [256];
  bit          owed_timeout [256];
  bit          flight_commit [256];
  bit          flight_timeout [256];
  logic [12:0] error_fifo [$];
  logic [31:0] sent [$];
  longint      counters [20];
  int          events_seen = 0;
  int          commit_events [256];
  int          gated_cycles = 0;
  int          cycle = 0;
  int          first_presented = -1;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [31:0] last_data = '0;

  function automatic logic [12:0] error_entry(input logic [3:0] code, input logic named, input logic [7:0] reader);
    return {code, named, named ? reader : 8'd0};
  endfunction

  function automatic bit masked(input logic [3:0] code);
    return code != 4'd0 && event_mask[code];
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      error_fifo.delete();
      sent.delete();
      for (int index = 0; index < 256; index++) begin
        owed_commit[index] = 1'b0;
        owed_timeout[index] = 1'b0;
        flight_commit[index] = 1'b0;
        flight_timeout[index] = 1'b0;
      end
      for (int index = 0; index < 20; index++) begin
        counters[index] = 0;
      end
      last_valid = 1'b0;
      check(!evt_valid, "evt_valid low in reset");
    end else begin
      int lost;
      int held;
      if (!gate_open) begin
        gated_cycles++;
      end

      // Errors find the queue as it was at the start of the cycle. An error already handed to the port
      // (in the skid register, or presented and not yet taken) still counts against the 16.
      lost = 0;
      held = 0;
      foreach (sent[index]) begin
        held += int'(sent[index][31:28] == 4'd3);
      end
      held += int'(last_valid && !last_ready && last_data[31:28] == 4'd3);
      // a masked error is counted and nothing else
      if (perr_valid && !masked(perr_code)) begin
        if (error_fifo.size() + held < 16) begin
          error_fifo.push_back(error_entry(perr_code, perr_reader_valid, perr_reader));
        end else begin
          lost++;
        end
      end
      if (serr_valid && !masked(serr_code)) begin
        if (error_fifo.size() + held < 16) begin
          error_fifo.push_back(error_entry(serr_code, serr_reader_valid, serr_reader));
        end else begin
          lost++;
        end
      end
      if (perr_valid) begin
        counters[perr_code]++;
      end
      if (serr_valid) begin
        counters[serr_code]++;
      end
      counters[19] += lost;

      // port: events in the order handed over, each held until taken
      if (last_valid && !last_ready) begin
        check(evt_valid && evt_data == last_data, "event changed before it was taken");
      end else if (evt_valid) begin
        events_seen++;
        if (first_presented < 0) begin
          first_presented = cycle;
        end
        check(sent.size() != 0, $sformatf("event %h on the port was never handed over", evt_data));
        if (sent.size() != 0) begin
          logic [31:0] expected;
          expected = sent.pop_front();
          check(evt_data == expected, $sformatf("event %h, expected %h", evt_data, expected));
        end
      end

      // hand-overs of this cycle
      if ((dut.source_ready && dut.pick_commit)) begin
        int reader;
        reader = int'(dut.u_commit_pending.candidate_reader);
        check(owed_commit[reader] && !flight_commit[reader], $sformatf("commit event of reader %0d without a commit", reader));
        owed_commit[reader] = 1'b0;
        flight_commit[reader] = 1'b1;
        commit_events[reader]++;
        sent.push_back({4'd1, 20'd0, 8'(reader)});
      end
      if ((dut.source_ready && dut.pick_timeout)) begin
        int reader;
        reader = int'(dut.u_timeout_pending.candidate_reader);
        check(owed_timeout[reader] && !flight_timeout[reader], $sformatf("timeout event of reader %0d without a timeout", reader));
        owed_timeout[reader] = 1'b0;
        flight_timeout[reader] = 1'b1;
        sent.push_back({4'd2, 20'd0, 8'(reader)});
      end
      if (dut.u_error_queue.take_valid) begin
        logic [12:0] head;
        check(error_fifo.size() != 0, "error event without an error");
        head = error_fifo.size() != 0 ? error_fifo.pop_front() : 13'd0;
        sent.push_back({4'd3, head[12:9], 15'd0, head[8:0]});
      end
      check(int'((dut.source_ready && dut.pick_commit)) + int'((dut.source_ready && dut.pick_timeout)) + int'(dut.u_error_queue.take_valid) <= 1,
            "one event handed over per cycle");

      // sets merge into an owed or in-flight event, the take of this cycle included
      for (int index = 0; index < 256; index++) begin
        if (commit_set[index] && !flight_commit[index]) begin
          owed_commit[index] = 1'b1;
        end
      end
      if (timeout_valid && !flight_timeout[timeout_reader]) begin
        owed_timeout[timeout_reader] = 1'b1;
      end
      if (evt_valid && evt_ready) begin
        if (evt_data[31:28] == 4'd1) begin
          check(flight_commit[evt_data[7:0]], "commit event taken twice");
          flight_commit[evt_data[7:0]] = 1'b0;
        end else if (evt_data[31:28] == 4'd2) begin
          check(flight_timeout[evt_data[7:0]], "timeout event taken twice");
          flight_timeout[evt_data[7:0]] = 1'b0;
        end
      end
      counters[0] += count_frame;
      counters[16] += count_message;
      counters[17] += count_accept;
      counters[18] += count_unmatched;

      last_valid = evt_valid;
      last_ready = evt_ready;
      last_data = evt_data;
    end
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic commit(input logic [255:0] readers);
    commit_set = readers;
    step();
    commit_set = '0;
  endtask

  task automatic timeout(input int reader);
    timeout_valid = 1'b1;
    timeout_reader = 8'(reader);
    step();
    timeout_valid = 1'b0;
  endtask

  task automatic errors(input bit first, input int first_code, input bit second, input int second_code, input int reader);
    perr_valid = first;
    perr_code = 4'(first_code);
    perr_reader_valid = first_code == 4 || first_code == 5;
    perr_reader = 8'(reader);
    serr_valid = second;
    serr_code = 4'(second_code);
    serr_reader_valid = 1'b1;
    serr_reader = 8'(reader + 1);
    step();
    perr_valid = 1'b0;
    serr_valid = 1'b0;
  endtask

  task automatic drain(input string where);
    int guard;
    bit left;
    evt_ready = 1'b1;
    guard = 0;
    while ((busy || evt_valid) && guard < 5000) begin
      step();
      guard++;
    end
    step(3);
    left = 1'b0;
    for (int index = 0; index < 256; index++) begin
      left |= owed_commit[index] | owed_timeout[index];
    end
    check(!left && error_fifo.size() == 0 && sent.size() == 0, $sformatf("%s: events left undelivered", where));
  endtask

  task automatic check_counters(input string where);
    step(2);
    for (int index = 0; index < 20; index++) begin
      cnt_index = 5'(index);
      #0.1;
      check(cnt_value == 32'(counters[index]), $sformatf("%s: counter %0d is %0d, expected %0d", where, index, cnt_value, counters[index]));
    end
    cnt_index = 5'd20;
    #0.1;
    check(cnt_value == 0, "counter index past the last reads 0");
  endtask

  // R3: the port held off through a 16-reader commit, a mass timeout and 20 errors
  task automatic test_backpressure();
    logic [255:0] readers;
    evt_ready = 1'b0;
    readers = '0;
    for (int index = 0; index < 16; index++) begin
      readers[index * 13] = 1'b1;
    end
    commit(readers);
    for (int reader = 0; reader < 64; reader++) begin
      timeout(reader * 3);
    end
    for (int index = 0; index < 10; index++) begin
      errors(1'b1, 1 + index % 8, 1'b1, 9 + index % 7, index);
    end
    commit(readers);
    step(30);
    drain("back-pressure");
    // the reader whose event went onto the port at once is committed again after it, the others merge
    foreach (commit_events[reader]) begin
      if (readers[reader]) begin
        check(commit_events[reader] == 1 || commit_events[reader] == 2, $sformatf("reader %0d: %0d commit events", reader, commit_events[reader]));
      end else begin
        check(commit_events[reader] == 0, $sformatf("reader %0d: commit events without a commit", reader));
      end
    end
    check(counters[19] == 4, "four errors lost");
    check_counters("back-pressure");
  endtask

  // Errors alone with the port held off: the two port registers hold errors too, so 16 are kept in all
  task automatic test_error_overflow();
    int lost_before;
    lost_before = counters[19];
    evt_ready = 1'b0;
    for (int index = 0; index < 10; index++) begin
      errors(1'b1, 1, 1'b1, 9, index);
    end
    step(5);
    check(counters[19] - lost_before == 4, "errors alone: four of twenty lost");
    drain("errors alone");
    check_counters("errors alone");
  endtask

  task automatic test_all_pending();
    commit('1);
    for (int cycle = 0; cycle < 600; cycle++) begin
      evt_ready = $urandom_range(0, 1);
      step();
    end
    drain("256 pending");
  endtask

  // Commits of a reader merge until its event is taken. With the port and skid registers full,
  // nothing of reader 77 can be handed over, so three commits give one event; commits while its
  // event is on the port merge into it too, and one after the take is a new event.
  task automatic test_merge();
    int earlier;
    earlier = commit_events[77];
    evt_ready = 1'b0;
    commit(256'd1 << 10);
    commit(256'd1 << 40);
    step(10);
    check(evt_valid && dut.skid_valid_q, "port and skid registers full");
    commit(256'd1 << 77);
    step(3);
    commit(256'd1 << 77);
    step(5);
    commit(256'd1 << 77);
    step(5);
    check(commit_events[77] == earlier, "no event of reader 77 handed over while the port is full");
    drain("merge");
    check(commit_events[77] == earlier + 1, $sformatf("reader 77: %0d events, expected 1", commit_events[77] - earlier));
    evt_ready = 1'b0;
    commit(256'd1 << 77);
    step(5);
    check(evt_valid && evt_data[7:0] == 8'd77, "event of reader 77 on the port");
    commit(256'd1 << 77);
    step(2);
    commit(256'd1 << 77);
    step(3);
    evt_ready = 1'b1;
    commit(256'd1 << 77);
    evt_ready = 1'b0;
    step(5);
    check(commit_events[77] == earlier + 2, "commits while presented and in the take cycle merge");
    commit(256'd1 << 77);
    drain("merge after the take");
    check(commit_events[77] == earlier + 3, "a commit after the take is a new event");
  endtask

  // An idle port shows a commit event three cycles after the flip.
  task automatic test_latency();
    drain("before the latency test");
    step(5);
    commit(256'd1 << 200);
    step();
    check(!evt_valid, "no event two cycles after the flip");
    step();
    check(evt_valid && evt_data[31:28] == 4'd1 && evt_data[7:0] == 8'd200, "commit event three cycles after the flip");
    drain("latency");
  endtask

  // commits of low readers keep coming while the port is slow; a high reader is not starved
  task automatic test_fairness();
    int waited;
    int earlier;
    earlier = commit_events[250];
    commit(256'd1 << 250);
    waited = 0;
    while (commit_events[250] == earlier && waited < 400) begin
      commit_set = 256'hF;
      evt_ready = (waited % 4) == 0;
      step();
      waited++;
    end
    commit_set = '0;
    check(commit_events[250] == earlier + 1, $sformatf("reader 250 waited %0d cycles", waited));
    drain("fairness");
  endtask

  // Each code masked alone, then every code but that one, beside an error of the other input in
  // the same cycle. Codes 1 to 8 come from the parser's input, 9 to 15 from seqcheck's.
  task automatic test_mask_each_code();
    int first;
    int second;
    int delivered;
    for (int code = 1; code < 16; code++) begin
      first = code < 9 ? code : 1 + code % 8;
      second = code < 9 ? 9 + code % 7 : code;
      event_mask = 15'(1 << (code - 1));
      delivered = events_seen;
      errors(1'b1, first, 1'b1, second, code);
      errors(1'b1, first, 1'b1, second, code);
      errors(code < 9, first, code >= 9, second, code);
      drain($sformatf("code %0d masked", code));
      check(events_seen - delivered == 2, $sformatf("code %0d masked: %0d events, expected 2", code, events_seen - delivered));
      event_mask = ~15'(1 << (code - 1));
      delivered = events_seen;
      errors(1'b1, first, 1'b1, second, code);
      errors(1'b1, first, 1'b1, second, code);
      drain($sformatf("all codes but %0d masked", code));
      check(events_seen - delivered == 2, $sformatf("all but code %0d masked: %0d events, expected 2", code, events_seen - delivered));
    end
    event_mask = '0;
    check_counters("each code masked");
  endtask

  // One free place and two errors in one cycle: with one of them masked the other takes the place,
  // with neither masked the first input's error does and the second is lost. Masked errors that
  // find the queue full are not lost.
  task automatic test_mask_full_queue();
    longint lost_before;
    for (int round = 0; round < 4; round++) begin
      evt_ready = 1'b0;
      event_mask = '0;
      for (int index = 0; index < 15; index++) begin
        errors(1'b1, 1, 1'b0, 9, index);
      end
      lost_before = counters[19];
      case (round)
        0: event_mask = 15'(1 << 1);
        1: event_mask = 15'(1 << 9);
        default: event_mask = '0;
      endcase
      errors(1'b1, 2, 1'b1, 10, 100 + round);
      step(2);
      check(counters[19] - lost_before == (round >= 2 ? 1 : 0), $sformatf("full queue, round %0d: %0d lost", round, counters[19] - lost_before));
      check(error_fifo.size() + sent.size() + int'(last_valid) == 16, $sformatf("full queue, round %0d: 16 errors kept", round));
      if (round == 3) begin
        lost_before = counters[19];
        event_mask = 15'(1 << 2 | 1 << 10);
        errors(1'b1, 3, 1'b1, 11, 7);
        step(2);
        check(counters[19] == lost_before, "masked errors at a full queue are not lost");
      end
      event_mask = '0;
      drain($sformatf("full queue, round %0d", round));
    end
    check_counters("full queue");
  endtask

  // errors that wait when their code becomes masked are still sent
  task automatic test_mask_after_queued();
    int delivered;
    delivered = events_seen;
    evt_ready = 1'b0;
    errors(1'b1, 5, 1'b1, 12, 1);
    errors(1'b1, 5, 1'b0, 12, 2);
    step(3);
    event_mask = 15'(1 << 4 | 1 << 11);
    errors(1'b1, 5, 1'b1, 12, 3);
    step(3);
    drain("queued then masked");
    check(events_seen - delivered == 3, $sformatf("queued then masked: %0d events, expected 3", events_seen - delivered));
    event_mask = '0;
    check_counters("queued then masked");
  endtask

  task automatic random_traffic(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle % 64 == 0) begin
        event_mask = $urandom_range(0, 3) == 0 ? '0 : 15'($urandom());
      end
      commit_set = '0;
      if ($urandom_range(0, 7) == 0) begin
        for (int index = 0; index < 4; index++) begin
          commit_set[$urandom_range(0, 255)] = 1'b1;
        end
      end
      timeout_valid = $urandom_range(0, 5) == 0;
      timeout_reader = 8'($urandom_range(0, 255));
      perr_valid = $urandom_range(0, 9) == 0;
      perr_code = 4'($urandom_range(1, 8));
      perr_reader_valid = $urandom_range(0, 1);
      perr_reader = 8'($urandom_range(0, 255));
      serr_valid = $urandom_range(0, 9) == 0;
      serr_code = 4'($urandom_range(9, 15));
      serr_reader_valid = 1'b1;
      serr_reader = 8'($urandom_range(0, 255));
      count_frame = $urandom_range(0, 1);
      count_unmatched = $urandom_range(0, 3) == 0;
      count_message = $urandom_range(0, 2) == 0;
      count_accept = $urandom_range(0, 1);
      evt_ready = $urandom_range(0, 2) != 0;
      step();
    end
    commit_set = '0;
    timeout_valid = 1'b0;
    perr_valid = 1'b0;
    serr_valid = 1'b0;
    count_frame = 1'b0;
    count_unmatched = 1'b0;
    count_message = 1'b0;
    count_accept = 1'b0;
    event_mask = '0;
    drain("random");
    check_counters("random");
  endtask

  initial begin
    rst_n = 1'b0;
    commit_set = '0;
    // Commit events carry no copy bit, whatever the copy bits are.
    timeout_valid = 1'b0;
    timeout_reader = '0;
    perr_valid = 1'b0;
    perr_code = '0;
    perr_reader_valid = 1'b0;
    perr_reader = '0;
    serr_valid = 1'b0;
    serr_code = '0;
    serr_reader_valid = 1'b0;
    serr_reader = '0;
    event_mask = '0;
    count_frame = 1'b0;
    count_unmatched = 1'b0;
    count_message = 1'b0;
    count_accept = 1'b0;
    cnt_index = '0;
    evt_ready = 1'b0;
    foreach (commit_events[reader]) begin
      commit_events[reader] = 0;
    end
    step(3);
    rst_n = 1'b1;
    step(2);

    test_backpressure();
    test_all_pending();
    test_error_overflow();
    test_merge();
    test_latency();
    test_fairness();
    test_mask_each_code();
    test_mask_full_queue();
    test_mask_after_queued();
    random_traffic(4000);

    check(gated_cycles > 0, "the clock gate never closed");
    $display("events: %0d events, clock gated for %0d cycles", events_seen, gated_cycles);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $finish;
  end

endmodule
