// Parser unit: reads each frame from the ingress FIFO twice. The header pass
// finds the readers and the key group, and the streaming pass feeds the AAD,
// the payload and the tag to crypto while the decrypted DataSetMessages are
// compared in the sequence check and written to the image.
module parser (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rx_enable,
    output logic         busy,
    output logic         count_frame,
    output logic         count_unmatched,

    // ingress
    input  logic         rd_valid,
    input  logic [63:0]  rd_data,
    input  logic [7:0]   rd_keep,
    input  logic         rd_last,
    input  logic         rd_user,
    input  logic         rd_perr,
    input  logic         rd_in_reset,
    output logic         rd_take,
    output logic         rd_rewind,
    output logic         rd_release,

    // match
    output logic         lk_valid,
    input  logic         lk_ready,
    output logic [1:0]   lk_pub_type,
    output logic [63:0]  lk_pub_id,
    output logic [15:0]  lk_group_id,
    output logic [15:0]  lk_writer_id,
    input  logic         res_valid,
    input  logic         res_hit,
    input  logic [7:0]   res_reader,
    // enable is already part of res_hit, and bits 63:39 are zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  res_cfg,
    /* verilator lint_on UNUSEDSIGNAL */

    // crypto
    output logic         msg_start,
    output logic [3:0]   msg_group,
    output logic [31:0]  msg_token,
    output logic [63:0]  msg_nonce,
    output logic         msg_encrypted,
    input  logic         key_done,
    input  logic         key_hit,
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
    input  logic         plain_valid,
    input  logic [63:0]  plain_data,
    input  logic [3:0]   plain_bytes,
    input  logic         plain_last,
    output logic         tag_valid,
    output logic [127:0] tag_data,
    input  logic         tag_ready,
    input  logic         masks_ready,
    input  logic         result_valid,
    input  logic         result_pass,
    output logic         msg_abort,
    output logic         msg_rehash,

    // seqcheck
    output logic         cmp_valid,
    input  logic         cmp_ready,
    output logic [7:0]   cmp_reader,
    output logic [15:0]  cmp_seq,
    output logic [31:0]  cmp_nonce_seq,
    output logic [3:0]   cmp_gen,
    output logic [10:0]  cmp_timeout,
    output logic         cmp_keyframe,
    output logic [3:0]   cmp_status,
    input  logic         cmp_done,
    input  logic         cmp_accept,

    // image
    output logic         wr_valid,
    input  logic         wr_ready,
    output logic [7:0]   wr_reader,
    output logic [8:0]   wr_word,
    output logic [63:0]  wr_data,

    // events
    output logic         perr_valid,
    output logic [3:0]   perr_code,
    output logic         perr_reader_valid,
    output logic [7:0]   perr_reader
);

    // frame aligner
    logic        align_flush;
    logic [15:0] align_skip;
    logic        align_feed;
    logic        align_in_ready;
    logic        header_pass;
    logic        align_adv_load;
    logic [15:0] align_adv_bytes;
    logic [63:0] win_data;
    logic [7:0]  win_keep;
    logic        win_ready;
    logic        win_final;

    // header parser
    logic        header_start;
    logic        header_abort;
    logic        header_done;
    logic        header_error;
    logic [3:0]  header_error_code;
    logic        header_adv_load;
    logic [15:0] header_adv_bytes;
    logic [4:0]  aad_start;
    logic [7:0]  header_end;
    logic [4:0]  message_count;
    logic        encrypted;
    logic [31:0] token;
    logic [63:0] nonce;
    logic        lookups_done;
    logic        lookups_idle;
    logic        any_hit;
    logic [7:0]  first_reader;
    logic [3:0]  first_group;
    logic [12:0] first_data_bytes;
    logic [4:0]  miss_count;

    // slot table
    logic [3:0]  slot_index;
    logic        slot_hit;
    logic [7:0]  slot_reader;
    logic [8:0]  slot_offset;
    logic [12:0] slot_data_bytes;
    logic [3:0]  slot_group;
    logic        slot_encrypt_required;
    logic [10:0] slot_timeout;

    // frame stream
    logic        stream_start;
    logic        stream_abort;
    logic        length_known;
    logic [15:0] payload_length;
    logic        tag_go;
    logic        tag_ok;
    logic [15:0] seen_bytes;
    logic        more_coming;
    logic        pay_blocked;
    logic        guessing;
    logic        hold_valid;
    logic        hold_enable;
    logic [12:0] hold_word;
    logic        stream_fault;
    logic        stream_adv_load;
    logic [15:0] stream_adv_bytes;
    logic        pay_sent;

    // payload parser
    logic        payload_start;
    logic        payload_abort;
    logic        length_ok;
    logic        length_valid;
    logic [16:0] length_value;
    logic        length_short;
    logic        payload_done;
    logic        beat_room;

    message_control u_control (
        .clk               (clk),
        .rst_n             (rst_n),
        .rx_enable         (rx_enable),
        .busy              (busy),
        .count_frame       (count_frame),
        .count_unmatched   (count_unmatched),
        .rd_valid          (rd_valid),
        .rd_keep           (rd_keep),
        .rd_last           (rd_last),
        .rd_user           (rd_user),
        .rd_perr           (rd_perr),
        .rd_in_reset       (rd_in_reset),
        .rd_take           (rd_take),
        .rd_rewind         (rd_rewind),
        .rd_release        (rd_release),
        .align_flush       (align_flush),
        .align_skip        (align_skip),
        .align_feed        (align_feed),
        .align_in_ready    (align_in_ready),
        .header_pass       (header_pass),
        .header_start      (header_start),
        .header_abort      (header_abort),
        .header_done       (header_done),
        .header_error      (header_error),
        .header_error_code (header_error_code),
        .aad_start         (aad_start),
        .header_end        (header_end),
        .message_count     (message_count),
        .lookups_done      (lookups_done),
        .lookups_idle      (lookups_idle),
        .any_hit           (any_hit),
        .first_reader      (first_reader),
        .first_data_bytes  (first_data_bytes),
        .miss_count        (miss_count),
        .stream_start      (stream_start),
        .stream_abort      (stream_abort),
        .length_known      (length_known),
        .payload_length    (payload_length),
        .tag_go            (tag_go),
        .tag_ok            (tag_ok),
        .seen_bytes        (seen_bytes),
        .more_coming       (more_coming),
        .pay_blocked       (pay_blocked),
        .guessing          (guessing),
        .hold_valid        (hold_valid),
        .hold_enable       (hold_enable),
        .hold_word         (hold_word),
        .stream_fault      (stream_fault),
        .tag_fire          (tag_valid && tag_ready),
        .payload_start     (payload_start),
        .payload_abort     (payload_abort),
        .length_valid      (length_valid),
        .length_value      (length_value),
        .length_ok         (length_ok),
        .length_short      (length_short),
        .payload_done      (payload_done),
        .msg_start         (msg_start),
        .msg_abort         (msg_abort),
        .msg_rehash        (msg_rehash),
        .key_done          (key_done),
        .key_hit           (key_hit),
        .result_valid      (result_valid),
        .result_pass       (result_pass),
        .masks_ready       (masks_ready),
        .perr_valid        (perr_valid),
        .perr_code         (perr_code),
        .perr_reader_valid (perr_reader_valid),
        .perr_reader       (perr_reader)
    );

    assign align_adv_load = header_pass ? header_adv_load : stream_adv_load;
    assign align_adv_bytes = header_pass ? header_adv_bytes : stream_adv_bytes;

    // Four words: the window's two and enough beyond them to see 24 bytes ahead.
    byte_aligner #(
        .DEPTH(4)
    ) u_frame_aligner (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (align_flush),
        .flush_skip(align_skip),
        .in_valid  (align_feed),
        .in_data   (rd_data),
        .in_keep   (rd_keep),
        .in_last   (rd_last),
        .in_ready  (align_in_ready),
        /* verilator lint_off PINCONNECTEMPTY */
        .level     (),
        /* verilator lint_on PINCONNECTEMPTY */
        .adv_load  (align_adv_load),
        .adv_bytes (align_adv_bytes),
        .win_data  (win_data),
        .win_keep  (win_keep),
        .win_ready (win_ready),
        .win_final (win_final)
    );

    header_parser u_header (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .start                 (header_start),
        .abort                 (header_abort),
        .done                  (header_done),
        .error                 (header_error),
        .error_code            (header_error_code),
        .win_data              (win_data),
        .win_keep              (win_keep),
        .win_ready             (win_ready && header_pass),
        .win_final             (win_final),
        .adv_load              (header_adv_load),
        .adv_bytes             (header_adv_bytes),
        .aad_start             (aad_start),
        .header_end            (header_end),
        .message_count         (message_count),
        .encrypted             (encrypted),
        .token                 (token),
        .nonce                 (nonce),
        .lk_valid              (lk_valid),
        .lk_ready              (lk_ready),
        .lk_pub_type           (lk_pub_type),
        .lk_pub_id             (lk_pub_id),
        .lk_group_id           (lk_group_id),
        .lk_writer_id          (lk_writer_id),
        .res_valid             (res_valid),
        .res_hit               (res_hit),
        .res_reader            (res_reader),
        .res_cfg               ({res_cfg[38:28], res_cfg[26:0]}),
        .lookups_done          (lookups_done),
        .lookups_idle          (lookups_idle),
        .any_hit_now           (any_hit),
        .first_reader_now      (first_reader),
        .first_group           (first_group),
        .first_data_bytes_now  (first_data_bytes),
        .miss_count_now        (miss_count),
        .slot_index            (slot_index),
        .slot_hit              (slot_hit),
        .slot_reader           (slot_reader),
        .slot_offset           (slot_offset),
        .slot_data_bytes       (slot_data_bytes),
        .slot_group            (slot_group),
        .slot_encrypt_required (slot_encrypt_required),
        .slot_timeout          (slot_timeout)
    );

    frame_stream u_stream (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (stream_start),
        .abort          (stream_abort),
        .aad_start      (aad_start),
        .header_end     (header_end),
        .length_known   (length_known),
        .payload_length (payload_length),
        .tag_go         (tag_go),
        .tag_ok         (tag_ok),
        .seen_bytes     (seen_bytes),
        .more_coming    (more_coming),
        .guessing       (guessing),
        .pay_blocked    (pay_blocked),
        .hold_valid     (hold_valid),
        .hold_enable    (hold_enable),
        .hold_word      (hold_word),
        .stream_fault   (stream_fault),
        .win_data       (win_data),
        .win_keep       (win_keep),
        .win_ready      (win_ready),
        .win_final      (win_final),
        .adv_load       (stream_adv_load),
        .adv_bytes      (stream_adv_bytes),
        .beat_room      (beat_room),
        .pay_sent       (pay_sent),
        .aad_valid      (aad_valid),
        .aad_data       (aad_data),
        .aad_bytes      (aad_bytes),
        .aad_last       (aad_last),
        .aad_ready      (aad_ready),
        .pay_valid      (pay_valid),
        .pay_data       (pay_data),
        .pay_bytes      (pay_bytes),
        .pay_last       (pay_last),
        .pay_ready      (pay_ready),
        .tag_valid      (tag_valid),
        .tag_data       (tag_data),
        .tag_ready      (tag_ready)
    );

    payload_parser u_payload (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .start                 (payload_start),
        .abort                 (payload_abort),
        .encrypted             (encrypted),
        .message_count         (message_count),
        .message_group         (first_group),
        .nonce_sequence        (nonce[63:32]),
        .key_generation        (token[3:0]),
        .length_known          (length_known),
        .payload_length        (payload_length),
        .length_valid          (length_valid),
        .length_value          (length_value),
        .length_ok             (length_ok),
        .length_short          (length_short),
        .done                  (payload_done),
        .plain_valid           (plain_valid),
        .plain_data            (plain_data),
        .plain_bytes           (plain_bytes),
        .plain_last            (plain_last),
        .pay_sent              (pay_sent),
        .beat_room             (beat_room),
        .slot_index            (slot_index),
        .slot_hit              (slot_hit),
        .slot_reader           (slot_reader),
        .slot_offset           (slot_offset),
        .slot_data_bytes       (slot_data_bytes),
        .slot_group            (slot_group),
        .slot_encrypt_required (slot_encrypt_required),
        .slot_timeout          (slot_timeout),
        .cmp_valid             (cmp_valid),
        .cmp_ready             (cmp_ready),
        .cmp_reader            (cmp_reader),
        .cmp_seq               (cmp_seq),
        .cmp_nonce_seq         (cmp_nonce_seq),
        .cmp_gen               (cmp_gen),
        .cmp_timeout           (cmp_timeout),
        .cmp_keyframe          (cmp_keyframe),
        .cmp_status            (cmp_status),
        .cmp_done              (cmp_done),
        .cmp_accept            (cmp_accept),
        .wr_valid              (wr_valid),
        .wr_ready              (wr_ready),
        .wr_reader             (wr_reader),
        .wr_word               (wr_word),
        .wr_data               (wr_data)
    );

    assign msg_group = first_group;
    assign msg_token = token;
    assign msg_nonce = nonce;
    assign msg_encrypted = encrypted;

endmodule
