diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -79,8 +79,8 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload +seed=1",
-      "+test=random +seed=1",
-      "+test=random +seed=2 +ts_period_ns=12.1",
+      "+test=random +seed=1 +cases=tests/cases/release_1.1 +then=peak_min",
+      "+test=random +seed=2 +ts_period_ns=12.1 +cases=tests/cases/release_1.1 +then=peak_min",
       "+test=edges +seed=3",
       "+test=collide +seed=4",
       "+test=ordering +seed=5",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -28,7 +28,9 @@
 A run is selected with ``+test=NAME`` and ``+seed=N``. ``+period_ns`` sets the
 core_clk period (11.9 ns by default). ts_clk has a phase that follows from
 the seed, and ``+ts_period_ns`` and ``+ts_phase_ns`` change it. host_clk runs
-at 20 ns.
+at 20 ns. The case files are read from ``tests/cases`` unless ``+cases=DIR``
+names another folder, and ``+then=NAME`` runs a second case of that folder
+after the first (see Release 1.1 cases).
 
 The interval checks below are those of REASSIGN_CYCLES = 1, the default of
 the RTL, for which a 512-photon zone takes 1,549 cycles against a limit of
@@ -60,13 +62,16 @@
        ``FIGURE load_begin_ns``, ``load_end_ns``, ``idle_begin_ns`` and
        ``idle_end_ns``.
    * - random
-     - random
+     - random, then peak_min
      - Stall windows of 10 to 50 us alternate with clean windows. In a stall
        window stamp_valid gets random gaps (15% of the words, up to 220
        cycles) and result_ready is low 30% of the cycles, with bursts of up
        to 300 cycles. Half of the stall windows begin with result_ready low
        for 40 to 80 us, so that the zones back up to the stamp port. Every
-       word is compared.
+       word is compared. Both runs read the cases of release 1.1
+       (``+cases=tests/cases/release_1.1``) and go on with the peak_min
+       case after a core reset (``+then=peak_min``), with the stall windows
+       running on.
    * - edges, collide, ordering, registers
      - same name
      - Every word is compared, and the 512-photon zone interval is checked
@@ -113,8 +118,63 @@
 
 The zone interval counts only between two 512-photon zones that could both
 be taken in at the full rate: the stream from the end of the zone before them
-to the end of the pair holds no idle gap or code-table write, and no stall of
-the testbench or reset came after the last word of the packet before them.
+to the end of the pair holds no idle gap, code-table write or core reset, and
+no stall of the testbench or reset came after the last word of the packet
+before them.
+
+Release 1.1 cases
+-----------------
+
+Release 1.1 adds the register PEAK_MIN (0x03), below which a code's peak is
+reported as bin 0 with zero counts. Its cases are in
+``tests/cases/release_1.1``. The ``random`` case there has the stream of the
+1.0 case and the results of release 1.1, because its register writes include
+one of 60,238 to 0x03, which 1.0 ignores and which suppresses every code of
+the last three zones in 1.1. Every other run reads the 1.0 cases, which
+write nothing but 0 to 0x03, so they check that the block at PEAK_MIN = 0
+sends the packets of release 1.0.
+
+With ``+then=NAME`` the testbench stops the stream when the first case is
+done, waits until every packet has arrived and no word has moved for 1 us,
+asserts core_rst_n for 400 ns and starts the second case from its first
+entry. The reset returns the registers to their reset values and the zone
+numbers to 0, and the code table is kept, so the second case is expected as
+if it were run alone. The same quiet core reset is applied where a stream
+file holds a reset entry (kind 2 in Reference model and test cases, section
+Case files). The stream stops at the entry, and the reset comes once the
+packets of all zones before it have arrived. The model follows a core reset
+only at such a point, where no zone can be lost.
+
+The ``peak_min`` case has 29 zones on shots 0 to 16. It checks the
+following:
+
+* thresholds one below, equal to and one above the peak weighted count of
+  each code, each in a zone of its own with the same photons, then 0x8001
+  and 0xFFFF, which suppress every code
+* writes of 0xFFFF to 0x07, 0x0B, 0x13 and 0x23, which must not reach
+  PEAK_MIN, and a PEAK_MIN write with bits 23:16 set
+* a stronger return of code 0 outside the search window, with PEAK_MIN equal
+  to and one above the peak inside the window
+* a zone with every bin hit once (raw counts of 1 and no weight) and an
+  empty zone at PEAK_FIRST = 100 and PEAK_MIN = 1, which report bin 0 with a
+  raw count of 0
+* codes 1 and 3 disabled at PEAK_FIRST = 20, reported at bin 20 with
+  PEAK_MIN = 0 and at bin 0 with PEAK_MIN = 1 or above
+* code 0 alone with 512 photons in one bin (0xFE00, the largest weighted
+  count) at PEAK_MIN = 0xFE00 and 0xFE01
+* PEAK_MIN written inside a zone, which the zone takes, and written right
+  after an end marker, which the closed zone ignores and the next zone
+  takes, also behind two queued zones
+* a core reset entry after a zone with suppressed codes and a write of
+  0xFFFF, after which the next zone reports every peak with zone number 0,
+  and a later write that still takes effect
+
+The zones around the writes after end markers have 200 photons, so their
+sweep starts at least 409 cycles after their first pass-1 read, and the
+write, one word behind the end marker, is applied long before that even
+with the stall windows of the random runs. ``peak_min.info.txt`` lists every
+zone with the PEAK_MIN of its register copy and the codes that it
+suppresses.
 
 Checks
 ------
diff -ruN a/tb/cdm_engine_tb.sv b/tb/cdm_engine_tb.sv
--- a/tb/cdm_engine_tb.sv
+++ b/tb/cdm_engine_tb.sv
@@ -17,9 +17,11 @@
   localparam real DRIVE_NS = 1.0;
   localparam real SCAN_PERIOD_NS = 50.0;
   localparam int SCAN_PHASE_CYCLES = 4000;
+  localparam real QUIET_NS = 1000.0;
 
   localparam logic [3:0] ENTRY_STAMP = 4'h0;
   localparam logic [3:0] ENTRY_IDLE = 4'h1;
+  localparam logic [3:0] ENTRY_RESET = 4'h2;
   localparam logic [3:0] ENTRY_END = 4'hF;
   localparam logic [3:0] ENTRY_NONE = 4'hE;
 
@@ -69,6 +71,7 @@
   string test_name;
   string case_name;
   string case_dir;
+  string next_case;
   int unsigned seed;
   real core_period;
   real ts_period;
@@ -140,7 +143,9 @@
   bit entry_mid_zone [STREAM_DEPTH];
   int pauses_before [STREAM_DEPTH];
   int zone_end_entry [ZONE_LIMIT];
+  int zones_before [STREAM_DEPTH];
   int rewrite_begin;
+  int case_first_packet;
 
   // Stamp port state
   int stream_index;
@@ -152,6 +157,7 @@
   int replay_return;
   int replay_taken;
   bit stall_active;
+  bit entry_reset_pending;
   longint stamps_taken;
   int taken_index;
   real last_stamp_time;
@@ -244,6 +250,9 @@
     case_dir = "tests/cases";
     if ($value$plusargs("cases=%s", text))
       case_dir = text;
+    next_case = "";
+    if ($value$plusargs("then=%s", text))
+      next_case = text;
 
     stamp_gap_pct = 0;
     ready_low_pct = 0;
@@ -330,6 +339,8 @@
     replay_return = 0;
     replay_taken = 0;
     stall_active = 1'b0;
+    entry_reset_pending = 1'b0;
+    case_first_packet = 0;
     stamps_taken = 0;
     taken_index = -1;
     last_stamp_time = 0.0;
@@ -415,7 +426,8 @@
     for (int index = 0; index < STREAM_DEPTH && stream_length < 0; index++) begin
       if (stream_mem[index][35:32] == ENTRY_END)
         stream_length = index;
-      else if (stream_mem[index][35:32] != ENTRY_STAMP && stream_mem[index][35:32] != ENTRY_IDLE) begin
+      else if (stream_mem[index][35:32] != ENTRY_STAMP && stream_mem[index][35:32] != ENTRY_IDLE
+               && stream_mem[index][35:32] != ENTRY_RESET) begin
         fail($sformatf("%s entry %0d has the unknown kind %h", stream_path, index, stream_mem[index][35:32]));
         end_run();
         return;
@@ -451,9 +463,12 @@
     end
     for (int index = 0; index < stream_length; index++) begin
       word = stream_mem[index][31:0];
+      zones_before[index] = zone_total;
       pauses_before[index + 1] = pauses_before[index];
-      if (stream_mem[index][35:32] == ENTRY_IDLE || word[31:30] == 2'b10)
+      if (stream_mem[index][35:32] != ENTRY_STAMP || word[31:30] == 2'b10)
         pauses_before[index + 1]++;
+      if (stream_mem[index][35:32] == ENTRY_RESET)
+        open_zone = 1'b0;
       if (stream_mem[index][35:32] == ENTRY_STAMP && word[31:30] == 2'b11) begin
         if (word[29]) begin
           if (prologue_end < 0)
@@ -505,6 +520,10 @@
       if (entry[35:32] == ENTRY_IDLE) begin
         gap_left += int'(entry[31:0]);
         stream_index++;
+      end else if (entry[35:32] == ENTRY_RESET) begin
+        stream_paused = 1'b1;
+        entry_reset_pending = 1'b1;
+        return;
       end else if (entry[35:32] == ENTRY_END) begin
         if (!cycle_stream) begin
           stream_done = 1'b1;
@@ -679,9 +698,9 @@
 
   task automatic compare_word(input logic [31:0] word);
     if (compared >= result_words) begin
-      fail($sformatf("result word %08h after all %0d expected words", word, result_words));
+      fail($sformatf("result word %08h after all %0d expected words of case %s", word, result_words, case_name));
     end else if (word !== result_mem[compared][31:0]) begin
-      fail($sformatf("result word %0d (packet %0d, word %0d) is %08h, expected %08h", compared,
+      fail($sformatf("result word %0d of case %s (packet %0d, word %0d) is %08h, expected %08h", compared, case_name,
                      compared / PACKET_WORDS, compared % PACKET_WORDS, word, result_mem[compared][31:0]));
     end
     compared++;
@@ -746,7 +765,7 @@
       history_count++;
     if (history_count < 3 || history_stored[0] != FULL_ZONE || history_stored[1] != FULL_ZONE)
       return;
-    zone = int'(packets_done) - 1;
+    zone = int'(packets_done) - case_first_packet - 1;
     if (loose || zone < 2 || zone >= zone_total || last_disturb_time >= history_time[2])
       return;
     if (pauses_before[zone_end_entry[zone]] != pauses_before[zone_end_entry[zone - 2]])
@@ -975,6 +994,56 @@
       #(moment - $realtime);
   endtask
 
+  // Core reset at a quiet point, which the model follows: the stream stopped,
+  // the packets of the case's first zones received, and no word moved for
+  // QUIET_NS, so that the parser has handled every word and the readout has
+  // confirmed the last packet.
+  task automatic quiet_core_reset(input int zones, input string why);
+    while (!finished && (packets_done - case_first_packet < zones || packet_fill != 0
+                         || $realtime - last_stamp_time < QUIET_NS || $realtime - last_result_time < QUIET_NS))
+      @(posedge host_clk);
+    pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN_NS, why);
+  endtask
+
+  // Core resets of the case's stream, each after the packets of the zones
+  // that closed before it
+  task automatic run_entry_resets();
+    forever begin
+      wait (entry_reset_pending);
+      quiet_core_reset(zones_before[stream_index], $sformatf("core, at entry %0d of case %s after %0d packets",
+                                                             stream_index, case_name, zones_before[stream_index]));
+      entry_reset_pending = 1'b0;
+      stream_index++;
+      advance_stream();
+      if (!entry_reset_pending)
+        stream_paused = 1'b0;
+    end
+  endtask
+
+  // A second case in the same run, from its first entry after a quiet core
+  // reset. The code table is kept, and the case writes what it uses.
+  task automatic run_next_case();
+    stream_paused = 1'b1;
+    quiet_core_reset(zone_total, $sformatf("core, before case %s", next_case));
+    case_name = next_case;
+    case_first_packet = int'(packets_done);
+    stream_index = 0;
+    gap_left = 0;
+    taken_index = -1;
+    compared = 0;
+    history_count = 0;
+    for (int index = 0; index < ZONE_LIMIT; index++) begin
+      zone_open_time[index] = -1.0;
+      zone_close_time[index] = -1.0;
+    end
+    load_case();
+    stream_done = 1'b0;
+    advance_stream();
+    if (!entry_reset_pending)
+      stream_paused = 1'b0;
+    wait_case_done();
+  endtask
+
   task automatic run_resets();
     real next_header;
     @(packet_event);
@@ -1361,6 +1430,9 @@
       fork
         run_stall_windows();
       join_none
+    fork
+      run_entry_resets();
+    join_none
 
     case (test_name)
       "workload":
@@ -1371,6 +1443,8 @@
         run_sweep();
       default: begin
         wait_case_done();
+        if (next_case != "")
+          run_next_case();
         if (interval_count > 0)
           note($sformatf("%0d zone intervals measured, the largest %0d core_clk cycles", interval_count, interval_max));
         if (test_name == "cold_start")
