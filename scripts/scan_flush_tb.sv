// Scan flush of the gate-level netlist: a random pattern through every chain that scan_chains.tcl traced
`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int COMPARED_BITS = 200;
  localparam realtime HALF_PERIOD_NS = 5.0;

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Shift mode: test_mode and scan_en high, functional clocks stopped, resets released
  lassen_psr dut (
    .clk_core   (1'b0),
    .clk_sw     (1'b0),
    .hclk       (1'b0),
    .scan_clk   (scan_clk),
    .rst_core_n (1'b1),
    .rst_sw_n   (1'b1),
    .hresetn    (1'b1),
    .tick_1us   (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int longest = 0;
  bit sent [CHAIN_COUNT][$];
  int compared [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];
  int first_wrong [CHAIN_COUNT];

  initial begin
    int failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
      first_wrong[chain] = -1;
    end
    if (CHAIN_COUNT != 8) begin
      $display("FAIL scan flush: %0d chains traced, 8 expected", CHAIN_COUNT);
      failures++;
    end

    // Each cycle drives new bits in the low phase and compares the outputs just
    // before the rising edge. A chain of n flops shows bit k after n edges.
    for (int cycle = 0; cycle < longest + COMPARED_BITS; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
      #(HALF_PERIOD_NS - 1.0);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
      end
      #1.0 scan_clk = 1'b1;
      #(HALF_PERIOD_NS) scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      string verdict;
      string polarity;
      string first;
      verdict = "PASS";
      polarity = "not inverting";
      first = "";
      if (wrong[chain] != 0 || compared[chain] == 0) begin
        verdict = "FAIL";
        failures++;
      end
      if (CHAIN_INVERTED[chain]) begin
        polarity = "inverting";
      end
      if (first_wrong[chain] >= 0) begin
        first = $sformatf(", the first at cycle %0d", first_wrong[chain]);
      end
      $display("%s chain %0d: %0d flops, %s, %0d bits compared, %0d wrong%s", verdict, chain, CHAIN_LENGTH[chain],
               polarity, compared[chain], wrong[chain], first);
    end
    $display("SCAN FLUSH %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
