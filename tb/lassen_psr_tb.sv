// Self-checking top-level testbench of lassen_psr, a player of the cases in tests/cases/
`timescale 1ns/1ps

module lassen_psr_tb;

  // Case records
  localparam int CMD_MAX = 65536;

  localparam bit [7:0] OP_END = 8'h00;
  localparam bit [7:0] OP_AHB_WRITE = 8'h01;
  localparam bit [7:0] OP_AHB_READ = 8'h02;
  localparam bit [7:0] OP_AHB_WRITE_SIZED = 8'h03;
  // b and c are the two values the read may return, compared on all 64 bits
  localparam bit [7:0] OP_AHB_READ_EITHER = 8'h04;
  localparam bit [7:0] OP_BEAT = 8'h10;
  localparam bit [7:0] OP_GAP = 8'h11;
  localparam bit [7:0] OP_EXPECT_EVENT = 8'h20;
  localparam bit [7:0] OP_EXPECT_COUNT = 8'h21;
  localparam bit [7:0] OP_WAIT = 8'h30;
  localparam bit [7:0] OP_SYNC = 8'h31;
  localparam bit [7:0] OP_EVT_READY = 8'h32;
  // waits until the marked beat (OP_BEAT a bit 2) is taken, then b ps more
  localparam bit [7:0] OP_MARK_WAIT = 8'h33;
  // waits for an idle stream and a clk_sw edge whose number is a modulo b
  localparam bit [7:0] OP_STREAM_PHASE = 8'h34;
  localparam bit [7:0] OP_TICKS = 8'h40;
  localparam bit [7:0] OP_TICK_WAIT = 8'h41;
  localparam bit [7:0] OP_RESET = 8'h50;
  localparam bit [7:0] OP_RANDOM_START = 8'h51;
  // aux bit 0 sets test_mode, inside a reset of all three domains that lasts c ns
  localparam bit [7:0] OP_TEST_MODE = 8'h52;
  localparam bit [7:0] OP_MEASURE = 8'h60;
  localparam bit [7:0] OP_FIGURE_RULE = 8'h70;
  localparam bit [7:0] OP_ASSERT_LATENCY = 8'h80;

  // Time limits in ns
  localparam realtime EVENT_TIMEOUT_NS = 200000.0;
  localparam realtime QUIET_NS = 2000.0;
  localparam realtime POWER_ON_RESET_NS = 100.25;
  localparam int AHB_TIMEOUT_CYCLES = 5000;

  // Reset synchronizers act within five cycles of the slowest clock (16 ns), so port checks
  // that depend on a reset being in force start 20 ns after its pin falls. In test mode every
  // root runs on scan_clk, and five of its cycles take 50 ns.
  localparam realtime RESET_SETTLE_NS = 20.0;
  localparam realtime TEST_RESET_SETTLE_NS = 60.0;
  localparam longint unsigned TEST_MODE_RESET_NS = 200;

  localparam realtime NEVER = 1.0e18;
  localparam bit [31:0] BAD_FRAME_EVENT = 32'h3700_0000;
  localparam bit [15:0] COUNT_BASE = 16'h2080;

  // Design ports
  logic clk_core = 1'b0;
  logic clk_sw = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_sw_n = 1'b1;
  logic hresetn = 1'b1;
  logic tick_1us = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tready;
  logic ahb_hsel = 1'b0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd0;
  logic ahb_hready;
  logic [15:0] ahb_haddr = '0;
  logic [63:0] ahb_hwdata = '0;
  logic [63:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] evt_data;
  logic evt_valid;
  logic evt_ready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // One slave on the bus, so its own ready closes the loop
  assign ahb_hready = ahb_hreadyout;

  // In test mode clk_core, clk_sw and hclk stop high and only scan_clk runs, so the bench drives
  // and watches the bus on scan_clk.
  bit test_clocks = 1'b0;
  logic bus_clock;
  assign bus_clock = test_clocks ? scan_clk : hclk;

  // An RTL build may set the block's GHASH digit width; a netlist has the width it was built with.
`ifdef GHASH_DIGIT_BITS
  lassen_psr #(.GHASH_DIGIT_BITS(`GHASH_DIGIT_BITS)) dut (
`else
  lassen_psr dut (
`endif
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

  // Run state
  logic [159:0] cmd [0:CMD_MAX-1];
  string test_name = "";
  string then_name = "";
  string case_folder = "tests/cases";
  string case_path = "";
  bit case_done = 1'b0;
  int cases_loaded = 0;
  int current_command = -1;
  int commands_run = 0;
  int errors = 0;
  int max_errors = 5;
  bit finishing = 1'b0;
  bit random_start = 1'b0;
  bit drivers_enabled = 1'b0;
  bit monitors_armed = 1'b0;
  real core_period_ns = 1.0;
  longint unsigned core_cycle = 0;

  // Reset history
  typedef struct {
    realtime assert_time;
    realtime release_time;
  } reset_window_t;

  reset_window_t core_reset_windows[$];
  realtime core_reset_assert_time = 0.0;
  realtime sw_reset_assert_time = 0.0;
  realtime ahb_reset_assert_time = 0.0;
  int resets_applied = 0;

  // Statistics
  int beats_sent = 0;
  int frames_sent = 0;
  int beats_discarded = 0;
  int ahb_done = 0;
  int ahb_error_responses = 0;
  int ahb_cut_by_reset = 0;
  int ahb_during_reset = 0;
  int ahb_abandoned = 0;
  int either_first = 0;
  int either_second = 0;
  int events_seen = 0;
  int commit_events = 0;
  int timeout_events = 0;
  int error_events = 0;
  int events_excused = 0;

  // Tick requests
  typedef struct {
    longint unsigned count;
    longint unsigned period_ns;
  } tick_request_t;

  tick_request_t tick_queue[$];
  event tick_requested;
  longint unsigned ticks_requested = 0;
  longint unsigned ticks_sent = 0;

  // Failure report and end of run

  function automatic void print_summary();
    $display("SUMMARY test %s: %0d commands, %0d beats in %0d frames (%0d discarded by resets), %0d resets, %0d ticks, %0.3f us",
             test_name, commands_run, beats_sent, frames_sent, beats_discarded, resets_applied, ticks_sent,
             $realtime / 1000.0);
    $display("SUMMARY AHB: %0d transfers, %0d ERROR, %0d inside a core reset, %0d across a core reset edge, %0d abandoned by hresetn",
             ahb_done, ahb_error_responses, ahb_during_reset, ahb_cut_by_reset, ahb_abandoned);
    if (either_first + either_second > 0) begin
      $display("SUMMARY reads with two outcomes: %0d returned the first value, %0d the second",
               either_first, either_second);
    end
    $display("SUMMARY events: %0d seen (%0d commit, %0d timeout, %0d error), %0d left over from before a reset, %0d errors found",
             events_seen, commit_events, timeout_events, error_events, events_excused, errors);
  endfunction

  function automatic void finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    print_summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(int index, string message);
    if (finishing) begin
      return;
    end
    errors++;
    if (index >= 0) begin
      $display("BENCH FAIL cmd %0d %s (at %0.3f ns)", index, message, $realtime);
    end else begin
      $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    end
    if (errors >= max_errors) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic realtime reset_settle_ns();
    return test_clocks ? TEST_RESET_SETTLE_NS : RESET_SETTLE_NS;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (core_period_ns < 0.1 || core_period_ns > 100.0) begin
      $display("BENCH FAIL +period_ns=%f is out of range", core_period_ns);
      core_period_ns = 1.0;
      errors++;
    end
    #0.5;
    forever begin
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = test_clocks;
      #(core_period_ns / 2.0);
    end
  end

  localparam realtime SW_FIRST_EDGE_NS = 1.13;
  localparam realtime SW_PERIOD_NS = 3.2;

  initial begin
    #(SW_FIRST_EDGE_NS);
    forever begin
      clk_sw = 1'b1;
      #(SW_PERIOD_NS / 2.0);
      clk_sw = test_clocks;
      #(SW_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #0.77;
    forever begin
      hclk = 1'b1;
      #1.0;
      hclk = test_clocks;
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

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // Watchdog
  initial begin
    longint unsigned watchdog_us;
    watchdog_us = 5000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail(current_command, $sformatf("watchdog: the case did not end within %0d us of simulated time", watchdog_us));
    finish_run();
  end

  // AXI4-Stream driver

  typedef struct {
    bit gap;
    longint unsigned gap_cycles;
    bit [63:0] data;
    bit [7:0] keep;
    bit last;
    bit user;
    bit latency_probe;
    longint unsigned latency_bound;
    bit mark;
    int command;
  } stream_item_t;

  stream_item_t stream_queue[$];
  stream_item_t stream_current;
  bit stream_presenting = 1'b0;
  bit stream_in_frame = 1'b0;
  longint unsigned stream_gap_left = 0;
  bit stream_flush_request = 1'b0;
  bit stream_flush_cut = 1'b0;
  realtime stream_cut_time = -1.0;

  // Commit latency probes
  typedef struct {
    longint unsigned start_cycle;
    longint unsigned bound;
    int command;
  } latency_probe_t;

  latency_probe_t latency_started[$];
  bit latency_armed = 1'b0;
  longint unsigned latency_armed_bound = 0;
  int latency_armed_command = -1;
  longint unsigned latency_max = 0;
  int latency_requests = 0;
  int latency_measured = 0;
  int latency_dropped = 0;

  // Marked beat
  bit mark_queued = 1'b0;
  bit mark_taken = 1'b0;
  realtime mark_time = 0.0;

  function automatic bit stream_empty();
    return stream_queue.size() == 0 && !stream_presenting && stream_gap_left == 0;
  endfunction

  // A reset that cuts the stream discards every beat not yet taken. Any other reset lets the
  // frame on the wire finish, so that no open frame is left in the FIFO, and discards the rest.
  function automatic void stream_flush(bit cut);
    int keep_items;
    keep_items = 0;
    if (cut) begin
      if (stream_presenting) begin
        stream_presenting = 1'b0;
        beats_discarded++;
        stream_cut_time = $realtime;
        if (stream_current.latency_probe) begin
          latency_dropped++;
        end
        if (stream_current.mark) begin
          mark_queued = 1'b0;
        end
      end
      stream_in_frame = 1'b0;
      stream_gap_left = 0;
    end else if (stream_presenting ? !stream_current.last : stream_in_frame) begin
      foreach (stream_queue[i]) begin
        if (keep_items == 0 && !stream_queue[i].gap && stream_queue[i].last) begin
          keep_items = i + 1;
        end
      end
      if (keep_items == 0) begin
        keep_items = stream_queue.size();
      end
    end
    while (stream_queue.size() > keep_items) begin
      if (!stream_queue[stream_queue.size() - 1].gap) begin
        beats_discarded++;
      end
      if (stream_queue[stream_queue.size() - 1].latency_probe) begin
        latency_dropped++;
      end
      if (stream_queue[stream_queue.size() - 1].mark) begin
        mark_queued = 1'b0;
      end
      void'(stream_queue.pop_back());
    end
  endfunction

  always @(posedge clk_sw) begin : stream_driver
    if (drivers_enabled) begin
      if (stream_presenting && s_axis_tready) begin
        beats_sent++;
        stream_presenting = 1'b0;
        stream_in_frame = !stream_current.last;
        if (stream_current.last) begin
          frames_sent++;
        end
        if (stream_current.latency_probe) begin
          latency_started.push_back('{start_cycle: core_cycle, bound: stream_current.latency_bound,
                                      command: stream_current.command});
        end
        if (stream_current.mark) begin
          mark_queued = 1'b0;
          mark_taken = 1'b1;
          mark_time = $realtime;
        end
      end

      if (stream_flush_request) begin
        stream_flush(stream_flush_cut);
        stream_flush_request = 1'b0;
        stream_flush_cut = 1'b0;
      end

      if (!stream_presenting) begin
        if (stream_gap_left > 0) begin
          stream_gap_left--;
        end else begin
          while (stream_queue.size() > 0 && stream_queue[0].gap && stream_queue[0].gap_cycles == 0) begin
            void'(stream_queue.pop_front());
          end
          if (stream_queue.size() > 0) begin
            stream_current = stream_queue.pop_front();
            if (stream_current.gap) begin
              stream_gap_left = stream_current.gap_cycles - 1;
            end else begin
              stream_presenting = 1'b1;
            end
          end
        end
      end

      s_axis_tvalid <= stream_presenting;
      if (stream_presenting) begin
        s_axis_tdata <= stream_current.data;
        s_axis_tkeep <= stream_current.keep;
        s_axis_tlast <= stream_current.last;
        s_axis_tuser <= stream_current.user;
      end
    end
  end

  // AHB-Lite master

  typedef struct {
    bit [7:0] op;
    bit write;
    bit [15:0] address;
    bit [63:0] data;
    bit [63:0] mask;
    bit [2:0] size;
    bit expect_error;
    int count_index;
    int command;
    realtime address_time;
  } ahb_transfer_t;

  ahb_transfer_t ahb_queue[$];
  ahb_transfer_t ahb_address_phase;
  ahb_transfer_t ahb_data_phase;
  bit ahb_address_valid = 1'b0;
  bit ahb_data_valid = 1'b0;
  int ahb_pending = 0;
  int ahb_wait_cycles = 0;

  function automatic string ahb_name(ahb_transfer_t transfer);
    case (transfer.op)
      OP_AHB_WRITE: return $sformatf("AHB_WRITE 0x%04x", transfer.address);
      OP_AHB_READ: return $sformatf("AHB_READ 0x%04x", transfer.address);
      OP_AHB_WRITE_SIZED: return $sformatf("AHB_WRITE_SIZED 0x%04x hsize %0d", transfer.address, transfer.size);
      OP_AHB_READ_EITHER: return $sformatf("AHB_READ_EITHER 0x%04x", transfer.address);
      default: return $sformatf("EXPECT_COUNT %0d (AHB_READ 0x%04x)", transfer.count_index, transfer.address);
    endcase
  endfunction

  function automatic string response_name(bit error);
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  function automatic void ahb_post(ahb_transfer_t transfer);
    ahb_queue.push_back(transfer);
    ahb_pending++;
  endfunction

  // A transfer inside a core reset must get ERROR. One that crosses a core reset edge may end
  // either way, because which half of the handshake sees the reset first depends on phase, so
  // only an expected ERROR and the protocol are checked for it.
  function automatic void ahb_complete(ahb_transfer_t transfer, bit error, logic [63:0] read_data);
    bit overlap;
    bit within_reset;
    overlap = 1'b0;
    within_reset = 1'b0;
    ahb_done++;
    ahb_pending--;
    if (error) begin
      ahb_error_responses++;
    end
    foreach (core_reset_windows[i]) begin
      if (transfer.address_time < core_reset_windows[i].release_time && $realtime > core_reset_windows[i].assert_time) begin
        overlap = 1'b1;
      end
      if (transfer.address_time >= core_reset_windows[i].assert_time + reset_settle_ns() &&
          transfer.address_time <= core_reset_windows[i].release_time - reset_settle_ns()) begin
        within_reset = 1'b1;
      end
    end

    if (within_reset) begin
      ahb_during_reset++;
      if (!error) begin
        fail(transfer.command, $sformatf("%s: OKAY response while rst_core_n is in force, expected ERROR", ahb_name(transfer)));
      end
    end else if (overlap) begin
      ahb_cut_by_reset++;
      if (transfer.expect_error && !error) begin
        fail(transfer.command, $sformatf("%s: OKAY response, expected ERROR", ahb_name(transfer)));
      end
    end else if (error != transfer.expect_error) begin
      fail(transfer.command, $sformatf("%s: %s response, expected %s", ahb_name(transfer), response_name(error),
                                       response_name(transfer.expect_error)));
    end else if (transfer.op == OP_AHB_READ_EITHER) begin
      // the first value travels in the mask field
      if (!error && read_data === transfer.mask) begin
        either_first++;
      end else if (!error && read_data === transfer.data) begin
        either_second++;
      end else if (!error) begin
        fail(transfer.command, $sformatf("%s: read 0x%016x, expected 0x%016x or 0x%016x", ahb_name(transfer),
                                         read_data, transfer.mask, transfer.data));
      end
    end else if (!transfer.write && !error && ((read_data & transfer.mask) != (transfer.data & transfer.mask))) begin
      fail(transfer.command, $sformatf("%s: read 0x%016x, expected 0x%016x under mask 0x%016x", ahb_name(transfer),
                                       read_data, transfer.data, transfer.mask));
    end
  endfunction

  always @(posedge bus_clock) begin : ahb_master
    if (drivers_enabled) begin
      if (!hresetn) begin
        // The master shares hresetn, so whatever it had started or queued is gone.
        ahb_abandoned += ahb_pending;
        ahb_pending = 0;
        ahb_queue.delete();
        ahb_address_valid = 1'b0;
        ahb_data_valid = 1'b0;
        ahb_wait_cycles = 0;
      end else begin
        if (ahb_hreadyout) begin
          if (ahb_data_valid) begin
            ahb_complete(ahb_data_phase, ahb_hresp, ahb_hrdata);
          end
          ahb_data_valid = ahb_address_valid;
          ahb_data_phase = ahb_address_phase;
          ahb_data_phase.address_time = $realtime;
          ahb_address_valid = 1'b0;
          ahb_wait_cycles = 0;
          if (ahb_data_valid) begin
            ahb_hwdata <= ahb_data_phase.write ? ahb_data_phase.data : 64'd0;
          end
        end else if (ahb_data_valid || ahb_address_valid) begin
          ahb_wait_cycles++;
          if (ahb_wait_cycles == AHB_TIMEOUT_CYCLES) begin
            fail(ahb_data_valid ? ahb_data_phase.command : ahb_address_phase.command,
                 $sformatf("%s: ahb_hreadyout low for %0d bus clock cycles", ahb_name(ahb_data_valid ? ahb_data_phase : ahb_address_phase),
                           AHB_TIMEOUT_CYCLES));
            finish_run();
          end
        end
        if (!ahb_address_valid && ahb_queue.size() > 0) begin
          ahb_address_phase = ahb_queue.pop_front();
          ahb_address_valid = 1'b1;
        end
      end

      ahb_hsel <= ahb_address_valid;
      ahb_htrans <= ahb_address_valid ? 2'b10 : 2'b00;
      if (ahb_address_valid) begin
        ahb_haddr <= ahb_address_phase.address;
        ahb_hwrite <= ahb_address_phase.write;
        ahb_hsize <= ahb_address_phase.size;
      end
    end
  end

  // Event ready
  bit [1:0] evt_ready_mode = 2'd1;

  always @(posedge clk_core) begin
    if (drivers_enabled) begin
      case (evt_ready_mode)
        2'd0: evt_ready <= 1'b0;
        2'd1: evt_ready <= 1'b1;
        default: evt_ready <= 1'($urandom());
      endcase
    end
  end

  // Tick driver
  initial begin : tick_driver
    tick_request_t request;
    forever begin
      if (tick_queue.size() == 0) begin
        @(tick_requested);
      end
      while (tick_queue.size() > 0) begin
        request = tick_queue.pop_front();
        repeat (request.count) begin
          tick_1us = 1'b1;
          #(request.period_ns / 2.0);
          tick_1us = 1'b0;
          #(request.period_ns / 2.0);
          ticks_sent++;
        end
      end
    end
  end

  // Expected events, as a multiset
  typedef struct {
    bit [31:0] word;
    int command;
    realtime arrival;
  } event_entry_t;

  event_entry_t pending_events[$];
  event_entry_t excused_events[$];
  event_entry_t unmatched_events[$];
  int cut_frame_allowance = 0;

  function automatic void expect_event(int index, bit [31:0] word);
    foreach (unmatched_events[i]) begin
      if (unmatched_events[i].word == word) begin
        unmatched_events.delete(i);
        return;
      end
    end
    pending_events.push_back('{word: word, command: index, arrival: 0.0});
  endfunction

  // An event that no EXPECT_EVENT has named yet waits for a later one. It fails at the next
  // SYNC or END if none names it.
  function automatic void take_event(bit [31:0] word);
    event_entry_t entry;
    events_seen++;
    case (word[31:28])
      4'h1: commit_events++;
      4'h2: timeout_events++;
      4'h3: error_events++;
      default: ;
    endcase
    foreach (pending_events[i]) begin
      if (pending_events[i].word == word) begin
        pending_events.delete(i);
        return;
      end
    end
    foreach (excused_events[i]) begin
      if (excused_events[i].word == word) begin
        excused_events.delete(i);
        events_excused++;
        return;
      end
    end
    if (word == BAD_FRAME_EVENT && cut_frame_allowance > 0) begin
      cut_frame_allowance--;
      events_excused++;
      return;
    end
    entry.word = word;
    entry.command = current_command;
    entry.arrival = $realtime;
    unmatched_events.push_back(entry);
  endfunction

  function automatic void check_unmatched(int index, string where);
    foreach (unmatched_events[i]) begin
      fail(index, $sformatf("%s: unexpected event 0x%08x arrived at %0.3f ns (during cmd %0d), no EXPECT_EVENT names it",
                            where, unmatched_events[i].word, unmatched_events[i].arrival, unmatched_events[i].command));
    end
    unmatched_events.delete();
  endfunction

  // Throughput measurements
  bit measure_open [16];
  bit measure_started [16];
  longint unsigned measure_blocks [16];
  longint unsigned measure_bytes [16];
  longint unsigned measure_first [16];
  longint unsigned measure_last [16];
  longint unsigned measure_commits [16];
  bit figure_rule_given [4];
  bit [15:0] figure_rule_ids [4];
  int figure_rule_command [4];

  initial begin
    for (int id = 0; id < 16; id++) begin
      measure_open[id] = 1'b0;
      measure_started[id] = 1'b0;
      measure_blocks[id] = 0;
      measure_bytes[id] = 0;
      measure_first[id] = 0;
      measure_last[id] = 0;
      measure_commits[id] = 0;
    end
    for (int rule = 0; rule < 4; rule++) begin
      figure_rule_given[rule] = 1'b0;
      figure_rule_ids[rule] = '0;
      figure_rule_command[rule] = -1;
    end
  end

  function automatic void record_commit(longint unsigned cycle);
    for (int id = 1; id < 16; id++) begin
      if (measure_open[id]) begin
        if (measure_commits[id] == 0) begin
          measure_first[id] = cycle;
        end
        measure_last[id] = cycle;
        measure_commits[id]++;
      end
    end
  endfunction

  // Event port monitor and sink
  bit event_stalled = 1'b0;
  logic [31:0] event_stalled_data = '0;
  realtime event_monitor_time = 0.0;

  always @(posedge clk_core) begin : event_sink
    longint unsigned cycle;
    latency_probe_t probe;
    longint unsigned latency;
    cycle = core_cycle + 1;
    if (monitors_armed) begin
      if (event_stalled && rst_core_n && core_reset_assert_time < event_monitor_time) begin
        if (!evt_valid) begin
          fail(current_command, $sformatf("event port: evt_valid fell before event 0x%08x was taken", event_stalled_data));
        end else if (evt_data != event_stalled_data) begin
          fail(current_command, $sformatf("event port: evt_data changed from 0x%08x to 0x%08x before it was taken",
                                          event_stalled_data, evt_data));
        end
      end
      if (!rst_core_n && $realtime - core_reset_assert_time >= reset_settle_ns() && evt_valid) begin
        fail(current_command, "event port: evt_valid high while rst_core_n is in force");
      end

      if (evt_valid && evt_data[31:28] == 4'h1 && latency_started.size() > 0) begin
        probe = latency_started.pop_front();
        latency = cycle - probe.start_cycle;
        latency_measured++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > probe.bound) begin
          fail(probe.command, $sformatf("ASSERT_LATENCY: commit event 0x%08x %0d clk_core cycles after tlast, bound %0d",
                                        evt_data, latency, probe.bound));
        end
      end

      if (evt_valid && evt_ready) begin
        if (evt_data[31:28] == 4'h1) begin
          record_commit(cycle);
        end
        take_event(evt_data);
      end
    end
    event_stalled = evt_valid && !evt_ready;
    event_stalled_data = evt_data;
    event_monitor_time = $realtime;
  end

  // AXI4-Stream port monitor
  bit beat_stalled = 1'b0;
  logic [63:0] beat_stalled_data = '0;
  logic [7:0] beat_stalled_keep = '0;
  logic beat_stalled_last = 1'b0;
  logic beat_stalled_user = 1'b0;
  realtime stream_monitor_time = 0.0;

  function automatic bit keep_is_legal(logic [7:0] keep, logic last);
    if (!last) begin
      return keep == 8'hff;
    end
    return keep != 8'h00 && ((keep + 8'd1) & keep) == 8'h00;
  endfunction

  always @(posedge clk_sw) begin : stream_monitor
    if (monitors_armed) begin
      if (beat_stalled && stream_cut_time < stream_monitor_time) begin
        if (!s_axis_tvalid) begin
          fail(stream_current.command, "AXI4-Stream: tvalid fell before the beat was taken");
        end else if (s_axis_tdata != beat_stalled_data || s_axis_tkeep != beat_stalled_keep ||
                     s_axis_tlast != beat_stalled_last || s_axis_tuser != beat_stalled_user) begin
          fail(stream_current.command, "AXI4-Stream: beat changed before it was taken");
        end
      end
      if (s_axis_tvalid && !keep_is_legal(s_axis_tkeep, s_axis_tlast)) begin
        fail(stream_current.command, $sformatf("AXI4-Stream: tkeep 0x%02x is not legal on a beat with tlast %0d",
                                               s_axis_tkeep, s_axis_tlast));
      end
      if (s_axis_tready && ((!rst_sw_n && $realtime - sw_reset_assert_time >= reset_settle_ns()) ||
                            (!rst_core_n && $realtime - core_reset_assert_time >= reset_settle_ns()))) begin
        fail(current_command, "AXI4-Stream: s_axis_tready high while a FIFO side is in reset");
      end
    end
    beat_stalled = s_axis_tvalid && !s_axis_tready;
    beat_stalled_data = s_axis_tdata;
    beat_stalled_keep = s_axis_tkeep;
    beat_stalled_last = s_axis_tlast;
    beat_stalled_user = s_axis_tuser;
    stream_monitor_time = $realtime;
  end

  // AHB-Lite slave monitor
  bit ahb_bus_data_phase = 1'b0;
  bit ahb_error_first = 1'b0;
  bit ahb_was_in_reset = 1'b1;

  always @(posedge bus_clock) begin : ahb_monitor
    if (monitors_armed && hresetn && !ahb_was_in_reset) begin
      if (ahb_error_first && !(ahb_hresp && ahb_hreadyout)) begin
        fail(current_command, "AHB-Lite: ERROR response not completed in its second cycle");
      end
      if (ahb_hresp && ahb_hreadyout && !ahb_error_first) begin
        fail(current_command, "AHB-Lite: ERROR response without its first cycle");
      end
      if (!ahb_bus_data_phase && (!ahb_hreadyout || ahb_hresp)) begin
        fail(current_command, "AHB-Lite: wait state or ERROR with no transfer in its data phase");
      end
    end
    if (monitors_armed && !hresetn && $realtime - ahb_reset_assert_time >= reset_settle_ns() &&
        (!ahb_hreadyout || ahb_hresp)) begin
      fail(current_command, "AHB-Lite: hreadyout low or hresp high while hresetn is in force");
    end

    if (!hresetn) begin
      ahb_bus_data_phase = 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_bus_data_phase = ahb_hsel && ahb_htrans[1];
    end
    ahb_error_first = hresetn && ahb_hresp && !ahb_hreadyout;
    ahb_was_in_reset = !hresetn;
  end

  // Resets

  function automatic void reset_asserted(bit [2:0] which);
    reset_window_t window;
    resets_applied++;
    if (!drivers_enabled) begin
      drivers_enabled = 1'b1;
      tick_1us = 1'b0;
    end
    if (which[0]) begin
      core_reset_assert_time = $realtime;
      window.assert_time = $realtime;
      window.release_time = NEVER;
      core_reset_windows.push_back(window);
    end
    if (which[1]) begin
      sw_reset_assert_time = $realtime;
    end
    if (which[2]) begin
      ahb_reset_assert_time = $realtime;
    end

    stream_flush_request = 1'b1;
    stream_flush_cut = stream_flush_cut || which[0] || which[1];

    foreach (pending_events[i]) begin
      excused_events.push_back(pending_events[i]);
    end
    pending_events.delete();
    if (which[0] || which[1]) begin
      cut_frame_allowance++;
      latency_dropped += latency_started.size();
      latency_started.delete();
    end
  endfunction

  function automatic void reset_released(bit [2:0] which);
    if (which[0]) begin
      core_reset_windows[core_reset_windows.size() - 1].release_time = $realtime;
    end
    monitors_armed = 1'b1;
  endfunction

  task automatic apply_reset(int index, bit [7:0] which, longint unsigned delay_ps, longint unsigned hold_ns);
    if (which[2:0] == 3'b000 || which[7:3] != 5'b00000) begin
      fail(index, $sformatf("RESET: aux 0x%02x does not name a set of resets", which));
      return;
    end
    if (delay_ps > 9999) begin
      fail(index, $sformatf("RESET: delay %0d ps is outside 0 to 9999", delay_ps));
      return;
    end
    if (hold_ns < 64) begin
      fail(index, $sformatf("RESET: %0d ns is shorter than the 64 ns minimum", hold_ns));
      return;
    end
    #(delay_ps / 1000.0);
    if (which[0]) rst_core_n = 1'b0;
    if (which[1]) rst_sw_n = 1'b0;
    if (which[2]) hresetn = 1'b0;
    reset_asserted(which[2:0]);
    #(hold_ns * 1.0);
    if (which[0]) rst_core_n = 1'b1;
    if (which[1]) rst_sw_n = 1'b1;
    if (which[2]) hresetn = 1'b1;
    reset_released(which[2:0]);
  endtask

  // The clock roots change only while every reset is asserted, since the muxes switch without
  // regard to phase. The functional clocks then stop high, so a root that still takes its
  // functional input gets no edge.
  task automatic apply_test_mode(int index, bit on, longint unsigned hold_ns);
    if (hold_ns < TEST_MODE_RESET_NS) begin
      fail(index, $sformatf("TEST_MODE: %0d ns of reset is shorter than %0d ns", hold_ns, TEST_MODE_RESET_NS));
      return;
    end
    if (stream_queue.size() != 0 || stream_presenting || pending_events.size() != 0) begin
      fail(index, "TEST_MODE: beats or expected events are still outstanding");
      return;
    end
    rst_core_n = 1'b0;
    rst_sw_n = 1'b0;
    hresetn = 1'b0;
    reset_asserted(3'b111);
    test_clocks = on;
    test_mode = on;
    #(hold_ns * 1.0);
    rst_core_n = 1'b1;
    rst_sw_n = 1'b1;
    hresetn = 1'b1;
    reset_released(3'b111);
  endtask

  task automatic power_on_reset();
    reset_window_t window;
    rst_core_n = 1'b0;
    rst_sw_n = 1'b0;
    hresetn = 1'b0;
    drivers_enabled = 1'b1;
    window.assert_time = $realtime;
    window.release_time = NEVER;
    core_reset_windows.push_back(window);
    #(POWER_ON_RESET_NS);
    rst_core_n = 1'b1;
    rst_sw_n = 1'b1;
    hresetn = 1'b1;
    reset_released(3'b111);
  endtask

  // Every bench-driven input gets a random value until the first reset. The resets and the
  // static test inputs stay inactive, so that the first RESET of the case decides what is reset.
  task automatic randomize_inputs();
    s_axis_tdata = {$urandom(), $urandom()};
    s_axis_tkeep = 8'($urandom());
    s_axis_tvalid = 1'($urandom());
    s_axis_tlast = 1'($urandom());
    s_axis_tuser = 1'($urandom());
    ahb_hsel = 1'($urandom());
    ahb_htrans = 2'($urandom());
    ahb_hwrite = 1'($urandom());
    ahb_hsize = 3'($urandom());
    ahb_haddr = 16'($urandom());
    ahb_hwdata = {$urandom(), $urandom()};
    evt_ready = 1'($urandom());
    tick_1us = 1'($urandom());
  endtask

  // Waits of the command reader

  task automatic wait_ahb_idle();
    while (ahb_pending != 0) begin
      @(posedge bus_clock);
    end
  endtask

  task automatic wait_stream_empty(int index, string where);
    realtime start;
    start = $realtime;
    while (!stream_empty()) begin
      @(posedge clk_sw);
      // A stalled stream leaves nothing for the rest of the case to check.
      if ($realtime - start > EVENT_TIMEOUT_NS) begin
        fail(index, $sformatf("%s: %0d stream items not sent within 200 us (s_axis_tready %0d)", where,
                              stream_queue.size() + (stream_presenting ? 1 : 0), s_axis_tready));
        foreach (pending_events[i]) begin
          $display("note: event 0x%08x expected by cmd %0d is still pending", pending_events[i].word,
                   pending_events[i].command);
        end
        finish_run();
        return;
      end
    end
  endtask

  task automatic wait_expected_events(int index, string where);
    realtime start;
    start = $realtime;
    while (pending_events.size() > 0) begin
      @(posedge clk_core);
      if ($realtime - start > EVENT_TIMEOUT_NS) begin
        foreach (pending_events[i]) begin
          fail(index, $sformatf("%s: event 0x%08x expected by cmd %0d has not arrived within 200 us", where,
                                pending_events[i].word, pending_events[i].command));
        end
        pending_events.delete();
        return;
      end
    end
  endtask

  // The wait ends at a set time after the marked beat was taken, so that a following RESET
  // lands at a chosen phase of the frame behind it.
  task automatic wait_mark(int index, longint unsigned delay_ps);
    realtime start;
    realtime remaining;
    start = $realtime;
    while (!mark_taken) begin
      @(posedge clk_sw);
      if (!mark_queued && !mark_taken) begin
        fail(index, "MARK_WAIT: no marked beat is queued");
        return;
      end
      if ($realtime - start > EVENT_TIMEOUT_NS) begin
        fail(index, $sformatf("MARK_WAIT: the marked beat was not taken within 200 us (s_axis_tready %0d)",
                              s_axis_tready));
        finish_run();
        return;
      end
    end
    remaining = delay_ps / 1000.0 - ($realtime - mark_time);
    mark_taken = 1'b0;
    if (remaining < 0.0) begin
      fail(index, $sformatf("MARK_WAIT: the marked beat was taken %0.3f ns ago, more than %0d ps",
                            $realtime - mark_time, delay_ps));
      return;
    end
    #(remaining);
  endtask

  // Five clk_sw cycles are sixteen of clk_core at 1 ns, so a frame queued after this wait has
  // one phase against clk_core whatever came before it. The wait ends a quarter cycle after the
  // edge, so that the driver takes the first beat at the next edge.
  task automatic wait_stream_phase(int index, longint unsigned phase, longint unsigned round);
    longint unsigned edge_number;
    if (round == 0 || phase >= round) begin
      fail(index, $sformatf("STREAM_PHASE: phase %0d is not below %0d", phase, round));
      return;
    end
    wait_stream_empty(index, "STREAM_PHASE");
    // A cast from real rounds, which at exactly n + 0.5 picks either neighbour, so the edge
    // number is floored.
    do begin
      @(posedge clk_sw);
      edge_number = longint'($floor(($realtime - SW_FIRST_EDGE_NS) / SW_PERIOD_NS + 0.5));
    end while (edge_number % round != phase);
    #(SW_PERIOD_NS / 4.0);
  endtask

  // Counter checks
  typedef struct {
    int counter;
    bit [63:0] value;
    int command;
  } count_check_t;

  count_check_t count_checks[$];

  task automatic check_counts();
    ahb_transfer_t transfer;
    foreach (count_checks[i]) begin
      transfer = '{op: OP_EXPECT_COUNT, write: 1'b0, address: COUNT_BASE + 16'(8 * count_checks[i].counter),
                   data: count_checks[i].value, mask: '1, size: 3'd3, expect_error: 1'b0,
                   count_index: count_checks[i].counter, command: count_checks[i].command, address_time: 0.0};
      ahb_post(transfer);
    end
    count_checks.delete();
    wait_ahb_idle();
  endtask

  // Figures at END

  function automatic bit mean_interval(int index, int id, output real cycles);
    cycles = 0.0;
    if (id < 1 || id > 15 || !measure_started[id]) begin
      fail(index, $sformatf("FIGURE_RULE: measurement %0d was never started", id));
      return 1'b0;
    end
    if (measure_open[id]) begin
      fail(index, $sformatf("FIGURE_RULE: measurement %0d was never stopped", id));
      return 1'b0;
    end
    if (measure_commits[id] < 2) begin
      fail(index, $sformatf("FIGURE_RULE: measurement %0d saw %0d commit events, at least 2 are needed", id,
                            measure_commits[id]));
      return 1'b0;
    end
    cycles = real'(measure_last[id] - measure_first[id]) / real'(measure_commits[id] - 1);
    return 1'b1;
  endfunction

`ifdef COMMIT_BOUND_MONITOR
  // Commit bound of every frame, on RTL only (make bench): the interval that message_control
  // asserts, from the last read of the tag word to the tag result. The copy bits flip in the
  // cycle after the result.
  int commit_bound_worst = -1;
  int commit_bound_frames = 0;
  always @(posedge dut.u_parser.u_control.clk) begin
    if (dut.u_parser.u_control.rst_n && !dut.u_parser.u_control.msg_abort
        && !dut.u_parser.u_control.msg_start && !dut.u_parser.u_control.tag_fire
        && dut.u_parser.u_control.bound_timing && dut.u_parser.u_control.result_valid) begin
      commit_bound_frames++;
      if (int'(16'(dut.u_parser.u_control.bound_cycle - dut.u_parser.u_control.bound_tag_read)) > commit_bound_worst) begin
        commit_bound_worst = int'(16'(dut.u_parser.u_control.bound_cycle - dut.u_parser.u_control.bound_tag_read));
      end
    end
  end
`endif

  function automatic void report_figures();
    string names [4];
    real first_interval;
    real second_interval;
    real value;
    int first_id;
    int second_id;
    bit valid;
    names[1] = "core_cycles_per_block";
    names[2] = "core_cycles_per_block_256";
    names[3] = "min_frame_gbps";
    for (int rule = 1; rule < 4; rule++) begin
      if (figure_rule_given[rule]) begin
        first_id = int'(figure_rule_ids[rule][3:0]);
        second_id = int'(figure_rule_ids[rule][7:4]);
        if (rule < 3) begin
          valid = mean_interval(figure_rule_command[rule], first_id, first_interval);
          if (valid) begin
            valid = mean_interval(figure_rule_command[rule], second_id, second_interval);
          end
          if (valid) begin
            if (measure_blocks[second_id] == measure_blocks[first_id]) begin
              fail(figure_rule_command[rule], $sformatf("FIGURE_RULE: measurements %0d and %0d have the same block count",
                                                         first_id, second_id));
            end else begin
              value = (second_interval - first_interval) /
                      (real'(measure_blocks[second_id]) - real'(measure_blocks[first_id]));
              $display("FIGURE %s %0.2f", names[rule], value);
              $display("note: %s from mean commit intervals of %0.2f and %0.2f cycles at %0d and %0d blocks", names[rule],
                       first_interval, second_interval, measure_blocks[first_id], measure_blocks[second_id]);
              if (!(value > 0.0 && value < 1.0e6)) begin
                fail(figure_rule_command[rule], $sformatf("FIGURE %s: %0.2f is not a rate", names[rule], value));
              end
            end
          end
        end else begin
          valid = mean_interval(figure_rule_command[rule], first_id, first_interval);
        end
        if (rule == 3 && valid) begin
          value = 8.0 * real'(measure_bytes[first_id]) / (first_interval * core_period_ns);
          $display("FIGURE %s %0.2f", names[rule], value);
          $display("note: %s from a mean commit interval of %0.2f cycles for %0d-byte frames", names[rule],
                   first_interval, measure_bytes[first_id]);
          if (!(value > 0.0 && value < 1.0e6)) begin
            fail(figure_rule_command[rule], $sformatf("FIGURE %s: %0.2f is not a rate", names[rule], value));
          end
        end
      end
    end
`ifdef COMMIT_BOUND_MONITOR
    if (commit_bound_frames > 0) begin
      $display("FIGURE commit_flip_cycles %0d", commit_bound_worst + 1);
      $display("note: commit_flip_cycles from the tag word's last read to the copy flip, worst of %0d messages",
               commit_bound_frames);
    end
`endif
    if (latency_requests > 0) begin
      $display("FIGURE commit_latency_cycles %0d", latency_max);
      if (latency_armed) begin
        fail(latency_armed_command, "ASSERT_LATENCY: no frame followed");
      end
      if (latency_measured + latency_dropped < latency_requests) begin
        foreach (latency_started[i]) begin
          fail(latency_started[i].command, "ASSERT_LATENCY: no commit event followed the frame");
        end
      end
    end
  endfunction

  task automatic end_case(int index);
    realtime start;
    wait_stream_empty(index, "END");
    wait_expected_events(index, "END");
    start = $realtime;
    while ($realtime - start < QUIET_NS) begin
      @(posedge clk_core);
    end
    check_unmatched(index, "END");
    check_counts();
    if (then_name != "") begin
      case_done = 1'b1;
      return;
    end
    report_figures();
    finish_run();
  endtask

  // Command reader

  task automatic run_command(int index);
    bit [159:0] record;
    bit [7:0] op;
    bit [7:0] aux;
    bit [15:0] a;
    bit [63:0] b;
    bit [63:0] c;
    ahb_transfer_t transfer;
    stream_item_t item;
    realtime start;
    int id;

    record = cmd[index];
    op = record[159:152];
    aux = record[151:144];
    a = record[143:128];
    b = record[127:64];
    c = record[63:0];
    current_command = index;
    commands_run++;

    // AHB transfers follow one another on the bus, and every other command waits until they
    // end. A reset does not wait, so that it can land in the middle of a transfer.
    if (op != OP_AHB_WRITE && op != OP_AHB_READ && op != OP_AHB_WRITE_SIZED && op != OP_AHB_READ_EITHER &&
        op != OP_RESET) begin
      wait_ahb_idle();
    end

    case (op)
      OP_END: begin
        end_case(index);
      end

      OP_AHB_WRITE, OP_AHB_WRITE_SIZED: begin
        transfer = '{op: op, write: 1'b1, address: a, data: c, mask: '0,
                     size: (op == OP_AHB_WRITE_SIZED) ? aux[6:4] : 3'd3, expect_error: aux[0],
                     count_index: -1, command: index, address_time: 0.0};
        ahb_post(transfer);
      end

      OP_AHB_READ, OP_AHB_READ_EITHER: begin
        transfer = '{op: op, write: 1'b0, address: a, data: c, mask: b, size: 3'd3, expect_error: aux[0],
                     count_index: -1, command: index, address_time: 0.0};
        ahb_post(transfer);
      end

      OP_BEAT: begin
        item = '{gap: 1'b0, gap_cycles: 0, data: c, keep: aux, last: a[0], user: a[1], latency_probe: 1'b0,
                 latency_bound: 0, mark: a[2], command: index};
        if (a[2]) begin
          if (mark_queued || mark_taken) begin
            fail(index, "BEAT: a second marked beat before MARK_WAIT used the first");
          end
          mark_queued = 1'b1;
        end
        if (a[0] && latency_armed) begin
          item.latency_probe = 1'b1;
          item.latency_bound = latency_armed_bound;
          item.command = latency_armed_command;
          latency_armed = 1'b0;
        end
        stream_queue.push_back(item);
      end

      OP_GAP: begin
        item = '{gap: 1'b1, gap_cycles: longint'(a), data: '0, keep: '0, last: 1'b0, user: 1'b0, latency_probe: 1'b0,
                 latency_bound: 0, mark: 1'b0, command: index};
        stream_queue.push_back(item);
      end

      OP_EXPECT_EVENT: begin
        expect_event(index, c[31:0]);
      end

      OP_EXPECT_COUNT: begin
        if (a > 19) begin
          fail(index, $sformatf("EXPECT_COUNT: there is no counter %0d", a));
        end else begin
          count_checks.push_back('{counter: int'(a), value: c, command: index});
        end
      end

      OP_WAIT: begin
        repeat (c) begin
          @(posedge clk_core);
        end
      end

      OP_SYNC: begin
        wait_stream_empty(index, "SYNC");
        wait_expected_events(index, "SYNC");
        check_unmatched(index, "SYNC");
        check_counts();
      end

      OP_MARK_WAIT: begin
        wait_mark(index, b);
      end

      OP_STREAM_PHASE: begin
        wait_stream_phase(index, a, b);
      end

      OP_EVT_READY: begin
        if (aux > 2) begin
          fail(index, $sformatf("EVT_READY: mode %0d is not 0, 1 or 2", aux));
        end else begin
          evt_ready_mode = aux[1:0];
        end
      end

      OP_TICKS: begin
        if (b < 8) begin
          fail(index, $sformatf("TICKS: period %0d ns is below 8 ns", b));
        end else begin
          tick_queue.push_back('{count: c, period_ns: b});
          ticks_requested += c;
          -> tick_requested;
        end
      end

      OP_TICK_WAIT: begin
        while (ticks_sent != ticks_requested) begin
          @(posedge clk_core);
        end
      end

      OP_RESET: begin
        apply_reset(index, aux, b, c);
      end

      OP_TEST_MODE: begin
        apply_test_mode(index, aux[0], c);
      end

      OP_RANDOM_START: begin
        if ((index != 0 || cases_loaded > 1) && aux[0]) begin
          fail(index, "RANDOM_START: only the first record can start from random inputs");
        end
      end

      OP_MEASURE: begin
        id = int'(aux);
        if (id < 1 || id > 15) begin
          fail(index, $sformatf("MEASURE: id %0d is outside 1 to 15", id));
        end else if (a[0]) begin
          measure_open[id] = 1'b1;
          measure_started[id] = 1'b1;
          measure_blocks[id] = b;
          measure_bytes[id] = c;
          measure_commits[id] = 0;
        end else begin
          measure_open[id] = 1'b0;
        end
      end

      OP_FIGURE_RULE: begin
        if (aux < 1 || aux > 3) begin
          fail(index, $sformatf("FIGURE_RULE: figure %0d is not 1, 2 or 3", aux));
        end else begin
          figure_rule_given[aux] = 1'b1;
          figure_rule_ids[aux] = a;
          figure_rule_command[aux] = index;
        end
      end

      OP_ASSERT_LATENCY: begin
        if (latency_armed) begin
          fail(latency_armed_command, "ASSERT_LATENCY: no frame followed before the next ASSERT_LATENCY");
        end
        latency_armed = 1'b1;
        latency_armed_bound = c;
        latency_armed_command = index;
        latency_requests++;
      end

      default: begin
        if (record == '1) begin
          fail(index, "the case ends without an END record");
        end else begin
          fail(index, $sformatf("unknown op 0x%02x", op));
        end
        finish_run();
      end
    endcase
  endtask

  task automatic load_case(string name);
    int file;
    case_path = {case_folder, "/", name, ".hex"};
    file = $fopen(case_path, "r");
    if (file == 0) begin
      fail(-1, $sformatf("cannot open %s", case_path));
      finish_run();
    end
    $fclose(file);
    for (int i = 0; i < CMD_MAX; i++) begin
      cmd[i] = '1;
    end
    $readmemh(case_path, cmd);
    cases_loaded++;
    $display("lassen_psr_tb: case %s, clk_core period %0.3f ns", case_path, core_period_ns);
    if (cases_loaded > 1 && (cmd[0][159:152] != OP_RESET || cmd[0][151:144] != 8'h07)) begin
      fail(0, "a case played after another must start with a reset of all three domains");
      finish_run();
    end
  endtask

  // A second case given by +then=NAME runs after the first in the same simulation, so that
  // sign-off's twelve runs can carry more cases. It starts with a reset of all three domains.
  // The SRAMs keep the first case's tables, so a chained case uses keys of its own.
  initial begin : player
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("then=%s", then_name));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail(-1, "no +test=<name> given");
      finish_run();
    end
    load_case(test_name);

    random_start = cmd[0][159:152] == OP_RANDOM_START && cmd[0][144];
    if (random_start) begin
      randomize_inputs();
    end else begin
      power_on_reset();
    end

    while (!finishing) begin
      case_done = 1'b0;
      for (int index = 0; index < CMD_MAX && !finishing && !case_done; index++) begin
        run_command(index);
      end
      if (!case_done) begin
        fail(CMD_MAX - 1, "the case ends without an END record");
        finish_run();
      end else begin
        load_case(then_name);
        then_name = "";
      end
    end
  end

endmodule
