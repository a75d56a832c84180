// Process image: two copies of 512 words in four SRAMs, with a copy bit and a committed bit per reader.
// Body words are written into the copy that the reader's copy bit does not name. A commit flips the
// copy bits of its readers in one cycle, except for the reader under the read hold, whose flip waits
// until the hold is released. Only one reader can be held, so one register keeps the waiting flip.
module image (
  input  logic         clk,
  input  logic         rst_n,

  // body writes
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [7:0]   wr_reader,
  input  logic [8:0]   wr_word,
  input  logic [63:0]  wr_data,

  // commit and read hold
  input  logic         commit_valid,
  input  logic [255:0] commit_readers,
  input  logic         hold_valid,
  input  logic [7:0]   hold_reader,

  output logic [255:0] copy_bits,
  output logic [255:0] committed_bits,
  output logic [255:0] flip_pending,
  output logic [255:0] commit_set,

  // host read
  input  logic         img_host_req,
  input  logic [9:0]   img_host_addr,
  output logic         img_host_done,
  output logic [63:0]  img_host_rdata,

  output logic         busy
);

  // write stage, target macro {copy, word bit 8}
  logic        write_valid_q;
  logic [3:0]  write_macro_q;
  logic [7:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic [1:0]  write_target;

  // host read
  logic [1:0]  host_macro;
  logic        host_grant;
  logic        host_done_q;
  logic [1:0]  host_macro_q;

  logic [3:0]       write_here;
  logic [3:0]       read_here;
  logic [3:0][63:0] macro_rdata;

  // copy and committed bits, waiting flip
  logic [255:0] copy_q;
  logic [255:0] committed_q;
  logic         waiting_valid_q;
  logic [7:0]   waiting_reader_q;
  logic         held_commit;
  logic         release_flip;
  logic [255:0] held_bit;
  logic [255:0] waiting_bit;

  // Writes are refused only while the unit is in reset.
  assign wr_ready = rst_n;

  // write stage
  assign write_target = {~copy_q[wr_reader], wr_word[8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_macro_q <= 4'd1 << write_target;
    write_addr_q <= wr_word[7:0];
    write_data_q <= wr_data;
  end

  // A host read waits for a cycle in which its macro is not written.
  assign host_macro = img_host_addr[9:8];
  assign host_grant = img_host_req & ~host_done_q & ~(write_valid_q & write_macro_q[host_macro]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_done_q <= 1'b0;
    end else begin
      host_done_q <= host_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (host_grant) begin
      host_macro_q <= host_macro;
    end
  end

  // copy 0 in image0 and image1, copy 1 in image2 and image3
  assign write_here = write_valid_q ? write_macro_q : 4'd0;
  assign read_here = host_grant ? 4'd1 << host_macro : 4'd0;

  sram_256x64 image0 (
    .clk   (clk),
    .ce    (write_here[0] | read_here[0]),
    .we    (write_here[0]),
    .addr  (write_here[0] ? write_addr_q : img_host_addr[7:0]),
    .wdata (write_data_q),
    .rdata (macro_rdata[0])
  );

  sram_256x64 image1 (
    .clk   (clk),
    .ce    (write_here[1] | read_here[1]),
    .we    (write_here[1]),
    .addr  (write_here[1] ? write_addr_q : img_host_addr[7:0]),
    .wdata (write_data_q),
    .rdata (macro_rdata[1])
  );

  sram_256x64 image2 (
    .clk   (clk),
    .ce    (write_here[2] | read_here[2]),
    .we    (write_here[2]),
    .addr  (write_here[2] ? write_addr_q : img_host_addr[7:0]),
    .wdata (write_data_q),
    .rdata (macro_rdata[2])
  );

  sram_256x64 image3 (
    .clk   (clk),
    .ce    (write_here[3] | read_here[3]),
    .we    (write_here[3]),
    .addr  (write_here[3] ? write_addr_q : img_host_addr[7:0]),
    .wdata (write_data_q),
    .rdata (macro_rdata[3])
  );

  assign img_host_done = host_done_q;
  assign img_host_rdata = macro_rdata[host_macro_q];

  // The held reader's flip waits, and it is released once the hold names another reader or none.
  assign held_commit = commit_valid & hold_valid & commit_readers[hold_reader];
  assign release_flip = waiting_valid_q & ~(hold_valid & (hold_reader == waiting_reader_q));

  for (genvar reader = 0; reader < 256; reader++) begin : g_reader
    assign held_bit[reader] = hold_valid & (hold_reader == 8'(reader));
    assign waiting_bit[reader] = waiting_reader_q == 8'(reader);
  end

  assign commit_set = ({256{commit_valid}} & commit_readers & ~held_bit) | ({256{release_flip}} & waiting_bit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_q <= '0;
      committed_q <= '0;
      waiting_valid_q <= 1'b0;
      waiting_reader_q <= '0;
    end else begin
      copy_q <= copy_q ^ commit_set;
      committed_q <= committed_q | commit_set;
      if (held_commit) begin
        waiting_valid_q <= 1'b1;
        waiting_reader_q <= hold_reader;
      end else if (release_flip) begin
        waiting_valid_q <= 1'b0;
      end
    end
  end

  assign flip_pending = {256{waiting_valid_q}} & waiting_bit;

  assign copy_bits = copy_q;
  assign committed_bits = committed_q;

  assign busy = write_valid_q | waiting_valid_q | host_done_q;

endmodule
