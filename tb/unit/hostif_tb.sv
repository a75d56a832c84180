// Unit testbench of hostif: registers, errors, table ports and the three reset cases
`timescale 1ns/1ps
module hostif_tb;

  // clocks and resets
  real hclk_period = 2.013;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_pin = 1'b0;
  logic hresetn_pin = 1'b0;
  logic hclk_rst_n;
  logic core_rst_n;
  logic bus_rst_n;

  initial begin
    if ($value$plusargs("hclk_period=%f", hclk_period)) begin
      $display("hclk period %0.3f ns", hclk_period);
    end
  end

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  reset_sync u_hclk_rst (.clk(hclk), .raw_rst_n(hresetn_pin), .rst_n(hclk_rst_n));
  reset_sync u_core_rst (.clk(clk), .raw_rst_n(rst_core_pin), .rst_n(core_rst_n));
  reset_sync u_bus_rst (.clk(clk), .raw_rst_n(hresetn_pin), .rst_n(bus_rst_n));

  // device under test
  logic         hsel = 1'b0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd0;
  logic [15:0]  haddr = '0;
  logic [63:0]  hwdata = '0;
  logic [63:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         rx_enable;
  logic [15:0]  sweep_ticks;
  logic [15:1]  event_mask;
  logic [31:0]  hash_seed;
  logic         hold_valid;
  logic [7:0]   hold_reader;
  logic [255:0] copy_bits;
  logic [255:0] committed_bits;
  logic [4:0]   cnt_index;
  logic [31:0]  cnt_value;
  logic         hash_req;
  logic         hash_way;
  logic         hash_write;
  logic [7:0]   hash_addr;
  logic [127:0] hash_wdata;
  logic         hash_done;
  logic [127:0] hash_rdata;
  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [63:0]  cfg_wdata;
  logic         cfg_done;
  logic [63:0]  cfg_rdata;
  logic         state_req;
  logic         state_write;
  logic [7:0]   state_addr;
  logic [63:0]  state_wdata;
  logic         state_done;
  logic [63:0]  state_rdata;
  logic         key_req;
  logic [5:0]   key_addr;
  logic [255:0] key_wdata;
  logic         key_done;
  logic [255:0] key_rdata;
  logic         img_req;
  logic [9:0]   img_addr;
  logic         img_done;
  logic [63:0]  img_rdata;

  initial begin
    copy_bits = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    committed_bits = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  end

  assign cnt_value = 32'hC0DE_0000 | 32'(cnt_index);

  hostif dut (
    .hclk             (hclk),
    .hclk_rst_n       (hclk_rst_n),
    .ahb_hsel         (hsel),
    .ahb_htrans       (htrans),
    .ahb_hwrite       (hwrite),
    .ahb_hsize        (hsize),
    .ahb_hready       (hreadyout),
    .ahb_haddr        (haddr),
    .ahb_hwdata       (hwdata),
    .ahb_hrdata       (hrdata),
    .ahb_hreadyout    (hreadyout),
    .ahb_hresp        (hresp),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bus_rst_n        (bus_rst_n),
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
    .hash_host_req    (hash_req),
    .hash_host_way    (hash_way),
    .hash_host_write  (hash_write),
    .hash_host_addr   (hash_addr),
    .hash_host_wdata  (hash_wdata),
    .hash_host_done   (hash_done),
    .hash_host_rdata  (hash_rdata),
    .cfg_host_req     (cfg_req),
    .cfg_host_write   (cfg_write),
    .cfg_host_addr    (cfg_addr),
    .cfg_host_wdata   (cfg_wdata),
    .cfg_host_done    (cfg_done),
    .cfg_host_rdata   (cfg_rdata),
    .state_host_req   (state_req),
    .state_host_write (state_write),
    .state_host_addr  (state_addr),
    .state_host_wdata (state_wdata),
    .state_host_done  (state_done),
    .state_host_rdata (state_rdata),
    .key_host_req     (key_req),
    .key_host_addr    (key_addr),
    .key_host_wdata   (key_wdata),
    .key_host_done    (key_done),
    .img_host_req     (img_req),
    .img_host_addr    (img_addr),
    .img_host_done    (img_done),
    .img_host_rdata   (img_rdata)
  );

  // table ports
  host_port_model #(.ADDR_BITS(9), .DATA_BITS(128)) u_hash (
    .clk(clk), .rst_n(core_rst_n), .req(hash_req), .write(hash_write), .addr({hash_way, hash_addr}),
    .wdata(hash_wdata), .done(hash_done), .rdata(hash_rdata));
  host_port_model #(.ADDR_BITS(8), .DATA_BITS(64)) u_cfg (
    .clk(clk), .rst_n(core_rst_n), .req(cfg_req), .write(cfg_write), .addr(cfg_addr),
    .wdata(cfg_wdata), .done(cfg_done), .rdata(cfg_rdata));
  host_port_model #(.ADDR_BITS(8), .DATA_BITS(64)) u_state (
    .clk(clk), .rst_n(core_rst_n), .req(state_req), .write(state_write), .addr(state_addr),
    .wdata(state_wdata), .done(state_done), .rdata(state_rdata));
  host_port_model #(.ADDR_BITS(6), .DATA_BITS(256)) u_key (
    .clk(clk), .rst_n(core_rst_n), .req(key_req), .write(1'b1), .addr(key_addr),
    .wdata(key_wdata), .done(key_done), .rdata(key_rdata));
  host_port_model #(.ADDR_BITS(10), .DATA_BITS(64)) u_img (
    .clk(clk), .rst_n(core_rst_n), .req(img_req), .write(1'b0), .addr(img_addr),
    .wdata(64'd0), .done(img_done), .rdata(img_rdata));

  // Pipelined AHB-Lite master: the next address phase is presented during the data phase.
  typedef struct {
    bit        write;
    bit [15:0] addr;
    bit [2:0]  size;
    bit [63:0] wdata;
  } transfer_t;

  transfer_t queue[$];
  logic [63:0] read_data[$];
  bit error_seen[$];
  transfer_t address_transfer;
  transfer_t data_transfer;
  bit address_valid = 1'b0;
  bit data_valid = 1'b0;
  bit error_first = 1'b0;
  bit master_reset = 1'b0;
  int errors = 0;

  always @(posedge hclk) begin
    if (master_reset) begin
      address_valid = 1'b0;
      data_valid = 1'b0;
      error_first = 1'b0;
      queue.delete();
    end else begin
      if (data_valid && hresp && !hreadyout) begin
        error_first = 1'b1;
      end else if (data_valid && hreadyout) begin
        if (hresp != error_first) begin
          $display("ERROR ERROR response without its two cycles at %0t", $realtime);
          errors++;
        end
        read_data.push_back(hrdata);
        error_seen.push_back(hresp);
        error_first = 1'b0;
      end
      if (hreadyout) begin
        data_valid = address_valid;
        data_transfer = address_transfer;
        address_valid = (queue.size() > 0);
        if (address_valid) begin
          address_transfer = queue.pop_front();
        end
      end
    end
    hsel <= address_valid;
    htrans <= address_valid ? 2'b10 : 2'b00;
    haddr <= address_transfer.addr;
    hwrite <= address_transfer.write;
    hsize <= address_transfer.size;
    hwdata <= data_valid ? data_transfer.wdata : 64'd0;
  end

  task automatic issue(bit write, bit [15:0] addr, bit [2:0] size = 3'd3, bit [63:0] wdata = 64'd0);
    transfer_t transfer;
    transfer.write = write;
    transfer.addr = addr;
    transfer.size = size;
    transfer.wdata = wdata;
    queue.push_back(transfer);
  endtask

  task automatic drain(int count);
    int cycles = 0;
    while (read_data.size() < count) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 2000) begin
        $display("ERROR no answer after 2000 hclk cycles, %0d of %0d", read_data.size(), count);
        errors++;
        return;
      end
    end
  endtask

  task automatic expect_answer(int index, bit error, logic [63:0] data, bit check_data, string what);
    if (error_seen[index] !== error) begin
      $display("ERROR %s: hresp %0d, expected %0d", what, error_seen[index], error);
      errors++;
    end else if (check_data && read_data[index] !== data) begin
      $display("ERROR %s: read %h, expected %h", what, read_data[index], data);
      errors++;
    end
  endtask

  task automatic transfer(bit write, bit [15:0] addr, bit [2:0] size, bit [63:0] wdata, bit error,
                          logic [63:0] data, bit check_data, string what);
    int index = read_data.size();
    issue(write, addr, size, wdata);
    drain(index + 1);
    expect_answer(index, error, data, check_data, what);
  endtask

  task automatic check(bit good, string what);
    if (!good) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // AHB outputs idle while the power-on reset is in force
  initial begin
    #20;
    while ($realtime < 100.0) begin
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        $display("ERROR power-on reset: hreadyout %b hresp %b at %0t", hreadyout, hresp, $realtime);
        errors++;
        break;
      end
    end
  end

  task automatic bus_reset_during_read(logic [63:0] value);
    int accesses;
    u_cfg.fixed_delay = 300;
    issue(0, 16'h6008);
    repeat (5) @(posedge hclk);
    #0.3 hresetn_pin = 1'b0;
    repeat (3) @(posedge hclk);
    master_reset = 1'b1;
    repeat (6) @(posedge hclk);
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        $display("ERROR hreadyout or hresp active while hresetn is asserted");
        errors++;
        break;
      end
    end
    check(hold_valid === 1'b0, "HOLD not cleared by hresetn");
    u_cfg.fixed_delay = 0;
    #40;
    @(posedge hclk);
    master_reset = 1'b0;
    read_data.delete();
    error_seen.delete();
    accesses = u_cfg.accesses;
    issue(1, 16'h6010, 3, value);
    issue(0, 16'h6010);
    @(posedge hclk);
    #0.4 hresetn_pin = 1'b1;
    drain(2);
    expect_answer(0, 0, 0, 0, "write in the first cycle after hresetn");
    expect_answer(1, 0, value, 1, "read after that write");
    transfer(0, 16'h2048, 3, 0, 0, 64'd1, 1, "CTRL kept through hresetn");
    transfer(0, 16'h2060, 3, 0, 0, 64'h0F0E, 1, "EVENT_MASK kept through hresetn");
    // the read that the reset caught, then the write and the read
    check(u_cfg.accesses == accesses + 3, "table accesses after hresetn");
  endtask

  // hresetn alone during an EVENT_MASK write: the write may or may not take effect
  int mask_kept = 0;
  int mask_written = 0;

  task automatic bus_reset_during_mask_write(int cycles, real delay, logic [63:0] old_value, logic [63:0] new_value);
    issue(1, 16'h2060, 3, new_value);
    repeat (cycles) @(posedge hclk);
    #(delay) hresetn_pin = 1'b0;
    master_reset = 1'b1;
    #64;
    @(posedge hclk);
    master_reset = 1'b0;
    read_data.delete();
    error_seen.delete();
    #0.3 hresetn_pin = 1'b1;
    issue(0, 16'h2060);
    drain(1);
    if (error_seen[0] !== 1'b0) begin
      $display("ERROR EVENT_MASK read after a cut write: ERROR response");
      errors++;
    end else if (read_data[0] === (old_value & 64'hFFFE)) begin
      mask_kept++;
    end else if (read_data[0] === (new_value & 64'hFFFE)) begin
      mask_written++;
    end else begin
      $display("ERROR EVENT_MASK after a cut write: read %h, expected %h or %h", read_data[0], old_value & 64'hFFFE,
               new_value & 64'hFFFE);
      errors++;
    end
    transfer(1, 16'h2060, 3, old_value, 0, 0, 0, "EVENT_MASK written back");
  endtask

  int first;
  int state_accesses;

  initial begin
    master_reset = 1'b1;
    #100;
    rst_core_pin = 1'b1;
    hresetn_pin = 1'b1;
    @(posedge hclk);
    master_reset = 1'b0;
    repeat (4) @(posedge hclk);

    // reset values
    transfer(0, 16'h2048, 3, 0, 0, 64'd0, 1, "CTRL reset value");
    transfer(0, 16'h2050, 3, 0, 0, 64'd1000, 1, "SWEEP_TICKS reset value");
    transfer(0, 16'h2058, 3, 0, 0, 64'd0, 1, "HASH_SEED reset value");
    transfer(0, 16'h2040, 3, 0, 0, 64'd0, 1, "HOLD reset value");
    transfer(0, 16'h2060, 3, 0, 0, 64'd0, 1, "EVENT_MASK reset value");

    // control registers
    transfer(1, 16'h2048, 3, '1, 0, 0, 0, "CTRL write");
    transfer(0, 16'h2048, 3, 0, 0, 64'd1, 1, "CTRL read");
    check(rx_enable === 1'b1, "rx_enable not set");
    transfer(1, 16'h2050, 3, 64'h1234_5678, 0, 0, 0, "SWEEP_TICKS write");
    transfer(0, 16'h2050, 3, 0, 0, 64'h5678, 1, "SWEEP_TICKS read");
    transfer(1, 16'h2058, 3, 64'hAA_DEAD_BEEF, 0, 0, 0, "HASH_SEED write");
    transfer(0, 16'h2058, 3, 0, 0, 64'hDEAD_BEEF, 1, "HASH_SEED read");
    check(hash_seed === 32'hDEAD_BEEF && sweep_ticks === 16'h5678, "seed or sweep output");
    transfer(1, 16'h2040, 3, 64'h3_05, 0, 0, 0, "HOLD write");
    check(hold_valid === 1'b1 && hold_reader === 8'h05, "hold not in force when its write completed");
    transfer(0, 16'h2044, 2, 0, 0, 64'h1_05, 1, "HOLD narrow read inside the word");
    transfer(1, 16'h2060, 3, '1, 0, 0, 0, "EVENT_MASK write of all ones");
    transfer(0, 16'h2060, 3, 0, 0, 64'hFFFE, 1, "EVENT_MASK bits 15:1 only");
    check(event_mask === 15'h7FFF, "event_mask output after all ones");
    transfer(1, 16'h2060, 3, 64'h1234_0000_0000_0F0F, 0, 0, 0, "EVENT_MASK write");
    transfer(0, 16'h2064, 2, 0, 0, 64'h0F0E, 1, "EVENT_MASK narrow read");
    transfer(1, 16'h2060, 2, 64'hFFFF, 1, 0, 0, "EVENT_MASK narrow write");
    transfer(0, 16'h2060, 3, 0, 0, 64'h0F0E, 1, "EVENT_MASK after the narrow write");
    check(event_mask === 15'h0787, "event_mask output");

    // error responses
    transfer(1, 16'h2048, 2, 0, 1, 0, 0, "narrow write");
    transfer(0, 16'h2048, 3, 0, 0, 64'd1, 1, "CTRL after the narrow write");
    transfer(1, 16'h0010, 3, 1, 1, 0, 0, "IMAGE0 write");
    transfer(1, 16'h2008, 3, 1, 1, 0, 0, "COPY1 write");
    transfer(1, 16'h2028, 3, 1, 1, 0, 0, "COMMITTED1 write");
    transfer(1, 16'h2090, 3, 1, 1, 0, 0, "COUNT2 write");
    transfer(0, 16'h2068, 3, 0, 1, 0, 0, "read of 0x2068");
    transfer(0, 16'h2120, 3, 0, 1, 0, 0, "read of 0x2120");
    transfer(0, 16'h3000, 3, 0, 1, 0, 0, "read of 0x3000");
    transfer(0, 16'h7000, 3, 0, 1, 0, 0, "read of 0x7000");
    transfer(1, 16'h9000, 3, 0, 1, 0, 0, "write of 0x9000");
    transfer(0, 16'hF008, 0, 0, 1, 0, 0, "byte read of 0xF008");

    // status and counters
    transfer(0, 16'h2009, 0, 0, 0, copy_bits[127:64], 1, "COPY1 byte read");
    transfer(0, 16'h2018, 3, 0, 0, copy_bits[255:192], 1, "COPY3");
    transfer(0, 16'h2020, 3, 0, 0, committed_bits[63:0], 1, "COMMITTED0");
    transfer(0, 16'h2038, 3, 0, 0, committed_bits[255:192], 1, "COMMITTED3");
    transfer(0, 16'h2080, 3, 0, 0, 64'hC0DE_0000, 1, "COUNT0");
    transfer(0, 16'h20A8, 3, 0, 0, 64'hC0DE_0005, 1, "COUNT5");
    transfer(0, 16'h20F8, 3, 0, 0, 64'hC0DE_000F, 1, "COUNT15");
    transfer(0, 16'h2100, 3, 0, 0, 64'hC0DE_0010, 1, "COUNT16");
    transfer(0, 16'h2118, 3, 0, 0, 64'hC0DE_0013, 1, "COUNT19");

    // hash table through the staging register
    transfer(1, 16'h4010, 3, 64'h1111, 0, 0, 0, "HASH0 entry 1 low");
    check(u_hash.accesses == 0, "hash written by its low half");
    transfer(1, 16'h4018, 3, 64'h2222, 0, 0, 0, "HASH0 entry 1 high");
    check(u_hash.mem[1] === {64'h2222, 64'h1111}, "HASH0 entry 1 contents");
    transfer(0, 16'h4010, 3, 0, 0, 64'h1111, 1, "HASH0 entry 1 low read");
    transfer(0, 16'h401C, 2, 0, 0, 64'h2222, 1, "HASH0 entry 1 high read");
    transfer(1, 16'h5FF0, 3, 64'h3333, 0, 0, 0, "HASH1 entry 255 low");
    transfer(1, 16'h5FF8, 3, 64'h4444, 0, 0, 0, "HASH1 entry 255 high");
    check(u_hash.mem[511] === {64'h4444, 64'h3333}, "HASH1 entry 255 contents");

    // reader configuration and writer state
    transfer(1, 16'h6008, 3, 64'h5555, 0, 0, 0, "READER_CFG 1 write");
    transfer(0, 16'h6008, 3, 0, 0, 64'h5555, 1, "READER_CFG 1 read");
    transfer(1, 16'h6FF8, 3, 64'h6666, 0, 0, 0, "WRITER_STATE 255 write");
    transfer(0, 16'h6FF8, 3, 0, 0, 64'h6666, 1, "WRITER_STATE 255 read");
    check(u_cfg.mem[1] === 64'h5555 && u_state.mem[255] === 64'h6666, "table contents");

    // key window, written as one entry by its last part
    transfer(1, 16'h80A0, 3, 64'hA0, 0, 0, 0, "KEY_WINDOW 5 part 0");
    transfer(1, 16'h80A8, 3, 64'hA1, 0, 0, 0, "KEY_WINDOW 5 part 1");
    transfer(1, 16'h80B0, 3, 64'hA2, 0, 0, 0, "KEY_WINDOW 5 part 2");
    check(u_key.accesses == 0, "key window written before its last part");
    transfer(1, 16'h80B8, 3, 64'hA3, 0, 0, 0, "KEY_WINDOW 5 part 3");
    check(u_key.mem[5] === {64'hA3, 64'hA2, 64'hA1, 64'hA0}, "KEY_WINDOW 5 contents");
    transfer(0, 16'h80B8, 3, 0, 0, 64'd0, 1, "KEY_WINDOW read");

    // process image
    u_img.mem[10'h201] = 64'hFEED;
    transfer(0, 16'h1008, 3, 0, 0, 64'hFEED, 1, "IMAGE1 word 1");

    // back-to-back transfers with errors among them
    first = read_data.size();
    issue(1, 16'h2050, 3, 64'd77);
    issue(0, 16'h2050);
    issue(0, 16'h3000);
    issue(0, 16'h6008);
    issue(1, 16'h2050, 1, 64'd5);
    issue(0, 16'h2050);
    drain(first + 6);
    expect_answer(first, 0, 0, 0, "pipelined write");
    expect_answer(first + 1, 0, 64'd77, 1, "pipelined read");
    expect_answer(first + 2, 1, 0, 0, "pipelined unmapped read");
    expect_answer(first + 3, 0, 64'h5555, 1, "pipelined table read");
    expect_answer(first + 4, 1, 0, 0, "pipelined narrow write");
    expect_answer(first + 5, 0, 64'd77, 1, "pipelined read after the error");

    // hresetn alone during a table read that outlasts the reset, at both toggle phases
    bus_reset_during_read(64'd99);
    transfer(0, 16'h2048, 3, 0, 0, 64'd1, 1, "CTRL read to change the toggle phase");
    bus_reset_during_read(64'd98);

    // hresetn at every quarter hclk cycle across an EVENT_MASK write
    for (int step = 0; step < 40; step++) begin
      bus_reset_during_mask_write(step / 4, 0.5 * (step % 4), 64'h0F0E, 64'hFFFF_0000_0000_5550 + 64'(step));
    end
    check(mask_kept > 0 && mask_written > 0, $sformatf("cut EVENT_MASK writes: %0d kept the old value, %0d took the new one",
                                                     mask_kept, mask_written));
    $display("cut EVENT_MASK writes: %0d kept the old value, %0d took the new one", mask_kept, mask_written);

    // rst_core_n alone during a table read, then transfers inside the reset
    u_state.fixed_delay = 100;
    read_data.delete();
    error_seen.delete();
    issue(0, 16'h6FF8);
    repeat (4) @(posedge hclk);
    #0.2 rst_core_pin = 1'b0;
    drain(1);
    expect_answer(0, 1, 0, 0, "read cut by rst_core_n");
    u_state.fixed_delay = 0;
    issue(0, 16'h2050);
    issue(1, 16'h2050, 3, 64'd3);
    drain(3);
    expect_answer(1, 1, 0, 0, "read inside rst_core_n");
    expect_answer(2, 1, 0, 0, "write inside rst_core_n");
    #40;
    state_accesses = u_state.accesses;
    issue(1, 16'h2048, 3, 64'd1);
    issue(0, 16'h2050);
    @(posedge hclk);
    #0.1 rst_core_pin = 1'b1;
    drain(5);
    expect_answer(3, 0, 0, 0, "write in the first cycle after rst_core_n");
    expect_answer(4, 0, 64'd1000, 1, "read after rst_core_n");
    transfer(0, 16'h2060, 3, 0, 0, 64'd0, 1, "EVENT_MASK cleared by rst_core_n");
    transfer(0, 16'h2048, 3, 0, 0, 64'd1, 1, "CTRL written after rst_core_n");
    repeat (20) @(posedge hclk);
    check(u_state.accesses == state_accesses, "table access repeated after rst_core_n");

    // both resets together
    read_data.delete();
    error_seen.delete();
    issue(0, 16'h6008);
    repeat (3) @(posedge hclk);
    rst_core_pin = 1'b0;
    hresetn_pin = 1'b0;
    repeat (3) @(posedge hclk);
    master_reset = 1'b1;
    #64;
    @(posedge hclk);
    master_reset = 1'b0;
    read_data.delete();
    error_seen.delete();
    issue(0, 16'h2050);
    issue(1, 16'h2058, 3, 64'h42);
    issue(0, 16'h2058);
    @(posedge hclk);
    #0.7;
    rst_core_pin = 1'b1;
    hresetn_pin = 1'b1;
    drain(3);
    expect_answer(0, 0, 64'd1000, 1, "read in the first cycle after both resets");
    expect_answer(1, 0, 0, 0, "write after both resets");
    expect_answer(2, 0, 64'h42, 1, "read after both resets");

    errors += u_hash.errors + u_cfg.errors + u_state.errors + u_key.errors + u_img.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
