// Lassen-PSR, UADP subscriber receiver.
// The top holds the clock roots, the reset synchronizers, the tick synchronizer and the four
// root clock gates of clk_core, and wires the units together. Each gate opens while its units
// report work, while a request or valid arrives at them, while their reset is asserted, and in
// scan shift.
module lassen_psr #(
  parameter int GHASH_DIGIT_BITS = 32
) (
  input  logic        clk_core,
  input  logic        clk_sw,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_sw_n,
  input  logic        hresetn,
  input  logic        tick_1us,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [63:0] ahb_hwdata,
  output logic [63:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic [31:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready,

  input  logic        test_mode,
  input  logic        scan_en,
  // The chains are stitched by the flow, which connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // clock roots
  logic core_clk;
  logic sw_clk;
  logic bus_clk;

  clock_mux u_core_clock_mux (
    .func_clk (clk_core),
    .test_clk (scan_clk),
    .select   (test_mode),
    .out_clk  (core_clk)
  );

  clock_mux u_sw_clock_mux (
    .func_clk (clk_sw),
    .test_clk (scan_clk),
    .select   (test_mode),
    .out_clk  (sw_clk)
  );

  clock_mux u_bus_clock_mux (
    .func_clk (hclk),
    .test_clk (scan_clk),
    .select   (test_mode),
    .out_clk  (bus_clk)
  );

  // reset synchronizers, one per pin and domain
  logic core_rst_core_n;
  logic core_rst_sw_n;
  logic core_rst_bus_n;
  logic sw_rst_core_n;
  logic sw_rst_sw_n;
  logic bus_rst_bus_n;

  reset_sync u_core_rst_core (
    .clk       (core_clk),
    .raw_rst_n (rst_core_n),
    .rst_n     (core_rst_core_n)
  );

  reset_sync u_core_rst_sw (
    .clk       (core_clk),
    .raw_rst_n (rst_sw_n),
    .rst_n     (core_rst_sw_n)
  );

  reset_sync u_core_rst_bus (
    .clk       (core_clk),
    .raw_rst_n (hresetn),
    .rst_n     (core_rst_bus_n)
  );

  reset_sync u_sw_rst_core (
    .clk       (sw_clk),
    .raw_rst_n (rst_core_n),
    .rst_n     (sw_rst_core_n)
  );

  reset_sync u_sw_rst_sw (
    .clk       (sw_clk),
    .raw_rst_n (rst_sw_n),
    .rst_n     (sw_rst_sw_n)
  );

  reset_sync u_bus_rst_bus (
    .clk       (bus_clk),
    .raw_rst_n (hresetn),
    .rst_n     (bus_rst_bus_n)
  );

  // Both FIFO sides restart together, so each side is cleared by either FIFO reset.
  logic fifo_write_rst_n;
  logic fifo_read_rst_n;

  assign fifo_write_rst_n = sw_rst_sw_n & sw_rst_core_n;
  assign fifo_read_rst_n = core_rst_core_n & core_rst_sw_n;

  // microsecond tick
  logic tick_sync;
  logic tick_seen_q;
  logic tick;

  sync_2ff #(
    .WIDTH (1)
  ) u_tick_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (tick_1us),
    .q     (tick_sync)
  );

  // The edge detector resets to 1, so a tick input that is high when the reset ends gives no tick.
  always_ff @(posedge core_clk) begin
    if (!core_rst_core_n) begin
      tick_seen_q <= 1'b1;
    end else begin
      tick_seen_q <= tick_sync;
    end
  end

  assign tick = tick_sync & ~tick_seen_q;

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

  // parser and match
  logic        lk_valid;
  logic        lk_ready;
  logic [1:0]  lk_pub_type;
  logic [63:0] lk_pub_id;
  logic [15:0] lk_group_id;
  logic [15:0] lk_writer_id;
  logic        res_valid;
  logic        res_hit;
  logic [7:0]  res_reader;
  logic [63:0] res_cfg;

  // parser and crypto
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
  logic         msg_drop;

  // parser and seqcheck
  logic        cmp_valid;
  logic        cmp_ready;
  logic [7:0]  cmp_reader;
  logic [15:0] cmp_seq;
  logic [31:0] cmp_nonce_seq;
  logic [3:0]  cmp_gen;
  logic [10:0] cmp_timeout;
  logic        cmp_keyframe;
  logic [3:0]  cmp_status;
  logic        cmp_done;
  logic        cmp_accept;

  // parser and image
  logic        wr_valid;
  logic        wr_ready;
  logic [7:0]  wr_reader;
  logic [8:0]  wr_word;
  logic [63:0] wr_data;

  // seqcheck and image
  logic         commit_valid;
  logic [255:0] commit_readers;
  logic [255:0] flip_pending;
  logic [255:0] copy_bits;
  logic [255:0] committed_bits;
  logic [255:0] commit_set;

  // events
  logic       perr_valid;
  logic [3:0] perr_code;
  logic       perr_reader_valid;
  logic [7:0] perr_reader;
  logic       serr_valid;
  logic [3:0] serr_code;
  logic       serr_reader_valid;
  logic [7:0] serr_reader;
  logic       timeout_valid;
  logic [7:0] timeout_reader;
  logic       count_frame;
  logic       count_unmatched;
  logic       count_message;
  logic       count_accept;
  logic [4:0] cnt_index;
  logic [31:0] cnt_value;

  // host interface
  logic         rx_enable;
  logic [15:0]  sweep_ticks;
  logic [15:1]  event_mask;
  logic [31:0]  hash_seed;
  logic         hold_valid;
  logic [7:0]   hold_reader;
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
  logic         state_host_req;
  logic         state_host_write;
  logic [7:0]   state_host_addr;
  logic [63:0]  state_host_wdata;
  logic         state_host_done;
  logic [63:0]  state_host_rdata;
  logic         key_host_req;
  logic [5:0]   key_host_addr;
  logic [255:0] key_host_wdata;
  logic         key_host_done;
  logic         img_host_req;
  logic [9:0]   img_host_addr;
  logic         img_host_done;
  logic [63:0]  img_host_rdata;

  // unit activity
  logic parser_busy;
  logic match_busy;
  logic crypto_busy;
  logic seqcheck_busy;
  logic image_busy;
  logic events_busy;

  // root clock gates
  logic parse_enable;
  logic crypto_enable;
  logic commit_enable;
  logic events_enable;
  logic parse_clk;
  logic crypto_clk;
  logic commit_clk;
  logic events_clk;

  assign parse_enable = parser_busy | match_busy | rd_valid | rd_in_reset | key_done | plain_valid
                      | result_valid | cmp_done | hash_host_req | cfg_host_req | ~core_rst_core_n;
  // A rehash drops the compares of the message's first pass, as an abort does.
  assign msg_drop = msg_abort | msg_rehash;
  assign crypto_enable = crypto_busy | msg_start | aad_valid | pay_valid | tag_valid | msg_abort | msg_rehash
                       | key_host_req | ~core_rst_core_n;
  assign commit_enable = seqcheck_busy | image_busy | cmp_valid | result_valid | msg_drop | wr_valid
                       | state_host_req | img_host_req | ~core_rst_core_n;
  assign events_enable = events_busy | commit_valid | image_busy | timeout_valid | perr_valid | serr_valid
                       | count_frame | count_unmatched | count_message | count_accept | ~core_rst_core_n;

  clock_gate u_parse_gate (
    .clk         (core_clk),
    .enable      (parse_enable),
    .test_enable (scan_en),
    .gated_clk   (parse_clk)
  );

  clock_gate u_crypto_gate (
    .clk         (core_clk),
    .enable      (crypto_enable),
    .test_enable (scan_en),
    .gated_clk   (crypto_clk)
  );

  clock_gate u_commit_gate (
    .clk         (core_clk),
    .enable      (commit_enable),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  clock_gate u_events_gate (
    .clk         (core_clk),
    .enable      (events_enable),
    .test_enable (scan_en),
    .gated_clk   (events_clk)
  );

  // units
  ingress u_ingress (
    .clk_sw        (sw_clk),
    .sw_rst_n      (fifo_write_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .clk           (core_clk),
    .rst_n         (fifo_read_rst_n),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_keep       (rd_keep),
    .rd_last       (rd_last),
    .rd_user       (rd_user),
    .rd_perr       (rd_perr),
    .rd_take       (rd_take),
    .rd_rewind     (rd_rewind),
    .rd_release    (rd_release),
    .rd_in_reset   (rd_in_reset),
    /* verilator lint_off PINCONNECTEMPTY */
    .fifo_empty    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  parser u_parser (
    .clk               (parse_clk),
    .rst_n             (core_rst_core_n),
    .rx_enable         (rx_enable),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_keep           (rd_keep),
    .rd_last           (rd_last),
    .rd_user           (rd_user),
    .rd_perr           (rd_perr),
    .rd_take           (rd_take),
    .rd_rewind         (rd_rewind),
    .rd_release        (rd_release),
    .rd_in_reset       (rd_in_reset),
    .lk_valid          (lk_valid),
    .lk_ready          (lk_ready),
    .lk_pub_type       (lk_pub_type),
    .lk_pub_id         (lk_pub_id),
    .lk_group_id       (lk_group_id),
    .lk_writer_id      (lk_writer_id),
    .res_valid         (res_valid),
    .res_hit           (res_hit),
    .res_reader        (res_reader),
    .res_cfg           (res_cfg),
    .msg_start         (msg_start),
    .msg_group         (msg_group),
    .msg_token         (msg_token),
    .msg_nonce         (msg_nonce),
    .msg_encrypted     (msg_encrypted),
    .key_done          (key_done),
    .key_hit           (key_hit),
    .aad_valid         (aad_valid),
    .aad_data          (aad_data),
    .aad_bytes         (aad_bytes),
    .aad_last          (aad_last),
    .aad_ready         (aad_ready),
    .pay_valid         (pay_valid),
    .pay_data          (pay_data),
    .pay_bytes         (pay_bytes),
    .pay_last          (pay_last),
    .pay_ready         (pay_ready),
    .plain_valid       (plain_valid),
    .plain_data        (plain_data),
    .plain_bytes       (plain_bytes),
    .plain_last        (plain_last),
    .tag_valid         (tag_valid),
    .tag_data          (tag_data),
    .tag_ready         (tag_ready),
    .masks_ready       (masks_ready),
    .result_valid      (result_valid),
    .result_pass       (result_pass),
    .msg_abort         (msg_abort),
    .msg_rehash        (msg_rehash),
    .cmp_valid         (cmp_valid),
    .cmp_ready         (cmp_ready),
    .cmp_reader        (cmp_reader),
    .cmp_seq           (cmp_seq),
    .cmp_nonce_seq     (cmp_nonce_seq),
    .cmp_gen           (cmp_gen),
    .cmp_timeout       (cmp_timeout),
    .cmp_keyframe      (cmp_keyframe),
    .cmp_status        (cmp_status),
    .cmp_done          (cmp_done),
    .cmp_accept        (cmp_accept),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_reader         (wr_reader),
    .wr_word           (wr_word),
    .wr_data           (wr_data),
    .perr_valid        (perr_valid),
    .perr_code         (perr_code),
    .perr_reader_valid (perr_reader_valid),
    .perr_reader       (perr_reader),
    .count_frame       (count_frame),
    .count_unmatched   (count_unmatched),
    .busy              (parser_busy)
  );

  match u_match (
    .clk             (parse_clk),
    .rst_n           (core_rst_core_n),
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
    .busy            (match_busy)
  );

  crypto #(
    .GHASH_DIGIT_BITS (GHASH_DIGIT_BITS)
  ) u_crypto (
    .clk            (crypto_clk),
    .rst_n          (core_rst_core_n),
    .msg_start      (msg_start),
    .msg_group      (msg_group),
    .msg_token      (msg_token),
    .msg_nonce      (msg_nonce),
    .msg_encrypted  (msg_encrypted),
    .key_done       (key_done),
    .key_hit        (key_hit),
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
    .plain_valid    (plain_valid),
    .plain_data     (plain_data),
    .plain_bytes    (plain_bytes),
    .plain_last     (plain_last),
    .tag_valid      (tag_valid),
    .tag_data       (tag_data),
    .tag_ready      (tag_ready),
    .masks_ready    (masks_ready),
    .result_valid   (result_valid),
    .result_pass    (result_pass),
    .msg_abort      (msg_abort),
    .msg_rehash     (msg_rehash),
    .busy           (crypto_busy),
    .key_host_req   (key_host_req),
    .key_host_addr  (key_host_addr),
    .key_host_wdata (key_host_wdata),
    .key_host_done  (key_host_done)
  );

  seqcheck u_seqcheck (
    .clk               (commit_clk),
    .clk_free          (core_clk),
    .rst_n             (core_rst_core_n),
    .cmp_valid         (cmp_valid),
    .cmp_ready         (cmp_ready),
    .cmp_reader        (cmp_reader),
    .cmp_seq           (cmp_seq),
    .cmp_nonce_seq     (cmp_nonce_seq),
    .cmp_gen           (cmp_gen),
    .cmp_timeout       (cmp_timeout),
    .cmp_keyframe      (cmp_keyframe),
    .cmp_status        (cmp_status),
    .cmp_done          (cmp_done),
    .cmp_accept        (cmp_accept),
    .msg_abort         (msg_drop),
    .tag_valid         (result_valid),
    .tag_pass          (result_pass),
    .commit_valid      (commit_valid),
    .commit_readers    (commit_readers),
    .flip_pending      (flip_pending),
    .serr_valid        (serr_valid),
    .serr_code         (serr_code),
    .serr_reader_valid (serr_reader_valid),
    .serr_reader       (serr_reader),
    .count_message     (count_message),
    .count_accept      (count_accept),
    .tick              (tick),
    .sweep_ticks       (sweep_ticks),
    .timeout_valid     (timeout_valid),
    .timeout_reader    (timeout_reader),
    .state_host_req    (state_host_req),
    .state_host_write  (state_host_write),
    .state_host_addr   (state_host_addr),
    .state_host_wdata  (state_host_wdata),
    .state_host_done   (state_host_done),
    .state_host_rdata  (state_host_rdata),
    .busy              (seqcheck_busy)
  );

  image u_image (
    .clk            (commit_clk),
    .rst_n          (core_rst_core_n),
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
    .busy           (image_busy)
  );

  events u_events (
    .clk               (events_clk),
    .rst_n             (core_rst_core_n),
    .commit_set        (commit_set),
    .timeout_valid     (timeout_valid),
    .timeout_reader    (timeout_reader),
    .perr_valid        (perr_valid),
    .perr_code         (perr_code),
    .perr_reader_valid (perr_reader_valid),
    .perr_reader       (perr_reader),
    .serr_valid        (serr_valid),
    .serr_code         (serr_code),
    .serr_reader_valid (serr_reader_valid),
    .serr_reader       (serr_reader),
    .event_mask        (event_mask),
    .count_frame       (count_frame),
    .count_unmatched   (count_unmatched),
    .count_message     (count_message),
    .count_accept      (count_accept),
    .cnt_index         (cnt_index),
    .cnt_value         (cnt_value),
    .evt_data          (evt_data),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready),
    .busy              (events_busy)
  );

  hostif u_hostif (
    .hclk             (bus_clk),
    .hclk_rst_n       (bus_rst_bus_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_haddr        (ahb_haddr),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .clk              (core_clk),
    .rst_n            (core_rst_core_n),
    .bus_rst_n        (core_rst_bus_n),
    .rx_enable        (rx_enable),
    .sweep_ticks      (sweep_ticks),
    .event_mask       (event_mask),
    .hash_seed        (hash_seed),
    .hold_valid       (hold_valid),
    .hold_reader      (hold_reader),
    .copy_bits        (copy_bits),
    .committed_bits   (committed_bits),
    .cnt_index        (cnt_index),
    .cnt_value        (cnt_value),
    .hash_host_req    (hash_host_req),
    .hash_host_way    (hash_host_way),
    .hash_host_write  (hash_host_write),
    .hash_host_addr   (hash_host_addr),
    .hash_host_wdata  (hash_host_wdata),
    .hash_host_done   (hash_host_done),
    .hash_host_rdata  (hash_host_rdata),
    .cfg_host_req     (cfg_host_req),
    .cfg_host_write   (cfg_host_write),
    .cfg_host_addr    (cfg_host_addr),
    .cfg_host_wdata   (cfg_host_wdata),
    .cfg_host_done    (cfg_host_done),
    .cfg_host_rdata   (cfg_host_rdata),
    .state_host_req   (state_host_req),
    .state_host_write (state_host_write),
    .state_host_addr  (state_host_addr),
    .state_host_wdata (state_host_wdata),
    .state_host_done  (state_host_done),
    .state_host_rdata (state_host_rdata),
    .key_host_req     (key_host_req),
    .key_host_addr    (key_host_addr),
    .key_host_wdata   (key_host_wdata),
    .key_host_done    (key_host_done),
    .img_host_req     (img_host_req),
    .img_host_addr    (img_host_addr),
    .img_host_done    (img_host_done),
    .img_host_rdata   (img_host_rdata)
  );

  assign scan_out = '0;

endmodule
