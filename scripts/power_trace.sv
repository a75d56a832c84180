// Top for check_idle_power: runs the testbench and keeps the design's activity over one window
`timescale 1ns/1ps

module power_trace;

  lassen_psr_tb bench ();

  // +window=idle opens at the first tick_1us edge, when the case starts polling, and closes
  // when the next frame arrives. +window=workload opens at the first stream beat and stays
  // open for +window_ns, which must end inside the traffic. +pace_gbps and +poll_ns turn the
  // saturated workload into a paced one with polling.
  string window = "";
  string saif = "";
  realtime window_ns = 20000.0;
  realtime opened_ns = 0.0;
  bit open = 1'b0;
  longint unsigned ahb_transfers = 0;
  longint unsigned stream_beats = 0;
  longint unsigned stream_bytes = 0;
  longint unsigned stream_cycles = 0;

  // Pacing and polling
  // The polled registers are the idle case's COPY, COMMITTED, COUNT16, COUNT17 and HOLD.
  real pace_gbps = 0.0;
  realtime poll_ns = 0.0;
  realtime frame_start_ns = 0.0;
  longint unsigned frame_bytes = 0;
  bit in_frame = 1'b0;

  localparam realtime SW_PERIOD_NS = 3.2;
  localparam bit [15:0] POLLED [5] = '{16'h2000, 16'h2020, 16'h2100, 16'h2108, 16'h2040};

  always @(posedge bench.hclk) begin
    if (open && bench.ahb_hsel && bench.ahb_htrans[1] && bench.ahb_hready) begin
      ahb_transfers++;
    end
  end

  always @(posedge bench.clk_sw) begin
    if (open) begin
      stream_cycles++;
      if (bench.s_axis_tvalid && bench.s_axis_tready) begin
        stream_beats++;
        stream_bytes += $countones(bench.s_axis_tkeep);
      end
    end
  end

  // With +pace_gbps the stream keeps the case's frames and their order, but each frame starts
  // no earlier than its predecessor's start plus that frame's length at the given rate. The
  // gap goes into the bench's stream driver on the falling edge ahead of the clock edge that
  // takes a frame's last beat, which is when the driver would otherwise present the next one.
  always @(negedge bench.clk_sw) begin
    realtime next_edge_ns;
    realtime due_ns;
    longint unsigned gap_cycles;
    if (pace_gbps > 0.0 && bench.s_axis_tvalid) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        frame_start_ns = $realtime - SW_PERIOD_NS / 2.0;
        frame_bytes = 0;
      end
      if (bench.s_axis_tready) begin
        frame_bytes += $countones(bench.s_axis_tkeep);
        if (bench.s_axis_tlast) begin
          in_frame = 1'b0;
          next_edge_ns = $realtime + SW_PERIOD_NS / 2.0;
          due_ns = frame_start_ns + 8.0 * real'(frame_bytes) / pace_gbps;
          gap_cycles = 0;
          if (due_ns > next_edge_ns) begin
            gap_cycles = longint'($ceil((due_ns - next_edge_ns) / SW_PERIOD_NS - 1.0e-6));
          end
          bench.stream_gap_left = bench.stream_gap_left + gap_cycles;
        end
      end
    end
  end

  // The idle case's five reads every +poll_ns, their data unchecked
  task automatic poll();
    forever begin
      foreach (POLLED[i]) begin
        @(negedge bench.hclk);
        bench.ahb_post('{op: 8'h02, write: 1'b0, address: POLLED[i], data: '0, mask: '0, size: 3'd3,
                         expect_error: 1'b0, count_index: -1, command: -1, address_time: 0.0});
      end
      #(poll_ns - 2.0 * $size(POLLED));
    end
  endtask

  task automatic close_window(string reason);
    realtime closed_ns;
    real gbps;
    closed_ns = $realtime;
    gbps = 8.0 * real'(stream_bytes) / (closed_ns - opened_ns);
    $display("WINDOW %s from %0.3f ns to %0.3f ns, %s", window, opened_ns, closed_ns, reason);
    $display("WINDOW_PS %0.0f %0.0f", opened_ns * 1000.0, closed_ns * 1000.0);
    $display("WINDOW_LOAD %0d AHB transfers, %0d stream beats, %0d bytes in %0d clk_sw cycles, %0.3f Gb/s",
             ahb_transfers, stream_beats, stream_bytes, stream_cycles, gbps);
    $finish;
  endtask

  task automatic open_window();
    opened_ns = $realtime;
    open = 1'b1;
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
  endtask

  initial begin
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("pace_gbps=%f", pace_gbps));
    void'($value$plusargs("poll_ns=%f", poll_ns));
    if (!$value$plusargs("window=%s", window) || !$value$plusargs("saif=%s", saif)) begin
      $display("WINDOW FAIL: +window=idle|workload and +saif=FILE are needed");
      $finish;
    end
    case (window)
      "idle": begin
        @(posedge bench.tick_1us);
        open_window();
        @(posedge bench.s_axis_tvalid);
        close_window("until the next frame");
      end
      "workload": begin
        @(posedge bench.s_axis_tvalid);
        open_window();
        if (poll_ns > 0.0) begin
          fork
            poll();
          join_none
        end
        #(window_ns);
        close_window($sformatf("a window of %0.0f ns", window_ns));
      end
      default: begin
        $display("WINDOW FAIL: no window %s", window);
        $finish;
      end
    endcase
  end

endmodule
