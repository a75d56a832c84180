diff -ru a/rtl/events.sv b/rtl/events.sv
--- a/rtl/events.sv
+++ b/rtl/events.sv
@@ -19,6 +19,7 @@
   input  logic [3:0]   serr_code,
   input  logic         serr_reader_valid,
   input  logic [7:0]   serr_reader,
+  input  logic [15:1]  event_mask,
 
   // count pulses
   input  logic         count_frame,
@@ -60,6 +61,9 @@
   logic [1:0]   error_lost;
   logic [1:0]   error_held;
   logic         error_active;
+  logic [15:0]  code_mask;
+  logic         perr_report;
+  logic         serr_report;
 
   // port, skid and taken registers
   logic        source_ready;
@@ -136,13 +140,18 @@
   assign error_held = {1'b0, evt_valid_q & (evt_data_q[31:28] == KIND_ERROR)}
                     + {1'b0, skid_valid_q & (skid_data_q[31:28] == KIND_ERROR)};
 
+  // A masked error is counted at its source but takes no place in the queue (release 1.2)
+  assign code_mask = {event_mask, 1'b0};
+  assign perr_report = perr_valid & ~code_mask[perr_code];
+  assign serr_report = serr_valid & ~code_mask[serr_code];
+
   // error entries: code, reader named, reader
   error_queue u_error_queue (
     .clk          (clk),
     .rst_n        (rst_n),
-    .first_valid  (perr_valid),
+    .first_valid  (perr_report),
     .first_entry  ({perr_code, perr_reader_valid, perr_reader_valid ? perr_reader : 8'd0}),
-    .second_valid (serr_valid),
+    .second_valid (serr_report),
     .second_entry ({serr_code, serr_reader_valid, serr_reader_valid ? serr_reader : 8'd0}),
     .take         (source_ready & pick_error),
     .held         (error_held),
diff -ru a/rtl/host_regs.sv b/rtl/host_regs.sv
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -22,6 +22,7 @@
   // control registers
   output logic         rx_enable,
   output logic [15:0]  sweep_ticks,
+  output logic [15:1]  event_mask,
   output logic [31:0]  hash_seed,
   output logic         hold_valid,
   output logic [7:0]   hold_reader,
@@ -75,6 +76,7 @@
   localparam logic [15:3] CTRL_WORD = 13'h409;
   localparam logic [15:3] SWEEP_WORD = 13'h40A;
   localparam logic [15:3] SEED_WORD = 13'h40B;
+  localparam logic [15:3] MASK_WORD = 13'h40C;
   localparam logic [15:3] COUNT_FIRST = 13'h410;
   localparam logic [15:3] COUNT_LAST = 13'h423;
   localparam logic [15:0] SWEEP_TICKS_RESET = 16'd1000;
@@ -104,6 +106,7 @@
   logic in_ctrl;
   logic in_sweep;
   logic in_seed;
+  logic in_mask;
   logic in_count;
   logic in_hash;
   logic in_cfg;
@@ -146,6 +149,7 @@
   assign in_ctrl = (op_addr_q == CTRL_WORD);
   assign in_sweep = (op_addr_q == SWEEP_WORD);
   assign in_seed = (op_addr_q == SEED_WORD);
+  assign in_mask = (op_addr_q == MASK_WORD);
   assign in_count = (op_addr_q >= COUNT_FIRST) && (op_addr_q <= COUNT_LAST);
   assign in_hash = (op_addr_q[15:13] == 3'b010);
   assign in_cfg = (op_addr_q[15:11] == 5'b01100);
@@ -153,7 +157,7 @@
   assign in_key = (op_addr_q[15:11] == 5'b10000);
 
   assign mapped = in_image | in_copy | in_committed | in_hold | in_ctrl | in_sweep | in_seed
-                | in_count | in_hash | in_cfg | in_state | in_key;
+                | in_mask | in_count | in_hash | in_cfg | in_state | in_key;
   assign read_only = in_image | in_copy | in_committed | in_count;
   assign op_error = ~mapped | (op_write_q & (~op_wide_q | read_only));
 
@@ -193,6 +197,9 @@
     if (in_seed) begin
       local_rdata[31:0] = hash_seed;
     end
+    if (in_mask) begin
+      local_rdata[15:1] = event_mask;
+    end
     if (in_count) begin
       local_rdata[31:0] = cnt_value;
     end
@@ -327,6 +334,15 @@
     end
   end
 
+  // Error event mask (release 1.2): cleared by the core reset like CTRL, not by a bus reset
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      event_mask <= '0;
+    end else if (finish_local && op_write_q && !op_error && in_mask) begin
+      event_mask <= op_wdata_q[15:1];
+    end
+  end
+
   // The hold is written with the answer, and the answer needs at least two hclk edges to
   // complete the transfer, so the hold is in force before the bus sees the write done.
   always_ff @(posedge clk) begin
diff -ru a/rtl/hostif.sv b/rtl/hostif.sv
--- a/rtl/hostif.sv
+++ b/rtl/hostif.sv
@@ -20,6 +20,7 @@
   input  logic         bus_rst_n,
   output logic         rx_enable,
   output logic [15:0]  sweep_ticks,
+  output logic [15:1]  event_mask,
   output logic [31:0]  hash_seed,
   output logic         hold_valid,
   output logic [7:0]   hold_reader,
@@ -103,6 +104,7 @@
     .resp_rdata       (resp_rdata),
     .rx_enable        (rx_enable),
     .sweep_ticks      (sweep_ticks),
+    .event_mask       (event_mask),
     .hash_seed        (hash_seed),
     .hold_valid       (hold_valid),
     .hold_reader      (hold_reader),
diff -ru a/rtl/lassen_psr.sv b/rtl/lassen_psr.sv
--- a/rtl/lassen_psr.sv
+++ b/rtl/lassen_psr.sv
@@ -251,6 +251,7 @@
   // host interface
   logic         rx_enable;
   logic [15:0]  sweep_ticks;
+  logic [15:1]  event_mask;
   logic [31:0]  hash_seed;
   logic         hold_valid;
   logic [7:0]   hold_reader;
@@ -588,6 +589,7 @@
     .serr_code         (serr_code),
     .serr_reader_valid (serr_reader_valid),
     .serr_reader       (serr_reader),
+    .event_mask        (event_mask),
     .count_frame       (count_frame),
     .count_unmatched   (count_unmatched),
     .count_message     (count_message),
@@ -618,6 +620,7 @@
     .bus_rst_n        (core_rst_bus_n),
     .rx_enable        (rx_enable),
     .sweep_ticks      (sweep_ticks),
+    .event_mask       (event_mask),
     .hash_seed        (hash_seed),
     .hold_valid       (hold_valid),
     .hold_reader      (hold_reader),
