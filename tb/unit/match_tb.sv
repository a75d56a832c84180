// Unit testbench of match: hash slots against hand-computed values, both ways, seeds, lookups, host access
module match_tb;

  logic clk = 1'b0;
  logic gate_open;
  logic gated_clk;
  logic rst_n;

  always #0.5 clk = ~clk;

  logic [31:0]  hash_seed;
  logic         lk_valid;
  logic         lk_ready;
  logic [1:0]   lk_pub_type;
  logic [63:0]  lk_pub_id;
  logic [15:0]  lk_group_id;
  logic [15:0]  lk_writer_id;
  logic         res_valid;
  logic         res_hit;
  logic [7:0]   res_reader;
  logic [63:0]  res_cfg;
  logic         hash_host_req;
  logic         hash_host_way;
  logic         hash_host_write;
  logic [7:0]   hash_host_addr;
  logic [127:0] hash_host_wdata;
  logic         hash_host_done;
  logic [127:0] hash_host_rdata;
  logic         cfg_host_req;
  logic         cfg_host_write;
  logic [7:0]   cfg_host_addr;
  logic [63:0]  cfg_host_wdata;
  logic         cfg_host_done;
  logic [63:0]  cfg_host_rdata;
  logic         busy;

  logic gate_enable;
  assign gate_enable = busy | lk_valid | hash_host_req | cfg_host_req | ~rst_n;

  always_latch begin
    if (!clk) begin
      gate_open = gate_enable;
    end
  end

  assign gated_clk = clk & gate_open;

  match dut (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .hash_seed       (hash_seed),
    .lk_valid        (lk_valid),
    .lk_ready        (lk_ready),
    .lk_pub_type     (lk_pub_type),
    .lk_pub_id       (lk_pub_id),
    .lk_group_id     (lk_group_id),
    .lk_writer_id    (lk_writer_id),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_reader      (res_reader),
    .res_cfg         (res_cfg),
    .hash_host_req   (hash_host_req),
    .hash_host_way   (hash_host_way),
    .hash_host_write (hash_host_write),
    .hash_host_addr  (hash_host_addr),
    .hash_host_wdata (hash_host_wdata),
    .hash_host_done  (hash_host_done),
    .hash_host_rdata (hash_host_rdata),
    .cfg_host_req    (cfg_host_req),
    .cfg_host_write  (cfg_host_write),
    .cfg_host_addr   (cfg_host_addr),
    .cfg_host_wdata  (cfg_host_wdata),
    .cfg_host_done   (cfg_host_done),
    .cfg_host_rdata  (cfg_host_rdata),
    .busy            (busy)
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

  typedef struct {
    logic [1:0]  pub_type;
    logic [63:0] pub_id;
    logic [15:0] group_id;
    logic [15:0] writer_id;
  } key_t;

  // hash functions of the interface document, written out for the testbench
  localparam logic [15:0] MULTIPLIERS [2][7] = '{
    '{16'h9E37, 16'h7F4B, 16'h6C8D, 16'h5A0F, 16'h4B31, 16'h3C6F, 16'h2D95},
    '{16'h8F1B, 16'hA3C5, 16'hB5E7, 16'hC729, 16'hD84D, 16'hE96B, 16'hFA8F}
  };

  function automatic logic [7:0] slot(input int way, input logic [15:0] seed, input key_t key);
    logic [15:0] words [7];
    logic [15:0] mixed;
    words = '{key.writer_id, key.group_id, key.pub_id[15:0], key.pub_id[31:16], key.pub_id[47:32],
              key.pub_id[63:48], {14'd0, key.pub_type}};
    mixed = '0;
    for (int index = 0; index < 7; index++) begin
      logic [31:0] product;
      product = 32'(words[index] ^ seed) * 32'(MULTIPLIERS[way][index]);
      mixed ^= product[15:0];
    end
    return mixed[15:8];
  endfunction

  function automatic logic [127:0] entry(input key_t key, input int reader, input bit valid = 1'b1);
    return {16'd0, key.pub_id, key.group_id, key.writer_id, 5'd0, 8'(reader), key.pub_type, valid};
  endfunction

  // shadow copies of the SRAMs
  logic [127:0] shadow_way [2][256];
  logic [63:0]  shadow_cfg [256];

  typedef struct {
    bit          hit;
    logic [7:0]  reader;
    logic [63:0] cfg;
  } result_t;

  result_t expected [$];
  key_t    issued [$];
  int      lookups_done = 0;
  int      gated_cycles = 0;

  function automatic result_t reference(input key_t key);
    result_t result;
    result.hit = 1'b0;
    result.reader = '0;
    result.cfg = '0;
    for (int way = 0; way < 2; way++) begin
      logic [127:0] stored;
      stored = shadow_way[way][slot(way, way == 0 ? hash_seed[15:0] : hash_seed[31:16], key)];
      if (stored[0] && stored[2:1] == key.pub_type && stored[31:16] == key.writer_id
          && stored[47:32] == key.group_id && stored[111:48] == key.pub_id) begin
        result.reader = stored[10:3];
        result.cfg = shadow_cfg[result.reader];
        result.hit = result.cfg[27];
        return result;
      end
    end
    return result;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (!gate_open) begin
        gated_cycles++;
      end
      if (res_valid) begin
        check(expected.size() != 0, "result without a lookup");
        if (expected.size() != 0) begin
          result_t want;
          want = expected.pop_front();
          check(res_hit == want.hit, $sformatf("hit %0b, expected %0b", res_hit, want.hit));
          if (want.hit) begin
            check(res_reader == want.reader && res_cfg == want.cfg,
                  $sformatf("reader %0d, expected %0d", res_reader, want.reader));
          end
          lookups_done++;
        end
      end
    end
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic hash_access(input int way, input bit write, input int addr, input logic [127:0] wdata,
                             output logic [127:0] rdata);
    hash_host_req = 1'b1;
    hash_host_way = 1'(way);
    hash_host_write = write;
    hash_host_addr = 8'(addr);
    hash_host_wdata = wdata;
    do begin
      @(posedge clk);
    end while (!hash_host_done);
    rdata = hash_host_rdata;
    #0.1;
    hash_host_req = 1'b0;
    if (write) begin
      shadow_way[way][addr] = wdata;
    end
  endtask

  task automatic cfg_access(input bit write, input int addr, input logic [63:0] wdata, output logic [63:0] rdata);
    cfg_host_req = 1'b1;
    cfg_host_write = write;
    cfg_host_addr = 8'(addr);
    cfg_host_wdata = wdata;
    do begin
      @(posedge clk);
    end while (!cfg_host_done);
    rdata = cfg_host_rdata;
    #0.1;
    cfg_host_req = 1'b0;
    if (write) begin
      shadow_cfg[addr] = wdata;
    end
  endtask

  task automatic place(input int way, input key_t key, input int reader);
    logic [127:0] unused;
    hash_access(way, 1'b1, slot(way, way == 0 ? hash_seed[15:0] : hash_seed[31:16], key), entry(key, reader), unused);
  endtask

  task automatic configure(input int reader, input bit enable);
    logic [63:0] unused;
    cfg_access(1'b1, reader, {25'd0, 11'(reader), enable, 1'b0, 4'(reader % 16), 13'(8 * reader + 1), 9'(reader)}, unused);
  endtask

  task automatic lookup(input key_t key);
    lk_valid = 1'b1;
    lk_pub_type = key.pub_type;
    lk_pub_id = key.pub_id;
    lk_group_id = key.group_id;
    lk_writer_id = key.writer_id;
    expected.push_back(reference(key));
    do begin
      @(posedge clk);
    end while (!lk_ready);
    #0.1;
    lk_valid = 1'b0;
  endtask

  task automatic wait_results();
    int guard;
    guard = 0;
    while (expected.size() != 0 && guard < 100) begin
      step();
      guard++;
    end
    check(expected.size() == 0, "lookups did not complete");
    step(4);
  endtask

  function automatic key_t make_key(input int pub_type, input longint pub_id, input int group_id, input int writer_id);
    key_t key;
    key.pub_type = 2'(pub_type);
    key.pub_id = 64'(pub_id);
    key.group_id = 16'(group_id);
    key.writer_id = 16'(writer_id);
    return key;
  endfunction

  function automatic key_t random_key();
    key_t key;
    key.pub_type = 2'($urandom_range(0, 3));
    key.pub_id = {$urandom, $urandom};
    case (key.pub_type)
      2'd0: key.pub_id[63:8] = '0;
      2'd1: key.pub_id[63:16] = '0;
      2'd2: key.pub_id[63:32] = '0;
      default: ;
    endcase
    key.group_id = 16'($urandom);
    key.writer_id = 16'($urandom);
    return key;
  endfunction

  // Slots worked out by hand from the formula (seed in both halves of HASH_SEED).
  task automatic test_hand_values();
    key_t keys [5];
    logic [15:0] seeds [5];
    logic [7:0] way0 [5];
    logic [7:0] way1 [5];
    keys[0] = make_key(0, 0, 0, 0);
    seeds[0] = 16'h0000;
    way0[0] = 8'd0;
    way1[0] = 8'd0;
    keys[1] = make_key(1, 0, 16'h0007, 16'h0010);
    seeds[1] = 16'h1234;
    way0[1] = 8'd89;
    way1[1] = 8'd66;
    keys[2] = make_key(3, 64'h0123456789ABCDEF, 16'hBEEF, 16'h0042);
    seeds[2] = 16'h0000;
    way0[2] = 8'd107;
    way1[2] = 8'd182;
    keys[3] = make_key(3, 64'h0123456789ABCDEF, 16'hBEEF, 16'h0042);
    seeds[3] = 16'hA5A5;
    way0[3] = 8'd88;
    way1[3] = 8'd90;
    keys[4] = make_key(2, 64'hCAFEF00D, 16'hFFFF, 16'hFFFF);
    seeds[4] = 16'hFFFF;
    way0[4] = 8'd149;
    way1[4] = 8'd24;
    for (int index = 0; index < 5; index++) begin
      hash_seed = {seeds[index], seeds[index]};
      check(slot(0, seeds[index], keys[index]) == way0[index] && slot(1, seeds[index], keys[index]) == way1[index],
            $sformatf("testbench hash of case %0d", index));
      lookup(keys[index]);
      // the slot registers hold the lookup's slots two cycles after the key register
      step(2);
      check(dut.index0 == way0[index], $sformatf("way 0 slot of case %0d: %0d, expected %0d", index, dut.index0, way0[index]));
      check(dut.index1 == way1[index], $sformatf("way 1 slot of case %0d: %0d, expected %0d", index, dut.index1, way1[index]));
      wait_results();
    end
  endtask

  // keys in either way, keys in both, disabled readers, near misses; lookups back to back
  task automatic test_lookups(input logic [31:0] seed);
    key_t keys [$];
    hash_seed = seed;
    for (int index = 0; index < 40; index++) begin
      key_t key;
      int way;
      key = random_key();
      way = index % 3 == 0 ? 1 : 0;
      place(way, key, index);
      keys.push_back(key);
    end
    // a key held by both ways uses way 0
    place(0, keys[3], 200);
    place(1, keys[3], 201);
    for (int index = 0; index < 256; index++) begin
      configure(index, index % 5 != 4);
    end
    for (int round = 0; round < 3; round++) begin
      foreach (keys[index]) begin
        key_t near;
        lookup(keys[index]);
        near = keys[index];
        case ($urandom_range(0, 4))
          0: near.pub_type ^= 2'd1;
          1: near.pub_id[63 - int'($urandom_range(0, 7))] ^= 1'b1;
          2: near.group_id ^= 16'h0100;
          3: near.writer_id ^= 16'h8000;
          default: near.pub_id[0] ^= 1'b1;
        endcase
        lookup(near);
        if (round == 2) begin
          step(int'($urandom_range(0, 3)));
        end
      end
    end
    wait_results();
  endtask

  // A new seed moves the keys; lookups miss until the ways are reloaded under it.
  task automatic test_seed_change();
    key_t keys [$];
    int hits;
    hash_seed = 32'h0000_0000;
    for (int index = 0; index < 20; index++) begin
      keys.push_back(random_key());
      place(index % 2, keys[index], 50 + index);
    end
    foreach (keys[index]) begin
      lookup(keys[index]);
    end
    wait_results();
    hash_seed = 32'h1357_9BDF;
    hits = 0;
    foreach (keys[index]) begin
      hits += int'(reference(keys[index]).hit);
      lookup(keys[index]);
    end
    wait_results();
    check(hits < 5, $sformatf("%0d keys still found after the seed change", hits));
    foreach (keys[index]) begin
      place(index % 2, keys[index], 50 + index);
    end
    foreach (keys[index]) begin
      check(reference(keys[index]).hit || (50 + index) % 5 == 4, "reloaded key found by the reference");
      lookup(keys[index]);
    end
    wait_results();
  endtask

  // host accesses wait while lookups stream, and read back what was written
  task automatic test_host_contention();
    key_t keys [$];
    logic [127:0] data;
    logic [63:0] word;
    for (int index = 0; index < 30; index++) begin
      keys.push_back(random_key());
    end
    fork
      foreach (keys[index]) begin
        lookup(keys[index]);
      end
      begin
        step(3);
        hash_access(1, 1'b0, 17, '0, data);
        check(data == shadow_way[1][17], "hash read during lookups");
        cfg_access(1'b0, 9, '0, word);
        check(word == shadow_cfg[9], "configuration read during lookups");
      end
    join
    wait_results();
    hash_access(0, 1'b0, 200, '0, data);
    check(data == shadow_way[0][200], "hash read when idle");
  endtask

  initial begin
    logic [127:0] unused_hash;
    logic [63:0] unused_cfg;
    rst_n = 1'b0;
    hash_seed = '0;
    lk_valid = 1'b0;
    lk_pub_type = '0;
    lk_pub_id = '0;
    lk_group_id = '0;
    lk_writer_id = '0;
    hash_host_req = 1'b0;
    hash_host_way = 1'b0;
    hash_host_write = 1'b0;
    hash_host_addr = '0;
    hash_host_wdata = '0;
    cfg_host_req = 1'b0;
    cfg_host_write = 1'b0;
    cfg_host_addr = '0;
    cfg_host_wdata = '0;
    step(3);
    check(!lk_ready, "lk_ready low in reset");
    rst_n = 1'b1;
    step(2);
    for (int index = 0; index < 256; index++) begin
      hash_access(0, 1'b1, index, '0, unused_hash);
      hash_access(1, 1'b1, index, '0, unused_hash);
      cfg_access(1'b1, index, '0, unused_cfg);
    end

    test_hand_values();
    test_lookups(32'h0000_0000);
    test_lookups(32'hBEEF_0123);
    test_seed_change();
    test_host_contention();

    check(gated_cycles > 0, "the clock gate never closed");
    $display("match: %0d lookups, clock gated for %0d cycles", lookups_done, gated_cycles);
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
