// Top for check_idle_power: runs the testbench and keeps the design's activity over one window
`timescale 1ns/1ps

module power_trace;

  lassen_psr_tb bench ();

  // +window=idle opens at the first tick_1us edge, when the case starts polling, and closes
  // when the next frame arrives. +window=workload opens at the first stream beat and stays
  // open for +window_ns, which must end inside the traffic.
  string window = "";
  string saif = "";
  realtime window_ns = 20000.0;
  realtime opened_ns = 0.0;
  bit open = 1'b0;
  longint unsigned ahb_transfers = 0;
  longint unsigned stream_beats = 0;
  longint unsigned stream_cycles = 0;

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
      end
    end
  end

  task automatic close_window(string reason);
    realtime closed_ns;
    closed_ns = $realtime;
    $display("WINDOW %s from %0.3f ns to %0.3f ns, %s", window, opened_ns, closed_ns, reason);
    $display("WINDOW_PS %0.0f %0.0f", opened_ns * 1000.0, closed_ns * 1000.0);
    $display("WINDOW_LOAD %0d AHB transfers, %0d stream beats in %0d clk_sw cycles", ahb_transfers,
             stream_beats, stream_cycles);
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
