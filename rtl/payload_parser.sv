// Payload pass: Sizes and DataSetMessage headers from the decrypted stream.
// Each DataSetMessage with a reader is compared in the sequence check, and an
// accepted key frame body is written to the image at the reader's offset. The
// content length is reported as soon as it is known, so that the stream and the
// frame length can be checked against it before the tag is sent.
module payload_parser (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        abort,
    input  logic        encrypted,
    input  logic [4:0]  message_count,
    input  logic [3:0]  message_group,
    input  logic [31:0] nonce_sequence,
    input  logic [3:0]  key_generation,
    input  logic        length_known,
    input  logic [15:0] payload_length,
    output logic        length_valid,
    output logic [16:0] length_value,
    output logic        length_ok,
    output logic        length_short,
    output logic        done,

    // plaintext from crypto and flow control
    input  logic        plain_valid,
    input  logic [63:0] plain_data,
    input  logic [3:0]  plain_bytes,
    input  logic        plain_last,
    input  logic        pay_sent,
    output logic        beat_room,

    // slot read port
    output logic [3:0]  slot_index,
    input  logic        slot_hit,
    input  logic [7:0]  slot_reader,
    input  logic [8:0]  slot_offset,
    input  logic [12:0] slot_data_bytes,
    input  logic [3:0]  slot_group,
    input  logic        slot_encrypt_required,
    input  logic [10:0] slot_timeout,

    // sequence check
    output logic        cmp_valid,
    input  logic        cmp_ready,
    output logic [7:0]  cmp_reader,
    output logic [15:0] cmp_seq,
    output logic [31:0] cmp_nonce_seq,
    output logic [3:0]  cmp_gen,
    output logic [10:0] cmp_timeout,
    output logic        cmp_keyframe,
    output logic [3:0]  cmp_status,
    input  logic        cmp_done,
    input  logic        cmp_accept,

    // image
    output logic        wr_valid,
    input  logic        wr_ready,
    output logic [7:0]  wr_reader,
    output logic [8:0]  wr_word,
    output logic [63:0] wr_data
);

    localparam int DEPTH = 3;

    localparam logic [3:0] GROUP         = 4'd11;
    localparam logic [3:0] UNSUPPORTED   = 4'd13;
    localparam logic [3:0] DSM_LENGTH    = 4'd14;
    localparam logic [3:0] SECURITY_MODE = 4'd15;

    typedef enum logic [3:0] {
        IDLE,
        SIZES,
        TOTAL,
        LOAD,
        HEADER,
        EVALUATE,
        COMPARE,
        COMPARE_WAIT,
        BODY,
        SKIP,
        FINISHED
    } state_t;

    state_t      state;
    logic        active;
    logic [3:0]  message_index;
    logic [4:0]  sizes_left;
    logic        one_size_left;
    logic [15:0] sizes [16];
    logic [16:0] size_total;
    logic [15:0] body_left;
    logic [8:0]  body_word;
    logic        body_write;
    logic [2:0]  outstanding;
    logic        length_seen;

    // current DataSetMessage, loaded before its header arrives
    logic [15:0] current_size;
    logic        current_hit;
    logic [8:0]  current_offset;
    logic [12:0] current_data_bytes;
    logic [3:0]  current_group;
    logic        current_encrypt_required;

    // decoded header fields
    logic [4:0]  found_bytes;
    logic [3:0]  found_type;
    logic        found_sequence;
    logic        found_valid;
    logic        last_message;
    logic        body_finished;
    logic [15:0] found_seq;
    logic        compare_needed;
    logic        compare_length_ok;
    logic [15:0] length_less_data;

    // aligner on the payload stream
    logic [2:0]  level;
    logic [7:0]  beat_keep;
    logic        adv_load;
    logic [15:0] adv_bytes;
    logic [63:0] win_data;
    logic [7:0]  win_keep;
    logic        win_ready;
    logic        win_final;

    assign beat_keep = 8'hFF >> (4'd8 - plain_bytes);

    byte_aligner #(
        .DEPTH(DEPTH)
    ) u_aligner (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (start || abort),
        .flush_skip(16'd0),
        .in_valid  (plain_valid && active),
        .in_data   (plain_data),
        .in_keep   (beat_keep),
        .in_last   (plain_last),
        /* verilator lint_off PINCONNECTEMPTY */
        .in_ready  (),
        /* verilator lint_on PINCONNECTEMPTY */
        .level     (level),
        .adv_load  (adv_load),
        .adv_bytes (adv_bytes),
        .win_data  (win_data),
        .win_keep  (win_keep),
        .win_ready (win_ready),
        .win_final (win_final)
    );

    // Plaintext has no back-pressure, so a payload beat goes to crypto only while
    // the aligner has room for it and for every beat still inside crypto.
    always_ff @(posedge clk) begin
        if (!rst_n || start || abort) begin
            outstanding <= 3'd0;
        end else begin
            outstanding <= outstanding + {2'd0, pay_sent} - {2'd0, plain_valid && active};
        end
    end

    assign beat_room = level + outstanding < 3'(DEPTH);

    logic [7:0] byte_at [8];
    logic       bytes_present [9];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            byte_at[i] = win_data[8*i +: 8];
        end
        bytes_present[0] = 1'b1;
        for (int i = 1; i < 9; i++) begin
            bytes_present[i] = bytes_present[i-1] && win_keep[i-1];
        end
    end

    // DataSetMessage header, first stage: flags and sequence number from the window
    // encoding bits of DataSetFlags1 and the top of DataSetFlags2 are not used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  flags1;
    logic [7:0]  flags2;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        has_flags2;
    logic        has_sequence;
    logic [3:0]  fixed_bytes;
    logic [4:0]  header_bytes;
    logic [3:0]  message_type;

    assign flags1 = byte_at[0];
    assign has_flags2 = flags1[7];
    assign flags2 = has_flags2 ? byte_at[1] : 8'd0;
    assign has_sequence = flags1[3];
    assign fixed_bytes = 4'd1 + {3'd0, has_flags2} + (has_sequence ? 4'd2 : 4'd0);
    assign header_bytes = {1'b0, fixed_bytes} + (flags2[4] ? 5'd8 : 5'd0) + (flags2[5] ? 5'd2 : 5'd0)
                        + (flags1[4] ? 5'd2 : 5'd0) + (flags1[5] ? 5'd4 : 5'd0)
                        + (flags1[6] ? 5'd4 : 5'd0);
    assign message_type = flags2[3:0];

    // With Sizes, a DataSetMessage may be shorter than its fixed header fields, and
    // only its own bytes are waited for (it is then DSM_LENGTH or skipped).
    logic [3:0] header_need;
    logic       header_have;
    logic       header_short;

    assign header_need = (message_count != 5'd1 && current_size < {12'd0, fixed_bytes})
                       ? current_size[3:0] : fixed_bytes;
    assign header_have = win_ready && bytes_present[header_need];
    assign header_short = win_ready && win_final && !bytes_present[header_need];

    // second stage: size, status and advance from registered fields
    logic        key_frame;
    logic        keep_alive;
    logic [16:0] expected_size;
    logic [15:0] message_size;
    logic        message_short;
    logic [15:0] header_advance;
    logic [3:0]  status;

    assign key_frame = found_type == 4'd0;
    assign keep_alive = found_type == 4'd3;
    assign expected_size = {12'd0, found_bytes} + (key_frame ? {4'd0, current_data_bytes} : 17'd0);
    assign message_size = (message_count == 5'd1) ? expected_size[15:0] : current_size;
    assign message_short = message_count != 5'd1 && current_size < {11'd0, found_bytes};

    // A header that does not fit in its Sizes entry is DSM_LENGTH before any other
    // check, and the order of the others is GROUP, UNSUPPORTED, DSM_LENGTH and
    // SECURITY_MODE.
    always_comb begin
        if (message_short) begin
            status = DSM_LENGTH;
        end else if (current_group != message_group) begin
            status = GROUP;
        end else if (!found_sequence || !(key_frame || keep_alive)) begin
            status = UNSUPPORTED;
        end else if (message_count != 5'd1 && {1'b0, current_size} != expected_size) begin
            status = DSM_LENGTH;
        end else if (current_encrypt_required && !encrypted) begin
            status = SECURITY_MODE;
        end else begin
            status = 4'd0;
        end
    end

    // A DataSetMessage shorter than its own header is skipped by its Sizes entry.
    assign header_advance = message_short ? current_size : {11'd0, found_bytes};

    // Sizes, two per step
    logic [1:0]  sizes_step;
    logic        sizes_have;
    logic [15:0] size_a;
    logic [15:0] size_b;

    assign sizes_step = one_size_left ? 2'd1 : 2'd2;
    assign sizes_have = win_ready && bytes_present[{1'b0, sizes_step, 1'b0}];
    assign size_a = {byte_at[1], byte_at[0]};
    assign size_b = (sizes_step == 2'd2) ? {byte_at[3], byte_at[2]} : 16'd0;

    // Each pair of sizes is added in the cycle after its step. The total saturates
    // at 65536, which no frame can carry, so a wrapped sum can never pass the
    // length check.
    logic [16:0] size_pair;
    logic        pair_pending;
    logic [17:0] size_raw;
    logic [16:0] size_sum;
    assign size_raw = {1'b0, size_total} + {1'b0, size_pair};
    assign size_sum = (size_raw[17:16] != 2'd0) ? 17'h10000 : size_raw[16:0];

    always_ff @(posedge clk) begin
        pair_pending <= state == SIZES && sizes_have;
        size_pair <= {1'b0, size_a} + {1'b0, size_b};
        if (state == IDLE || state == FINISHED) begin
            size_total <= {11'd0, message_count, 1'b0};
        end else if (pair_pending) begin
            size_total <= size_sum;
        end
    end

    // body words
    logic [3:0]  body_bytes;
    logic [7:0]  body_mask;
    logic        body_have;
    logic        body_short;

    // The word plan is registered from the count. It is used only while the window
    // is ready, which is never in the cycle right after a word was written.
    always_ff @(posedge clk) begin
        body_bytes <= (body_left[15:3] != 13'd0) ? 4'd8 : {1'b0, body_left[2:0]};
        body_mask <= (body_left[15:3] != 13'd0) ? 8'hFF : 8'hFF >> (4'd8 - {1'b0, body_left[2:0]});
    end
    assign body_have = win_ready && (win_keep & body_mask) == body_mask;
    assign body_short = win_ready && win_final && !body_have;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            wr_data[8*i +: 8] = body_mask[i] ? byte_at[i] : 8'd0;
        end
    end

    // The first body word goes out with cmp_done. Requests stop in the cycle of an
    // abort, when the state is still the old one.
    logic writing;
    assign writing = state == BODY || (state == COMPARE_WAIT && cmp_done && cmp_accept && body_write);
    assign wr_valid = writing && body_have && !abort;
    assign cmp_valid = (state == EVALUATE || state == COMPARE) && compare_needed && compare_length_ok && !abort;

    // The compare can leave in the cycle the header is evaluated. Its fields come
    // from the decoded header and the loaded slot, which hold until the next header.
    // An empty DataSetMessage has no valid bit to clear, so it is compared as
    // DSM_LENGTH.
    assign compare_needed = current_hit && (found_valid || (message_count != 5'd1 && current_size == 16'd0));
    assign cmp_seq = message_short ? 16'd0 : found_seq;
    assign cmp_keyframe = key_frame;
    assign cmp_status = status;

    // A single DataSetMessage's own length is checked against the stream's directly,
    // with the reader's data_bytes taken off ahead of time.
    always_ff @(posedge clk) begin
        length_less_data <= payload_length - {3'd0, current_data_bytes};
    end

    assign compare_length_ok = (message_count != 5'd1) ? length_ok
                             : length_known && {11'd0, found_bytes} == (key_frame ? length_less_data : payload_length);
    // A stream that ends inside a header, body or the Sizes is reported a cycle later.
    always_ff @(posedge clk) begin
        if (!rst_n || abort) begin
            length_short <= 1'b0;
        end else begin
            length_short <= (state == HEADER && header_short) || (state == BODY && body_short)
                         || (state == SIZES && win_ready && win_final && !sizes_have);
        end
    end

    always_comb begin
        adv_load = 1'b0;
        adv_bytes = 16'd0;
        case (state)
            SIZES: begin
                adv_load = sizes_have;
                adv_bytes = {13'd0, sizes_step, 1'b0};
            end
            EVALUATE: begin
                adv_load = header_advance != 16'd0;
                adv_bytes = header_advance;
            end
            BODY, COMPARE_WAIT: begin
                adv_load = wr_valid && wr_ready;
                adv_bytes = {12'd0, body_bytes};
            end
            SKIP: begin
                adv_load = win_ready && body_left != 16'd0;
                adv_bytes = body_left;
            end
            default: begin
            end
        endcase
    end

    assign slot_index = message_index;

    // Done once the last DataSetMessage is handled and the stream has been read to
    // its end, so that no payload beat is still on its way to crypto. The last body
    // word of the message reaches that end, so the cycle after it need not wait for
    // the aligner to show the empty window.
    assign done = state == FINISHED && win_final && (win_ready || body_finished);

    always_ff @(posedge clk) begin
        body_finished <= wr_valid && wr_ready && body_left <= 16'd8 && last_message;
    end
    assign last_message = {1'b0, message_index} == message_count - 5'd1;

    // The content length is checked here against the length the stream used, so
    // that a compare can leave in the cycle after its header was decoded.
    assign length_ok = length_seen && length_known && length_value == {1'b0, payload_length};

    always_ff @(posedge clk) begin
        if (state == SIZES && sizes_have) begin
            sizes[message_index] <= size_a;
            if (sizes_step == 2'd2) begin
                sizes[message_index + 4'd1] <= size_b;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || abort) begin
            state <= IDLE;
            active <= 1'b0;
            length_valid <= 1'b0;
            length_seen <= 1'b0;
            one_size_left <= 1'b0;
        end else begin
            length_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        length_seen <= 1'b0;
                        active <= 1'b1;
                        message_index <= 4'd0;
                        sizes_left <= message_count;
                        one_size_left <= 1'b0;
                        if (message_count == 5'd1) begin
                            state <= LOAD;
                        end else begin
                            state <= SIZES;
                        end
                    end
                end

                SIZES: begin
                    if (sizes_have) begin
                        sizes_left <= sizes_left - {3'd0, sizes_step};
                        one_size_left <= sizes_left == 5'd3;
                        if (sizes_left <= 5'd2) begin
                            message_index <= 4'd0;
                            state <= TOTAL;
                        end else begin
                            message_index <= message_index + 4'd2;
                        end
                    end
                end

                TOTAL: begin
                    length_valid <= 1'b1;
                    length_seen <= 1'b1;
                    length_value <= size_sum;
                    state <= LOAD;
                end

                // A DataSetMessage without a reader is skipped by its Sizes entry, in
                // this cycle when it is empty. No check reads its header.
                LOAD: begin
                    if (message_count != 5'd1 && !slot_hit) begin
                        if (sizes[message_index] == 16'd0) begin
                            message_index <= message_index + 4'd1;
                            if (last_message) begin
                                state <= FINISHED;
                            end
                        end else begin
                            body_left <= sizes[message_index];
                            state <= SKIP;
                        end
                    end else begin
                        state <= HEADER;
                    end
                    current_size <= sizes[message_index];
                    current_hit <= slot_hit;
                    current_offset <= slot_offset;
                    current_data_bytes <= slot_data_bytes;
                    current_group <= slot_group;
                    current_encrypt_required <= slot_encrypt_required;
                    cmp_reader <= slot_reader;
                    cmp_timeout <= slot_timeout;
                    cmp_nonce_seq <= nonce_sequence;
                    cmp_gen <= key_generation;
                    wr_reader <= slot_reader;
                end

                HEADER: begin
                    if (header_have) begin
                        found_bytes <= header_bytes;
                        found_type <= message_type;
                        found_sequence <= has_sequence;
                        found_valid <= flags1[0];
                        found_seq <= has_flags2 ? {byte_at[3], byte_at[2]} : {byte_at[2], byte_at[1]};
                        state <= EVALUATE;
                    end
                end

                EVALUATE: begin
                    if (message_count == 5'd1) begin
                        length_valid <= 1'b1;
                        length_seen <= 1'b1;
                        length_value <= expected_size;
                    end
                    body_left <= message_short ? 16'd0 : message_size - {11'd0, found_bytes};
                    body_word <= current_offset;
                    body_write <= key_frame && status == 4'd0 && !message_short && message_size != {11'd0, found_bytes};
                    if (cmp_valid && cmp_ready) begin
                        state <= COMPARE_WAIT;
                    end else if (compare_needed) begin
                        state <= COMPARE;
                    end else begin
                        state <= SKIP;
                    end
                end

                COMPARE: begin
                    if (cmp_valid && cmp_ready) begin
                        state <= COMPARE_WAIT;
                    end
                end

                COMPARE_WAIT, BODY: begin
                    if (state == COMPARE_WAIT && cmp_done) begin
                        if (body_write && cmp_accept) begin
                            state <= BODY;
                        end else begin
                            state <= SKIP;
                        end
                    end
                    if (wr_valid && wr_ready) begin
                        body_left <= body_left - {12'd0, body_bytes};
                        body_word <= body_word + 9'd1;
                        if (body_left <= 16'd8) begin
                            message_index <= message_index + 4'd1;
                            if (last_message) begin
                                state <= FINISHED;
                            end else begin
                                state <= LOAD;
                            end
                        end
                    end
                end

                SKIP: begin
                    if (win_ready || body_left == 16'd0) begin
                        body_left <= 16'd0;
                        message_index <= message_index + 4'd1;
                        if (last_message) begin
                            state <= FINISHED;
                        end else begin
                            state <= LOAD;
                        end
                    end
                end

                default: begin
                    if (start) begin
                        length_seen <= 1'b0;
                        active <= 1'b1;
                        message_index <= 4'd0;
                        sizes_left <= message_count;
                        one_size_left <= 1'b0;
                        if (message_count == 5'd1) begin
                            state <= LOAD;
                        end else begin
                            state <= SIZES;
                        end
                    end
                end
            endcase
        end
    end

    assign wr_word = body_word;

endmodule
