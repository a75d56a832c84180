// Header pass of one frame: Ethernet, NetworkMessage, group and payload headers
// and the security header, read from the frame aligner one field group at a
// time. Each DataSetWriterId is sent to the reader match as soon as it is read,
// and the results are kept per DataSetMessage slot for the payload pass.
module header_parser (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        abort,
    output logic        done,
    output logic        error,
    output logic [3:0]  error_code,

    // frame aligner
    input  logic [63:0] win_data,
    input  logic [7:0]  win_keep,
    input  logic        win_ready,
    input  logic        win_final,
    output logic        adv_load,
    output logic [15:0] adv_bytes,

    // header fields
    output logic [4:0]  aad_start,
    output logic [7:0]  header_end,
    output logic [4:0]  message_count,
    output logic        encrypted,
    output logic [31:0] token,
    output logic [63:0] nonce,

    // lookups
    output logic        lk_valid,
    input  logic        lk_ready,
    output logic [1:0]  lk_pub_type,
    output logic [63:0] lk_pub_id,
    output logic [15:0] lk_group_id,
    output logic [15:0] lk_writer_id,
    input  logic        res_valid,
    input  logic        res_hit,
    input  logic [7:0]  res_reader,
    input  logic [37:0] res_cfg,
    output logic        lookups_done,
    output logic        lookups_idle,
    output logic        any_hit_now,
    output logic [7:0]  first_reader_now,
    output logic [3:0]  first_group,
    output logic [12:0] first_data_bytes_now,
    output logic [4:0]  miss_count_now,

    // slot read port
    input  logic [3:0]  slot_index,
    output logic        slot_hit,
    output logic [7:0]  slot_reader,
    output logic [8:0]  slot_offset,
    output logic [12:0] slot_data_bytes,
    output logic [3:0]  slot_group,
    output logic        slot_encrypt_required,
    output logic [10:0] slot_timeout
);

    localparam logic [3:0] FORMAT       = 4'd1;
    localparam logic [3:0] HEADER_LIMIT = 4'd2;
    localparam logic [3:0] TOO_MANY     = 4'd8;

    typedef enum logic [3:0] {
        IDLE,
        ETHERNET,
        FLAGS2,
        PUBLISHER,
        GROUP,
        COUNT,
        WRITER,
        SECURITY,
        NONCE,
        FINISHED
    } step_t;

    step_t       step;
    logic [7:0]  position;
    logic        has_class;
    logic        has_class_now;
    logic [15:0] group_id;
    logic        has_timestamp;
    logic        has_picoseconds;
    logic        vlan_frame;
    logic [4:0]  writers_left;
    logic        moved;
    logic [7:0]  moved_bytes;
    logic        lookup_fired;
    logic [4:0]  issued;
    logic [4:0]  received;
    logic        any_hit;
    logic [7:0]  first_reader;
    logic [12:0] first_data_bytes;
    logic [4:0]  miss_count;

    logic [7:0]  byte_at [8];
    logic        bytes_present [9];
    logic [3:0]  need;
    logic        have;
    logic        short_frame;
    logic [3:0]  timestamp_bytes;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            byte_at[i] = win_data[8*i +: 8];
        end
        bytes_present[0] = 1'b1;
        for (int i = 1; i < 9; i++) begin
            bytes_present[i] = bytes_present[i-1] && win_keep[i-1];
        end
    end

    assign timestamp_bytes = (has_timestamp ? 4'd8 : 4'd0) + (has_picoseconds ? 4'd2 : 4'd0);


    // field group of each step
    logic        vlan;
    logic [7:0]  net_flags;
    logic [7:0]  ext_flags1;
    logic [1:0]  window_pub_type;
    logic [3:0]  window_pub_bytes;
    logic        short_publisher;
    logic [3:0]  publisher_bytes;
    logic [3:0]  option_bytes;
    logic        short_group;
    logic [7:0]  count_byte;

    assign vlan = byte_at[0] == 8'h81 && byte_at[1] == 8'h00;
    assign net_flags = vlan ? byte_at[6] : byte_at[2];
    assign ext_flags1 = vlan ? byte_at[7] : byte_at[3];
    assign window_pub_type = ext_flags1[1:0];
    assign window_pub_bytes = 4'd1 << window_pub_type;
    assign publisher_bytes = 4'd1 << lk_pub_type;
    assign option_bytes = (byte_at[0][1] ? 4'd4 : 4'd0) + (byte_at[0][2] ? 4'd2 : 4'd0)
                        + (byte_at[0][3] ? 4'd2 : 4'd0);

    // In the common layout (no 802.1Q tag, no ExtendedFlags2, PublisherId of at most
    // 4 bytes, no optional group fields) two field groups share one window, which
    // brings the first lookup forward by four cycles.
    assign short_publisher = !vlan && !ext_flags1[7] && window_pub_type != 2'd3;
    assign short_group = option_bytes == 4'd0;
    assign has_class_now = (step == ETHERNET) ? ext_flags1[3] : has_class;
    assign count_byte = (step == GROUP) ? byte_at[3] : byte_at[0];

    always_comb begin
        case (step)
            ETHERNET:  need = vlan ? 4'd8 : (short_publisher ? 4'd4 + window_pub_bytes : 4'd4);
            FLAGS2:    need = 4'd1;
            PUBLISHER: need = publisher_bytes;
            GROUP:     need = short_group ? 4'd6 : 4'd3;
            COUNT:     need = 4'd3;
            WRITER:    need = 4'd2;
            SECURITY:  need = 4'd8;
            NONCE:     need = 4'd6;
            default:   need = 4'd0;
        endcase
    end

    assign have = win_ready && bytes_present[need];
    assign short_frame = win_ready && !bytes_present[need] && win_final;

    // Count is checked as soon as its byte is present, so that a count above 16
    // is reported as TOO_MANY even when the frame is cut just after it.
    logic count_bad;
    logic count_present;
    assign count_present = win_ready && ((step == COUNT && bytes_present[1])
                                      || (step == GROUP && short_group && bytes_present[4]));
    assign count_bad = count_byte == 8'd0 || count_byte > 8'd16;

    // step decode
    logic        step_go;
    logic        step_fail;
    logic        field_bad;
    logic        lookup_step;
    logic [3:0]  fail_code;
    logic [3:0]  advance;
    step_t       step_next;

    always_comb begin
        field_bad = 1'b0;
        lookup_step = 1'b0;
        advance = 4'd0;
        step_next = step;
        case (step)
            ETHERNET: begin
                if (short_publisher) begin
                    advance = 4'd4 + window_pub_bytes;
                    step_next = GROUP;
                end else begin
                    advance = vlan ? 4'd8 : 4'd4;
                    if (ext_flags1[7]) begin
                        step_next = FLAGS2;
                    end else begin
                        step_next = PUBLISHER;
                    end
                end
                if ((vlan ? {byte_at[4], byte_at[5]} : {byte_at[0], byte_at[1]}) != 16'hB62C
                    || net_flags != 8'hF1 || ext_flags1[2] || !ext_flags1[4]) begin
                    field_bad = 1'b1;
                end
            end
            FLAGS2: begin
                advance = 4'd1;
                step_next = PUBLISHER;
                if (byte_at[0][4:0] != 5'd0) begin
                    field_bad = 1'b1;
                end
            end
            PUBLISHER: begin
                advance = publisher_bytes;
                step_next = GROUP;
            end
            GROUP: begin
                if (short_group) begin
                    advance = 4'd6;
                    lookup_step = 1'b1;
                    if (byte_at[3] == 8'd1) begin
                        step_next = SECURITY;
                    end else begin
                        step_next = WRITER;
                    end
                end else begin
                    advance = 4'd3 + option_bytes;
                    step_next = COUNT;
                end
                if (!byte_at[0][0]) begin
                    field_bad = 1'b1;
                end
            end
            COUNT: begin
                advance = 4'd3;
                lookup_step = 1'b1;
                if (byte_at[0] == 8'd1) begin
                    step_next = SECURITY;
                end else begin
                    step_next = WRITER;
                end
            end
            WRITER: begin
                advance = 4'd2;
                lookup_step = 1'b1;
                if (writers_left == 5'd1) begin
                    step_next = SECURITY;
                end else begin
                    step_next = WRITER;
                end
            end
            SECURITY: begin
                advance = 4'd8;
                step_next = NONCE;
                if (!byte_at[0][0] || byte_at[0][2] || byte_at[5] != 8'd8) begin
                    field_bad = 1'b1;
                end
            end
            NONCE: begin
                advance = 4'd6;
                step_next = FINISHED;
            end
            default: begin
            end
        endcase
    end

    always_comb begin
        step_fail = 1'b0;
        step_go = 1'b0;
        fail_code = FORMAT;
        lk_valid = 1'b0;
        if (count_present && count_bad) begin
            step_fail = 1'b1;
            fail_code = count_byte == 8'd0 ? FORMAT : TOO_MANY;
        end else if (step != IDLE && step != FINISHED) begin
            if (short_frame) begin
                step_fail = 1'b1;
                fail_code = HEADER_LIMIT;
            end else if (have && field_bad) begin
                step_fail = 1'b1;
            end else if (have) begin
                lk_valid = lookup_step;
                step_go = !lookup_step || lk_ready;
            end
        end
    end

    // Skipped fields (ClassId, optional group fields, timestamps) ride on the advance.
    always_comb begin
        adv_bytes = {12'd0, advance};
        if ((step == PUBLISHER || (step == ETHERNET && short_publisher && !vlan)) && has_class_now) begin
            adv_bytes = {12'd0, advance} + 16'd16;
        end
        if (step_next == SECURITY && lookup_step) begin
            adv_bytes = {12'd0, advance} + {12'd0, timestamp_bytes};
        end
    end

    assign adv_load = step_go;

    // lookup request, straight from the window
    always_comb begin
        case (step)
            GROUP:   lk_writer_id = {byte_at[5], byte_at[4]};
            COUNT:   lk_writer_id = {byte_at[2], byte_at[1]};
            default: lk_writer_id = {byte_at[1], byte_at[0]};
        endcase
    end

    assign lk_group_id = (step == GROUP) ? {byte_at[2], byte_at[1]} : group_id;

    always_ff @(posedge clk) begin
        if (!rst_n || abort) begin
            step <= IDLE;
            done <= 1'b0;
            error <= 1'b0;
            error_code <= 4'd0;
        end else begin
            if (start) begin
                step <= ETHERNET;
                done <= 1'b0;
                error <= 1'b0;
            end else if (step_fail) begin
                step <= FINISHED;
                error <= 1'b1;
                error_code <= fail_code;
            end else if (step_go) begin
                step <= step_next;
                if (step == NONCE) begin
                    done <= 1'b1;
                end
            end
        end
    end

    // The position follows one cycle behind the step, which is early enough
    // because a step takes at least two cycles.
    always_ff @(posedge clk) begin
        if (start) begin
            position <= 8'd12;
        end else if (moved) begin
            position <= position + moved_bytes;
        end
        moved <= adv_load && !start;
        moved_bytes <= adv_bytes[7:0];
        lookup_fired <= lk_valid && lk_ready;
    end

    assign header_end = position;

    // Only the tag's presence is stored. A five-bit register of 14 or 18
    // holds one bit at a constant 1, which synthesis folds away, so the
    // netlist would keep no partner for it in a comparison with the RTL.
    assign aad_start = vlan_frame ? 5'd18 : 5'd14;

    // Fields are captured while their step waits on a ready window. The last
    // capture is the one of the cycle in which the step completes.
    always_ff @(posedge clk) begin
        if (win_ready) begin
            case (step)
                ETHERNET: begin
                    lk_pub_type <= window_pub_type;
                    has_class <= ext_flags1[3];
                    has_timestamp <= ext_flags1[5];
                    has_picoseconds <= ext_flags1[6];
                    vlan_frame <= vlan;
                    case (window_pub_type)
                        2'd0:    lk_pub_id <= {56'd0, win_data[39:32]};
                        2'd1:    lk_pub_id <= {48'd0, win_data[47:32]};
                        default: lk_pub_id <= {32'd0, win_data[63:32]};
                    endcase
                end
                PUBLISHER: begin
                    case (lk_pub_type)
                        2'd0:    lk_pub_id <= {56'd0, win_data[7:0]};
                        2'd1:    lk_pub_id <= {48'd0, win_data[15:0]};
                        2'd2:    lk_pub_id <= {32'd0, win_data[31:0]};
                        default: lk_pub_id <= win_data;
                    endcase
                end
                GROUP: begin
                    group_id <= {byte_at[2], byte_at[1]};
                    if (short_group) begin
                        message_count <= byte_at[3][4:0];
                        writers_left <= byte_at[3][4:0] - 5'd1;
                    end
                end
                COUNT: begin
                    message_count <= byte_at[0][4:0];
                    writers_left <= byte_at[0][4:0] - 5'd1;
                end
                WRITER: begin
                    if (step_go) begin
                        writers_left <= writers_left - 5'd1;
                    end
                end
                SECURITY: begin
                    encrypted <= byte_at[0][1];
                    token <= {byte_at[4], byte_at[3], byte_at[2], byte_at[1]};
                    nonce[15:0] <= {byte_at[7], byte_at[6]};
                end
                NONCE: begin
                    nonce[63:16] <= win_data[47:0];
                end
                default: begin
                end
            endcase
        end
    end

    // lookup results per slot
    logic        table_hit [16];
    logic [7:0]  table_reader [16];
    logic [8:0]  table_offset [16];
    logic [12:0] table_data_bytes [16];
    logic [3:0]  table_group [16];
    logic        table_encrypt [16];
    logic [10:0] table_timeout [16];

    always_ff @(posedge clk) begin
        if (res_valid) begin
            table_hit[received[3:0]] <= res_hit;
            table_reader[received[3:0]] <= res_reader;
            table_offset[received[3:0]] <= res_cfg[8:0];
            table_data_bytes[received[3:0]] <= res_cfg[21:9];
            table_group[received[3:0]] <= res_cfg[25:22];
            table_encrypt[received[3:0]] <= res_cfg[26];
            table_timeout[received[3:0]] <= res_cfg[37:27];
        end
        if (res_valid && res_hit && !any_hit) begin
            first_reader <= res_reader;
            first_group <= res_cfg[25:22];
            first_data_bytes <= res_cfg[21:9];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issued <= 5'd0;
            received <= 5'd0;
            any_hit <= 1'b0;
            miss_count <= 5'd0;
        end else if (start) begin
            issued <= 5'd0;
            received <= 5'd0;
            any_hit <= 1'b0;
            miss_count <= 5'd0;
        end else begin
            if (lookup_fired) begin
                issued <= issued + 5'd1;
            end
            if (res_valid) begin
                received <= received + 5'd1;
                if (res_hit) begin
                    any_hit <= 1'b1;
                end else begin
                    miss_count <= miss_count + 5'd1;
                end
            end
        end
    end

    // Completion, hit and first reader include a result arriving in this cycle, so
    // that the key request can leave one cycle earlier.
    assign lookups_done = done && received + {4'd0, res_valid} == message_count;
    assign any_hit_now = any_hit || (res_valid && res_hit);
    assign first_reader_now = any_hit ? first_reader : res_reader;
    assign first_data_bytes_now = any_hit ? first_data_bytes : res_cfg[21:9];
    assign miss_count_now = miss_count + {4'd0, res_valid && !res_hit};
    assign lookups_idle = received == issued;

    assign slot_hit = table_hit[slot_index];
    assign slot_reader = table_reader[slot_index];
    assign slot_offset = table_offset[slot_index];
    assign slot_data_bytes = table_data_bytes[slot_index];
    assign slot_group = table_group[slot_index];
    assign slot_encrypt_required = table_encrypt[slot_index];
    assign slot_timeout = table_timeout[slot_index];

endmodule
