// Unit testbench of crypto

module crypto_tb;

  parameter int GHASH_DIGIT_BITS = 32;

  localparam int STEPS = 128 / GHASH_DIGIT_BITS;

  // first-pass payload bytes of the restream sweep, plus 100 where the first pass ends there
  localparam int RESTREAM_FIRST [6] = '{8, 16, 24, 104, 111, 116};
  localparam int RESTREAM_WAIT [4] = '{0, 1, 4, 13};

  typedef byte unsigned bytes_t[$];

  // Test case data, GCM specification (McGrew and Viega), Appendix B
  localparam logic [127:0] K3 = 128'hfeffe9928665731c6d6a8f9467308308;
  localparam logic [95:0]  IV3 = 96'hcafebabefacedbaddecaf888;
  localparam logic [511:0] P3 = 512'hd9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a721c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255;
  localparam logic [159:0] A4 = 160'hfeedfacedeadbeeffeedfacedeadbeefabaddad2;
  localparam logic [127:0] C2 = 128'h0388dace60b6a392f328c2b971b2fe78;
  localparam logic [127:0] T2 = 128'hab6e47d42cec13bdf53a67b21257bddf;
  localparam logic [511:0] C3 = 512'h42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985;
  localparam logic [127:0] T3 = 128'h4d5c2af327cd64a62cf35abd2ba6fab4;
  localparam logic [127:0] T4 = 128'h5bc94fbc3221a5db94fae95ae7121a47;
  localparam logic [127:0] C14 = 128'hcea7403d4d606b6e074ec5d3baf39d18;
  localparam logic [127:0] T14 = 128'hd0d1c8a799996bf0265b98b5d48ab919;
  localparam logic [511:0] C15 = 512'h522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad;
  localparam logic [127:0] T15 = 128'hb094dac5d93471bdec1a502270e3cc6c;
  localparam logic [127:0] T16 = 128'h76fc6ece0f4e1768cddf8853bb2d551b;

  // GMAC of A4 || P4 (the first 60 bytes of P3) under K3 and IV3, from the reference model's Gcm.tag
  localparam logic [127:0] T_SIGN = 128'h4b28357f198fc8344618fa46306b827f;

  // Tags of the first 14 and 16 bytes of C3 or C15 (the first 14 or 16 of P3 under K3 or K3 || K3)
  // with A4 and IV3, and of the first 4 bytes of C3, from the reference model's Gcm.encrypt
  localparam logic [127:0] T_REHASH_128 = 128'he5ef367ac7dad24e9a423ada2883c3ff;
  localparam logic [127:0] T_REHASH_128_FIRST = 128'hf2187875f773fe0918bec598ace6bd8c;
  localparam logic [127:0] T_REHASH_256 = 128'hb2fec95a12e7a2689f25aced23e852d5;
  localparam logic [127:0] T_REHASH_256_16 = 128'h5b1cf91b45c59ca2e025e6bec8b6a6ea;

  // Key window contents: group 5 holds 128-bit keys, group 9 256-bit keys
  localparam logic [31:0] TOKEN_ZERO_128 = 32'h00000102;
  localparam logic [31:0] TOKEN_K3 = 32'h00000203;
  localparam logic [31:0] TOKEN_ZERO_256 = 32'h00000900;
  localparam logic [31:0] TOKEN_K3_256 = 32'h00000901;
  localparam logic [31:0] TOKEN_INVALID = 32'h0000dead;

  logic         clk;
  logic         rst_n;
  logic         msg_start;
  logic [3:0]   msg_group;
  logic [31:0]  msg_token;
  logic [63:0]  msg_nonce;
  logic         msg_encrypted;
  logic         key_done;
  logic         key_hit;
  logic         aad_valid;
  logic [63:0]  aad_data;
  logic [3:0]   aad_bytes;
  logic         aad_last;
  logic         aad_ready;
  logic         pay_valid;
  logic [63:0]  pay_data;
  logic [3:0]   pay_bytes;
  logic         pay_last;
  logic         pay_ready;
  logic         plain_valid;
  logic [63:0]  plain_data;
  logic [3:0]   plain_bytes;
  logic         plain_last;
  logic         tag_valid;
  logic [127:0] tag_data;
  logic         tag_ready;
  logic         masks_ready;
  logic         result_valid;
  logic         result_pass;
  logic         msg_abort;
  logic         msg_rehash;
  logic         busy;
  logic         key_host_req;
  logic [5:0]   key_host_addr;
  logic [255:0] key_host_wdata;
  logic         key_host_done;

  logic         gate_open;
  logic         gate_latch;
  logic         unit_clk;
  int           cycle;
  int           errors = 0;
  int           checks = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Restream events that the sweep must meet
  int rehash_at_first_block;
  int rehash_after_later_block;
  int stop_before_final_round;

  always @(posedge clk) begin
    if (rst_n && dut.rehash && dut.keystream_deliver && !dut.keystream_first_q) begin
      rehash_at_first_block <= rehash_at_first_block + 1;
    end
    if (rst_n && dut.rekey) begin
      rehash_after_later_block <= rehash_after_later_block + 1;
    end
    if (rst_n && dut.keystream_stop && dut.u_aes.running_q && !dut.u_aes.final_q) begin
      stop_before_final_round <= stop_before_final_round + 1;
    end
  end

  // Root clock gate as the top builds it, so the unit runs only on busy, a request or its reset
  assign gate_open = busy || msg_start || msg_abort || msg_rehash || aad_valid || pay_valid || tag_valid || key_host_req || !rst_n;

  always_latch begin
    if (!clk) begin
      gate_latch = gate_open;
    end
  end

  assign unit_clk = clk && gate_latch;

  crypto #(
    .GHASH_DIGIT_BITS(GHASH_DIGIT_BITS)
  ) dut (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .msg_start     (msg_start),
    .msg_group     (msg_group),
    .msg_token     (msg_token),
    .msg_nonce     (msg_nonce),
    .msg_encrypted (msg_encrypted),
    .key_done      (key_done),
    .key_hit       (key_hit),
    .aad_valid     (aad_valid),
    .aad_data      (aad_data),
    .aad_bytes     (aad_bytes),
    .aad_last      (aad_last),
    .aad_ready     (aad_ready),
    .pay_valid     (pay_valid),
    .pay_data      (pay_data),
    .pay_bytes     (pay_bytes),
    .pay_last      (pay_last),
    .pay_ready     (pay_ready),
    .plain_valid   (plain_valid),
    .plain_data    (plain_data),
    .plain_bytes   (plain_bytes),
    .plain_last    (plain_last),
    .tag_valid     (tag_valid),
    .tag_data      (tag_data),
    .tag_ready     (tag_ready),
    .masks_ready   (masks_ready),
    .result_valid  (result_valid),
    .result_pass   (result_pass),
    .msg_abort     (msg_abort),
    .msg_rehash    (msg_rehash),
    .busy          (busy),
    .key_host_req  (key_host_req),
    .key_host_addr (key_host_addr),
    .key_host_wdata(key_host_wdata),
    .key_host_done (key_host_done)
  );

  // Checks and byte order
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Byte i of the result is byte i of the literal counted from its left end, as printed in the specifications
  function automatic bytes_t literal_bytes(input logic [511:0] value, input int count);
    bytes_t result;
    for (int i = 0; i < count; i++) begin
      result.push_back(value[8*(count - 1 - i) +: 8]);
    end
    return result;
  endfunction

  function automatic logic [31:0] swap_32(input logic [31:0] value);
    swap_32 = {<<8{value}};
  endfunction

  function automatic logic [63:0] swap_64(input logic [63:0] value);
    swap_64 = {<<8{value}};
  endfunction

  function automatic logic [127:0] swap_128(input logic [127:0] value);
    swap_128 = {<<8{value}};
  endfunction

  function automatic logic [255:0] swap_256(input logic [255:0] value);
    swap_256 = {<<8{value}};
  endfunction

  function automatic logic [255:0] group_entry(input logic [95:0] tokens, input logic [95:0] nonces, input logic [2:0] valid, input logic [2:0] size_256);
    return {58'd0, size_256, valid, nonces, tokens};
  endfunction

  // A write to a free key window is done in the cycle after the request
  task automatic host_write(input logic [5:0] addr, input logic [255:0] data);
    int waited = 0;
    @(negedge clk);
    key_host_req = 1'b1;
    key_host_addr = addr;
    key_host_wdata = data;
    do begin
      @(negedge clk);
      waited++;
    end while (!key_host_done && waited < 10);
    check(waited == 1, $sformatf("host write to entry %0d done after %0d cycles", addr, waited));
    key_host_req = 1'b0;
  endtask

  // AES engine alone against FIPS-197, Appendix C
  logic         fips_load = 1'b0;
  logic         fips_start = 1'b0;
  logic [255:0] fips_key;
  logic         fips_key_256;
  logic [127:0] fips_block;
  logic         fips_running;
  logic         fips_done;
  logic [127:0] fips_result;

  aes_engine u_fips (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (fips_load),
    .start     (fips_start),
    .stop      (1'b0),
    .cipher_key(fips_key),
    .key_256   (fips_key_256),
    .block     (fips_block),
    .running   (fips_running),
    .done      (fips_done),
    .result    (fips_result)
  );

  task automatic fips_check(input logic [255:0] key, input bit key_256, input logic [127:0] expected);
    logic [127:0] expected_bytes = swap_128(expected);
    int started;
    @(negedge clk);
    fips_key = key_256 ? swap_256(key) : {128'd0, swap_128(key[127:0])};
    fips_key_256 = key_256;
    fips_block = swap_128(128'h00112233445566778899aabbccddeeff);
    fips_load = 1'b1;
    @(negedge clk);
    fips_load = 1'b0;
    fips_start = 1'b1;
    started = cycle;
    @(negedge clk);
    fips_start = 1'b0;
    while (!fips_done) begin
      @(negedge clk);
    end
    check(fips_result == expected_bytes && !fips_running, $sformatf("FIPS-197 AES-%0d block %h", key_256 ? 256 : 128, fips_result));
    check(cycle - started == (key_256 ? 15 : 11), $sformatf("AES-%0d block took %0d cycles", key_256 ? 256 : 128, cycle - started));

    // A second block straight after the first must find the key reloaded
    fips_start = 1'b1;
    @(negedge clk);
    fips_start = 1'b0;
    while (!fips_done) begin
      @(negedge clk);
    end
    check(fips_result == expected_bytes, "FIPS-197 block started back to back");
  endtask

  // S-box against the inverse in GF(2^8) and the affine map
  logic [7:0] sbox_in;
  logic [7:0] sbox_out;

  aes_sbox u_sbox (
    .in (sbox_in),
    .out(sbox_out)
  );

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ a;
      end
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] sbox_reference(input logic [7:0] x);
    logic [7:0] inverse = '0;
    logic [7:0] y;
    for (int b = 1; b < 256; b++) begin
      if (gf_mul(x, 8'(b)) == 8'h01) begin
        inverse = 8'(b);
      end
    end
    for (int i = 0; i < 8; i++) begin
      y[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8] ^ inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8];
    end
    return y ^ 8'h63;
  endfunction

  // One message through the unit as the parser drives it
  int last_payload_edge;
  int tag_edge;
  int result_edge;
  int masks_edge;
  bit masks_seen;
  int block_edges[$];
  bytes_t received;
  bit     seen_last;
  bit     seen_result;
  bit     passed;
  int     fault_copy;
  logic [127:0] fault_value;

  task automatic send_beats(input bytes_t data, input bit payload, input bit close, input int gap_percent);
    int beats = (data.size() + 7) / 8;
    if (beats == 0) begin
      beats = 1;
    end
    for (int b = 0; b < beats; b++) begin
      logic [63:0] word = '0;
      int count = (data.size() - 8*b > 8) ? 8 : data.size() - 8*b;
      bit taken = 1'b0;
      for (int k = 0; k < count; k++) begin
        word[8*k +: 8] = data[8*b + k];
      end
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
      end
      if (payload) begin
        pay_valid = 1'b1;
        pay_data = word;
        pay_bytes = 4'(count);
        pay_last = close && (b == beats - 1);
      end else begin
        aad_valid = 1'b1;
        aad_data = word;
        aad_bytes = 4'(count);
        aad_last = close && (b == beats - 1);
      end
      while (!taken) begin
        #0.1;
        taken = payload ? pay_ready : aad_ready;
        @(negedge clk);
      end
      if (payload && b % 2 == 0) begin
        block_edges.push_back(cycle);
      end
      if (payload && b == beats - 1) begin
        last_payload_edge = cycle;
      end
      aad_valid = 1'b0;
      pay_valid = 1'b0;
      aad_data = 'x;
      pay_data = 'x;
    end
  endtask

  task automatic send_tag(input logic [127:0] tag, input int gap_percent);
    bit taken = 1'b0;
    while ($urandom_range(99) < gap_percent) begin
      @(negedge clk);
    end
    tag_valid = 1'b1;
    tag_data = swap_128(tag);
    while (!taken) begin
      #0.1;
      taken = tag_ready;
      @(negedge clk);
    end
    tag_edge = cycle;
    tag_valid = 1'b0;
  endtask

  task automatic start_message(input logic [3:0] group, input logic [31:0] token, input logic [63:0] nonce, input bit encrypted);
    @(negedge clk);
    received.delete();
    seen_last = 1'b0;
    seen_result = 1'b0;
    masks_seen = 1'b0;
    msg_start = 1'b1;
    msg_group = group;
    msg_token = token;
    msg_nonce = swap_64(nonce);
    msg_encrypted = encrypted;
    @(negedge clk);
    msg_start = 1'b0;
  endtask

  task automatic wait_idle(input string name);
    int waited = 0;
    while (busy && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    check(!busy, {name, ": busy stays high"});
  endtask

  // Plaintext and result monitor
  initial begin
    forever begin
      @(negedge clk);
      if (plain_valid) begin
        check(!seen_last, "plaintext beat after the last");
        for (int k = 0; k < 8; k++) begin
          if (k < int'(plain_bytes)) begin
            received.push_back(plain_data[8*k +: 8]);
          end else begin
            check(plain_data[8*k +: 8] == 8'h00, "unused plaintext byte not zero");
          end
        end
        seen_last = plain_last;
      end
      if (masks_ready && !masks_seen && !msg_start) begin
        masks_seen = 1'b1;
        masks_edge = cycle;
      end
      if (result_valid) begin
        check(!seen_result, "second result for one message");
        seen_result = 1'b1;
        passed = result_pass;
        result_edge = cycle;
      end
    end
  end

  task automatic run_message(
    input string       name,
    input logic [3:0]  group,
    input logic [31:0] token,
    input logic [63:0] nonce,
    input bit          encrypted,
    input bytes_t      aad,
    input bytes_t      payload,
    input logic [127:0] tag,
    input bytes_t      plain,
    input bit          expect_pass,
    input int          gap_percent
  );
    int rounds;
    int waited = 0;

    block_edges.delete();
    start_message(group, token, nonce, encrypted);
    while (!key_done) begin
      @(negedge clk);
    end
    check(key_hit, {name, ": key miss"});

    send_beats(aad, 1'b0, 1'b1, gap_percent);

    // One flipped bit in a copy of E(K, J0), as a fault in one engine pass would leave it
    if (fault_copy != 0) begin
      while (!masks_ready) begin
        @(negedge clk);
      end
      if (fault_copy == 1) begin
        fault_value = dut.u_tag_compare.ej0_a_q ^ (128'd1 << 40);
        force dut.u_tag_compare.ej0_a_q = fault_value;
      end else begin
        fault_value = dut.u_tag_compare.ej0_b_q ^ (128'd1 << 93);
        force dut.u_tag_compare.ej0_b_q = fault_value;
      end
    end

    send_beats(payload, 1'b1, 1'b1, gap_percent);
    send_tag(tag, gap_percent);
    while (!seen_result && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    release dut.u_tag_compare.ej0_a_q;
    release dut.u_tag_compare.ej0_b_q;

    check(seen_result, {name, ": no result"});
    check(seen_last, {name, ": no last plaintext beat"});
    if (plain.size() != 0) begin
      check(received == plain, {name, ": plaintext differs"});
    end
    check(passed == expect_pass, $sformatf("%s: result_pass %0d, expected %0d", name, passed, expect_pass));

    if (encrypted && gap_percent == 0) begin
      // Tag latency: the last block and the length block through GHASH, then the two compare stages,
      // or the two compare stages after the tag or after both copies of E(K, J0), whichever is last
      int bound = (last_payload_edge + 2 * STEPS > tag_edge) ? last_payload_edge + 2 * STEPS + 2 : tag_edge + 2;
      if (masks_edge + 2 > bound) begin
        bound = masks_edge + 2;
      end
      check(masks_seen, {name, ": E(K, J0) never ready"});
      check(result_edge <= bound, $sformatf("%s: result at +%0d after the last payload beat, +%0d after the masks",
                                            name, result_edge - last_payload_edge, result_edge - masks_edge));

      // Keystream rate, one block per 11 or 15 cycles. The two copies of E(K, J0) are computed
      // between the first and the second counter block, so a second block that waited for them
      // follows the first three blocks later.
      rounds = (group == 4'd9) ? 15 : 11;
      for (int i = 1; i < block_edges.size(); i++) begin
        check(block_edges[i] - block_edges[i - 1] == ((i == 1 && block_edges[0] < masks_edge) ? 3 * rounds : rounds),
              $sformatf("%s: payload block %0d after %0d cycles", name, i, block_edges[i] - block_edges[i - 1]));
      end
      $display("%s: result %0d cycles after the last payload beat, %0d cycles per block", name, result_edge - last_payload_edge,
               (block_edges.size() > 1) ? block_edges[1] - block_edges[0] : 0);
    end

    wait_idle(name);
  endtask

  // A message whose first pass sent the AAD and a first payload beat of first_bytes as the
  // whole payload, and which is then hashed again (msg_rehash, wait_cycles after that beat) and
  // sent whole. Only the second pass counts: its plaintext and its tag result.
  task automatic run_rehash(
    input string       name,
    input logic [3:0]  group,
    input logic [31:0] token,
    input logic [63:0] nonce,
    input bit          encrypted,
    input bytes_t      aad,
    input bytes_t      payload,
    input int          first_bytes,
    input logic [127:0] tag,
    input bytes_t      plain,
    input bit          expect_pass,
    input int          wait_cycles = 3
  );
    bytes_t first;
    int waited = 0;

    for (int k = 0; k < first_bytes; k++) begin
      first.push_back(payload[k]);
    end
    start_message(group, token, nonce, encrypted);
    while (!key_done) begin
      @(negedge clk);
    end
    check(key_hit, {name, ": key miss"});
    send_beats(aad, 1'b0, 1'b1, 0);
    send_beats(first, 1'b1, 1'b1, 0);
    repeat (wait_cycles) @(negedge clk);
    msg_rehash = 1'b1;
    @(negedge clk);
    msg_rehash = 1'b0;
    received.delete();
    seen_last = 1'b0;
    send_beats(aad, 1'b0, 1'b1, 0);
    send_beats(payload, 1'b1, 1'b1, 0);
    send_tag(tag, 0);
    while (!seen_result && waited < 60) begin
      @(negedge clk);
      waited++;
    end
    check(seen_result, {name, ": no result"});
    check(seen_last, {name, ": no last plaintext beat"});
    check(received == plain, {name, ": plaintext differs"});
    check(passed == expect_pass, $sformatf("%s: result_pass %0d, expected %0d", name, passed, expect_pass));
    wait_idle(name);
  endtask

  // A first pass that sends the AAD, waits first_delay cycles and sends first_bytes of the
  // payload (closed or not), then a rehash after wait_cycles and the whole message again. The
  // delays move the rehash and the end of the first pass across every AES job of the message.
  task automatic run_restream(
    input string       name,
    input logic [3:0]  group,
    input logic [31:0] token,
    input logic [63:0] nonce,
    input bytes_t      aad,
    input bytes_t      payload,
    input logic [127:0] tag,
    input bytes_t      plain,
    input int          first_bytes,
    input bit          first_close,
    input int          first_delay,
    input int          wait_cycles
  );
    bytes_t first;
    int waited = 0;
    string label = $sformatf("%s, %0d bytes%s after %0d cycles, rehash %0d later", name, first_bytes,
                             first_close ? " closed" : "", first_delay, wait_cycles);

    for (int k = 0; k < first_bytes; k++) begin
      first.push_back(payload[k]);
    end
    start_message(group, token, nonce, 1'b1);
    while (!key_done) begin
      @(negedge clk);
    end
    send_beats(aad, 1'b0, 1'b1, 0);
    repeat (first_delay) @(negedge clk);
    if (first_bytes != 0) begin
      send_beats(first, 1'b1, first_close, 0);
    end
    repeat (wait_cycles) @(negedge clk);
    msg_rehash = 1'b1;
    @(negedge clk);
    msg_rehash = 1'b0;
    received.delete();
    seen_last = 1'b0;
    send_beats(aad, 1'b0, 1'b1, 0);
    send_beats(payload, 1'b1, 1'b1, 0);
    send_tag(tag, 0);
    while (!seen_result && waited < 60) begin
      @(negedge clk);
      waited++;
    end
    check(seen_result, {label, ": no result"});
    check(received == plain, {label, ": plaintext differs"});
    check(passed, {label, ": tag fails"});
    wait_idle(label);
  endtask

  function automatic bytes_t flip_bit(input bytes_t data, input int index);
    bytes_t result = data;
    result[index / 8] = result[index / 8] ^ (8'h01 << (index % 8));
    return result;
  endfunction

  // Test sequence
  initial begin
    automatic bytes_t none;
    automatic bytes_t zeros16 = literal_bytes(512'd0, 16);
    automatic bytes_t p3 = literal_bytes(P3, 64);
    automatic bytes_t p4 = literal_bytes(512'(P3[511:32]), 60);
    automatic bytes_t a4 = literal_bytes(512'(A4), 20);
    automatic bytes_t c3 = literal_bytes(C3, 64);
    automatic bytes_t c4 = literal_bytes(512'(C3[511:32]), 60);
    automatic bytes_t c15 = literal_bytes(C15, 64);
    automatic bytes_t c16 = literal_bytes(512'(C15[511:32]), 60);
    automatic logic [63:0] msg_iv3 = IV3[63:0];
    automatic logic [31:0] key_nonce3 = swap_32(IV3[95:64]);
    automatic int start_edge;
    automatic int waited;

    fault_copy = 0;
    msg_start = 1'b0;
    msg_abort = 1'b0;
    msg_rehash = 1'b0;
    aad_valid = 1'b0;
    pay_valid = 1'b0;
    tag_valid = 1'b0;
    key_host_req = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // S-box, all 256 inputs
    for (int x = 0; x < 256; x++) begin
      sbox_in = 8'(x);
      #0.1;
      check(sbox_out == sbox_reference(8'(x)), $sformatf("S-box(%02h) = %02h", x, sbox_out));
    end

    fips_check({128'd0, 128'h000102030405060708090a0b0c0d0e0f}, 1'b0, 128'h69c4e0d86a7b0430d8cdb78070b4c55a);
    fips_check(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f, 1'b1, 128'h8ea2b7ca516745bfeafc49904b496089);

    // Slot 2 of group 5 repeats the token of slot 1 with a wrong key, so slot 1 must win
    host_write(6'd20, 256'd0);
    host_write(6'd21, {128'd0, swap_128(K3)});
    host_write(6'd22, {128'd0, swap_128(K3 ^ 128'd1)});
    host_write(6'd23, group_entry({TOKEN_K3, TOKEN_K3, TOKEN_ZERO_128}, {key_nonce3, key_nonce3, 32'd0}, 3'b111, 3'b000));
    host_write(6'd36, 256'd0);
    host_write(6'd37, swap_256({K3, K3}));
    host_write(6'd39, group_entry({TOKEN_INVALID, TOKEN_K3_256, TOKEN_ZERO_256}, {32'd0, key_nonce3, 32'd0}, 3'b011, 3'b011));

    // GCM test cases, streamed without gaps and then with random gaps
    for (int pass = 0; pass < 2; pass++) begin
      automatic int gap = pass * 40;
      run_message("case 2", 4'd5, TOKEN_ZERO_128, 64'd0, 1'b1, none, literal_bytes(512'(C2), 16), T2, zeros16, 1'b1, gap);
      run_message("case 3", 4'd5, TOKEN_K3, msg_iv3, 1'b1, none, c3, T3, p3, 1'b1, gap);
      run_message("case 4", 4'd5, TOKEN_K3, msg_iv3, 1'b1, a4, c4, T4, p4, 1'b1, gap);
      run_message("case 14", 4'd9, TOKEN_ZERO_256, 64'd0, 1'b1, none, literal_bytes(512'(C14), 16), T14, zeros16, 1'b1, gap);
      run_message("case 15", 4'd9, TOKEN_K3_256, msg_iv3, 1'b1, none, c15, T15, p3, 1'b1, gap);
      run_message("case 16", 4'd9, TOKEN_K3_256, msg_iv3, 1'b1, a4, c16, T16, p4, 1'b1, gap);
    end

    // Tag failures: one tag bit, one ciphertext bit
    run_message("case 4, tag bit 77 flipped", 4'd5, TOKEN_K3, msg_iv3, 1'b1, a4, c4, T4 ^ (128'd1 << 77), p4, 1'b0, 0);
    run_message("case 16, ciphertext bit 300 flipped", 4'd9, TOKEN_K3_256, msg_iv3, 1'b1, a4, flip_bit(c16, 300), T16, flip_bit(p4, 300), 1'b0, 0);

    // A fault in either copy of E(K, J0) rejects a message whose tag is right
    fault_copy = 1;
    run_message("case 16, fault in E(K, J0) copy A", 4'd9, TOKEN_K3_256, msg_iv3, 1'b1, a4, c16, T16, p4, 1'b0, 0);
    fault_copy = 2;
    run_message("case 4, fault in E(K, J0) copy B", 4'd5, TOKEN_K3, msg_iv3, 1'b1, a4, c4, T4, p4, 1'b0, 0);
    fault_copy = 0;

    // Sign-only: the payload continues the 20-byte header as AAD and passes unchanged
    run_message("sign-only", 4'd5, TOKEN_K3, msg_iv3, 1'b0, a4, p4, T_SIGN, p4, 1'b1, 0);
    run_message("sign-only, gaps", 4'd5, TOKEN_K3, msg_iv3, 1'b0, a4, p4, T_SIGN, p4, 1'b1, 40);
    run_message("sign-only, payload bit 3 flipped", 4'd5, TOKEN_K3, msg_iv3, 1'b0, a4, flip_bit(p4, 3), T_SIGN, flip_bit(p4, 3), 1'b0, 0);

    // Rehash: a first pass with a shorter payload, then the message again with the same key, H,
    // masks and first counter block. The tag must match the second pass only.
    begin
      automatic bytes_t c14 = literal_bytes(512'(C3[511:400]), 14);
      automatic bytes_t p14 = literal_bytes(512'(P3[511:400]), 14);
      automatic bytes_t c14_256 = literal_bytes(512'(C15[511:400]), 14);
      automatic bytes_t c16_256 = literal_bytes(512'(C15[511:384]), 16);
      automatic bytes_t p16 = literal_bytes(512'(P3[511:384]), 16);
      run_rehash("rehash, AES-128, 4 then 14 bytes", 4'd5, TOKEN_K3, msg_iv3, 1'b1, a4, c14, 4, T_REHASH_128, p14, 1'b1);
      run_rehash("rehash, AES-128, 14 then 14 bytes", 4'd5, TOKEN_K3, msg_iv3, 1'b1, a4, c14, 14, T_REHASH_128, p14, 1'b1);
      run_rehash("rehash, AES-256, 8 then 14 bytes", 4'd9, TOKEN_K3_256, msg_iv3, 1'b1, a4, c14_256, 8, T_REHASH_256, p14, 1'b1);
      run_rehash("rehash, AES-256, 6 then 60 bytes", 4'd9, TOKEN_K3_256, msg_iv3, 1'b1, a4, c16, 6, T16, p4, 1'b1);
      run_rehash("rehash, AES-256, 16 then 16 bytes", 4'd9, TOKEN_K3_256, msg_iv3, 1'b1, a4, c16_256, 16, T_REHASH_256_16, p16, 1'b1);
      run_rehash("rehash, AES-128, tag of the first pass", 4'd5, TOKEN_K3, msg_iv3, 1'b1, a4, c14, 4, T_REHASH_128_FIRST, p14, 1'b0);
      run_rehash("rehash, sign-only", 4'd5, TOKEN_K3, msg_iv3, 1'b0, a4, p4, 5, T_SIGN, p4, 1'b1);
      // at once after the first pass, while its last block still waits in the packer
      run_rehash("rehash at once, AES-128", 4'd5, TOKEN_K3, msg_iv3, 1'b1, a4, c14, 4, T_REHASH_128, p14, 1'b1, 0);
      run_rehash("rehash at once, sign-only", 4'd5, TOKEN_K3, msg_iv3, 1'b0, a4, p4, 5, T_SIGN, p4, 1'b1, 0);
    end

    // Restreams at every cycle of the AES jobs: a rehash in the cycle in which the first counter
    // block arrives, after a later block has replaced it, and after a first pass whose end
    // stopped a counter block in mid-computation. The second pass is the whole of case 4 or 16.
    for (int delay = 0; delay <= 72; delay++) begin
      run_restream("restream, AES-128", 4'd5, TOKEN_K3, msg_iv3, a4, c4, T4, p4, 0, 1'b0, delay, 0);
      run_restream("restream, AES-256", 4'd9, TOKEN_K3_256, msg_iv3, a4, c16, T16, p4, 0, 1'b0, delay, 0);
      foreach (RESTREAM_FIRST[i]) begin
        foreach (RESTREAM_WAIT[j]) begin
          run_restream("restream, AES-128", 4'd5, TOKEN_K3, msg_iv3, a4, c4, T4, p4, RESTREAM_FIRST[i] % 100,
                       RESTREAM_FIRST[i] >= 100, delay, RESTREAM_WAIT[j]);
          run_restream("restream, AES-256", 4'd9, TOKEN_K3_256, msg_iv3, a4, c16, T16, p4, RESTREAM_FIRST[i] % 100,
                       RESTREAM_FIRST[i] >= 100, delay, RESTREAM_WAIT[j]);
        end
      end
    end

    check(rehash_at_first_block >= 2, $sformatf("%0d rehashes in the cycle of the first counter block", rehash_at_first_block));
    check(rehash_after_later_block >= 2, $sformatf("%0d rehashes after a later counter block", rehash_after_later_block));
    check(stop_before_final_round >= 2, $sformatf("%0d blocks stopped before their final round", stop_before_final_round));
    $display("restream sweep: %0d rehashes at the first counter block, %0d after a later one, %0d blocks stopped early",
             rehash_at_first_block, rehash_after_later_block, stop_before_final_round);

    // Key misses: an unknown token, and the token of an invalid slot
    start_message(4'd9, 32'h12345678, 64'd0, 1'b1);
    while (!key_done) begin
      @(negedge clk);
    end
    check(!key_hit, "unknown token hits");
    wait_idle("unknown token");
    start_message(4'd9, TOKEN_INVALID, 64'd0, 1'b1);
    while (!key_done) begin
      @(negedge clk);
    end
    check(!key_hit, "token of an invalid slot hits");
    wait_idle("invalid slot");

    // Abort in the payload, then a full message must pass
    start_message(4'd5, TOKEN_K3, msg_iv3, 1'b1);
    while (!key_done) begin
      @(negedge clk);
    end
    send_beats(a4, 1'b0, 1'b1, 0);
    send_beats(literal_bytes(512'(C3[511:320]), 24), 1'b1, 1'b0, 0);
    msg_abort = 1'b1;
    @(negedge clk);
    msg_abort = 1'b0;
    waited = 0;
    while (waited < 30) begin
      check(!result_valid && !aad_ready && !pay_ready && !tag_ready, "unit active after abort");
      @(negedge clk);
      waited++;
    end
    wait_idle("abort");
    run_message("case 16 after abort", 4'd9, TOKEN_K3_256, msg_iv3, 1'b1, a4, c16, T16, p4, 1'b1, 0);

    // A new msg_start in the AAD drops the message in flight
    start_message(4'd9, TOKEN_K3_256, msg_iv3, 1'b1);
    while (!key_done) begin
      @(negedge clk);
    end
    send_beats(literal_bytes(512'(A4[159:32]), 16), 1'b0, 1'b0, 0);
    run_message("case 4 after a restart", 4'd5, TOKEN_K3, msg_iv3, 1'b1, a4, c4, T4, p4, 1'b1, 0);

    // A host write to the key in use waits for the lookup, which still reads the old key
    start_message(4'd5, TOKEN_K3, msg_iv3, 1'b1);
    start_edge = cycle;
    key_host_req = 1'b1;
    key_host_addr = 6'd21;
    key_host_wdata = 256'd0;
    while (!key_host_done) begin
      @(negedge clk);
    end
    key_host_req = 1'b0;
    check(cycle - start_edge >= 4, $sformatf("host write done %0d cycles into the lookup", cycle - start_edge));
    while (!key_done) begin
      @(negedge clk);
    end
    send_beats(a4, 1'b0, 1'b1, 0);
    send_beats(c4, 1'b1, 1'b1, 0);
    send_tag(T4, 0);
    waited = 0;
    while (!seen_result && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    check(seen_result && passed, "message with the key replaced during its lookup fails");
    wait_idle("host write during lookup");
    run_message("case 4 with the replaced key", 4'd5, TOKEN_K3, msg_iv3, 1'b1, a4, c4, T4, none, 1'b0, 0);

    $display("crypto_tb with GHASH_DIGIT_BITS = %0d", GHASH_DIGIT_BITS);
    $display("crypto_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "crypto_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #6000000;
    $fatal(1, "crypto_tb timed out at cycle %0d", cycle);
  end

endmodule
