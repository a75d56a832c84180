// Reader match looks up (PublisherId, WriterGroupId, DataSetWriterId) in the two hash ways and reads
// the reader configuration. A lookup passes a fixed pipeline of eight stages and a new one can enter
// every cycle, so results leave in request order. Both ways are hashed with their own seed and read in
// the same cycle, and the way whose entry holds the key gives the reader (way 0 first). A host access
// takes an SRAM in a cycle in which no lookup reads it.
module match (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  hash_seed,

  // lookup
  input  logic         lk_valid,
  output logic         lk_ready,
  input  logic [1:0]   lk_pub_type,
  input  logic [63:0]  lk_pub_id,
  input  logic [15:0]  lk_group_id,
  input  logic [15:0]  lk_writer_id,

  // result
  output logic         res_valid,
  output logic         res_hit,
  output logic [7:0]   res_reader,
  output logic [63:0]  res_cfg,

  // host ports
  input  logic         hash_host_req,
  input  logic         hash_host_way,
  input  logic         hash_host_write,
  input  logic [7:0]   hash_host_addr,
  input  logic [127:0] hash_host_wdata,
  output logic         hash_host_done,
  output logic [127:0] hash_host_rdata,
  input  logic         cfg_host_req,
  input  logic         cfg_host_write,
  input  logic [7:0]   cfg_host_addr,
  input  logic [63:0]  cfg_host_wdata,
  output logic         cfg_host_done,
  output logic [63:0]  cfg_host_rdata,

  output logic         busy
);

  localparam int KEY_BITS = 98;
  localparam int CHUNKS = 13;

  // stage valid, bit n for stage n
  logic [8:1] stage_valid_q;

  // key as stored in a hash entry: type, PublisherId, WriterGroupId, DataSetWriterId
  logic [KEY_BITS-1:0] key1_q;
  logic [KEY_BITS-1:0] key2_q;
  logic [KEY_BITS-1:0] key3_q;
  logic [KEY_BITS-1:0] key4_q;

  logic [7:0]   index0;
  logic [7:0]   index1;
  logic [127:0] way0_rdata;
  logic [127:0] way1_rdata;
  logic [KEY_BITS-1:0] way0_diff;
  logic [KEY_BITS-1:0] way1_diff;

  logic [CHUNKS-1:0] way0_equal_q;
  logic [CHUNKS-1:0] way1_equal_q;
  logic [7:0]        way0_reader_q;
  logic [7:0]        way1_reader_q;
  logic              way0_hit;
  logic              way1_hit;

  logic        hit6_q;
  logic [7:0]  reader6_q;
  logic        hit7_q;
  logic [7:0]  reader7_q;
  logic [63:0] cfg_rdata;
  logic        hit8_q;
  logic [7:0]  reader8_q;
  logic [63:0] cfg8_q;

  logic hash_grant;
  logic hash_done_q;
  logic hash_way_q;
  logic cfg_grant;
  logic cfg_done_q;

  // Lookups are refused only while the unit is in reset.
  assign lk_ready = rst_n;

  // key register (stage 1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[7:1], lk_valid};
    end
  end

  always_ff @(posedge clk) begin
    key1_q <= {lk_pub_type, lk_pub_id, lk_group_id, lk_writer_id};
    key2_q <= key1_q;
    key3_q <= key2_q;
    key4_q <= key3_q;
  end

  // hash slots (stages 2 and 3)
  hash_index #(
    .MULTIPLIERS ({16'h2D95, 16'h3C6F, 16'h4B31, 16'h5A0F, 16'h6C8D, 16'h7F4B, 16'h9E37})
  ) u_hash_index0 (
    .clk            (clk),
    .writer_id      (key1_q[15:0]),
    .group_id       (key1_q[31:16]),
    .publisher_id   (key1_q[95:32]),
    .publisher_type (key1_q[97:96]),
    .seed           (hash_seed[15:0]),
    .index          (index0)
  );

  hash_index #(
    .MULTIPLIERS ({16'hFA8F, 16'hE96B, 16'hD84D, 16'hC729, 16'hB5E7, 16'hA3C5, 16'h8F1B})
  ) u_hash_index1 (
    .clk            (clk),
    .writer_id      (key1_q[15:0]),
    .group_id       (key1_q[31:16]),
    .publisher_id   (key1_q[95:32]),
    .publisher_type (key1_q[97:96]),
    .seed           (hash_seed[31:16]),
    .index          (index1)
  );

  // way reads (stage 3), host in a free cycle
  assign hash_grant = hash_host_req & ~hash_done_q & ~stage_valid_q[3];

  sram_256x128 hash_way0 (
    .clk   (clk),
    .ce    (stage_valid_q[3] | (hash_grant & ~hash_host_way)),
    .we    (hash_grant & ~hash_host_way & hash_host_write),
    .addr  (stage_valid_q[3] ? index0 : hash_host_addr),
    .wdata (hash_host_wdata),
    .rdata (way0_rdata)
  );

  sram_256x128 hash_way1 (
    .clk   (clk),
    .ce    (stage_valid_q[3] | (hash_grant & hash_host_way)),
    .we    (hash_grant & hash_host_way & hash_host_write),
    .addr  (stage_valid_q[3] ? index1 : hash_host_addr),
    .wdata (hash_host_wdata),
    .rdata (way1_rdata)
  );

  // Stage 4 compares the key in 8-bit chunks right behind the SRAM and registers only the chunk
  // results, which keeps the wide AND out of the SRAM read cycle.
  assign way0_diff = {way0_rdata[2:1], way0_rdata[111:16]} ^ key4_q;
  assign way1_diff = {way1_rdata[2:1], way1_rdata[111:16]} ^ key4_q;

  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < CHUNKS - 1; chunk++) begin
      way0_equal_q[chunk] <= ~|way0_diff[8*chunk +: 8];
      way1_equal_q[chunk] <= ~|way1_diff[8*chunk +: 8];
    end
    way0_equal_q[CHUNKS-1] <= way0_rdata[0] & ~|way0_diff[97:96];
    way1_equal_q[CHUNKS-1] <= way1_rdata[0] & ~|way1_diff[97:96];
    way0_reader_q <= way0_rdata[10:3];
    way1_reader_q <= way1_rdata[10:3];
  end

  // way select (stage 5)
  assign way0_hit = &way0_equal_q;
  assign way1_hit = &way1_equal_q;

  always_ff @(posedge clk) begin
    hit6_q <= way0_hit | way1_hit;
    reader6_q <= way0_hit ? way0_reader_q : way1_reader_q;
    hit7_q <= hit6_q;
    reader7_q <= reader6_q;
  end

  // reader configuration read (stage 6), host in a free cycle
  assign cfg_grant = cfg_host_req & ~cfg_done_q & ~stage_valid_q[6];

  sram_256x64 reader_cfg (
    .clk   (clk),
    .ce    (stage_valid_q[6] | cfg_grant),
    .we    (cfg_grant & cfg_host_write),
    .addr  (stage_valid_q[6] ? reader6_q : cfg_host_addr),
    .wdata (cfg_host_wdata),
    .rdata (cfg_rdata)
  );

  // registered result (stages 7 and 8), a hit needs the reader enabled
  always_ff @(posedge clk) begin
    hit8_q <= hit7_q & cfg_rdata[27];
    reader8_q <= reader7_q;
    cfg8_q <= cfg_rdata;
  end

  assign res_valid = stage_valid_q[8];
  assign res_hit = hit8_q;
  assign res_reader = reader8_q;
  assign res_cfg = cfg8_q;

  // host completions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_done_q <= 1'b0;
      cfg_done_q <= 1'b0;
    end else begin
      hash_done_q <= hash_grant;
      cfg_done_q <= cfg_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (hash_grant) begin
      hash_way_q <= hash_host_way;
    end
  end

  assign hash_host_done = hash_done_q;
  assign hash_host_rdata = hash_way_q ? way1_rdata : way0_rdata;
  assign cfg_host_done = cfg_done_q;
  assign cfg_host_rdata = cfg_rdata;

  assign busy = (|stage_valid_q) | hash_done_q | cfg_done_q;

endmodule
