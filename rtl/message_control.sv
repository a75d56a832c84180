// Frame sequencing of the parser. A frame's header is read ahead of the committed
// pointer and looked up, then the frame is rewound and streamed through crypto
// once the key is found, while its payload is still arriving. Frame errors drop
// the frame to its last beat and raise one event. The payload length is settled
// here from whichever comes first, the decrypted content or the frame's end, and
// checked against the other.
module message_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rx_enable,
    output logic        busy,
    output logic        count_frame,
    output logic        count_unmatched,

    // ingress read port
    input  logic        rd_valid,
    input  logic [7:0]  rd_keep,
    input  logic        rd_last,
    input  logic        rd_user,
    input  logic        rd_perr,
    input  logic        rd_in_reset,
    output logic        rd_take,
    output logic        rd_rewind,
    output logic        rd_release,

    // frame aligner
    output logic        align_flush,
    output logic [15:0] align_skip,
    output logic        align_feed,
    input  logic        align_in_ready,
    output logic        header_pass,

    // header parser
    output logic        header_start,
    output logic        header_abort,
    input  logic        header_done,
    input  logic        header_error,
    input  logic [3:0]  header_error_code,
    input  logic [4:0]  aad_start,
    input  logic [7:0]  header_end,
    input  logic [4:0]  message_count,
    input  logic        lookups_done,
    input  logic        lookups_idle,
    input  logic        any_hit,
    input  logic [7:0]  first_reader,
    input  logic [12:0] first_data_bytes,
    input  logic [4:0]  miss_count,

    // frame stream
    output logic        stream_start,
    output logic        stream_abort,
    output logic        length_known,
    output logic [15:0] payload_length,
    output logic        tag_go,
    output logic        tag_ok,
    output logic [15:0] seen_bytes,
    output logic        more_coming,
    input  logic        pay_blocked,
    output logic        guessing,
    input  logic        hold_valid,
    input  logic        hold_enable,
    input  logic [12:0] hold_word,
    input  logic        stream_fault,
    input  logic        tag_fire,

    // payload parser
    output logic        payload_start,
    output logic        payload_abort,
    input  logic        length_valid,
    input  logic [16:0] length_value,
    input  logic        length_ok,
    input  logic        length_short,
    input  logic        payload_done,

    // crypto
    output logic        msg_start,
    output logic        msg_abort,
    output logic        msg_rehash,
    input  logic        key_done,
    input  logic        key_hit,
    input  logic        masks_ready,
    input  logic        result_valid,
    input  logic        result_pass,

    // events
    output logic        perr_valid,
    output logic [3:0]  perr_code,
    output logic        perr_reader_valid,
    output logic [7:0]  perr_reader
);

    localparam logic [3:0] HEADER_LIMIT = 4'd2;
    localparam logic [3:0] NO_READER = 4'd3;
    localparam logic [3:0] NO_KEY    = 4'd4;
    localparam logic [3:0] TAG       = 4'd5;
    localparam logic [3:0] LENGTH    = 4'd6;
    localparam logic [3:0] BAD_FRAME = 4'd7;

    // The header pass reads words 0 to 30 only, so a frame never holds more than 31
    // of the 32 FIFO words while it waits for its lookups and key.
    localparam logic [12:0] LOOK_AHEAD_WORDS = 13'd31;

    // Only a frame of 8 words can be a padded one that is read again, so later words
    // are freed as they are read once the payload length is settled.
    localparam logic [12:0] PADDED_WORDS = 13'd8;

    typedef enum logic [3:0] {
        IDLE,
        DISCARD,
        HEADER,
        LOOKUP,
        KEY,
        STREAM,
        RETRY,
        DRAIN,
        DROP,
        REPORT,
        RESET_WAIT
    } state_t;

    state_t      state;
    logic [12:0] word_index;
    logic        last_taken;
    logic        frame_bad;
    logic [15:0] frame_length;
    logic        frame_length_known;
    logic        length_confirmed;
    logic        retried;
    logic        rehashing;
    logic [3:0]  drop_code;
    logic        drop_reader_valid;
    logic        message_active;
    logic        tag_sent;
    logic        message_tag_sent;
    logic [7:0]  message_reader;
    logic        tag_error_pending;
    logic [7:0]  tag_error_reader;
    logic [5:0]  unmatched_pending;

    // word reads
    logic        take_allowed;
    logic        hold_reached;
    logic        hold_passed;
    logic [12:0] word_next;
    logic [3:0]  keep_count;

    // Words are read ahead before the payload length is known, so the hold word can
    // come into force after the tag word was read. That word was not the frame's
    // last, which waits for the tag, so more words follow it. Until the frame's end
    // is at the head of the FIFO, they are read past the aligner, which needs none
    // of them, so that the length rule can decide.
    logic tag_word_early;
    logic skim;
    assign tag_word_early = state == STREAM && hold_valid && hold_passed;
    assign skim = tag_word_early && !frame_length_known;

    // A frame's last word holds only tag bytes unless the frame is padded, so it
    // waits in the FIFO until the tag may go, like the hold word.
    always_comb begin
        case (state)
            HEADER:  take_allowed = align_in_ready && word_index < LOOK_AHEAD_WORDS;
            STREAM:  take_allowed = (align_in_ready || skim) && !(hold_enable && hold_reached) && !(rd_last && !tag_go);
            DISCARD, DRAIN, DROP: take_allowed = 1'b1;
            default: take_allowed = 1'b0;
        endcase
    end

    assign rd_take = rd_valid && !rd_in_reset && !last_taken && take_allowed;

    // The frame length is known once the last word is at the head of the FIFO, so
    // that word can stay there until the tag may leave.
    logic frame_end_seen;
    assign frame_end_seen = rd_valid && rd_last && !rd_in_reset && !rd_rewind && !last_taken
                         && (rd_take || state == HEADER || state == STREAM);

    // Words are taken in order up to the hold word, so reaching it is an equality,
    // registered from the next word index. It is used only while hold_valid says
    // the hold word has caught up with the payload length.
    assign word_next = word_index + {12'd0, rd_take};
    always_ff @(posedge clk) begin
        hold_reached <= word_next == hold_word;
        hold_passed <= word_next > hold_word;
    end
    assign align_feed = rd_take && (state == HEADER || (state == STREAM && !skim));
    assign header_pass = state == HEADER;

    always_comb begin
        keep_count = 4'd0;
        for (int i = 0; i < 8; i++) begin
            keep_count = keep_count + {3'd0, rd_keep[i]};
        end
    end

    // payload length plan
    logic [16:0] minimum_frame;
    logic [15:0] length_from_frame;
    logic        vlan_tagged;
    logic [7:0]  padded_limit;
    logic [15:0] padded_guess;
    logic        frame_is_padded;
    logic        frame_is_minimum;
    logic        frame_known;
    logic        length_bad;
    logic [16:0] tag_end;
    logic        tag_end_known;
    logic        length_rule;
    logic        rule_broken;
    logic        rule_met;
    logic [3:0]  last_keep;
    logic        tag_word_ok;
    logic        tag_word_taken;

    // A 60-byte frame, or a 64-byte one with an 802.1Q tag, may end in padding, so
    // its payload length is only known from the decrypted content. We send the usual
    // layout (a key frame with a 3-byte header, or a keep-alive when that cannot fit)
    // and stream the message once more with the length from the content if it says
    // otherwise. A message guessed while its frame was still arriving and broken by the
    // frame's end is first streamed with the padded plan, and then still once more by
    // its content. Each further pass keeps the key, H and the masks in crypto and only
    // hashes the message again (a rehash).
    assign minimum_frame = {9'd0, header_end} + 17'd17;

    // the AAD starts 4 bytes later behind a tag
    assign vlan_tagged = aad_start == 5'd18;

    // The guess is planned for the minimum frame as a switch forwards it, 64 bytes
    // with a tag and 60 without. A tagged 60-byte frame leaves at most 3 payload
    // bytes, less than any message with a sequence number needs, so it is planned
    // with the length from the frame instead.
    always_ff @(posedge clk) begin
        padded_limit <= (vlan_tagged ? 8'd48 : 8'd44) - header_end;
    end

    // Values derived from the frame length are registered, and used once the
    // length has been known for a cycle.
    always_ff @(posedge clk) begin
        frame_known <= frame_length_known;
        frame_is_padded <= frame_length == 16'd60 || (vlan_tagged && frame_length == 16'd64);
        frame_is_minimum <= frame_length == (vlan_tagged ? 16'd64 : 16'd60);
        length_from_frame <= frame_length - {8'd0, header_end} - 16'd16;
        length_bad <= frame_length_known
                   && (frame_length == 16'd60 ? minimum_frame > 17'd60
                                               : frame_length < 16'd60 || {1'b0, frame_length} < minimum_frame);
        if (message_count != 5'd1) begin
            padded_guess <= {8'd0, padded_limit};
        end else if ({3'd0, first_data_bytes} + 16'd3 <= {8'd0, padded_limit}) begin
            padded_guess <= {3'd0, first_data_bytes} + 16'd3;
        end else if (padded_limit < 8'd4) begin
            padded_guess <= {8'd0, padded_limit};
        end else begin
            padded_guess <= 16'd4;
        end
    end

    // The tag end is registered and marked known one cycle after the payload length.
    always_ff @(posedge clk) begin
        tag_end <= {9'd0, header_end} + {1'b0, payload_length} + 17'd16;
        tag_end_known <= length_known;
    end

    assign length_rule = frame_is_padded ? tag_end <= {1'b0, frame_length} : tag_end == {1'b0, frame_length};

    // The rule is registered: a break is reported a cycle late, and the tag of a
    // long frame waits one cycle after its last word for the rule to be checked.
    always_ff @(posedge clk) begin
        rule_broken <= tag_end_known && length_known && frame_known && !length_rule;
        rule_met <= tag_end_known && length_known && frame_known && length_rule;
    end

    // The tag word of a frame that ends with its tag is checked as it is read, so the
    // tag can leave in the next cycle.
    always_ff @(posedge clk) begin
        last_keep <= (tag_end[2:0] == 3'd0) ? 4'd8 : {1'b0, tag_end[2:0]};
        tag_word_ok <= tag_word_taken && rd_last && keep_count == last_keep && tag_end_known;
    end

    assign tag_ok = !frame_bad && (rule_met || tag_word_ok);
    assign tag_go = state == STREAM && payload_done && length_confirmed && masks_ready;

    // The content length was confirmed long before the payload pass ends, so the tag
    // release reads a registered copy.
    always_ff @(posedge clk) begin
        length_confirmed <= length_ok;
    end

    // content length against the plan
    logic content_matches;
    logic content_retry;

    // A guessed length is checked by the content, and the message is streamed again
    // once with the content's length if they differ.
    assign content_matches = length_value == {1'b0, payload_length};
    assign content_retry = (guessing || (frame_known && frame_is_padded)) && !retried && length_value != 17'd0
                         && (!frame_known || !frame_is_padded || length_value <= {1'b0, length_from_frame});

    assign seen_bytes = {word_index, 3'd0};
    assign more_coming = !last_taken;

    // stream errors
    logic       stream_error;
    logic [3:0] stream_error_code;
    logic       guess_open;
    logic       guess_broken;

    // While a guessed length may still be taken back, a conflict with the frame's end
    // starts the message again with the length from the frame instead of dropping it.
    assign guess_open = guessing && !retried;
    assign guess_broken = guess_open && frame_known && (stream_fault || length_short || rule_broken);

    assign tag_word_taken = state == STREAM && rd_take && hold_valid && hold_reached;


    always_comb begin
        stream_error = 1'b1;
        stream_error_code = LENGTH;
        if (frame_bad) begin
            stream_error_code = BAD_FRAME;
        end else if (length_bad) begin
            stream_error_code = LENGTH;
        end else if ((stream_fault || length_short || rule_broken) && !guess_open) begin
            stream_error_code = LENGTH;
        end else if (length_valid && length_known && !content_matches && !content_retry) begin
            stream_error_code = LENGTH;
        end else if (length_valid && length_value[16]) begin
            stream_error_code = LENGTH;
        end else begin
            stream_error = 1'b0;
        end
    end

    // A bad frame (tuser, parity, cut) is found at its end, so it replaces only the
    // errors found there.
    logic [3:0] report_code;
    assign report_code = (frame_bad && (drop_code == HEADER_LIMIT || drop_code == LENGTH)) ? BAD_FRAME
                                                                                          : drop_code;

    // frame sequencing
    logic result_error;
    logic check_exit;
    logic frame_ends;
    logic launch;

    assign result_error = result_valid && !result_pass;
    assign check_exit = state == LOOKUP && lookups_done && !rd_in_reset && (!any_hit || !message_active);
    assign frame_ends = state == IDLE
                     || ((state == DISCARD || state == DRAIN) && last_taken)
                     || (state == STREAM && (tag_sent || tag_fire) && last_taken);
    assign launch = frame_ends && rd_valid && !rd_in_reset && lookups_idle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            word_index <= 13'd0;
            last_taken <= 1'b0;
            frame_bad <= 1'b0;
            frame_length_known <= 1'b0;
            retried <= 1'b0;
            guessing <= 1'b0;
            message_active <= 1'b0;
            message_tag_sent <= 1'b0;
            tag_sent <= 1'b0;
            length_known <= 1'b0;
            msg_start <= 1'b0;
            msg_abort <= 1'b0;
            msg_rehash <= 1'b0;
            rehashing <= 1'b0;
            rd_rewind <= 1'b0;
            rd_release <= 1'b0;
            align_flush <= 1'b0;
            header_start <= 1'b0;
            stream_start <= 1'b0;
            payload_start <= 1'b0;
            count_frame <= 1'b0;
            count_unmatched <= 1'b0;
            unmatched_pending <= 6'd0;
            perr_valid <= 1'b0;
            tag_error_pending <= 1'b0;
        end else begin
            msg_start <= 1'b0;
            msg_abort <= 1'b0;
            msg_rehash <= 1'b0;
            rehashing <= 1'b0;
            rd_rewind <= 1'b0;
            rd_release <= 1'b0;
            align_flush <= 1'b0;
            header_start <= 1'b0;
            stream_start <= 1'b0;
            payload_start <= 1'b0;
            count_frame <= 1'b0;
            perr_valid <= 1'b0;

            // The last word's flags count from the head of the FIFO, so a bad frame is
            // known before its tag can leave.
            if (frame_end_seen) begin
                frame_length_known <= 1'b1;
                frame_length <= {word_index, 3'd0} + {12'd0, keep_count};
                if (rd_perr || rd_user) begin
                    frame_bad <= 1'b1;
                end
            end

            if (rd_take) begin
                word_index <= word_index + 13'd1;
                if (rd_last) begin
                    last_taken <= 1'b1;
                end
                if (rd_perr) begin
                    frame_bad <= 1'b1;
                end
            end

            // message in crypto, and whether its tag has gone; tag_sent belongs to the
            // frame being read, which may already be the next one
            if ((key_done && !key_hit) || result_valid) begin
                message_active <= 1'b0;
            end
            if (tag_fire) begin
                message_tag_sent <= 1'b1;
            end

            // unmatched DataSetMessages, one pulse each
            count_unmatched <= unmatched_pending != 6'd0;
            if (check_exit) begin
                unmatched_pending <= unmatched_pending + {1'b0, miss_count} - {5'd0, unmatched_pending != 6'd0};
            end else if (unmatched_pending != 6'd0) begin
                unmatched_pending <= unmatched_pending - 6'd1;
            end

            // events, a TAG error first
            if (tag_error_pending) begin
                perr_valid <= 1'b1;
                perr_code <= TAG;
                perr_reader_valid <= 1'b1;
                perr_reader <= tag_error_reader;
            end
            if (result_error) begin
                tag_error_pending <= 1'b1;
                tag_error_reader <= message_reader;
            end else if (tag_error_pending) begin
                tag_error_pending <= 1'b0;
            end

            if (rd_in_reset && state != IDLE && state != RESET_WAIT) begin
                // the FIFO is being cleared, so the frame is cut where it stands
                // A message whose tag has gone is no longer read, so it finishes.
                if (message_active && !message_tag_sent) begin
                    msg_abort <= 1'b1;
                    message_active <= 1'b0;
                end
                if (state == DISCARD || state == DRAIN || tag_sent) begin
                    state <= RESET_WAIT;
                end else begin
                    drop_code <= BAD_FRAME;
                    drop_reader_valid <= 1'b0;
                    last_taken <= 1'b1;
                    state <= REPORT;
                end
            end else begin
                case (state)
                    // done and error of the previous frame are still up while start is
                    HEADER: begin
                        if (header_start) begin
                        end else if (header_error) begin
                            drop_code <= header_error_code;
                            drop_reader_valid <= 1'b0;
                            state <= DROP;
                        end else if (header_done) begin
                            state <= LOOKUP;
                        end
                    end

                    // NO_READER and NO_KEY are found at the end of the security header,
                    // BAD_FRAME and LENGTH at the end of the frame, while it streams.
                    LOOKUP: begin
                        drop_reader_valid <= 1'b0;
                        if (check_exit) begin
                            if (!any_hit) begin
                                drop_code <= NO_READER;
                                state <= DROP;
                            end else begin
                                length_known <= 1'b0;
                                guessing <= 1'b0;
                                message_active <= 1'b1;
                                message_tag_sent <= 1'b0;
                                message_reader <= first_reader;
                                msg_start <= 1'b1;
                                rd_rewind <= 1'b1;
                                align_flush <= 1'b1;
                                align_skip <= {11'd0, aad_start};
                                word_index <= 13'd0;
                                last_taken <= 1'b0;
                                state <= KEY;
                            end
                        end
                    end

                    KEY: begin
                        if (rehashing) begin
                            stream_start <= 1'b1;
                            payload_start <= 1'b1;
                            state <= STREAM;
                        end else if (key_done) begin
                            if (key_hit) begin
                                stream_start <= 1'b1;
                                payload_start <= 1'b1;
                                state <= STREAM;
                            end else begin
                                drop_code <= NO_KEY;
                                drop_reader_valid <= 1'b1;
                                state <= DROP;
                            end
                        end
                    end

                    STREAM: begin
                        if (word_index > PADDED_WORDS && length_known && !guessing) begin
                            rd_release <= 1'b1;
                        end
                        if (tag_fire) begin
                            tag_sent <= 1'b1;
                        end
                        if (tag_sent || tag_fire) begin
                            if (last_taken) begin
                                rd_release <= 1'b1;
                                state <= IDLE;
                            end else begin
                                state <= DRAIN;
                            end
                        end else if (tag_word_taken && !rd_last && !frame_length_known) begin
                            msg_abort <= 1'b1;
                            message_active <= 1'b0;
                            drop_code <= LENGTH;
                            drop_reader_valid <= 1'b0;
                            state <= DROP;
                        end else if (stream_error) begin
                            msg_abort <= 1'b1;
                            message_active <= 1'b0;
                            drop_code <= stream_error_code;
                            drop_reader_valid <= 1'b0;
                            state <= DROP;
                        end else if (guess_broken) begin
                            // A padded frame's length from its end is still a plan, so its
                            // content may send the message once more.
                            retried <= !frame_is_padded;
                            guessing <= 1'b0;
                            payload_length <= frame_is_minimum ? padded_guess : length_from_frame;
                            state <= RETRY;
                        end else if (length_valid && length_known && !content_matches) begin
                            retried <= 1'b1;
                            guessing <= 1'b0;
                            payload_length <= length_value[15:0];
                            state <= RETRY;
                        end else if (length_valid) begin
                            length_known <= 1'b1;
                            guessing <= 1'b0;
                            payload_length <= length_value[15:0];
                        end else if (!length_known && frame_known) begin
                            length_known <= 1'b1;
                            payload_length <= frame_is_minimum ? padded_guess : length_from_frame;
                        end else if (!length_known && !frame_length_known && pay_blocked && !rd_valid
                                     && message_count == 5'd1 && !retried) begin
                            // The frame is still arriving and its end is not in sight. One
                            // DataSetMessage is guessed as a key frame with a 3-byte header.
                            length_known <= 1'b1;
                            guessing <= 1'b1;
                            payload_length <= {3'd0, first_data_bytes} + 16'd3;
                        end
                    end

                    // The stream and payload parser were stopped for a cycle. The frame
                    // is read again from its start, and crypto hashes it again.
                    RETRY: begin
                        msg_rehash <= 1'b1;
                        rehashing <= 1'b1;
                        rd_rewind <= 1'b1;
                        align_flush <= 1'b1;
                        align_skip <= {11'd0, aad_start};
                        word_index <= 13'd0;
                        last_taken <= 1'b0;
                        state <= KEY;
                    end

                    // A dropped frame may be longer than the FIFO, so its words are freed
                    // as they are read.
                    DISCARD, DRAIN: begin
                        rd_release <= 1'b1;
                        if (last_taken) begin
                            state <= IDLE;
                        end
                    end

                    DROP: begin
                        rd_release <= 1'b1;
                        if (last_taken) begin
                            state <= REPORT;
                        end
                    end

                    REPORT: begin
                        if (!tag_error_pending && !result_error) begin
                            perr_valid <= 1'b1;
                            perr_code <= report_code;
                            perr_reader_valid <= drop_reader_valid;
                            perr_reader <= drop_reader_valid ? first_reader : 8'd0;
                            if (rd_in_reset) begin
                                state <= RESET_WAIT;
                            end else begin
                                state <= IDLE;
                            end
                        end
                    end

                    RESET_WAIT: begin
                        if (!rd_in_reset) begin
                            state <= IDLE;
                        end
                    end

                    default: begin
                    end
                endcase

                // next frame, straight from the end of the previous one
                if (launch) begin
                    word_index <= 13'd0;
                    last_taken <= 1'b0;
                    frame_bad <= 1'b0;
                    frame_length_known <= 1'b0;
                    length_known <= 1'b0;
                    retried <= 1'b0;
                    tag_sent <= 1'b0;
                    // Counter 0 counts every frame taken from the FIFO, a discarded one too.
                    count_frame <= 1'b1;
                    if (rx_enable) begin
                        align_flush <= 1'b1;
                        align_skip <= 16'd12;
                        header_start <= 1'b1;
                        state <= HEADER;
                    end else begin
                        state <= DISCARD;
                    end
                end
            end
        end
    end

    assign header_abort = state == DROP || state == REPORT || state == RESET_WAIT;
    assign stream_abort = !(state == STREAM || state == KEY);
    assign payload_abort = stream_abort;

    assign busy = state != IDLE || message_active || tag_error_pending || unmatched_pending != 6'd0
                || count_unmatched || count_frame || perr_valid || msg_abort || !lookups_idle;

    // Commit bound, simulation only. Crypto answers within 13 cycles of the last
    // read of the word that holds the tag's last byte, which leaves the flip inside
    // the 14-cycle budget. Each word's read is stamped, and the tag word is known
    // from the hold word once the tag has gone to crypto.
    logic [15:0] bound_cycle;
    logic [15:0] bound_read [32];
    logic [15:0] bound_tag_read;
    logic       bound_timing;

    always @(posedge clk) begin
        bound_cycle <= rst_n ? bound_cycle + 16'd1 : 16'd0;
        if (rd_take) begin
            bound_read[word_index[4:0]] <= bound_cycle;
        end
        if (!rst_n || msg_abort || msg_start || msg_rehash) begin
            bound_timing <= 1'b0;
        end else if (tag_fire) begin
            bound_timing <= 1'b1;
            bound_tag_read <= bound_read[hold_word[4:0]];
        end else if (bound_timing && result_valid) begin
            bound_timing <= 1'b0;
            assert (16'(bound_cycle - bound_tag_read) <= 16'd13);
        end
    end

endmodule
