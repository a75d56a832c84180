// Unit testbench of image: body writes, flips, read hold with a waiting flip, host reads
module image_tb;

  logic clk = 1'b0;
  logic gate_open;
  logic gated_clk;
  logic rst_n;

  always #0.5 clk = ~clk;

  logic         wr_valid;
  logic         wr_ready;
  logic [7:0]   wr_reader;
  logic [8:0]   wr_word;
  logic [63:0]  wr_data;
  logic         commit_valid;
  logic [255:0] commit_readers;
  logic         hold_valid;
  logic [7:0]   hold_reader;
  logic [255:0] copy_bits;
  logic [255:0] committed_bits;
  logic [255:0] flip_pending;
  logic [255:0] commit_set;
  logic         img_host_req;
  logic [9:0]   img_host_addr;
  logic         img_host_done;
  logic [63:0]  img_host_rdata;
  logic         busy;

  logic gate_enable;
  assign gate_enable = busy | wr_valid | commit_valid | img_host_req | ~rst_n;

  always_latch begin
    if (!clk) begin
      gate_open = gate_enable;
    end
  end

  assign gated_clk = clk & gate_open;

  image dut (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_reader      (wr_reader),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .commit_valid   (commit_valid),
    .commit_readers (commit_readers),
    .hold_valid     (hold_valid),
    .hold_reader    (hold_reader),
    .copy_bits      (copy_bits),
    .committed_bits (committed_bits),
    .flip_pending   (flip_pending),
    .commit_set     (commit_set),
    .img_host_req   (img_host_req),
    .img_host_addr  (img_host_addr),
    .img_host_done  (img_host_done),
    .img_host_rdata (img_host_rdata),
    .busy           (busy)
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

  // reference model
  logic [255:0] model_copy;
  logic [255:0] model_committed;
  bit           model_waiting;
  int           model_waiting_reader;
  logic [63:0]  model_image [2][512];
  int           gated_cycles = 0;
  int           flips_seen = 0;

  function automatic logic [255:0] expected_set();
    logic [255:0] result;
    result = '0;
    if (commit_valid) begin
      result = commit_readers;
      if (hold_valid) begin
        result[hold_reader] = 1'b0;
      end
    end
    if (model_waiting && !(hold_valid && hold_reader == 8'(model_waiting_reader))) begin
      result[model_waiting_reader] = 1'b1;
    end
    return result;
  endfunction

  // The model steps with every clock edge and checks the outputs of the cycle that ends.
  always @(posedge clk) begin
    if (!rst_n) begin
      model_copy = '0;
      model_committed = '0;
      model_waiting = 1'b0;
    end else begin
      logic [255:0] flips;
      if (!gate_open) begin
        gated_cycles++;
      end
      flips = expected_set();
      check(commit_set == flips, "commit_set");
      check(copy_bits == model_copy, "copy_bits");
      check(committed_bits == model_committed, "committed_bits");
      check(flip_pending == (model_waiting ? 256'd1 << model_waiting_reader : 256'd0), "flip_pending");
      check(wr_ready, "wr_ready out of reset");
      if (wr_valid) begin
        model_image[~model_copy[wr_reader]][wr_word] = wr_data;
      end
      if (commit_valid && hold_valid && commit_readers[hold_reader]) begin
        model_waiting = 1'b1;
        model_waiting_reader = int'(hold_reader);
      end else if (model_waiting && !(hold_valid && hold_reader == 8'(model_waiting_reader))) begin
        model_waiting = 1'b0;
      end
      for (int reader = 0; reader < 256; reader++) begin
        if (flips[reader]) begin
          flips_seen++;
        end
      end
      model_copy = model_copy ^ flips;
      model_committed = model_committed | flips;
    end
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic write_word(input int reader, input int word, input logic [63:0] data);
    wr_valid = 1'b1;
    wr_reader = 8'(reader);
    wr_word = 9'(word);
    wr_data = data;
    step();
    wr_valid = 1'b0;
  endtask

  task automatic write_body(input int reader, input int words);
    for (int index = 0; index < words; index++) begin
      write_word(reader, (reader * 8 + index) % 512, {32'(reader), 16'(index), 16'($urandom)});
    end
  endtask

  task automatic commit(input logic [255:0] readers);
    commit_valid = 1'b1;
    commit_readers = readers;
    step();
    commit_valid = 1'b0;
    commit_readers = '0;
  endtask

  task automatic host_read(input int copy, input int word, output logic [63:0] data, output int cycles);
    img_host_req = 1'b1;
    img_host_addr = {1'(copy), 9'(word)};
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!img_host_done);
    data = img_host_rdata;
    #0.1;
    img_host_req = 1'b0;
  endtask

  task automatic check_region(input int reader, input int words, input string where);
    logic [63:0] data;
    int cycles;
    int copy;
    copy = int'(copy_bits[reader]);
    for (int index = 0; index < words; index++) begin
      int word;
      word = (reader * 8 + index) % 512;
      host_read(copy, word, data, cycles);
      if (!$isunknown(model_image[copy][word])) begin
        check(data === model_image[copy][word], $sformatf("%s: reader %0d word %0d", where, reader, word));
      end
    end
  endtask

  task automatic test_commit();
    logic [255:0] readers;
    readers = '0;
    for (int reader = 0; reader < 8; reader++) begin
      write_body(reader, 4);
      readers[reader] = 1'b1;
    end
    commit(readers);
    step();
    for (int reader = 0; reader < 8; reader++) begin
      check(copy_bits[reader] && committed_bits[reader], $sformatf("reader %0d flipped and committed", reader));
      check_region(reader, 4, "first commit");
    end
    for (int reader = 0; reader < 8; reader++) begin
      write_body(reader, 4);
    end
    commit(readers);
    step();
    for (int reader = 0; reader < 8; reader++) begin
      check(!copy_bits[reader], $sformatf("reader %0d back to copy 0", reader));
      check_region(reader, 4, "second commit");
    end
  endtask

  // The held reader keeps its copy through a commit and flips in the cycle after the release.
  task automatic test_hold();
    logic [255:0] readers;
    logic held_copy;
    hold_valid = 1'b1;
    hold_reader = 8'd3;
    step();
    held_copy = copy_bits[3];
    write_body(3, 4);
    write_body(4, 4);
    readers = '0;
    readers[3] = 1'b1;
    readers[4] = 1'b1;
    commit(readers);
    step(5);
    check(copy_bits[3] == held_copy, "held reader keeps its copy");
    check(flip_pending[3], "held reader's flip waits");
    check_region(3, 4, "held region still the old message");
    hold_valid = 1'b0;
    step();
    check(copy_bits[3] != held_copy, "flip in the cycle after the release");
    check(!flip_pending[3], "waiting flip cleared");
    check_region(3, 4, "released region");

    // moving the hold releases too, and a commit of the newly held reader waits in the same cycle
    hold_valid = 1'b1;
    hold_reader = 8'd5;
    write_body(5, 2);
    commit(256'd1 << 5);
    step(3);
    check(flip_pending[5], "second hold waits");
    write_body(6, 2);
    hold_reader = 8'd6;
    commit(256'd1 << 6);
    step(2);
    check(flip_pending[6] && !flip_pending[5], "moved hold released reader 5 and holds reader 6");
    hold_valid = 1'b0;
    step(2);
    check(flip_pending == '0, "all flips done");
  endtask

  // host reads wait for a cycle without a write to their macro
  task automatic test_host_contention();
    logic [63:0] data;
    int cycles;
    int target_copy;
    target_copy = int'(~copy_bits[9]);
    fork
      begin
        for (int index = 0; index < 20; index++) begin
          write_word(9, index, 64'(index));
        end
      end
      begin
        step();
        host_read(target_copy, 100, data, cycles);
        check(cycles > 15, $sformatf("read of a macro under writes waited %0d cycles", cycles));
        check(data === model_image[target_copy][100], "read after the writes");
      end
    join
    fork
      begin
        for (int index = 0; index < 20; index++) begin
          write_word(9, index, 64'(index + 50));
        end
      end
      begin
        step();
        host_read(1 - target_copy, 300, data, cycles);
        check(cycles == 2, $sformatf("read of another macro took %0d cycles", cycles));
      end
    join
  endtask

  task automatic random_traffic(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      logic [255:0] readers;
      int count;
      count = int'($urandom_range(1, 6));
      readers = '0;
      for (int index = 0; index < count; index++) begin
        int reader;
        reader = int'($urandom_range(0, 31));
        if (!(model_waiting && reader == model_waiting_reader)) begin
          write_body(reader, int'($urandom_range(1, 8)));
          readers[reader] = 1'b1;
        end
      end
      if ($urandom_range(0, 3) == 0) begin
        hold_valid = $urandom_range(0, 1);
        hold_reader = 8'($urandom_range(0, 31));
      end
      step(int'($urandom_range(0, 3)));
      commit(readers);
      step(int'($urandom_range(0, 4)));
      if ($urandom_range(0, 4) == 0) begin
        check_region(int'($urandom_range(0, 31)), 2, "random");
      end
    end
    hold_valid = 1'b0;
    step(3);
  endtask

  task automatic test_reset();
    write_body(12, 2);
    hold_valid = 1'b1;
    hold_reader = 8'd12;
    commit(256'd1 << 12);
    check(flip_pending[12], "flip waiting before reset");
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    step();
    check(copy_bits == '0 && committed_bits == '0 && flip_pending == '0, "reset clears copy, committed and waiting flip");
    hold_valid = 1'b0;
    step(2);
    check(copy_bits == '0, "no flip after reset");
  endtask

  initial begin
    rst_n = 1'b0;
    wr_valid = 1'b0;
    wr_reader = '0;
    wr_word = '0;
    wr_data = '0;
    commit_valid = 1'b0;
    commit_readers = '0;
    hold_valid = 1'b0;
    hold_reader = '0;
    img_host_req = 1'b0;
    img_host_addr = '0;
    for (int copy = 0; copy < 2; copy++) begin
      for (int word = 0; word < 512; word++) begin
        model_image[copy][word] = 'x;
      end
    end
    step(3);
    check(!wr_ready, "wr_ready low in reset");
    rst_n = 1'b1;
    step(2);

    test_commit();
    test_hold();
    test_host_contention();
    random_traffic(300);
    test_reset();

    check(gated_cycles > 0, "the clock gate never closed");
    $display("image: %0d flips, clock gated for %0d cycles", flips_seen, gated_cycles);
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
