// Four-state check that no control output of lassen_psr is unknown once the first reset has ended
`timescale 1ns/1ps

module x_check_tb;

  // Design ports
  reg clk_core = 1'b0;
  reg clk_sw = 1'b0;
  reg hclk = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_sw_n = 1'b1;
  reg hresetn = 1'b1;
  reg tick_1us = 1'b0;
  reg [63:0] s_axis_tdata = 64'd0;
  reg [7:0] s_axis_tkeep = 8'd0;
  reg s_axis_tvalid = 1'b0;
  reg s_axis_tlast = 1'b0;
  reg s_axis_tuser = 1'b0;
  wire s_axis_tready;
  reg ahb_hsel = 1'b0;
  reg [1:0] ahb_htrans = 2'b00;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd0;
  wire ahb_hready;
  reg [15:0] ahb_haddr = 16'd0;
  reg [63:0] ahb_hwdata = 64'd0;
  wire [63:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] evt_data;
  wire evt_valid;
  reg evt_ready = 1'b1;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  lassen_psr dut (
    .clk_core      (clk_core),
    .clk_sw        (clk_sw),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_sw_n      (rst_sw_n),
    .hresetn       (hresetn),
    .tick_1us      (tick_1us),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .evt_data      (evt_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks, with the phases of the main testbench
  initial begin
    #0.5;
    forever begin
      clk_core = 1'b1;
      #0.5;
      clk_core = 1'b0;
      #0.5;
    end
  end

  initial begin
    #1.13;
    forever begin
      clk_sw = 1'b1;
      #1.6;
      clk_sw = 1'b0;
      #1.6;
    end
  end

  initial begin
    #0.77;
    forever begin
      hclk = 1'b1;
      #1.0;
      hclk = 1'b0;
      #1.0;
    end
  end

  initial begin
    #3.3;
    forever begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  end

  // Unknown control outputs
  reg checking = 1'b0;
  integer unknown_count = 0;
  integer hang_count = 0;
  integer events_taken = 0;
  integer ahb_errors = 0;
  reg [8*16-1:0] phase = "power-up";

  task check_outputs;
    begin
      if (checking && ^{s_axis_tready, ahb_hreadyout, ahb_hresp, evt_valid} === 1'bx) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 10) begin
          $display("x_check: unknown control output at %0.3f ns during %0s: s_axis_tready %b ahb_hreadyout %b ahb_hresp %b evt_valid %b",
                   $realtime, phase, s_axis_tready, ahb_hreadyout, ahb_hresp, evt_valid);
        end
      end
    end
  endtask

  always @(s_axis_tready or ahb_hreadyout or ahb_hresp or evt_valid or checking) begin
    check_outputs;
  end

  always @(posedge clk_core) begin
    check_outputs;
    if (checking && evt_valid === 1'b1 && evt_ready) begin
      events_taken = events_taken + 1;
    end
  end

  always @(posedge clk_sw) begin
    check_outputs;
  end

  always @(posedge hclk) begin
    check_outputs;
  end

  // One AHB-Lite transfer
  reg [63:0] read_data;
  reg read_error;
  integer wait_cycles;

  task ahb_transfer;
    input write;
    input [15:0] address;
    input [63:0] data;
    input [2:0] size;
    begin
      @(posedge hclk);
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= address;
      ahb_hwrite <= write;
      ahb_hsize <= size;
      wait_cycles = 0;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1 && wait_cycles < 2000) begin
        wait_cycles = wait_cycles + 1;
        @(posedge hclk);
      end
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= data;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1 && wait_cycles < 2000) begin
        wait_cycles = wait_cycles + 1;
        @(posedge hclk);
      end
      read_data = ahb_hrdata;
      read_error = ahb_hresp;
      if (read_error === 1'b1) begin
        ahb_errors = ahb_errors + 1;
      end
      if (wait_cycles >= 2000) begin
        hang_count = hang_count + 1;
        $display("x_check: AHB transfer to 0x%04x did not finish", address);
      end
    end
  endtask

  // One AXI4-Stream beat
  task send_beat;
    input [63:0] data;
    input [7:0] keep;
    input last;
    begin
      s_axis_tdata <= data;
      s_axis_tkeep <= keep;
      s_axis_tlast <= last;
      s_axis_tvalid <= 1'b1;
      wait_cycles = 0;
      @(posedge clk_sw);
      while (s_axis_tready !== 1'b1 && wait_cycles < 2000) begin
        wait_cycles = wait_cycles + 1;
        @(posedge clk_sw);
      end
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
      if (wait_cycles >= 2000) begin
        hang_count = hang_count + 1;
        $display("x_check: beat not taken");
      end
    end
  endtask

  // A 64-byte frame that the parser drops for its EtherType (0x0800)
  task send_frame;
    integer i;
    begin
      send_beat(64'h0022_3344_5566_0011, 8'hff, 1'b0);
      send_beat(64'h1100_0008_aa99_8877, 8'hff, 1'b0);
      for (i = 0; i < 5; i = i + 1) begin
        send_beat({8{i[7:0]}}, 8'hff, 1'b0);
      end
      send_beat(64'h0706_0504_0302_0100, 8'hff, 1'b1);
    end
  endtask

  task pulse_reset;
    input core;
    input sw;
    input ahb;
    begin
      if (core) rst_core_n = 1'b0;
      if (sw) rst_sw_n = 1'b0;
      if (ahb) hresetn = 1'b0;
      #64;
      rst_core_n = 1'b1;
      rst_sw_n = 1'b1;
      hresetn = 1'b1;
    end
  endtask

  task ticks;
    input integer count;
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        tick_1us = 1'b1;
        #10;
        tick_1us = 1'b0;
        #10;
      end
    end
  endtask

  initial begin
    // Unknown state, then the first reset of all domains
    #40.3;
    phase = "first reset";
    pulse_reset(1'b1, 1'b1, 1'b1);
    checking = 1'b1;

    // Registers, tables of unknown contents, ERROR responses and a dropped frame
    phase = "traffic";
    ahb_transfer(1'b1, 16'h2048, 64'd1, 3'd3);
    ahb_transfer(1'b0, 16'h2048, 64'd0, 3'd3);
    ahb_transfer(1'b0, 16'h2080, 64'd0, 3'd3);
    ahb_transfer(1'b0, 16'hf000, 64'd0, 3'd3);
    ahb_transfer(1'b1, 16'h2050, 64'd3, 3'd2);
    ahb_transfer(1'b0, 16'h6000, 64'd0, 3'd3);
    ahb_transfer(1'b0, 16'h4008, 64'd0, 3'd3);
    ahb_transfer(1'b1, 16'h6800, 64'd0, 3'd3);
    ahb_transfer(1'b0, 16'h0010, 64'd0, 3'd3);
    send_frame;
    ticks(4);
    #300;

    // rst_sw_n alone in mid-frame, then a frame
    phase = "rst_sw_n";
    fork
      send_frame;
      begin
        #8.4;
        pulse_reset(1'b0, 1'b1, 1'b0);
      end
    join
    send_frame;
    #200;

    // rst_core_n alone in mid-transfer, then a transfer in the first cycle
    phase = "rst_core_n";
    fork
      ahb_transfer(1'b0, 16'h2050, 64'd0, 3'd3);
      begin
        #3.1;
        pulse_reset(1'b1, 1'b0, 1'b0);
      end
    join
    ahb_transfer(1'b1, 16'h2048, 64'd1, 3'd3);
    send_frame;
    #200;

    // hresetn alone, then a transfer in the first cycle
    phase = "hresetn";
    pulse_reset(1'b0, 1'b0, 1'b1);
    ahb_transfer(1'b0, 16'h2048, 64'd0, 3'd3);
    ahb_transfer(1'b0, 16'h2088, 64'd0, 3'd3);
    #200;

    // All domains together, then traffic
    phase = "all resets";
    pulse_reset(1'b1, 1'b1, 1'b1);
    ahb_transfer(1'b1, 16'h2048, 64'd1, 3'd3);
    send_frame;
    ticks(2);
    #500;

    $display("x_check: %0d unknown control outputs, %0d hung transfers, %0d ERROR responses, %0d events taken",
             unknown_count, hang_count, ahb_errors, events_taken);
    if (unknown_count == 0 && hang_count == 0) begin
      $display("X_CHECK PASS");
    end else begin
      $display("X_CHECK FAIL");
    end
    $finish;
  end

endmodule
