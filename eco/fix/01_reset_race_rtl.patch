--- a/rtl/cdm_core_reset.sv
+++ b/rtl/cdm_core_reset.sv
@@ -3,7 +3,8 @@
 // stamp port and no packet write is in progress, or for 16 cycles at most.
 // The SRAM selects and gate enables are then cleared for one cycle (quiesce)
 // before the internal reset is asserted. Both are released together when the
-// synchronized request falls.
+// synchronized request falls. The result FIFO's clear request is raised only
+// once the request has lasted 16 cycles.
 
 module cdm_core_reset (
   input  logic clk,
@@ -13,7 +14,8 @@
   input  logic packet_writing,
   output logic quiesce,
   output logic core_reset_n,
-  output logic fifo_flush
+  output logic fifo_flush,
+  output logic result_clear
 );
 
   logic        request_sync_n;
@@ -42,10 +44,14 @@
 
   assign drained = drain_time[15] || (ts_blocked && !packet_writing);
 
+  // The clear request stays low for at least 17 cycles between two
+  // requests, so the host side has dropped its answer to the last one
+  // before it sees the next.
   always_ff @(posedge clk) begin
     quiesce <= request && (quiesce || drained);
     reset_hold_n <= !(request && quiesce);
     flush_hold <= request && quiesce;
+    result_clear <= request && quiesce && drain_time[15];
   end
 
   // The stamp FIFO flush is a copy of the internal reset, used synchronously.
--- a/rtl/cdm_config.sv
+++ b/rtl/cdm_config.sv
@@ -18,6 +18,7 @@
   output logic        core_reset_n,
   output logic        quiesce,
   output logic        fifo_flush,
+  output logic        result_clear,
   output logic        core_busy,
 
   // parser
@@ -105,7 +106,8 @@
     .packet_writing (packet_writing),
     .quiesce        (quiesce),
     .core_reset_n   (core_reset_n),
-    .fifo_flush     (fifo_flush)
+    .fifo_flush     (fifo_flush),
+    .result_clear   (result_clear)
   );
 
   // Registers, zone records and code-table write fields
--- a/rtl/cdm_engine.sv
+++ b/rtl/cdm_engine.sv
@@ -36,6 +36,7 @@
   logic        core_reset_n;
   logic        quiesce;
   logic        fifo_flush;
+  logic        result_clear;
   logic        core_busy;
   logic        ts_blocked;
 
@@ -217,6 +218,7 @@
     .core_reset_n     (core_reset_n),
     .quiesce          (quiesce),
     .fifo_flush       (fifo_flush),
+    .result_clear     (result_clear),
     .core_busy        (core_busy),
     .register_write   (register_write),
     .register_address (register_address),
@@ -372,7 +374,7 @@
   cdm_result_fifo u_result_fifo (
     .clk_write    (clk_g4),
     .clk_core     (clk_core),
-    .core_reset_n (core_reset_n),
+    .clear        (result_clear),
     .write        (result_write),
     .word         (result_word),
     .empty        (result_empty),
--- a/rtl/cdm_result_fifo.sv
+++ b/rtl/cdm_result_fifo.sv
@@ -5,13 +5,15 @@
 // ungated core clock. The read pointer counts words accepted by the host, so
 // the core sees the FIFO empty only once the host has taken every word. A
 // host reset empties the read side by copying the synchronized write pointer
-// into the read pointer, and the write pointer is cleared only when a core
-// reset meets an inactive host side.
+// into the read pointer (flush). A core reset clears the write pointer only
+// when the host side answers its clear request, which it does only during
+// its own flush, and it then follows the write pointer until the request
+// ends, so neither side ever compares its pointer with one that jumped.
 
 module cdm_result_fifo (
   input  logic        clk_write,
   input  logic        clk_core,
-  input  logic        core_reset_n,
+  input  logic        clear,
   input  logic        write,
   input  logic [31:0] word,
   output logic        empty,
@@ -29,6 +31,7 @@
   logic [4:0]  write_pointer;
   logic [4:0]  write_gray;
   logic [4:0]  read_gray_core;
+  logic        clear_seen;
 
   logic        host_reset_sync_n;
   logic        reset_seen;
@@ -36,6 +39,10 @@
   logic        active_next;
   logic        host_side_active;
   logic        flush;
+  logic        clear_host;
+  logic        clear_answer;
+  logic        answer_hold;
+  logic        follow;
   logic [4:0]  write_gray_host;
   logic [4:0]  read_pointer;
   logic [4:0]  read_gray;
@@ -64,7 +71,7 @@
 
   // Write pointer, kept through a core reset alone
   always_ff @(posedge clk_core) begin
-    if (!core_reset_n && !host_active) begin
+    if (clear && clear_seen) begin
       write_pointer <= 5'd0;
       write_gray <= 5'd0;
     end else if (write) begin
@@ -86,6 +93,12 @@
     .q   (host_active)
   );
 
+  cdm_sync #(.WIDTH(1)) u_answer_sync (
+    .clk (clk_core),
+    .d   (answer_hold),
+    .q   (clear_seen)
+  );
+
   assign empty = write_gray == read_gray_core;
 
   // Host reset, synchronized except in test mode
@@ -97,14 +110,27 @@
 
   assign reset_seen = test_mode ? !host_rst_n : !host_reset_sync_n;
 
+  cdm_sync #(.WIDTH(1)) u_clear_sync (
+    .clk (clk_host),
+    .d   (clear),
+    .q   (clear_host)
+  );
+
   // The host side turns inactive at once, flushes from the third cycle of the
   // reset and turns active three cycles after the reset has gone, so the core
   // sees it inactive before the flush and active only after it.
-  assign active_next = !(reset_seen || reset_delay[0] || reset_delay[1] || reset_delay[2]);
+  // A clear request seen during the flush is answered, and the read side
+  // then follows the write pointer until one cycle after the request has
+  // gone, since the cleared pointer and the end of the request can cross in
+  // either order.
+  assign follow = flush || clear_answer || answer_hold;
+  assign active_next = !(reset_seen || reset_delay[0] || reset_delay[1] || reset_delay[2] || clear_answer || answer_hold);
   assign flush = reset_delay[2] && reset_delay[0];
 
   always_ff @(posedge clk_host) begin
     reset_delay <= {reset_delay[1:0], reset_seen};
+    clear_answer <= clear_host && (clear_answer || flush);
+    answer_hold <= clear_answer;
     host_side_active <= active_next;
   end
 
@@ -119,7 +145,7 @@
   assign read_next_gray = to_gray(read_next);
 
   always_ff @(posedge clk_host) begin
-    if (flush) begin
+    if (follow) begin
       read_pointer <= from_gray(write_gray_host);
       read_gray <= write_gray_host;
     end else begin
--- a/rtl/cdm_stamp_fifo.sv
+++ b/rtl/cdm_stamp_fifo.sv
@@ -1,9 +1,11 @@
 // Stamp FIFO, 16 x 33, ts_clk to the ungated core clock.
 // Each word carries the stream word and a restart flag that marks the first
 // word accepted after a ts reset. The pointers are Gray coded, and neither
-// side clears them on its own reset. The write pointer is cleared only while
-// both resets are seen in the ts domain, and the read side follows the write
-// pointer while the internal core reset is held (flush).
+// side clears them on its own reset. The read side follows the write pointer
+// while the internal core reset is held (flush). A ts reset clears the write
+// pointer only when the core side answers its clear request, which it does
+// only during the flush. The read side then follows the write pointer, and
+// reads the FIFO as empty, until the request ends.
 
 module cdm_stamp_fifo (
   input  logic        clk_ts,
@@ -32,6 +34,9 @@
   logic       ts_reset;
   logic       core_reset_ts;
   logic       ts_block;
+  logic [7:0] reset_age;
+  logic       clear_request;
+  logic       clear_seen;
   logic       restart;
   logic       push;
   logic       full_next;
@@ -47,6 +52,10 @@
   logic [4:0] read_gray;
   logic [4:0] write_gray_core;
   logic [4:0] write_binary_core;
+  logic       clear_core;
+  logic       clear_answer;
+  logic       answer_hold;
+  logic       follow;
 
   // Reset and status synchronizers, ts side
   cdm_sync #(
@@ -61,13 +70,25 @@
   assign core_reset_ts = test_mode ? !core_rst_n : !core_rst_ts_sync_n;
 
   cdm_sync #(
-    .WIDTH (5)
+    .WIDTH (6)
   ) u_read_pointer_sync (
     .clk (clk_ts),
-    .d   (read_gray),
-    .q   (read_gray_ts)
+    .d   ({answer_hold, read_gray}),
+    .q   ({clear_seen, read_gray_ts})
   );
 
+  // Clear request, raised only eight cycles into a ts reset, so that it
+  // stays low for at least ten cycles between two requests and the core side
+  // has dropped its answer to the last one before it sees the next
+  always_ff @(posedge clk_ts) begin
+    if (ts_reset) begin
+      reset_age <= {reset_age[6:0], 1'b1};
+    end else begin
+      reset_age <= '0;
+    end
+    clear_request <= ts_reset && reset_age[7];
+  end
+
   // Write side
   for (genvar i = 0; i < 5; i++) begin : g_read_binary
     assign read_binary_ts[i] = ^read_gray_ts[4:i];
@@ -81,7 +102,7 @@
   assign full_next = level[4] || (push && (level[3:0] == 4'd15));
 
   always_ff @(posedge clk_ts) begin
-    if (ts_reset && core_reset_ts) begin
+    if (clear_request && clear_seen) begin
       write_binary <= '0;
       write_gray <= '0;
     end else if (push) begin
@@ -115,30 +136,42 @@
 
   // Port flow control and the blocking state returned to the core
   always_ff @(posedge clk_ts) begin
-    stamp_ready <= !(ts_reset || core_reset_ts || core_busy_ts || full_next);
+    stamp_ready <= !(ts_reset || clear_request || clear_seen || core_reset_ts || core_busy_ts || full_next);
     ts_block <= core_reset_ts;
   end
 
   // Read side
   cdm_sync #(
-    .WIDTH (6)
+    .WIDTH (7)
   ) u_core_status_sync (
     .clk (clk_core),
-    .d   ({ts_block, write_gray}),
-    .q   ({ts_blocked, write_gray_core})
+    .d   ({clear_request, ts_block, write_gray}),
+    .q   ({clear_core, ts_blocked, write_gray_core})
   );
 
   for (genvar i = 0; i < 5; i++) begin : g_write_binary
     assign write_binary_core[i] = ^write_gray_core[4:i];
   end
 
+  // A clear request seen during the flush is answered. The read side then
+  // follows the write pointer until one cycle after the request has gone,
+  // since the cleared pointer and the end of the request can cross in either
+  // order. The core runs meanwhile and sees the FIFO empty, so no word
+  // written before the clear is read.
+  always_ff @(posedge clk_core) begin
+    clear_answer <= clear_core && (clear_answer || flush);
+    answer_hold <= clear_answer;
+  end
+
+  assign follow = flush || clear_answer || answer_hold;
+
   assign read_binary_next = read_binary + 5'd1;
-  assign empty = (read_gray == write_gray_core);
+  assign empty = follow || (read_gray == write_gray_core);
   assign word = memory[read_binary[3:0]];
 
-  // Flush while the internal reset is held, by following the write pointer.
+  // Follow the write pointer during the flush and the clear
   always_ff @(posedge clk_core) begin
-    if (flush) begin
+    if (follow) begin
       read_binary <= write_binary_core;
       read_gray <= write_gray_core;
     end else if (pop && !empty) begin
