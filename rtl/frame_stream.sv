// Streaming pass of one frame from its rewound start: the AAD, the payload and
// the tag go to crypto in 8-byte beats from the frame aligner. The word that
// holds the last tag byte is read only when the payload pass has finished and
// crypto has both E(K, J0), and the tag goes out in the cycle after that read.
module frame_stream (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         start,
    input  logic         abort,
    input  logic [4:0]   aad_start,
    input  logic [7:0]   header_end,
    input  logic         length_known,
    input  logic [15:0]  payload_length,
    input  logic         tag_go,
    input  logic         tag_ok,
    input  logic [15:0]  seen_bytes,
    input  logic         more_coming,
    input  logic         guessing,
    output logic         pay_blocked,
    output logic         hold_valid,
    output logic         hold_enable,
    output logic [12:0]  hold_word,
    output logic         stream_fault,

    // frame aligner
    input  logic [63:0]  win_data,
    input  logic [7:0]   win_keep,
    input  logic         win_ready,
    input  logic         win_final,
    output logic         adv_load,
    output logic [15:0]  adv_bytes,

    // room in the payload parser for plaintext
    input  logic         beat_room,
    output logic         pay_sent,

    // crypto
    output logic         aad_valid,
    output logic [63:0]  aad_data,
    output logic [3:0]   aad_bytes,
    output logic         aad_last,
    input  logic         aad_ready,
    output logic         pay_valid,
    output logic [63:0]  pay_data,
    output logic [3:0]   pay_bytes,
    output logic         pay_last,
    input  logic         pay_ready,
    output logic         tag_valid,
    output logic [127:0] tag_data,
    input  logic         tag_ready
);

    typedef enum logic [2:0] {
        IDLE,
        AAD,
        PAYLOAD,
        TAG_LOW,
        TAG_HIGH,
        FINISHED
    } stage_t;

    stage_t      stage;
    logic [15:0] position;
    logic [16:0] tag_start;
    logic [63:0] tag_low;
    logic        first_sent;

    // Until the payload length is known, a full payload beat is sent only when the
    // frame goes on for 24 bytes past its start: the 16-byte tag then cannot start
    // inside it, so the beat holds no last payload byte. A 60-byte frame never
    // passes this and waits for its end.
    localparam logic [15:0] LOOK_AHEAD_BYTES = 16'd24;

    // The beat of the current segment is planned in registers, updated with the
    // count of bytes left. The plans after a beat are worked out ahead of the
    // handshake, which only picks one.
    logic [16:0] remaining;
    logic        remaining_known;
    logic [2:0]  length_seen;
    logic [3:0]  beat_bytes;
    logic        beat_last;
    logic        beat_allowed;
    logic [7:0]  beat_mask;
    logic        beat_have;
    logic        beat_fire;
    logic [63:0] beat_data;
    logic [16:0] left_after;
    logic        known_after;
    logic        ahead_ok;

    function automatic logic [7:0] mask_of(logic [16:0] left);
        return (left[16:3] != 14'd0) ? 8'hFF : 8'hFF >> (4'd8 - {1'b0, left[2:0]});
    endfunction

    always_comb begin
        if (stage == AAD && beat_last) begin
            left_after = {1'b0, payload_length};
            known_after = length_known;
        end else begin
            left_after = remaining - {13'd0, beat_bytes};
            known_after = remaining_known;
        end
    end

    always_ff @(posedge clk) begin
        tag_start <= {9'd0, header_end} + {1'b0, payload_length};
        hold_word <= tag_start[15:3] + 13'd1 + {12'd0, tag_start[2:0] != 3'd0};
        length_seen <= {length_seen[1:0], length_known};
        ahead_ok <= more_coming && {1'b0, seen_bytes} >= {1'b0, position} + {1'b0, LOOK_AHEAD_BYTES};
        if (!rst_n) begin
            remaining_known <= 1'b0;
            beat_allowed <= 1'b0;
        end else if (start) begin
            remaining <= {9'd0, header_end - {3'd0, aad_start}};
            remaining_known <= 1'b1;
            beat_bytes <= 4'd8;
            beat_last <= 1'b0;
            beat_mask <= 8'hFF;
            beat_allowed <= 1'b1;
        end else if (beat_fire) begin
            remaining <= left_after;
            remaining_known <= known_after;
            beat_bytes <= (!known_after || left_after[16:3] != 14'd0) ? 4'd8 : {1'b0, left_after[2:0]};
            beat_last <= known_after && left_after <= 17'd8;
            beat_mask <= known_after ? mask_of(left_after) : 8'hFF;
            beat_allowed <= known_after;
        end else if (stage == PAYLOAD && !remaining_known && length_seen[1]) begin
            // The payload length has arrived and the tag start follows it. In a valid
            // frame it lies ahead of the beats sent so far.
            remaining <= tag_start - {1'b0, position};
            remaining_known <= 1'b1;
            beat_bytes <= (tag_start - {1'b0, position} >= 17'd8) ? 4'd8 : 4'(tag_start - {1'b0, position});
            beat_last <= tag_start - {1'b0, position} <= 17'd8;
            beat_mask <= mask_of(tag_start - {1'b0, position});
            beat_allowed <= 1'b1;
        end
    end

    // The look-ahead compare is registered from the position, which moves only on a
    // beat, and the window is never ready in the cycle after a beat. It stops once a
    // length is known, even a guessed one that the beat plan has not yet taken up.
    assign beat_have = win_ready && (beat_allowed || (ahead_ok && !length_known))
                    && (win_keep & beat_mask) == beat_mask;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            beat_data[8*i +: 8] = beat_mask[i] ? win_data[8*i +: 8] : 8'd0;
        end
    end

    assign aad_valid = stage == AAD && beat_have && !abort;
    assign aad_data = beat_data;
    assign aad_bytes = beat_bytes;
    assign aad_last = beat_last;
    // Under a guessed length only the first payload beat goes out, until the content
    // has confirmed the length.
    assign pay_valid = stage == PAYLOAD && beat_have && beat_room && !abort && !(guessing && first_sent);
    assign pay_blocked = stage == PAYLOAD && win_ready && !beat_allowed && !ahead_ok && win_keep[0];
    assign pay_data = beat_data;
    assign pay_bytes = beat_bytes;
    assign pay_last = beat_last;
    assign pay_sent = pay_valid && pay_ready;
    assign beat_fire = (aad_valid && aad_ready) || pay_sent;

    // tag
    logic tag_have;
    assign tag_have = win_ready && win_keep == 8'hFF;
    assign tag_valid = stage == TAG_HIGH && tag_have && tag_ok && tag_go && !abort;
    assign tag_data = {win_data, tag_low};

    // The frame ended before the bytes this stage waits for, or the payload length
    // says beats already sent were past the payload.
    logic [7:0] need_mask;
    logic       overrun;

    always_ff @(posedge clk) begin
        if (!rst_n || abort || start) begin
            overrun <= 1'b0;
        end else if (stage == PAYLOAD && !remaining_known && length_seen[1] && tag_start <= {1'b0, position}) begin
            overrun <= 1'b1;
        end
    end

    assign need_mask = (stage == TAG_LOW || stage == TAG_HIGH) ? 8'hFF : beat_mask;
    assign stream_fault = overrun || (stage != IDLE && stage != FINISHED && win_ready && win_final
                                      && (win_keep & need_mask) != need_mask);

    always_comb begin
        adv_load = 1'b0;
        adv_bytes = 16'd8;
        if (beat_fire) begin
            adv_load = 1'b1;
            adv_bytes = {12'd0, beat_bytes};
        end else if (stage == TAG_LOW && tag_have) begin
            adv_load = 1'b1;
        end
    end

    // The word that holds the last tag byte is kept in the FIFO until the payload
    // pass is over, once the payload length tells which word it is. The hold word,
    // and the compare with it, follow the length by three cycles.
    assign hold_valid = length_known && length_seen[2];
    assign hold_enable = hold_valid && !tag_go;

    always_ff @(posedge clk) begin
        if (!rst_n || abort) begin
            stage <= IDLE;
            first_sent <= 1'b0;
        end else begin
            case (stage)
                IDLE: begin
                    if (start) begin
                        stage <= AAD;
                        first_sent <= 1'b0;
                        position <= {11'd0, aad_start};
                    end
                end
                AAD, PAYLOAD: begin
                    if (pay_sent) begin
                        first_sent <= 1'b1;
                    end
                    if (beat_fire) begin
                        position <= position + {12'd0, beat_bytes};
                        if (beat_last) begin
                            if (stage == AAD) begin
                                stage <= PAYLOAD;
                            end else begin
                                stage <= TAG_LOW;
                            end
                        end
                    end
                end
                TAG_LOW: begin
                    if (tag_have) begin
                        tag_low <= win_data;
                        position <= position + 16'd8;
                        stage <= TAG_HIGH;
                    end
                end
                TAG_HIGH: begin
                    if (tag_valid && tag_ready) begin
                        stage <= FINISHED;
                    end
                end
                default: begin
                    if (start) begin
                        stage <= AAD;
                        first_sent <= 1'b0;
                        position <= {11'd0, aad_start};
                    end
                end
            endcase
        end
    end

endmodule
