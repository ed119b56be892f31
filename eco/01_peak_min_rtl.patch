diff -ruN a/rtl/cdm_config.sv b/rtl/cdm_config.sv
--- a/rtl/cdm_config.sv
+++ b/rtl/cdm_config.sv
@@ -1,5 +1,5 @@
 // Configuration and control on the ungated core clock.
-// The three registers are written from the stream and copied into the record
+// The four registers are written from the stream and copied into the record
 // of a zone's buffer half when the zone closes. The record moves to the
 // active set when the sequencer takes the zone, and to the sweep set when its
 // sweep starts, so that a half can refill while its zone is still processed.
@@ -23,7 +23,7 @@
   // parser
   input  logic        register_write,
   input  logic [5:0]  register_address,
-  input  logic [8:0]  register_data,
+  input  logic [15:0] register_data,
   input  logic        table_request,
   input  logic [8:0]  table_shot,
   input  logic [1:0]  table_code,
@@ -60,13 +60,16 @@
   output logic [9:0]  header_count,
   output logic [8:0]  peak_first,
   output logic [8:0]  peak_last,
+  output logic [15:0] peak_min,
   input  logic        sweep_done,
   input  logic        readout_idle,
 
   output logic [3:0]  gate_enable
 );
 
+  // The threshold leads, so that the other fields keep their bit positions
   typedef struct packed {
+    logic [15:0] peak_min;
     logic [9:0] count;
     logic [5:0] overflow;
     logic [6:0] outside;
@@ -79,6 +82,7 @@
   logic [3:0]   code_enable;
   logic [8:0]   first_bin;
   logic [8:0]   last_bin;
+  logic [15:0]  min_weight;
   logic [7:0]   zone_number;
   zone_record_t half_record [2];
   zone_record_t active;
@@ -120,11 +124,13 @@
       code_enable <= 4'hf;
       first_bin <= 9'd0;
       last_bin <= 9'd511;
+      min_weight <= 16'd0;
     end else if (register_write) begin
       case (register_address)
         6'h00: code_enable <= register_data[3:0];
         6'h01: first_bin <= register_data[8:0];
         6'h02: last_bin <= register_data[8:0];
+        6'h03: min_weight <= register_data;
         default: begin
         end
       endcase
@@ -160,6 +166,7 @@
         half_record[h].code_enable <= code_enable;
         half_record[h].peak_first <= first_bin;
         half_record[h].peak_last <= last_bin;
+        half_record[h].peak_min <= min_weight;
       end
     end
   end
@@ -178,6 +185,7 @@
       header_count <= '0;
       peak_first <= '0;
       peak_last <= '0;
+      peak_min <= '0;
     end else begin
       if (zone_take) begin
         active <= half_record[process_half];
@@ -189,6 +197,7 @@
         header_count <= active.count;
         peak_first <= active.peak_first;
         peak_last <= active.peak_last;
+        peak_min <= active.peak_min;
       end
     end
   end
diff -ruN a/rtl/cdm_engine.sv b/rtl/cdm_engine.sv
--- a/rtl/cdm_engine.sv
+++ b/rtl/cdm_engine.sv
@@ -46,7 +46,7 @@
   logic [17:0] buffer_data;
   logic        register_write;
   logic [5:0]  register_address;
-  logic [8:0]  register_data;
+  logic [15:0] register_data;
   logic        table_request;
   logic [8:0]  table_shot;
   logic [1:0]  table_code;
@@ -98,6 +98,7 @@
   logic [9:0]  header_count;
   logic [8:0]  peak_first;
   logic [8:0]  peak_last;
+  logic [15:0] peak_min;
   logic        sweep_done;
   logic        readout_idle;
   logic        packet_writing;
@@ -250,6 +251,7 @@
     .header_count     (header_count),
     .peak_first       (peak_first),
     .peak_last        (peak_last),
+    .peak_min         (peak_min),
     .sweep_done       (sweep_done),
     .readout_idle     (readout_idle),
     .gate_enable      (gate_enable)
@@ -352,6 +354,7 @@
     .header_count     (header_count),
     .peak_first       (peak_first),
     .peak_last        (peak_last),
+    .peak_min         (peak_min),
     .sweep_done       (sweep_done),
     .readout_idle     (readout_idle),
     .packet_writing   (packet_writing),
diff -ruN a/rtl/cdm_intake.sv b/rtl/cdm_intake.sv
--- a/rtl/cdm_intake.sv
+++ b/rtl/cdm_intake.sv
@@ -30,7 +30,7 @@
   // register writes
   output logic        register_write,
   output logic [5:0]  register_address,
-  output logic [8:0]  register_data,
+  output logic [15:0] register_data,
 
   // code-table writes
   output logic        table_request,
diff -ruN a/rtl/cdm_parser.sv b/rtl/cdm_parser.sv
--- a/rtl/cdm_parser.sv
+++ b/rtl/cdm_parser.sv
@@ -28,7 +28,7 @@
   // register writes
   output logic        register_write,
   output logic [5:0]  register_address,
-  output logic [8:0]  register_data,
+  output logic [15:0] register_data,
 
   // code-table writes
   output logic        table_request,
@@ -183,7 +183,7 @@
   always_ff @(posedge field_clk) begin
     if (consume) begin
       register_address <= word[29:24];
-      register_data <= word[8:0];
+      register_data <= word[15:0];
       table_shot <= word[20:12];
       table_code <= word[11:10];
       table_offset <= word[7:0];
diff -ruN a/rtl/cdm_readout.sv b/rtl/cdm_readout.sv
--- a/rtl/cdm_readout.sv
+++ b/rtl/cdm_readout.sv
@@ -2,8 +2,9 @@
 //
 // A sweep reads bins 0 to 511 of the four banks, one a cycle, writes zero to
 // each bin two cycles after its read and keeps, for each code, the first bin
-// with the largest weighted count inside the zone's peak window. The
-// nine-word packet is then held until the result FIFO has been seen read
+// with the largest weighted count inside the zone's peak window. A peak whose
+// weighted count is below the zone's threshold is sent as for an empty
+// window. The nine-word packet is then held until the result FIFO has been seen read
 // empty after its last word, with the host side active throughout. If the
 // host side drops, we stop and later write the whole packet again. The sweep
 // and packet control runs on the ungated clock, so its state and the flags
@@ -27,6 +28,7 @@
   input  logic [9:0]   header_count,
   input  logic [8:0]   peak_first,
   input  logic [8:0]   peak_last,
+  input  logic [15:0]  peak_min,
   output logic         sweep_done,
   output logic         readout_idle,
   output logic         packet_writing,
@@ -59,12 +61,17 @@
   logic [30:0] header;
   logic [8:0]  window_first;
   logic [8:0]  window_last;
+  logic [15:0] window_min;
   logic        in_window;
   logic        window_start;
 
   logic [8:0]  best_bin [4];
   logic [15:0] best_raw [4];
   logic [15:0] best_weight [4];
+  logic [3:0]  high_above;
+  logic [3:0]  high_equal;
+  logic [3:0]  low_reached;
+  logic [3:0]  found;
 
   logic        held;
   phase_t      phase;
@@ -131,10 +138,12 @@
       header <= '0;
       window_first <= 9'd0;
       window_last <= 9'd0;
+      window_min <= 16'd0;
     end else if (sweep_start) begin
       header <= {header_zone, header_outside, header_overflow, header_count};
       window_first <= peak_first;
       window_last <= peak_last;
+      window_min <= peak_min;
     end
   end
 
@@ -166,12 +175,32 @@
     end
   end
 
-  // Packet words
+  // Peaks at or above the zone's threshold. The comparison is registered in
+  // two byte halves, each with a cycle of its own, because the count
+  // registers of a code stretch along the histogram banks. The counts settle
+  // at least two edges before a burst starts, and the flags one edge later.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      high_above <= 4'h0;
+      high_equal <= 4'hf;
+      low_reached <= 4'hf;
+    end else begin
+      for (int c = 0; c < 4; c++) begin
+        high_above[c] <= best_weight[c][15:8] > window_min[15:8];
+        high_equal[c] <= best_weight[c][15:8] == window_min[15:8];
+        low_reached[c] <= best_weight[c][7:0] >= window_min[7:0];
+      end
+    end
+  end
+
+  assign found = high_above | (high_equal & low_reached);
+
+  // Packet words, with the peaks below the threshold cleared
   always_comb begin
     packet[0] = {1'b1, header};
     for (int c = 0; c < 4; c++) begin
-      packet[2*c+1] = {1'b0, 2'(c), 1'b0, 3'd0, best_bin[c], best_raw[c]};
-      packet[2*c+2] = {1'b0, 2'(c), 1'b1, 12'd0, best_weight[c]};
+      packet[2*c+1] = {1'b0, 2'(c), 1'b0, 3'd0, found[c] ? best_bin[c] : 9'd0, found[c] ? best_raw[c] : 16'd0};
+      packet[2*c+2] = {1'b0, 2'(c), 1'b1, 12'd0, found[c] ? best_weight[c] : 16'd0};
     end
     for (int k = WORDS; k < 16; k++) begin
       packet[k] = 32'd0;
