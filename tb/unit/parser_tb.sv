// Parser unit test with behavioral match, crypto, seqcheck and image
`timescale 1ns / 1ps

module parser_tb;

    // latencies of the crypto stub; the throughput case uses the planned AES-256 ones
    int key_latency = 6;
    int hash_latency = 3;
    int stream_latency = 5;
    int block_latency = 2;
    int result_latency = 3;

    logic clk = 1'b0;
    logic clk_sw = 1'b0;
    logic rst_n = 1'b0;
    logic sw_rst_n = 1'b0;
    logic rx_enable = 1'b1;

    always #0.5 clk = !clk;
    always #1.6 clk_sw = !clk_sw;

    // AXI4-Stream source
    logic        s_axis_tvalid = 1'b0;
    logic [63:0] s_axis_tdata = 64'd0;
    logic [7:0]  s_axis_tkeep = 8'd0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tready;

    // ingress to parser
    logic        rd_valid;
    logic [63:0] rd_data;
    logic [7:0]  rd_keep;
    logic        rd_last;
    logic        rd_user;
    logic        rd_perr;
    logic        rd_take;
    logic        rd_rewind;
    logic        rd_release;
    logic        rd_in_reset;
    logic        fifo_empty;

    // parser ports
    logic         busy;
    logic         count_frame;
    logic         count_unmatched;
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
    logic         wr_valid;
    logic         wr_ready;
    logic [7:0]   wr_reader;
    logic [8:0]   wr_word;
    logic [63:0]  wr_data;
    logic         perr_valid;
    logic [3:0]   perr_code;
    logic         perr_reader_valid;
    logic [7:0]   perr_reader;

    // The parser runs on a gated clock with the enable of the top: its own busy, any
    // request arriving at it, and the reset. A unit that drops busy too early
    // misses an edge and fails a case.
    logic fifo_rst_n = 1'b0;
    logic gate_enable;
    logic gate_latched = 1'b0;
    logic parser_clk;

    assign gate_enable = busy || rd_valid || rd_in_reset || key_done || plain_valid || result_valid || cmp_done
                      || res_valid || !rst_n;
    always_latch begin
        if (!clk) begin
            gate_latched = gate_enable;
        end
    end
    assign parser_clk = clk && gate_latched;

    ingress u_ingress (.*, .rst_n(fifo_rst_n));
    parser u_parser (.*, .clk(parser_clk));

    // ------------------------------------------------------------------
    // The crypto stub decrypts by identity, and its tag is an order-sensitive
    // checksum of the AAD and payload bytes it received, so a wrong byte on either
    // stream fails the message. The frame builder computes the same checksum.
    function automatic logic [127:0] mix(logic [127:0] sum, logic [7:0] value, logic [15:0] index,
                                         logic payload);
        return {sum[120:0], sum[127:121]} ^ {payload, 95'd0, index, 8'd0, value};
    endfunction

    // ------------------------------------------------------------------
    // match stub: eight-cycle pipeline over a small table
    typedef struct packed {
        logic        hit;
        logic [7:0]  reader;
        logic [63:0] cfg;
    } result_t;

    result_t readers [logic [97:0]];
    result_t match_pipe [8];
    logic    match_valid [8];

    function automatic logic [63:0] make_cfg(int offset, int data_bytes, int group, bit encrypt_required,
                                             int timeout);
        logic [63:0] cfg;
        cfg = 64'd0;
        cfg[8:0] = 9'(offset);
        cfg[21:9] = 13'(data_bytes);
        cfg[25:22] = 4'(group);
        cfg[26] = encrypt_required;
        cfg[27] = 1'b1;
        cfg[38:28] = 11'(timeout);
        return cfg;
    endfunction

    task automatic add_reader(int pub_type, logic [63:0] pub_id, int group_id, int writer_id, int reader,
                              int offset, int data_bytes, int group, bit encrypt_required);
        result_t entry;
        entry.hit = 1'b1;
        entry.reader = 8'(reader);
        entry.cfg = make_cfg(offset, data_bytes, group, encrypt_required, 100 + reader);
        readers[{2'(pub_type), pub_id, 16'(group_id), 16'(writer_id)}] = entry;
    endtask

    always_ff @(posedge clk) begin
        result_t entry;
        logic [97:0] key;
        key = {lk_pub_type, lk_pub_id, lk_group_id, lk_writer_id};
        entry = '0;
        if (readers.exists(key)) begin
            entry = readers[key];
        end
        match_pipe[0] <= entry;
        match_valid[0] <= lk_valid && lk_ready && rst_n;
        for (int i = 1; i < 8; i++) begin
            match_pipe[i] <= match_pipe[i-1];
            match_valid[i] <= match_valid[i-1];
        end
    end

    assign res_valid = match_valid[7];
    assign res_hit = match_pipe[7].hit;
    assign res_reader = match_pipe[7].reader;
    assign res_cfg = match_pipe[7].cfg;

    // ------------------------------------------------------------------
    // crypto stub
    logic [31:0] known_token [16];
    typedef enum int {C_IDLE, C_KEY, C_AAD, C_PAY, C_TAG, C_CHECK} crypto_t;
    crypto_t      crypto_state = C_IDLE;
    int           crypto_timer;
    int           hash_timer;
    int           stream_timer;
    int           beats_in_block;
    logic [127:0] crypto_sum;
    logic [15:0]  aad_index;
    logic [15:0]  pay_index;
    logic         crypto_pass;
    int           key_lookups = 0;

    assign aad_ready = crypto_state == C_AAD && hash_timer == 0;
    assign pay_ready = crypto_state == C_PAY && stream_timer == 0;
    assign tag_ready = crypto_state == C_TAG;
    assign masks_ready = 1'b1;

    always_ff @(posedge clk) begin
        key_done <= 1'b0;
        result_valid <= 1'b0;
        plain_valid <= 1'b0;
        if (hash_timer > 0) begin
            hash_timer <= hash_timer - 1;
        end
        if (stream_timer > 0) begin
            stream_timer <= stream_timer - 1;
        end
        if (!rst_n || msg_abort) begin
            crypto_state <= C_IDLE;
        end else if (msg_rehash) begin
            // the same message hashed again with the key it has
            crypto_state <= C_AAD;
            crypto_sum <= 128'd0;
            aad_index <= 16'd0;
            pay_index <= 16'd0;
            hash_timer <= hash_latency;
            stream_timer <= stream_latency;
            beats_in_block <= 0;
        end else if (msg_start) begin
            crypto_state <= C_KEY;
            crypto_timer <= key_latency;
            crypto_sum <= 128'd0;
            aad_index <= 16'd0;
            pay_index <= 16'd0;
            key_lookups <= key_lookups + 1;
        end else begin
            case (crypto_state)
                C_KEY: begin
                    if (crypto_timer > 1) begin
                        crypto_timer <= crypto_timer - 1;
                    end else begin
                        key_done <= 1'b1;
                        key_hit <= known_token[msg_group] == msg_token;
                        crypto_state <= known_token[msg_group] == msg_token ? C_AAD : C_IDLE;
                        hash_timer <= hash_latency;
                        stream_timer <= stream_latency;
                        beats_in_block <= 0;
                    end
                end
                C_AAD: begin
                    if (aad_valid && aad_ready) begin
                        logic [127:0] sum;
                        sum = crypto_sum;
                        for (int i = 0; i < int'(aad_bytes); i++) begin
                            sum = mix(sum, aad_data[8*i +: 8], aad_index + 16'(i), 1'b0);
                        end
                        crypto_sum <= sum;
                        aad_index <= aad_index + 16'(aad_bytes);
                        if (aad_last) begin
                            crypto_state <= C_PAY;
                        end
                    end
                end
                C_PAY: begin
                    if (pay_valid && pay_ready) begin
                        logic [127:0] sum;
                        sum = crypto_sum;
                        for (int i = 0; i < int'(pay_bytes); i++) begin
                            sum = mix(sum, pay_data[8*i +: 8], pay_index + 16'(i), 1'b1);
                        end
                        crypto_sum <= sum;
                        pay_index <= pay_index + 16'(pay_bytes);
                        plain_valid <= 1'b1;
                        plain_data <= pay_data;
                        plain_bytes <= pay_bytes;
                        plain_last <= pay_last;
                        if (beats_in_block == 1) begin
                            stream_timer <= block_latency;
                            beats_in_block <= 0;
                        end else begin
                            beats_in_block <= 1;
                        end
                        if (pay_last) begin
                            crypto_state <= C_TAG;
                        end
                    end
                end
                C_TAG: begin
                    if (tag_valid && tag_ready) begin
                        crypto_pass <= tag_data == crypto_sum;
                        crypto_timer <= result_latency;
                        crypto_state <= C_CHECK;
                    end
                end
                C_CHECK: begin
                    if (crypto_timer > 1) begin
                        crypto_timer <= crypto_timer - 1;
                    end else begin
                        result_valid <= 1'b1;
                        result_pass <= crypto_pass;
                        crypto_state <= C_IDLE;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // seqcheck stub: a compare answers four cycles after it is taken
    logic [3:0] done_pipe = 4'd0;
    logic [3:0] accept_pipe = 4'd0;
    bit         reject_reader [256];

    always_ff @(posedge clk) begin
        done_pipe <= {done_pipe[2:0], cmp_valid && cmp_ready && rst_n};
        accept_pipe <= {accept_pipe[2:0], cmp_status == 4'd0 && !reject_reader[cmp_reader]};
    end

    assign cmp_done = done_pipe[3];
    assign cmp_accept = accept_pipe[3];

    // image stub, ready most of the time; lookups and compares stall too in the
    // random case
    bit random_ready = 0;

    always_ff @(posedge clk) begin
        wr_ready <= $urandom_range(0, 4) != 0;
        if (random_ready) begin
            lk_ready <= $urandom_range(0, 3) != 0;
            cmp_ready <= $urandom_range(0, 3) != 0;
        end else begin
            lk_ready <= 1'b1;
            cmp_ready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // observed and expected records
    string got_events [$];
    string got_compares [$];
    string got_writes [$];
    string want_events [$];
    string want_compares [$];
    string want_writes [$];
    int    frames_counted = 0;
    int    unmatched_counted = 0;
    int    want_frames = 0;
    int    want_unmatched = 0;
    int    message_starts [$];
    int    cycle = 0;

    int gated_cycles = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (!gate_latched) begin
            gated_cycles <= gated_cycles + 1;
        end
        if (perr_valid) begin
            got_events.push_back($sformatf("error %0d reader %0d/%0d", perr_code, perr_reader_valid,
                                           perr_reader));
        end
        if (cmp_valid && cmp_ready) begin
            got_compares.push_back($sformatf("reader %0d seq %0d nonce %0h gen %0d timeout %0d key %0d status %0d",
                                             cmp_reader, cmp_seq, cmp_nonce_seq, cmp_gen, cmp_timeout,
                                             cmp_keyframe, cmp_status));
        end
        if (wr_valid && wr_ready) begin
            got_writes.push_back($sformatf("reader %0d word %0d data %h", wr_reader, wr_word, wr_data));
        end
        if (result_valid && !result_pass) begin
            got_events.push_back("tag failed");
        end
        if (count_frame) begin
            frames_counted++;
        end
        if (count_unmatched) begin
            unmatched_counted++;
        end
        if (msg_start) begin
            message_starts.push_back(cycle);
        end
    end

    // ------------------------------------------------------------------
    // frame builder
    logic [7:0]  frame [$];
    logic [7:0]  body [$];
    int          aad_begin;
    int          header_stop;
    int          payload_stop;
    logic [31:0] frame_token;
    logic [63:0] frame_nonce;

    task automatic put(logic [7:0] value);
        frame.push_back(value);
    endtask

    task automatic put_le(logic [63:0] value, int bytes);
        for (int i = 0; i < bytes; i++) begin
            frame.push_back(value[8*i +: 8]);
        end
    endtask

    task automatic ethernet(bit vlan);
        frame.delete();
        put_le(64'h0000_0102_0304_0506, 6);
        put_le(64'h0000_1112_1314_1516, 6);
        if (vlan) begin
            put(8'h81);
            put(8'h00);
            put(8'h20);
            put(8'h05);
        end
        put(8'hB6);
        put(8'h2C);
        aad_begin = frame.size();
    endtask

    // NetworkMessage, group and payload headers up to the security header
    task automatic network_header(int pub_type, logic [63:0] pub_id, bit flags2, bit class_id,
                                  logic [3:0] group_options, int group_id, int count, int writers [],
                                  bit timestamp, bit picoseconds);
        put(8'hF1);
        put({flags2, picoseconds, timestamp, 1'b1, class_id, 1'b0, 2'(pub_type)});
        if (flags2) begin
            put(8'h00);
        end
        put_le(pub_id, 1 << pub_type);
        if (class_id) begin
            put_le(64'h0123_4567_89AB_CDEF, 8);
            put_le(64'hFEDC_BA98_7654_3210, 8);
        end
        put({4'd0, group_options[3:1], 1'b1});
        put_le(64'(group_id), 2);
        if (group_options[1]) put_le(64'h0000_0000_0102_0304, 4);
        if (group_options[2]) put_le(64'h0000_0000_0000_0506, 2);
        if (group_options[3]) put_le(64'h0000_0000_0000_0708, 2);
        put(8'(count));
        foreach (writers[i]) begin
            put_le(64'(writers[i]), 2);
        end
        if (timestamp) put_le(64'h1122_3344_5566_7788, 8);
        if (picoseconds) put_le(64'h0000_0000_0000_99AA, 2);
    endtask

    task automatic security_header(bit encrypted, logic [31:0] token, logic [31:0] nonce_sequence);
        frame_token = token;
        frame_nonce = {nonce_sequence, 32'hC0DE_0000 + token};
        put({6'd0, encrypted, 1'b1});
        put_le(64'(token), 4);
        put(8'd8);
        put_le(frame_nonce, 8);
        header_stop = frame.size();
    endtask

    // DataSetMessage: header fields from the flags, then the body bytes of the body queue
    task automatic data_set_message(logic [7:0] flags1, logic [7:0] flags2, int sequence_number);
        put(flags1);
        if (flags1[7]) put(flags2);
        if (flags1[3]) put_le(64'(sequence_number), 2);
        if (flags2[4] && flags1[7]) put_le(64'h0102_0304_0506_0708, 8);
        if (flags2[5] && flags1[7]) put_le(64'h0000_0000_0000_0A0B, 2);
        if (flags1[4]) put_le(64'h0000_0000_0000_0C0D, 2);
        if (flags1[5]) put_le(64'h0000_0000_0E0F_1011, 4);
        if (flags1[6]) put_le(64'h0000_0000_1213_1415, 4);
        foreach (body[i]) begin
            put(body[i]);
        end
    endtask

    int random_data_bytes [4][6];

    function automatic logic [63:0] random_publisher(int publisher_type);
        case (publisher_type)
            0:       return 64'h71;
            1:       return 64'h7172;
            2:       return 64'h7172_7374;
            default: return 64'h7172_7374_7576_7778;
        endcase
    endfunction

    task automatic make_body(int bytes, int seed);
        body.delete();
        for (int i = 0; i < bytes; i++) begin
            body.push_back(8'(seed * 37 + i * 11 + 5));
        end
    endtask

    // expected image words of the body queue
    task automatic expect_body(int reader, int offset);
        for (int word = 0; word < (body.size() + 7) / 8; word++) begin
            logic [63:0] data;
            data = 64'd0;
            for (int i = 0; i < 8; i++) begin
                if (8 * word + i < body.size()) begin
                    data[8*i +: 8] = body[8 * word + i];
                end
            end
            want_writes.push_back($sformatf("reader %0d word %0d data %h", reader, (offset + word) % 512, data));
        end
    endtask

    task automatic expect_compare(int reader, int sequence_number, bit key_frame, int status);
        want_compares.push_back($sformatf("reader %0d seq %0d nonce %0h gen %0d timeout %0d key %0d status %0d",
                                          reader, sequence_number, frame_nonce[63:32], frame_token[3:0],
                                          100 + reader, key_frame, status));
    endtask

    task automatic expect_event(int code, int reader);
        if (reader < 0) begin
            want_events.push_back($sformatf("error %0d reader 0/0", code));
        end else begin
            want_events.push_back($sformatf("error %0d reader 1/%0d", code, reader));
        end
    endtask

    // tag over the AAD and payload, then padding
    task automatic finish(bit good_tag, int padding);
        logic [127:0] sum;
        payload_stop = frame.size();
        sum = 128'd0;
        for (int i = aad_begin; i < header_stop; i++) begin
            sum = mix(sum, frame[i], 16'(i - aad_begin), 1'b0);
        end
        for (int i = header_stop; i < payload_stop; i++) begin
            sum = mix(sum, frame[i], 16'(i - header_stop), 1'b1);
        end
        if (!good_tag) begin
            sum[5] = !sum[5];
        end
        put_le(sum[63:0], 8);
        put_le(sum[127:64], 8);
        for (int i = 0; i < padding; i++) begin
            put(8'h00);
        end
    endtask

    // frames wait in a queue and are sent back to back by the source
    typedef struct {
        logic [7:0] bytes [$];
        bit         user;
        int         pace;
    } packet_t;

    packet_t packets [$];
    bit      mutate = 0;

    // A paced frame gets a gap of pace clk_sw cycles before each beat after the
    // header, and three times that before its last beat.
    task automatic send(bit user = 1'b0, int pace = 0);
        packet_t packet;
        packet.bytes = frame;
        packet.user = user;
        packet.pace = pace;
        packets.push_back(packet);
        want_frames++;
    endtask

    initial begin
        forever begin
            @(negedge clk_sw);
            s_axis_tvalid = 1'b0;
            if (packets.size() != 0) begin
                packet_t packet;
                int words;
                packet = packets.pop_front();
                words = (packet.bytes.size() + 7) / 8;
                for (int w = 0; w < words; w++) begin
                    if (packet.pace != 0 && w >= 5) begin
                        s_axis_tvalid = 1'b0;
                        repeat (w == words - 1 ? 3 * packet.pace : packet.pace) @(negedge clk_sw);
                    end
                    s_axis_tvalid = 1'b1;
                    s_axis_tkeep = 8'd0;
                    s_axis_tdata = 64'd0;
                    for (int i = 0; i < 8; i++) begin
                        if (8 * w + i < packet.bytes.size()) begin
                            s_axis_tdata[8*i +: 8] = packet.bytes[8 * w + i];
                            s_axis_tkeep[i] = 1'b1;
                        end
                    end
                    s_axis_tlast = w == words - 1;
                    s_axis_tuser = s_axis_tlast && packet.user;
                    do begin
                        @(posedge clk_sw);
                        #0.1;
                    end while (!s_axis_tready && sw_rst_n);
                    @(negedge clk_sw);
                    if (!sw_rst_n) begin
                        break;
                    end
                end
                s_axis_tvalid = 1'b0;
            end
        end
    end

    task automatic wait_idle();
        int quiet;
        quiet = 0;
        while (quiet < 200) begin
            @(posedge clk);
            if (busy || !fifo_empty || packets.size() != 0 || s_axis_tvalid) begin
                quiet = 0;
            end else begin
                quiet++;
            end
        end
    endtask

    // trace of the frame sequencing, with +trace
    bit trace = 0;
    initial trace = $test$plusargs("trace");
    always_ff @(posedge clk) begin
        if (trace && (u_parser.u_control.state != $past(u_parser.u_control.state) || perr_valid || msg_start
                      || key_done || result_valid || tag_valid && tag_ready || msg_abort
                      || u_parser.guessing != $past(u_parser.guessing))) begin
            $display("%0d state %s hp %s fs %s pp %s start %b key %b/%b res %b/%b tag %b abort %b perr %b/%0d guess %b",
                     cycle, u_parser.u_control.state.name(), u_parser.u_header.step.name(),
                     u_parser.u_stream.stage.name(), u_parser.u_payload.state.name(), msg_start, key_done,
                     key_hit, result_valid, result_pass, tag_valid && tag_ready, msg_abort, perr_valid,
                     perr_code, u_parser.guessing);
        end
    end

    // ------------------------------------------------------------------
    // cases
    int errors = 0;

    task automatic compare_lists(string name, ref string got [$], ref string want [$]);
        if (mutate && name == "writes" && want.size() != 0) begin
            want[0] = {want[0], " changed"};
        end
        for (int i = 0; i < got.size() || i < want.size(); i++) begin
            string g;
            string w;
            g = i < got.size() ? got[i] : "(none)";
            w = i < want.size() ? want[i] : "(none)";
            if (g != w) begin
                $display("ERROR %s %0d: got '%s' expected '%s'", name, i, g, w);
                errors++;
            end
        end
    endtask

    int writers1 [] = '{16'h0101};

    initial begin
        int writers3 [];
        int writers2 [];
        int group_writers [];
        int first;
        int last_start;

        if ($test$plusargs("mutate")) begin
            mutate = 1;
        end
        for (int g = 0; g < 16; g++) begin
            known_token[g] = 32'h0000_1000 + g;
        end
        add_reader(0, 64'h42, 16'h0010, 16'h0101, 1, 10, 1, 2, 1'b0);
        add_reader(0, 64'h42, 16'h0010, 16'h0102, 2, 20, 4, 2, 1'b0);
        add_reader(1, 64'hBEEF, 16'h0020, 16'h0201, 3, 40, 20, 3, 1'b1);
        add_reader(2, 64'hCAFE_F00D, 16'h0030, 16'h0301, 4, 100, 10, 5, 1'b0);
        add_reader(2, 64'hCAFE_F00D, 16'h0030, 16'h0302, 5, 110, 7, 5, 1'b0);
        add_reader(3, 64'h0123_4567_89AB_CDEF, 16'h0040, 16'h0401, 6, 508, 12, 6, 1'b1);
        add_reader(0, 64'h42, 16'h0010, 16'h0103, 7, 200, 2, 2, 1'b0);
        add_reader(0, 64'h42, 16'h0010, 16'h0104, 8, 300, 30, 2, 1'b0);
        add_reader(2, 64'hCAFE_F00D, 16'h0030, 16'h0303, 9, 130, 3, 7, 1'b0);
        add_reader(1, 64'h0777, 16'h0050, 16'h0501, 10, 0, 400, 8, 1'b0);
        add_reader(0, 64'h43, 16'h0010, 16'h0601, 11, 60, 6, 2, 1'b0);

        repeat (5) @(negedge clk_sw);
        rst_n = 1'b1;
        fifo_rst_n = 1'b1;
        sw_rst_n = 1'b1;
        repeat (5) @(negedge clk);

        // 1. smallest secured frame: Byte PublisherId, one key frame of 1 byte, padded to 60
        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0010);
        make_body(1, 1);
        data_set_message(8'h09, 8'h00, 100);
        expect_compare(1, 100, 1, 0);
        expect_body(1, 10);
        finish(1, 3);
        send();

        // 2. the same with a 4-byte body, exactly 60 bytes
        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, '{16'h0102}, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0011);
        make_body(4, 2);
        data_set_message(8'h09, 8'h00, 101);
        expect_compare(2, 101, 1, 0);
        expect_body(2, 20);
        finish(1, 0);
        send();

        // 3. 802.1Q, UInt16 PublisherId, ExtendedFlags2, ClassId, all group options,
        //    timestamp and picoseconds, DataSetMessage with Flags2, status and versions
        ethernet(1);
        network_header(1, 64'hBEEF, 1, 1, 4'b1110, 16'h0020, 1, '{16'h0201}, 1, 1);
        security_header(1, 32'h0000_1003, 32'h0000_0012);
        make_body(20, 3);
        data_set_message(8'hF9, 8'h30, 102);
        expect_compare(3, 102, 1, 0);
        expect_body(3, 40);
        finish(1, 0);
        send();

        // 4. UInt32 PublisherId, three DataSetMessages with Sizes: a key frame, a
        //    keep-alive and one without a reader
        ethernet(0);
        writers3 = '{16'h0301, 16'h0302, 16'h0399};
        network_header(2, 64'hCAFE_F00D, 0, 0, 4'd0, 16'h0030, 3, writers3, 0, 0);
        security_header(1, 32'h0000_1005, 32'h0000_0013);
        begin
            int sizes_at;
            logic [7:0] saved [$];
            sizes_at = frame.size();
            put_le(64'd0, 6);
            make_body(10, 4);
            first = frame.size();
            data_set_message(8'h19, 8'h00, 200);
            frame[sizes_at] = 8'(frame.size() - first);
            expect_compare(4, 200, 1, 0);
            expect_body(4, 100);
            body.delete();
            first = frame.size();
            data_set_message(8'h89, 8'h03, 201);
            frame[sizes_at + 2] = 8'(frame.size() - first);
            expect_compare(5, 201, 0, 0);
            make_body(5, 9);
            first = frame.size();
            data_set_message(8'h09, 8'h00, 202);
            frame[sizes_at + 4] = 8'(frame.size() - first);
        end
        want_unmatched++;
        finish(1, 0);
        send();

        // 5. UInt64 PublisherId, a message that is only signed
        ethernet(0);
        network_header(3, 64'h0123_4567_89AB_CDEF, 0, 0, 4'd0, 16'h0040, 1, '{16'h0401}, 0, 0);
        security_header(0, 32'h0000_1006, 32'h0000_0014);
        make_body(12, 5);
        data_set_message(8'h09, 8'h00, 103);
        expect_compare(6, 103, 1, 15);
        finish(1, 0);
        send();

        // 6. padded 60-byte frame whose key frame has Flags2, so the first length guess
        //    is wrong and the message is started again
        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, '{16'h0103}, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0015);
        make_body(2, 6);
        data_set_message(8'h89, 8'h00, 104);
        expect_compare(7, 104, 1, 0);
        expect_body(7, 200);
        finish(1, 1);
        send();

        // 7. padded 60-byte keep-alive of a reader whose body cannot fit
        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, '{16'h0104}, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0016);
        body.delete();
        data_set_message(8'h89, 8'h03, 105);
        expect_compare(8, 105, 0, 0);
        finish(1, 3);
        send();

        // 8. frame cut inside the security header
        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 0, 0);
        put(8'h03);
        put(8'h02);
        expect_event(2, -1);
        send();

        // 9. wrong EtherType
        ethernet(0);
        frame[12] = 8'h08;
        frame[13] = 8'h00;
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0017);
        make_body(1, 1);
        data_set_message(8'h09, 8'h00, 106);
        finish(1, 0);
        expect_event(1, -1);
        send();

        // 10. bad NonceLength
        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0018);
        frame[header_stop - 9] = 8'd12;
        make_body(1, 1);
        data_set_message(8'h09, 8'h00, 107);
        finish(1, 0);
        expect_event(1, -1);
        send();

        // 11. Count above 16
        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 17, '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17},
                       0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0019);
        finish(1, 0);
        expect_event(8, -1);
        send();

        // 12. two bytes after the tag of a frame longer than 60 bytes
        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, '{16'h0102}, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_001A);
        make_body(4, 7);
        data_set_message(8'h09, 8'h00, 108);
        finish(1, 2);
        expect_event(6, -1);
        send();

        // 13. no reader, no key, failing tag, bad frame
        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, '{16'h0999}, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_001B);
        make_body(1, 1);
        data_set_message(8'h09, 8'h00, 109);
        finish(1, 3);
        want_unmatched++;
        expect_event(3, -1);
        send();

        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 0, 0);
        security_header(1, 32'h0000_7777, 32'h0000_001C);
        make_body(1, 1);
        data_set_message(8'h09, 8'h00, 110);
        finish(1, 3);
        expect_event(4, 1);
        send();

        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_001D);
        make_body(1, 1);
        data_set_message(8'h09, 8'h00, 111);
        expect_compare(1, 111, 1, 0);
        expect_body(1, 10);
        finish(0, 3);
        want_events.push_back("tag failed");
        expect_event(5, 1);
        send();

        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_001E);
        make_body(1, 1);
        data_set_message(8'h09, 8'h00, 112);
        finish(1, 3);
        expect_event(7, -1);
        send(1'b1);

        // 14. DataSetMessage errors: another group, a delta frame and a wrong body length
        ethernet(0);
        writers3 = '{16'h0301, 16'h0303, 16'h0302};
        network_header(2, 64'hCAFE_F00D, 0, 0, 4'd0, 16'h0030, 3, writers3, 0, 0);
        security_header(1, 32'h0000_1005, 32'h0000_001F);
        begin
            int sizes_at;
            sizes_at = frame.size();
            put_le(64'd0, 6);
            make_body(10, 10);
            first = frame.size();
            data_set_message(8'h89, 8'h01, 300);
            frame[sizes_at] = 8'(frame.size() - first);
            expect_compare(4, 300, 0, 13);
            make_body(3, 11);
            first = frame.size();
            data_set_message(8'h09, 8'h00, 301);
            frame[sizes_at + 2] = 8'(frame.size() - first);
            expect_compare(9, 301, 1, 11);
            make_body(6, 12);
            first = frame.size();
            data_set_message(8'h09, 8'h00, 302);
            frame[sizes_at + 4] = 8'(frame.size() - first);
            expect_compare(5, 302, 1, 14);
        end
        finish(1, 0);
        send();

        // 15. a frame longer than the FIFO: 400-byte body
        ethernet(0);
        network_header(1, 64'h0777, 0, 0, 4'd0, 16'h0050, 1, '{16'h0501}, 0, 0);
        security_header(1, 32'h0000_1008, 32'h0000_0020);
        make_body(400, 13);
        data_set_message(8'h09, 8'h00, 113);
        expect_compare(10, 113, 1, 0);
        expect_body(10, 0);
        finish(1, 0);
        send();

        // 16. a reader whose compare is refused gets no body write
        reject_reader[11] = 1;
        ethernet(0);
        network_header(0, 64'h43, 0, 0, 4'd0, 16'h0010, 1, '{16'h0601}, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0021);
        make_body(6, 14);
        data_set_message(8'h09, 8'h00, 114);
        expect_compare(11, 114, 1, 0);
        finish(1, 0);
        send();

        // 17. errors in the order they are found: a frame under 60 bytes is LENGTH, a
        //     bad frame with a wrong EtherType is FORMAT, one without a reader is
        //     NO_READER, and an empty DataSetMessage is compared as DSM_LENGTH
        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0022);
        make_body(1, 1);
        data_set_message(8'h09, 8'h00, 117);
        finish(1, 0);
        expect_event(6, -1);
        send();

        ethernet(0);
        frame[12] = 8'h08;
        frame[13] = 8'h06;
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0023);
        make_body(1, 1);
        data_set_message(8'h09, 8'h00, 118);
        finish(1, 3);
        expect_event(1, -1);
        send(1'b1);

        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, '{16'h0998}, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0024);
        make_body(1, 1);
        data_set_message(8'h09, 8'h00, 119);
        finish(1, 3);
        want_unmatched++;
        expect_event(3, -1);
        send(1'b1);

        ethernet(0);
        writers2 = '{16'h0301, 16'h0302};
        network_header(2, 64'hCAFE_F00D, 0, 0, 4'd0, 16'h0030, 2, writers2, 0, 0);
        security_header(1, 32'h0000_1005, 32'h0000_0025);
        put_le(64'd0, 2);
        make_body(7, 17);
        first = frame.size();
        put_le(64'd0, 2);
        data_set_message(8'h09, 8'h00, 120);
        frame[first] = 8'(frame.size() - first - 2);
        expect_compare(4, 0, 1, 14);
        expect_compare(5, 120, 1, 0);
        expect_body(5, 110);
        finish(1, 0);
        send();

        // 18. padded frames that a switch has tagged, 64 bytes long: a key frame, one
        //     with Flags2 whose first length guess is wrong, and a keep-alive of a
        //     reader whose body cannot fit. Then an untagged 64-byte frame with bytes
        //     after the tag (LENGTH), and a padded tagged frame of 60 bytes, whose
        //     keep-alive has no sequence number
        ethernet(1);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0050);
        make_body(1, 23);
        data_set_message(8'h09, 8'h00, 130);
        expect_compare(1, 130, 1, 0);
        expect_body(1, 10);
        finish(1, 3);
        send();

        ethernet(1);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, '{16'h0103}, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0051);
        make_body(2, 24);
        data_set_message(8'h89, 8'h00, 131);
        expect_compare(7, 131, 1, 0);
        expect_body(7, 200);
        finish(1, 1);
        send();

        ethernet(1);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, '{16'h0104}, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0052);
        body.delete();
        data_set_message(8'h89, 8'h03, 132);
        expect_compare(8, 132, 0, 0);
        finish(1, 3);
        send();

        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, '{16'h0102}, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0053);
        make_body(4, 25);
        data_set_message(8'h09, 8'h00, 133);
        finish(1, 4);
        expect_event(6, -1);
        send();

        ethernet(1);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0054);
        body.delete();
        data_set_message(8'h81, 8'h03, 134);
        expect_compare(1, 0, 0, 13);
        finish(1, 1);
        send();

        wait_idle();

        // 19. frames that arrive slowly: a single key frame whose length is guessed
        //     before the frame ends, the same with Flags2 so that the guess is wrong,
        //     three DataSetMessages sized by the look-ahead, and a tagged 64-byte frame
        //     with Flags2 and padding
        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 1, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0026);
        make_body(1, 18);
        data_set_message(8'h09, 8'h00, 121);
        expect_compare(1, 121, 1, 0);
        expect_body(1, 10);
        finish(1, 0);
        send(1'b0, 12);
        wait_idle();

        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, '{16'h0102}, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0027);
        make_body(4, 19);
        data_set_message(8'h89, 8'h00, 122);
        expect_compare(2, 122, 1, 0);
        expect_body(2, 20);
        finish(1, 0);
        send(1'b0, 12);
        wait_idle();

        ethernet(0);
        writers3 = '{16'h0301, 16'h0302, 16'h0399};
        network_header(2, 64'hCAFE_F00D, 0, 0, 4'd0, 16'h0030, 3, writers3, 0, 0);
        security_header(1, 32'h0000_1005, 32'h0000_0028);
        begin
            int sizes_at;
            sizes_at = frame.size();
            put_le(64'd0, 6);
            make_body(10, 20);
            first = frame.size();
            data_set_message(8'h09, 8'h00, 210);
            frame[sizes_at] = 8'(frame.size() - first);
            expect_compare(4, 210, 1, 0);
            expect_body(4, 100);
            make_body(7, 21);
            first = frame.size();
            data_set_message(8'h09, 8'h00, 211);
            frame[sizes_at + 2] = 8'(frame.size() - first);
            expect_compare(5, 211, 1, 0);
            expect_body(5, 110);
            make_body(3, 22);
            first = frame.size();
            data_set_message(8'h09, 8'h00, 212);
            frame[sizes_at + 4] = 8'(frame.size() - first);
        end
        want_unmatched++;
        finish(1, 0);
        send(1'b0, 12);
        wait_idle();

        ethernet(1);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, '{16'h0103}, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0029);
        make_body(2, 26);
        data_set_message(8'h89, 8'h00, 135);
        expect_compare(7, 135, 1, 0);
        expect_body(7, 200);
        finish(1, 1);
        send(1'b0, 12);
        wait_idle();

        // 20. the switch side is reset while a long frame is streamed: the frame is
        //     dropped as BAD_FRAME and the next one is received normally
        ethernet(0);
        network_header(1, 64'h0777, 0, 0, 4'd0, 16'h0050, 1, '{16'h0501}, 0, 0);
        security_header(1, 32'h0000_1008, 32'h0000_0040);
        make_body(400, 15);
        data_set_message(8'h09, 8'h00, 115);
        finish(1, 0);
        send();
        wait (aad_valid);
        @(negedge clk_sw);
        sw_rst_n = 1'b0;
        fifo_rst_n = 1'b0;
        repeat (20) @(negedge clk);
        fifo_rst_n = 1'b1;
        @(negedge clk_sw);
        sw_rst_n = 1'b1;
        expect_event(7, -1);
        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0041);
        make_body(1, 16);
        data_set_message(8'h09, 8'h00, 116);
        expect_compare(1, 116, 1, 0);
        expect_body(1, 10);
        finish(1, 3);
        send();
        wait_idle();

        // 21. receive disabled: frames are dropped without events, and counted
        rx_enable = 1'b0;
        ethernet(0);
        network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 0, 0);
        security_header(1, 32'h0000_1002, 32'h0000_0030);
        make_body(1, 1);
        data_set_message(8'h09, 8'h00, 120);
        finish(1, 3);
        send();
        wait_idle();
        rx_enable = 1'b1;

        // 22. random valid frames: header options, DataSetMessage layouts and types,
        //     arrival pace, and stalls on the lookup, compare and image ports
        random_ready = 1;
        for (int t = 0; t < 4; t++) begin
            for (int w = 0; w < 6; w++) begin
                random_data_bytes[t][w] = $urandom_range(1, 40);
                add_reader(t, random_publisher(t), 16'h0070, 16'h0700 + w, 40 + 6 * t + w, 300 + 8 * (6 * t + w),
                           random_data_bytes[t][w], 9, 1'b0);
            end
        end
        for (int n = 0; n < 60; n++) begin
            int type_index;
            int count;
            int sizes_at;
            int writer_index [];
            int writer_ids [];
            bit matched;
            type_index = $urandom_range(0, 3);
            count = $urandom_range(1, 4);
            writer_index = new[count];
            writer_ids = new[count];
            matched = 0;
            for (int i = 0; i < count; i++) begin
                writer_index[i] = ($urandom_range(0, 9) == 0 && (matched || i < count - 1)) ? 6 : $urandom_range(0, 5);
                matched = matched || writer_index[i] < 6;
                writer_ids[i] = writer_index[i] < 6 ? 16'h0700 + writer_index[i] : 16'h07FF;
            end
            ethernet($urandom_range(0, 1));
            network_header(type_index, random_publisher(type_index), $urandom_range(0, 1), $urandom_range(0, 3) == 0,
                           4'($urandom_range(0, 7) << 1), 16'h0070, count, writer_ids, $urandom_range(0, 1),
                           $urandom_range(0, 1));
            security_header($urandom_range(0, 1), 32'h0000_1009, 32'h0000_1000 + n);
            sizes_at = frame.size();
            if (count > 1) begin
                put_le(64'd0, 2 * count);
            end
            for (int i = 0; i < count; i++) begin
                bit key_frame;
                bit valid;
                logic [7:0] flags1;
                logic [7:0] flags2;
                int reader;
                key_frame = $urandom_range(0, 3) != 0;
                valid = $urandom_range(0, 9) != 0;
                flags1 = {1'b0, 3'($urandom_range(0, 7)), 3'b100, valid};
                flags2 = 8'd0;
                if (!key_frame || $urandom_range(0, 1) == 1) begin
                    flags1[7] = 1'b1;
                    flags2 = {2'd0, 2'($urandom_range(0, 3)), key_frame ? 4'd0 : 4'd3};
                end
                if (key_frame && writer_index[i] < 6) begin
                    make_body(random_data_bytes[type_index][writer_index[i]], n + i);
                end else if (key_frame) begin
                    make_body(5, n + i);
                end else begin
                    body.delete();
                end
                first = frame.size();
                data_set_message(flags1, flags2, 1000 * n + i);
                if (count > 1) begin
                    frame[sizes_at + 2 * i] = 8'(frame.size() - first);
                end
                reader = 40 + 6 * type_index + writer_index[i];
                if (writer_index[i] == 6) begin
                    want_unmatched++;
                end else if (valid) begin
                    expect_compare(reader, 1000 * n + i, key_frame, 0);
                    if (key_frame) begin
                        expect_body(reader, 300 + 8 * (6 * type_index + writer_index[i]));
                    end
                end
            end
            finish(1, frame.size() + 16 < 60 ? 60 - 16 - frame.size() : 0);
            send(1'b0, $urandom_range(0, 2) == 0 ? $urandom_range(2, 10) : 0);
        end
        wait_idle();
        random_ready = 0;

        compare_lists("events", got_events, want_events);
        compare_lists("compares", got_compares, want_compares);
        compare_lists("writes", got_writes, want_writes);
        if (frames_counted != want_frames) begin
            $display("ERROR %0d frames counted, expected %0d", frames_counted, want_frames);
            errors++;
        end
        if (unmatched_counted != want_unmatched) begin
            $display("ERROR %0d unmatched counted, expected %0d", unmatched_counted, want_unmatched);
            errors++;
        end

        // 23. back-to-back smallest frames with the planned AES-256 crypto timing
        key_latency = 6;
        hash_latency = 16;
        stream_latency = 61;
        block_latency = 15;
        result_latency = 3;
        message_starts.delete();
        for (int n = 0; n < 12; n++) begin
            ethernet(0);
            network_header(0, 64'h42, 0, 0, 4'd0, 16'h0010, 1, writers1, 0, 0);
            security_header(1, 32'h0000_1002, 32'h0000_0100 + n);
            make_body(1, n);
            data_set_message(8'h09, 8'h00, 400 + n);
            finish(1, 3);
            send();
        end
        wait_idle();
        first = message_starts[4];
        last_start = message_starts[11];
        $display("smallest AES-256 frame: %0d core cycles per frame", (last_start - first) / 7);
        if ((last_start - first) / 7 > 96) begin
            $display("ERROR more than 96 cycles per frame");
            errors++;
        end

        $display("parser clock stopped in %0d of %0d cycles", gated_cycles, cycle);
        if (gated_cycles == 0) begin
            $display("ERROR the parser clock was never stopped");
            errors++;
        end
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

    initial begin
        #500000;
        $display("ERROR time-out");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
