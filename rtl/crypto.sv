// AES-GCM authentication and decryption of one secured UADP message at a time.
// After the key window lookup the AES engine computes H, the first counter block, E(K, J0) twice
// and then the further counter blocks, one block ahead of the payload. The first payload beat can
// so be decrypted while the masks are computed. AAD and payload beats are packed into GHASH blocks
// while the payload is decrypted to the plaintext output, and the tag is checked by two
// different comparators as soon as the length block has left GHASH. A rehash starts the GHASH
// pass again from the AAD with the same key, H and masks, for a message whose payload length
// changed. The payload then starts again at the first counter block, which is kept in the
// keystream register, or computed again if a later block has replaced it.

module crypto #(
  parameter int GHASH_DIGIT_BITS = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         msg_start,
  input  logic [3:0]   msg_group,
  input  logic [31:0]  msg_token,
  input  logic [63:0]  msg_nonce,
  input  logic         msg_encrypted,
  output logic         key_done,
  output logic         key_hit,

  input  logic         aad_valid,
  input  logic [63:0]  aad_data,
  input  logic [3:0]   aad_bytes,
  input  logic         aad_last,
  output logic         aad_ready,

  input  logic         pay_valid,
  input  logic [63:0]  pay_data,
  input  logic [3:0]   pay_bytes,
  input  logic         pay_last,
  output logic         pay_ready,

  output logic         plain_valid,
  output logic [63:0]  plain_data,
  output logic [3:0]   plain_bytes,
  output logic         plain_last,

  input  logic         tag_valid,
  input  logic [127:0] tag_data,
  output logic         tag_ready,

  output logic         masks_ready,
  output logic         result_valid,
  output logic         result_pass,

  input  logic         msg_abort,
  input  logic         msg_rehash,
  output logic         busy,

  input  logic         key_host_req,
  input  logic [5:0]   key_host_addr,
  input  logic [255:0] key_host_wdata,
  output logic         key_host_done
);

  typedef enum logic [2:0] {
    PHASE_LOOKUP,
    PHASE_AAD,
    PHASE_PAYLOAD,
    PHASE_TAG,
    PHASE_CHECK
  } phase_t;

  typedef enum logic [2:0] {
    JOB_NONE,
    JOB_HASH_KEY,
    JOB_MASK_A,
    JOB_MASK_B,
    JOB_KEYSTREAM
  } job_t;

  function automatic logic [31:0] swap_bytes_32(input logic [31:0] value);
    swap_bytes_32 = {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic logic [63:0] swap_bytes_64(input logic [63:0] value);
    swap_bytes_64 = {swap_bytes_32(value[31:0]), swap_bytes_32(value[63:32])};
  endfunction

  // Message state
  logic          active_q;
  phase_t        phase_q;
  logic          encrypted_q;
  logic [63:0]   nonce_q;
  job_t          next_job_q;
  job_t          engine_job_q;
  logic [31:0]   counter_q;
  logic          masks_queued_q;
  logic          payload_ended_q;
  logic          keystream_first_q;
  logic          keystream_later_q;
  logic [127:0]  keystream_q;
  logic          keystream_valid_q;
  logic          keystream_upper_q;
  logic [15:0]   aad_length_q;
  logic [15:0]   text_length_q;
  logic          length_pending_q;
  logic          length_sent_q;
  logic          compare_started_q;
  logic          plain_valid_q;
  logic [63:0]   plain_data_q;
  logic [3:0]    plain_bytes_q;
  logic          plain_last_q;

  // Unit connections
  logic          restart;
  logic          rehash;
  logic          rekey;
  logic          keystream_deliver;
  logic          keystream_stop;
  logic          job_allowed;
  logic          lookup_done;
  logic          lookup_hit;
  logic [255:0]  cipher_key;
  logic          key_256;
  logic [31:0]   key_nonce;
  logic          key_busy;

  logic          engine_load;
  logic          engine_start;
  logic          engine_stop;
  logic          engine_running;
  logic          engine_done;
  logic [127:0]  engine_block;
  logic [127:0]  engine_result;
  logic          deliver;

  logic          in_aad;
  logic          in_payload;
  logic          aad_fire;
  logic          pay_fire;
  logic          tag_fire;
  logic          payload_end;
  logic          beat_ready;
  logic [63:0]   beat_data;
  logic [3:0]    beat_bytes;
  logic          beat_flush;
  logic          packer_valid;
  logic [127:0]  packer_block;
  logic          packer_empty;
  logic          packer_take;

  logic          length_take;
  logic [127:0]  length_block;
  logic          ghash_valid;
  logic [127:0]  ghash_block;
  logic          ghash_ready;
  logic          ghash_idle;
  logic [127:0]  digest;

  logic          compare_start;
  logic          masks_valid;
  logic          check_valid;
  logic          check_pass;

  logic [63:0]   keystream_half;
  logic [63:0]   byte_mask;

  assign restart = msg_start || msg_abort;
  assign rehash = msg_rehash && !restart;

  // Key lookup
  key_store u_key_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .lookup    (msg_start),
    .abort     (msg_abort),
    .group     (msg_group),
    .token     (msg_token),
    .done      (lookup_done),
    .hit       (lookup_hit),
    .key       (cipher_key),
    .key_256   (key_256),
    .key_nonce (key_nonce),
    .busy      (key_busy),
    .host_req  (key_host_req),
    .host_addr (key_host_addr),
    .host_wdata(key_host_wdata),
    .host_done (key_host_done)
  );

  // AES jobs: H, the first counter block of an encrypted message, E(K, J0) twice, then the further
  // counter blocks while the payload lasts. The end of the payload stops only a counter block; the
  // masks are always computed. A counter block waits while the payload has ended, until a rehash
  // may need it.
  assign payload_end = pay_fire && pay_last;
  assign engine_load = active_q && (phase_q == PHASE_LOOKUP) && lookup_done && lookup_hit && !restart;
  assign keystream_stop = payload_end && encrypted_q && engine_job_q == JOB_KEYSTREAM;
  assign engine_stop = restart || keystream_stop || rekey;
  assign job_allowed = next_job_q != JOB_NONE
                    && (next_job_q != JOB_KEYSTREAM || !(payload_ended_q || (payload_end && encrypted_q)));
  assign deliver = engine_done && (engine_job_q != JOB_NONE) && ((engine_job_q != JOB_KEYSTREAM) || !keystream_valid_q);
  assign keystream_deliver = deliver && engine_job_q == JOB_KEYSTREAM;

  // A rehash after a later counter block has replaced the first one in keystream_q, or in the
  // cycle in which a later one arrives, stops the engine and computes the first one again. A later
  // block comes only after both masks, so the engine then holds no other job.
  assign rekey = rehash && (keystream_later_q || (keystream_deliver && keystream_first_q));
  assign engine_start = job_allowed && !engine_running && ((engine_job_q == JOB_NONE) || deliver) && !engine_stop;
  assign engine_block = (next_job_q == JOB_HASH_KEY) ? 128'd0
                      : {swap_bytes_32((next_job_q == JOB_KEYSTREAM) ? counter_q : 32'd1), nonce_q, key_nonce};

  aes_engine u_aes (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (engine_load),
    .start     (engine_start),
    .stop      (engine_stop),
    .cipher_key(cipher_key),
    .key_256   (key_256),
    .block     (engine_block),
    .running   (engine_running),
    .done      (engine_done),
    .result    (engine_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      next_job_q <= JOB_NONE;
      engine_job_q <= JOB_NONE;
      masks_queued_q <= 1'b0;
    end else if (engine_load) begin
      next_job_q <= JOB_HASH_KEY;
    end else if (rekey) begin
      // next_job_q stays JOB_KEYSTREAM, now for the first counter block
      engine_job_q <= JOB_NONE;
    end else if (keystream_stop) begin
      // the stopped counter block is computed again if a rehash needs it
      engine_job_q <= JOB_NONE;
    end else if (engine_start) begin
      engine_job_q <= next_job_q;
      case (next_job_q)
        JOB_HASH_KEY: begin
          if (encrypted_q) begin
            next_job_q <= JOB_KEYSTREAM;
          end else begin
            next_job_q <= JOB_MASK_A;
          end
        end
        JOB_KEYSTREAM: begin
          if (!masks_queued_q) begin
            next_job_q <= JOB_MASK_A;
            masks_queued_q <= 1'b1;
          end
        end
        JOB_MASK_A: begin
          next_job_q <= JOB_MASK_B;
          masks_queued_q <= 1'b1;
        end
        JOB_MASK_B: begin
          if (encrypted_q) begin
            next_job_q <= JOB_KEYSTREAM;
          end else begin
            next_job_q <= JOB_NONE;
          end
        end
        default: next_job_q <= next_job_q;
      endcase
    end else if (deliver) begin
      engine_job_q <= JOB_NONE;
    end
  end

  // J0 carries counter 1, the first payload block counter 2. counter_q names the next counter
  // block, and a stopped one is started again with its own counter.
  always_ff @(posedge clk) begin
    if (msg_start || rekey) begin
      counter_q <= 32'd2;
    end else if (keystream_stop) begin
      counter_q <= counter_q - 32'd1;
    end else if (engine_start && next_job_q == JOB_KEYSTREAM) begin
      counter_q <= counter_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart || rehash) begin
      payload_ended_q <= 1'b0;
    end else if (payload_end && encrypted_q) begin
      payload_ended_q <= 1'b1;
    end
  end

  // Keystream block for the payload, consumed in two 8-byte halves
  assign keystream_half = keystream_upper_q ? keystream_q[127:64] : keystream_q[63:0];

  always_ff @(posedge clk) begin
    if (keystream_deliver) begin
      keystream_q <= engine_result;
    end
  end

  // keystream_first_q: keystream_q holds or held the first counter block; keystream_later_q: a
  // later one has replaced it. A rehash starts the payload again at the first block: the one in
  // keystream_q, the one delivered in the rehash's own cycle, or the one computed after a rekey.
  always_ff @(posedge clk) begin
    if (!rst_n || restart || rekey) begin
      keystream_valid_q <= 1'b0;
      keystream_upper_q <= 1'b0;
      keystream_first_q <= 1'b0;
      keystream_later_q <= 1'b0;
    end else if (rehash) begin
      keystream_valid_q <= keystream_first_q || keystream_deliver;
      keystream_first_q <= keystream_first_q || keystream_deliver;
      keystream_upper_q <= 1'b0;
    end else if (keystream_deliver) begin
      keystream_valid_q <= 1'b1;
      keystream_first_q <= 1'b1;
      keystream_later_q <= keystream_first_q;
    end else if (payload_end && encrypted_q) begin
      keystream_valid_q <= 1'b0;
      keystream_upper_q <= 1'b0;
    end else if (pay_fire && encrypted_q) begin
      if (keystream_upper_q) begin
        keystream_valid_q <= 1'b0;
      end
      keystream_upper_q <= !keystream_upper_q;
    end
  end

  // Message sequence
  assign in_aad = active_q && (phase_q == PHASE_AAD);
  assign in_payload = active_q && (phase_q == PHASE_PAYLOAD);
  assign aad_ready = in_aad && beat_ready;
  assign pay_ready = in_payload && beat_ready && (!encrypted_q || keystream_valid_q);
  assign tag_ready = active_q && (phase_q == PHASE_TAG);
  assign aad_fire = aad_valid && aad_ready;
  assign pay_fire = pay_valid && pay_ready;
  assign tag_fire = tag_valid && tag_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      phase_q <= PHASE_LOOKUP;
    end else if (restart) begin
      active_q <= msg_start;
      phase_q <= PHASE_LOOKUP;
    end else if (rehash && active_q && phase_q != PHASE_LOOKUP) begin
      phase_q <= PHASE_AAD;
    end else if (active_q) begin
      case (phase_q)
        PHASE_LOOKUP: begin
          if (lookup_done) begin
            active_q <= lookup_hit;
            phase_q <= PHASE_AAD;
          end
        end
        PHASE_AAD: begin
          if (aad_fire && aad_last) begin
            phase_q <= PHASE_PAYLOAD;
          end
        end
        PHASE_PAYLOAD: begin
          if (payload_end) begin
            phase_q <= PHASE_TAG;
          end
        end
        PHASE_TAG: begin
          if (tag_fire) begin
            phase_q <= PHASE_CHECK;
          end
        end
        default: begin
          if (check_valid) begin
            active_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (msg_start) begin
      encrypted_q <= msg_encrypted;
      nonce_q <= msg_nonce;
    end
  end

  // GHASH input: AAD, then ciphertext, each padded, except that a sign-only payload continues the AAD
  assign beat_data = in_aad ? aad_data : pay_data;
  assign beat_bytes = in_aad ? aad_bytes : pay_bytes;
  assign beat_flush = in_aad ? (aad_last && encrypted_q) : pay_last;

  ghash_packer u_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (restart || rehash),
    .beat_valid (aad_fire || pay_fire),
    .beat_data  (beat_data),
    .beat_bytes (beat_bytes),
    .beat_flush (beat_flush),
    .beat_ready (beat_ready),
    .block_valid(packer_valid),
    .block      (packer_block),
    .block_take (packer_take),
    .empty      (packer_empty)
  );

  always_ff @(posedge clk) begin
    if (restart || rehash) begin
      aad_length_q <= 16'd0;
      text_length_q <= 16'd0;
    end else if (aad_fire || (pay_fire && !encrypted_q)) begin
      aad_length_q <= aad_length_q + 16'(beat_bytes);
    end else if (pay_fire) begin
      text_length_q <= text_length_q + 16'(beat_bytes);
    end
  end

  // Length block, len(A) || len(C) in bits, big-endian
  assign length_block = {swap_bytes_64({45'd0, text_length_q, 3'd0}), swap_bytes_64({45'd0, aad_length_q, 3'd0})};
  assign length_take = length_pending_q && !packer_valid && ghash_ready;
  assign ghash_valid = packer_valid || length_pending_q;
  assign ghash_block = packer_valid ? packer_block : length_block;
  assign packer_take = packer_valid && ghash_ready;

  ghash_engine #(
    .DIGIT_BITS(GHASH_DIGIT_BITS)
  ) u_ghash (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (restart),
    .rehash     (rehash),
    .key_load   (deliver && engine_job_q == JOB_HASH_KEY),
    .key_block  (engine_result),
    .block_valid(ghash_valid),
    .block      (ghash_block),
    .block_ready(ghash_ready),
    .idle       (ghash_idle),
    .digest     (digest)
  );

  // The length block waits in a register of its own, which keeps the GHASH start select shallow
  always_ff @(posedge clk) begin
    if (!rst_n || restart || rehash) begin
      length_pending_q <= 1'b0;
      length_sent_q <= 1'b0;
      compare_started_q <= 1'b0;
    end else begin
      if (length_take) begin
        length_pending_q <= 1'b0;
        length_sent_q <= 1'b1;
      end else if (active_q && (phase_q == PHASE_TAG || phase_q == PHASE_CHECK) && packer_empty && !length_sent_q) begin
        length_pending_q <= 1'b1;
      end

      if (compare_start) begin
        compare_started_q <= 1'b1;
      end
    end
  end

  // Tag check
  assign compare_start = active_q && (phase_q == PHASE_CHECK) && length_sent_q && ghash_idle && masks_valid && !compare_started_q;

  tag_compare u_tag_compare (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (restart),
    .mask_a_load (deliver && engine_job_q == JOB_MASK_A),
    .mask_b_load (deliver && engine_job_q == JOB_MASK_B),
    .mask        (engine_result),
    .tag_load    (tag_fire),
    .tag         (tag_data),
    .start       (compare_start),
    .digest      (digest),
    .masks_valid (masks_valid),
    .masks_loaded(masks_ready),
    .result_valid(check_valid),
    .result_pass (check_pass)
  );

  // Plaintext output, unused bytes cleared
  for (genvar k = 0; k < 8; k++) begin : g_mask
    assign byte_mask[8*k +: 8] = {8{pay_bytes > 4'(k)}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plain_valid_q <= 1'b0;
      plain_bytes_q <= 4'd0;
      plain_last_q <= 1'b0;
    end else begin
      plain_valid_q <= pay_fire && !restart && !rehash;
      if (pay_fire) begin
        plain_bytes_q <= pay_bytes;
        plain_last_q <= pay_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pay_fire) begin
      plain_data_q <= (pay_data ^ (encrypted_q ? keystream_half : 64'd0)) & byte_mask;
    end
  end

  // Every encrypted payload beat, in either pass, is decrypted with its own counter block:
  // counter 2 for bytes 0 to 15 of the pass, counter 3 for bytes 16 to 31 and so on. The counter
  // of each engine job and of the block in keystream_q are followed here. Simulation only.
  logic [31:0] check_engine_counter;
  logic [31:0] check_keystream_counter;

  always @(posedge clk) begin
    if (engine_start && next_job_q == JOB_KEYSTREAM) begin
      check_engine_counter <= counter_q;
    end
    if (keystream_deliver) begin
      check_keystream_counter <= check_engine_counter;
    end
    if (rst_n && pay_fire && encrypted_q) begin
      assert (check_keystream_counter == 32'd2 + 32'(text_length_q[15:4]));
    end
  end

  assign key_done = lookup_done;
  assign key_hit = lookup_hit;
  assign plain_valid = plain_valid_q;
  assign plain_data = plain_data_q;
  assign plain_bytes = plain_bytes_q;
  assign plain_last = plain_last_q;
  assign result_valid = check_valid;
  assign result_pass = check_pass;
  assign busy = active_q || key_busy || plain_valid_q || check_valid;

endmodule
