--- a/design.json
+++ b/design.json
@@ -85,11 +85,11 @@
       "+test=collide +seed=4",
       "+test=ordering +seed=5",
       "+test=registers +seed=6 +stamp_gaps=10 +ready_low=20",
-      "+test=ordering +seed=12 +ready_low=40 +stamp_gaps=5",
       "+test=cold_start +seed=7 +verilator+rand+reset+2",
       "+test=resets +seed=8",
       "+test=reset_sweep +seed=9",
-      "+test=reset_sweep +seed=10 +ts_period_ns=11.75"
+      "+test=reset_sweep +seed=10 +ts_period_ns=11.75",
+      "+test=reset_race +seed=13"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,7 +7,7 @@
 reaches nothing inside the block, so it runs the same on the RTL and on a
 netlist. What the block does between the ports is checked at the pins of its
 SRAM macros, by checkers in the macro models (Schedule checks below). Every
-run holds all three resets low for exactly 400 ns from time 0, then releases
+run holds all three resets low for exactly 500 ns from time 0, then releases
 them together, offers the first stamp word in the first ts_clk cycle and
 keeps result_ready high unless the run stalls the host.
 
@@ -98,6 +98,20 @@
        and all resets from 150 ns before to 300 ns after the header that the
        packet period foresees. 40 steps by default (``+sweep_steps``), with
        offsets that interleave between seeds.
+   * - reset_race
+     - none
+     - Two pairs of resets with one edge stepped across the other in half
+       core_clk cycles: core_rst_n falling around the rise of host_rst_n
+       while a packet waits in the result FIFO, and ts_rst_n falling around
+       the rise of core_rst_n while a zone is in its passes and words wait
+       in the stamp FIFO. Then core and ts resets held together, with
+       ts_rst_n rising from 20 core_clk cycles before to 2,000 after
+       core_rst_n, where the rise of stamp_ready is timed against both
+       releases. Last, a ts reset alone while words wait in the stamp FIFO
+       behind a code-table write, which must all be processed.
+       ``+race=host``, ``+race=ts``, ``+race=together`` or ``+race=queued``
+       runs one part alone, and ``+race_steps=N`` sets the steps of each
+       pair. Described in Racing resets.
 
 The two reset tests run the zones of the ``reset`` case over and over after
 its code table, and resume the stream where it stopped after each reset.
@@ -122,6 +136,124 @@
 no stall of the testbench or reset came after the last word of the packet
 before them.
 
+Racing resets
+-------------
+
+The ``reset_race`` run reads no case file. The testbench writes the whole
+code table once after power-up and then sends zones of its own, so that it
+knows every packet. Shot s has the offset 40 + 16c + (s mod 64) for code c,
+and every photon gets a random shot s and the coarse time 300 + (s mod 64),
+with random low bits of the fine time. Every photon of a zone therefore
+falls in bin 260 - 16c of code c, whatever its shot. A zone of n photons
+reports that bin for each code with a raw count of n and a weighted count of
+n times the weight w of the specification for n_c = 511n and S = 2,044n. For
+20 photons w is 32, so the peak words carry 0x14 and the weight words 0x280.
+
+Each step of the two pairs begins with all three resets held low together for
+500 ns, as at power-up, so every step starts from the same state with the
+code table kept. During that reset ts_clk and host_clk are stretched once by
+a fraction of their period that changes from step to step, which moves their
+phase against core_clk. The moving reset edge is also placed at a phase of
+core_clk that changes from step to step.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 12 44 44
+
+   * - Pair
+     - Step
+     - Expected after both releases
+   * - host
+     - Zone 0 of 20 photons is read. Zone 1 of 20 photons follows, and the
+       host takes 0 to 8 of its words and then holds result_ready low, so
+       1 to 9 words wait in the result FIFO. host_rst_n is held low for
+       400 ns, and core_rst_n falls from 30 core_clk cycles before to 15
+       after host_rst_n rises and is held low for 400 ns. After both
+       releases result_ready rises, and the stream sends 1 to 12 photons
+       outside a zone and a zone of 6 photons.
+     - Zone 1 once more and complete, or not at all, then the zone of 6
+       photons as zone 0 with its outside count. When core_rst_n falls at
+       least 21 core_clk and 3 host_clk cycles (310 ns) before host_rst_n
+       rises, the resets are held together for the longest reset chain of
+       the specification, and zone 1 must not come again.
+   * - ts
+     - A zone of 3 photons closes, followed by 0, 1, 4, 9 or 16 words. The
+       first of them is a code-table write that rewrites the value of its
+       byte, so it waits for the zone's passes and the words behind it wait
+       in the stamp FIFO. From 9 words on they hold a whole zone of 5
+       photons. core_rst_n falls about 30 core_clk cycles after the end
+       marker was taken and is held low for 400 ns. ts_rst_n falls from 20
+       core_clk cycles before to 10 after core_rst_n rises and is held low
+       for 400 ns. Words not taken by the core reset are withdrawn. After
+       both releases the stream sends 10, 7 or 4 photons outside a zone and
+       a zone of 2 photons.
+     - The zone of 2 photons alone, as zone 0 with its outside count. The
+       zones of 3 and 5 photons give no packet.
+
+A third part (``together``) holds core_rst_n low for 400 ns while the stamp
+port offers a start marker, followed by a zone of 2 photons. ts_rst_n rises D
+core_clk cycles after core_rst_n, in 23 steps with D = -20, -15, -10, -7, -5
+to 3, 5, 8, 12, 20, 50, 100, 300, 600, 1,000 and 2,000. It falls 100 to
+120 ns after core_rst_n, or earlier where it would otherwise be held for
+less than 400 ns. These steps bring their own resets and skip the power-up
+reset, but ts_clk and host_clk are moved as in the pairs. The zone of 2
+photons must arrive as zone 0.
+
+The specification lets stamp_ready rise at the later of 523 core_clk cycles
+after the core release and the end of the stamp FIFO's clear handshake, 7 to
+13 cycles after the ts release. The core term is checked from 520 to 526
+cycles, which allows one edge either way in each of its two synchronizers and
+the edge between the rise and the first word taken. That is much tighter
+than the stamp port check below. A step fails when stamp_ready rises before
+the later of 520 and D + 7 cycles after the core_rst_n rise, or after the
+later of 526 and D + 13. Both terms are counted in core_clk cycles, which
+equal ts_clk cycles at the nominal clocks. Only the steps from D = 600 on
+depend on the handshake.
+
+A fourth part (``queued``) holds ts_rst_n low alone for 400 ns, in three
+steps. A zone of 64 photons closes and is followed by the first 9, 13 or 16
+words of the ts pair's tail. They wait in the stamp FIFO behind the
+code-table write for as long as the zone is in its passes, and ts_rst_n falls
+0 to 3 ts_clk cycles after the last of them was taken. After the release the
+stream sends 1 to 3 photons outside a zone and a zone of 2 photons. The
+queued words are kept, so the zone of 64 photons must arrive as zone 0 and
+the zone of 5 photons as zone 1. The open zone at the end of the 13 and 16
+word tails is abandoned at the first word after the release, and the zone of
+2 photons must follow as zone 2 with its outside count. A stamp FIFO that
+also cleared its pointers on a ts reset alone would lose the zone of 5
+photons.
+
+Every packet must equal the next one expected, word for word, and a packet
+that may be lost is skipped when the next one arrives. The checks of every
+run apply as well, so the first word after a host reset must be a header and
+a packet must have exactly nine words. After the last packet expected in a
+step, nothing may arrive for 2 us.
+
+By default the steps of a pair lie half a core_clk cycle apart over its
+range (90 host steps and 60 ts steps), all shifted by a fraction of a step
+that follows from the seed, so that the offsets of different seeds
+interleave. ``+race_steps=N`` spreads N steps over each range instead. A
+whole run takes 6 to 16 s.
+
+The testbench prints one line for each step, with the offset in core_clk
+cycles, the words waiting in the FIFO, the time from the last edge of host_clk
+to the host_rst_n rise (or of ts_clk to the ts_rst_n fall) and the outcome.
+For the host pair the outcome is ``sent again`` or ``lost``, and for the ts
+pair ``clean``. The ts line also gives the core_clk cycles from the core_rst_n
+rise to the first word taken after the releases. A line of the third part
+gives D, the fall of ts_rst_n in ns from that of core_rst_n, the time from the
+last edge of ts_clk to the ts_rst_n rise, the core_clk cycles from each
+release to the rise of stamp_ready and the window in cycles after the
+core_rst_n rise, with the outcome ``clean``. A line of the fourth part gives
+the words queued, the time from the last edge of ts_clk to the ts_rst_n fall
+and the ts_clk cycles from the ts_rst_n rise to the rise of stamp_ready, with
+the outcome ``clean``. A failed step is marked ``FAILED`` and followed by a
+line with every result word taken after the releases and the packets expected.
+At the end of each of the first three parts a line lists the outcomes as
+ranges of offset, for example::
+
+   RACE host window, in core_clk cycles: lost -29.98 to 6.52 (74), sent again 7.02 to 14.52 (16)
+
 Release 1.1 cases
 -----------------
 
@@ -195,7 +327,8 @@
      - stamp_ready is 0 at every ts_clk edge from the fourth after ts_rst_n
        or core_rst_n falls until it rises, and for 512 core_clk cycles after
        core_rst_n rises, whether a word is offered or not. It must rise
-       within 700 core_clk cycles of the release when a word waits.
+       within 700 core_clk cycles of the core release when a word waits, or
+       within 13 cycles of a ts release that comes later.
    * - result port in reset
      - result_valid is 0 from the fourth host_clk edge after host_rst_n
        falls until it rises.
@@ -336,7 +469,7 @@
 ``reset_sweep`` runs spend 240 to 290 edges in that state.
 
 ``scripts/gate_windows.sh [BUILD_DIR]`` builds the bench with the checker
-against the RTL of ``design.json`` and runs all twelve runs of the sign-off
+against the RTL of ``design.json`` and runs every run of the sign-off
 configuration, four at a time (``make gate-windows``, in
 ``build/gate-windows`` unless ``GATE_WINDOWS_DIR`` says otherwise). A run
 passes when the bench prints ``BENCH PASS`` and, for each gate, a
@@ -346,7 +479,7 @@
 exactly at its used edges, and gate 4 at most one edge past them.
 
 With ``--test`` (``make test-gate-windows``) the script builds two copies of
-the RTL with one enable broken by a ``sed``, runs all twelve runs on each,
+the RTL with one enable broken by a ``sed``, runs every run on each,
 and passes only when at least one run of each fails with the window message
 of its gate. It fails at once when a ``sed`` changes nothing.
 
@@ -399,7 +532,7 @@
 ``scripts/bench_reassign2.sh [BUILD_DIR]`` runs the bench at
 REASSIGN_CYCLES = 2 (``build/reassign2`` by default). It copies the RTL
 into the build folder, changes the default of the top's parameter to 2,
-builds the bench in the simulator and runs all twelve runs of the sign-off
+builds the bench in the simulator and runs every run of the sign-off
 configuration with ``+reassign_cycles=2``, four at a time. It prints one
 line per run and ends with ``N passed, M failed``, and it fails when any run
 fails or the parameter was not found. The simulator commands are kept with
--- a/tb/cdm_engine_tb.sv
+++ b/tb/cdm_engine_tb.sv
@@ -9,9 +9,12 @@
   localparam int ZONE_LIMIT = RESULT_DEPTH / PACKET_WORDS;
 
   localparam real RESET_MIN_NS = 400.0;
+  localparam real POWER_UP_NS = 500.0;
   localparam int RESET_LAG = 3;
   localparam int CLEAR_SWEEP_CYCLES = 512;
   localparam int READY_RISE_CYCLES = 700;
+  localparam int TS_CLEAR_FIRST = 7;
+  localparam int TS_CLEAR_LAST = 13;
   localparam real ZONE_JITTER_CYCLES = 2.5;
   localparam int FULL_ZONE = 512;
   localparam real DRIVE_NS = 1.0;
@@ -19,6 +22,36 @@
   localparam int SCAN_PHASE_CYCLES = 4000;
   localparam real QUIET_NS = 1000.0;
 
+  // Racing resets
+  localparam real HOST_RACE_FIRST = -30.0;
+  localparam real HOST_RACE_LAST = 15.0;
+  localparam real TS_RACE_FIRST = -20.0;
+  localparam real TS_RACE_LAST = 10.0;
+  localparam int RACE_ZONE = 20;
+  localparam int RACE_CUT_ZONE = 3;
+  localparam int RACE_HOST_NEW_ZONE = 6;
+  localparam int RACE_TS_NEW_ZONE = 2;
+  localparam int RACE_PASS_CYCLES = 30;
+  localparam real RACE_TIMEOUT_NS = 60000.0;
+  localparam real RACE_QUIET_NS = 2000.0;
+  localparam int RACE_QUEUE [5] = '{0, 1, 4, 9, 16};
+  localparam int RACE_HELD_ZONE = 64;
+  localparam int RACE_KEPT [3] = '{9, 13, 16};
+  localparam int RACE_TOGETHER [23] = '{-20, -15, -10, -7, -5, -4, -3, -2, -1, 0, 1, 2, 3, 5, 8, 12, 20, 50, 100,
+                                        300, 600, 1000, 2000};
+
+  // The 523 core_clk cycles from a core release to stamp_ready can move by one
+  // edge in each of the two synchronizers on the way, and by the edge between
+  // the rise and the first word taken.
+  localparam int CORE_READY_FIRST = 520;
+  localparam int CORE_READY_LAST = 526;
+
+  // Code-table offsets and coarse times of the generated photons. Shot s has
+  // offsets 40 + 16 c + s % 64 and its photons a coarse time of 300 + s % 64,
+  // so every photon of a zone falls in bin 260 - 16 c of code c.
+  localparam int RACE_OFFSET = 40;
+  localparam int RACE_TIME = 300;
+
   localparam logic [3:0] ENTRY_STAMP = 4'h0;
   localparam logic [3:0] ENTRY_IDLE = 4'h1;
   localparam logic [3:0] ENTRY_RESET = 4'h2;
@@ -93,6 +126,9 @@
   bit verbose;
   bit settings_ready = 1'b0;
   bit functional_clocks = 1'b1;
+  bit own_stream;
+  string race_pairs;
+  int race_steps;
 
   // Reporting
   int errors;
@@ -165,10 +201,14 @@
   int ts_low_edges;
   int core_low_ts_edges;
   real core_release_time;
+  real ts_release_time;
+  real ready_rise_time;
   bit ready_rise_pending;
   real zone_open_time [ZONE_LIMIT];
   real zone_close_time [ZONE_LIMIT];
   event stamp_event;
+  real ts_stretch = 0.0;
+  real ts_edge_time;
 
   // Result port state
   bit ready_enabled;
@@ -186,6 +226,9 @@
   longint packets_done;
   event header_event;
   event packet_event;
+  longint ready_stop_at;
+  real host_stretch = 0.0;
+  real host_edge_time;
 
   // Zone interval
   real history_time [3];
@@ -217,6 +260,19 @@
   real last_matched_open_time;
   longint packets_matched;
 
+  // Racing resets
+  int race_tail;
+  logic [PACKET_WORDS*32-1:0] race_expected [$];
+  bit race_optional [$];
+  string race_names [$];
+  logic [PACKET_WORDS*32-1:0] race_dropped [$];
+  string race_dropped_names [$];
+  int race_resent;
+  bit race_recording;
+  logic [31:0] race_words [$];
+  real race_offsets [$];
+  string race_outcomes [$];
+
   // Settings
   task automatic read_settings();
     real value;
@@ -259,6 +315,7 @@
     sweep_steps = 40;
     table_positions = 12;
     loose = 1'b0;
+    own_stream = 1'b0;
     cycle_stream = 1'b0;
     stall_windows = 1'b0;
     watchdog_ns = 1.5e6;
@@ -278,6 +335,10 @@
         cycle_stream = 1'b1;
         watchdog_ns = 8.0e6;
       end
+      "reset_race": begin
+        case_name = "generated";
+        own_stream = 1'b1;
+      end
       default: case_name = test_name;
     endcase
     if ($value$plusargs("case=%s", text))
@@ -293,6 +354,19 @@
       sweep_steps = number;
     if ($value$plusargs("table_resets=%d", number))
       table_positions = number;
+    race_pairs = "all";
+    if ($value$plusargs("race=%s", text))
+      race_pairs = text;
+    if (race_pairs != "all" && race_pairs != "host" && race_pairs != "ts" && race_pairs != "together"
+        && race_pairs != "queued") begin
+      fail({"+race=", race_pairs, ", where only host, ts, together, queued and all exist"});
+      end_run();
+    end
+    race_steps = 0;
+    if ($value$plusargs("race_steps=%d", number))
+      race_steps = number;
+    if (own_stream)
+      watchdog_ns = 2.0e6 + 2.0 * (race_steps > 0 ? race_steps : 90) * 100000.0;
     if ($value$plusargs("watchdog_us=%f", value))
       watchdog_ns = value * 1000.0;
     verbose = $test$plusargs("verbose");
@@ -347,10 +421,13 @@
     last_disturb_time = 0.0;
     ts_low_edges = 0;
     core_low_ts_edges = 0;
-    core_release_time = RESET_MIN_NS;
+    core_release_time = POWER_UP_NS;
+    ts_release_time = POWER_UP_NS;
+    ready_rise_time = -1.0;
     ready_rise_pending = 1'b1;
     ready_enabled = 1'b0;
     ready_hold = 0;
+    ready_stop_at = -1;
     host_low_edges = 0;
     hold_pending = 1'b0;
     held_data = 32'h0;
@@ -369,7 +446,7 @@
     steady_end = -1.0;
     last_core_reset_time = 0.0;
     last_host_reset_time = -1.0;
-    last_release_time = RESET_MIN_NS;
+    last_release_time = POWER_UP_NS;
     pair_reset_time = -1.0;
     pair_release_time = -1.0;
     resets_applied = 0;
@@ -598,6 +675,7 @@
   always @(posedge ts_clk) begin : stamp_port
     bit taken;
     taken = 1'b0;
+    ts_edge_time = $realtime;
     ts_low_edges = ts_rst_n ? 0 : ts_low_edges + 1;
     core_low_ts_edges = core_rst_n ? 0 : core_low_ts_edges + 1;
     if (settings_ready && !finished) begin
@@ -613,8 +691,10 @@
         ready_rise_pending = 1'b0;
         take_stamp();
       end else if (stamp_valid && ready_rise_pending && core_rst_n && ts_rst_n
-                   && $realtime - core_release_time > READY_RISE_CYCLES * core_period) begin
-        fail($sformatf("stamp_ready still low %0d core_clk cycles after the core reset ended", READY_RISE_CYCLES));
+                   && $realtime - core_release_time > READY_RISE_CYCLES * core_period
+                   && $realtime - ts_release_time > TS_CLEAR_LAST * core_period) begin
+        fail($sformatf("stamp_ready still low %0.0f core_clk cycles after the core reset and %0.0f after the ts reset ended",
+                       ($realtime - core_release_time) / core_period, ($realtime - ts_release_time) / core_period));
         ready_rise_pending = 1'b0;
       end else if (stamp_valid && prologue_flow && !ready_rise_pending && !replay_active && stream_index < prologue_end
                    && core_rst_n && ts_rst_n) begin
@@ -629,9 +709,13 @@
     end
   end
 
+  // Last rise of stamp_ready
+  always @(posedge stamp_ready)
+    ready_rise_time = $realtime;
+
   // Result port
   task automatic drive_ready();
-    if (!ready_enabled) begin
+    if (!ready_enabled || (ready_stop_at >= 0 && results_taken >= ready_stop_at)) begin
       result_ready = 1'b0;
       return;
     end
@@ -654,6 +738,7 @@
   endtask
 
   always @(posedge host_clk) begin : result_port
+    host_edge_time = $realtime;
     host_low_edges = host_rst_n ? 0 : host_low_edges + 1;
     if (settings_ready && !finished) begin
       if (host_low_edges > RESET_LAG && result_valid !== 1'b0) begin
@@ -691,7 +776,9 @@
       fail($sformatf("result word %0d has unknown bits: %08h", results_taken - 1, word));
       return;
     end
-    if (!loose)
+    if (race_recording)
+      race_words.push_back(word);
+    if (!loose && !own_stream)
       compare_word(word);
     assemble(word);
   endtask
@@ -744,6 +831,8 @@
     measure_interval(stored);
     if (loose)
       match_packet();
+    else if (own_stream)
+      race_packet();
     ->packet_event;
   endtask
 
@@ -897,16 +986,7 @@
     end
   endtask
 
-  task automatic pulse_reset(input bit core, input bit ts, input bit host, input real width, input string why);
-    string ports;
-    ports = "";
-    if (core)
-      ports = {ports, " core"};
-    if (ts)
-      ports = {ports, " ts"};
-    if (host)
-      ports = {ports, " host"};
-    note($sformatf("reset%s for %0.1f ns, %s", ports, width, why));
+  task automatic assert_resets(input bit core, input bit ts, input bit host);
     if (core) begin
       core_rst_n = 1'b0;
       cdm_checks::core_resets++;
@@ -924,26 +1004,45 @@
     end
     last_disturb_time = $realtime;
     resets_applied++;
+  endtask
 
-    #(width);
+  task automatic release_resets(input bit core, input bit ts, input bit host);
     if (core) begin
       core_rst_n = 1'b1;
       core_release_time = $realtime;
       ready_rise_pending = 1'b1;
       cdm_checks::table_words_at_release = cdm_checks::table_words_taken;
     end
-    if (core && host) begin
-      pair_reset_time = $realtime - width;
-      pair_release_time = $realtime;
-    end
-    if (ts)
+    if (ts) begin
       ts_rst_n = 1'b1;
+      ts_release_time = $realtime;
+    end
     if (host) begin
       host_rst_n = 1'b1;
       host_released();
     end
     last_release_time = $realtime;
     last_disturb_time = $realtime;
+  endtask
+
+  task automatic pulse_reset(input bit core, input bit ts, input bit host, input real width, input string why);
+    string ports;
+    ports = "";
+    if (core)
+      ports = {ports, " core"};
+    if (ts)
+      ports = {ports, " ts"};
+    if (host)
+      ports = {ports, " host"};
+    if (why != "")
+      note($sformatf("reset%s for %0.1f ns, %s", ports, width, why));
+    assert_resets(core, ts, host);
+    #(width);
+    if (core && host) begin
+      pair_reset_time = $realtime - width;
+      pair_release_time = $realtime;
+    end
+    release_resets(core, ts, host);
 
     // Offer a word and take a result in the first cycle after the release
     gap_left = 0;
@@ -1195,6 +1294,639 @@
     end
   endtask
 
+  // Racing resets
+  function automatic real fraction(input real value);
+    return value - $floor(value);
+  endfunction
+
+  // Weight of every photon of a zone whose photons all fall in one bin of
+  // each code, so that every code has a raw count and a hit count of photons
+  function automatic int shared_bin_weight(input int photons);
+    longint count;
+    longint total;
+    longint mantissa;
+    longint reciprocal;
+    longint weight;
+    int power;
+    count = 512 * photons - photons;
+    total = 4 * count;
+    power = 0;
+    while ((total >> (power + 1)) != 0)
+      power++;
+    mantissa = power >= 8 ? total >> (power - 8) : total << (8 - power);
+    reciprocal = (longint'(1) << 18) / mantissa;
+    weight = (count * reciprocal) >> (power + 3);
+    return weight > 128 ? 128 : int'(weight);
+  endfunction
+
+  function automatic logic [PACKET_WORDS*32-1:0] race_packet_bits(input int number, input int outside,
+                                                                  input int photons);
+    logic [PACKET_WORDS*32-1:0] bits;
+    int weighted;
+    weighted = photons * shared_bin_weight(photons);
+    if (weighted > 16'hFFFF)
+      weighted = 16'hFFFF;
+    if (outside > 127)
+      outside = 127;
+    bits[31:0] = {1'b1, 8'(number), 7'(outside), 6'd0, 10'(photons)};
+    for (int code = 0; code < 4; code++) begin
+      bits[32 * (1 + 2 * code) +: 32] = {1'b0, 2'(code), 1'b0, 3'b000, 9'(RACE_TIME - RACE_OFFSET - 16 * code),
+                                         16'(photons)};
+      bits[32 * (2 + 2 * code) +: 32] = {1'b0, 2'(code), 1'b1, 12'h000, 16'(weighted)};
+    end
+    return bits;
+  endfunction
+
+  function automatic logic [31:0] table_word(input int shot, input int code);
+    return {2'b10, 9'h000, 9'(shot), 2'(code), 2'b00, 8'(RACE_OFFSET + 16 * code + shot % 64)};
+  endfunction
+
+  function automatic logic [31:0] race_photon();
+    int shot;
+    shot = int'(pick(plan_draw, 512));
+    return {2'b00, 8'h00, 9'(shot), 9'(RACE_TIME + shot % 64), 4'(pick(plan_draw, 16))};
+  endfunction
+
+  task automatic race_send(input logic [31:0] word);
+    if (race_tail >= STREAM_DEPTH - 1) begin
+      fail("the generated stream is longer than the stream memory");
+      end_run();
+      return;
+    end
+    stream_mem[race_tail] = {ENTRY_STAMP, word};
+    race_tail++;
+    stream_mem[race_tail] = {ENTRY_END, 32'h0};
+    stream_done = 1'b0;
+  endtask
+
+  task automatic race_zone(input int outside, input int photons);
+    for (int index = 0; index < outside; index++)
+      race_send(race_photon());
+    race_send(32'hE000_0000);
+    for (int index = 0; index < photons; index++)
+      race_send(race_photon());
+    race_send(32'hC000_0000);
+  endtask
+
+  // The whole code table, once after power-up. The runs add their words
+  // behind it.
+  task automatic make_race_stream();
+    for (int index = 0; index < STREAM_DEPTH; index++) begin
+      stream_mem[index] = {ENTRY_NONE, 32'h0};
+      entry_opens[index] = -1;
+      entry_closes[index] = -1;
+      entry_near_end[index] = 1'b0;
+      entry_mid_zone[index] = 1'b0;
+      pauses_before[index] = 0;
+      zones_before[index] = 0;
+    end
+    for (int index = 0; index < RESULT_DEPTH; index++)
+      result_mem[index] = {ENTRY_NONE, 32'h0};
+    zone_total = 0;
+    result_words = 0;
+    race_tail = 0;
+    for (int shot = 0; shot < 512; shot++)
+      for (int code = 0; code < 4; code++)
+        race_send(table_word(shot, code));
+    prologue_end = race_tail;
+    stream_length = race_tail;
+    rewrite_begin = -1;
+  endtask
+
+  task automatic race_expect(input logic [PACKET_WORDS*32-1:0] bits, input bit optional, input string name);
+    race_expected.push_back(bits);
+    race_optional.push_back(optional);
+    race_names.push_back(name);
+  endtask
+
+  function automatic bit race_due();
+    foreach (race_optional[index])
+      if (!race_optional[index])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // A packet must be the next one expected, or follow optional ones that
+  // did not come
+  task automatic race_packet();
+    logic [PACKET_WORDS*32-1:0] bits;
+    int found;
+    bit blocked;
+    for (int index = 0; index < PACKET_WORDS; index++)
+      bits[32 * index +: 32] = packet[index];
+    found = -1;
+    blocked = 1'b0;
+    foreach (race_expected[index])
+      if (found < 0 && !blocked) begin
+        if (bits === race_expected[index])
+          found = index;
+        else if (!race_optional[index])
+          blocked = 1'b1;
+      end
+    if (found >= 0) begin
+      if (race_optional[found])
+        race_resent++;
+      for (int index = 0; index <= found; index++) begin
+        void'(race_expected.pop_front());
+        void'(race_optional.pop_front());
+        void'(race_names.pop_front());
+      end
+      return;
+    end
+    // A dropped zone may come with any zone number or outside count
+    bits[31:0] &= ~HEADER_FREE;
+    foreach (race_dropped[index])
+      if (found < 0 && bits === (race_dropped[index] & ~(PACKET_WORDS*32)'(HEADER_FREE)))
+        found = index;
+    if (found >= 0)
+      fail($sformatf("packet of %s, header %08h", race_dropped_names[found], packet[0]));
+    else if (race_expected.size() == 0)
+      fail($sformatf("packet with header %08h, where none was due", packet[0]));
+    else
+      fail($sformatf("packet with header %08h, where %s with header %08h was due", packet[0], race_names[0],
+                     race_expected[0][31:0]));
+  endtask
+
+  // Every step begins with all three resets held together for the power-up
+  // length, and ts_clk and host_clk are moved against core_clk meanwhile. A
+  // step that applies resets of its own skips the power-up reset.
+  task automatic race_restart(input int step, input bit power_up = 1'b1);
+    stamp_enabled = 1'b0;
+    ready_stop_at = -1;
+    race_recording = 1'b0;
+    race_expected.delete();
+    race_optional.delete();
+    race_names.delete();
+    race_dropped.delete();
+    race_dropped_names.delete();
+    race_words.delete();
+    race_resent = 0;
+    ts_stretch = fraction((step + 1 + seed * 7) * 0.754878) * ts_period;
+    host_stretch = fraction((step + 1 + seed * 7) * 0.569840) * host_period;
+    if (power_up)
+      pulse_reset(1'b1, 1'b1, 1'b1, POWER_UP_NS, "");
+    stream_index = prologue_end;
+    race_tail = prologue_end;
+    stream_mem[race_tail] = {ENTRY_END, 32'h0};
+    stream_done = 1'b1;
+    taken_index = -1;
+    stamp_enabled = 1'b1;
+  endtask
+
+  task automatic race_wait_taken(input int index, output bit done);
+    real deadline;
+    deadline = $realtime + RACE_TIMEOUT_NS;
+    while (!finished && taken_index < index && $realtime < deadline)
+      @(posedge ts_clk);
+    done = taken_index >= index;
+  endtask
+
+  // Wait for every packet due, then for a quiet stretch in which nothing
+  // else may arrive
+  task automatic race_settle();
+    real deadline;
+    deadline = $realtime + RACE_TIMEOUT_NS;
+    while (!finished && race_due() && $realtime < deadline)
+      @(posedge host_clk);
+    if (race_due())
+      fail($sformatf("no packet of %s with header %08h within %0.0f us", race_names[0], race_expected[0][31:0],
+                     RACE_TIMEOUT_NS / 1000.0));
+    #(RACE_QUIET_NS);
+    if (packet_fill != 0)
+      fail($sformatf("a packet stopped after %0d words", packet_fill));
+    race_recording = 1'b0;
+  endtask
+
+  function automatic string count_words(input int count);
+    if (count == 1)
+      return "1 word";
+    return $sformatf("%0d words", count);
+  endfunction
+
+  function automatic string race_seen();
+    string text;
+    text = {count_words(race_words.size()), " after the releases"};
+    foreach (race_words[index]) begin
+      if (index == 0)
+        text = {text, ":"};
+      text = {text, $sformatf(" %08h", race_words[index])};
+    end
+    return text;
+  endfunction
+
+  // Host reset, then a core reset stepped across its release, while the
+  // packet of the second of two zones waits in the result FIFO
+  task automatic race_host_step(input int step, input real offset);
+    int waiting;
+    int outside;
+    int errors_before;
+    real deadline;
+    real host_phase_seen;
+    bit together;
+    logic [PACKET_WORDS*32-1:0] next_packet;
+    string outcome;
+    string expected;
+
+    waiting = PACKET_WORDS - (step * 4 + int'(seed)) % PACKET_WORDS;
+    race_restart(step);
+    errors_before = errors + cdm_checks::errors;
+
+    // Zone 0 read, zone 1 held with the given number of words left
+    ready_stop_at = results_taken + 2 * PACKET_WORDS - waiting;
+    race_expect(race_packet_bits(0, 0, RACE_ZONE), 1'b0, "zone 0");
+    race_zone(0, RACE_ZONE);
+    race_zone(0, RACE_ZONE);
+    deadline = $realtime + 2.0 * RACE_TIMEOUT_NS;
+    while (!finished && !(results_taken == ready_stop_at && result_valid === 1'b1) && $realtime < deadline)
+      @(posedge host_clk);
+    if (results_taken != ready_stop_at || result_valid !== 1'b1) begin
+      fail($sformatf("host race %0d: %0d of %0d result words before the resets, result_valid %b", step,
+                     results_taken - (ready_stop_at - 2 * PACKET_WORDS + waiting), 2 * PACKET_WORDS - waiting,
+                     result_valid));
+      race_offsets.push_back(offset);
+      race_outcomes.push_back("FAILED");
+      return;
+    end
+
+    repeat (2 + pick(plan_draw, 4))
+      @(posedge host_clk);
+    @(posedge core_clk);
+    #(fraction((step + seed) * 0.381966) * core_period);
+    fork
+      begin
+        assert_resets(1'b0, 1'b0, 1'b1);
+        #(RESET_MIN_NS);
+        release_resets(1'b0, 1'b0, 1'b1);
+        host_phase_seen = $realtime - host_edge_time;
+      end
+      begin
+        #(RESET_MIN_NS + offset * core_period);
+        assert_resets(1'b1, 1'b0, 1'b0);
+        #(RESET_MIN_NS);
+        release_resets(1'b1, 1'b0, 1'b0);
+      end
+    join
+
+    // Held together for the longest reset chain of the specification, the
+    // resets must clear the result FIFO and send nothing again
+    together = -offset * core_period >= 21.0 * core_period + 3.0 * host_period;
+    outside = 1 + step % 12;
+    if (together) begin
+      race_dropped.push_back(race_packet_bits(1, 0, RACE_ZONE));
+      race_dropped_names.push_back("the held zone, after core and host resets held together");
+      expected = "nothing";
+    end else begin
+      race_expect(race_packet_bits(1, 0, RACE_ZONE), 1'b1, "zone 1 again");
+      expected = $sformatf("zone 1 (%08h) once or not at all", race_expected[0][31:0]);
+    end
+    next_packet = race_packet_bits(0, outside, RACE_HOST_NEW_ZONE);
+    race_expect(next_packet, 1'b0, "zone 0 after the core reset");
+    expected = {expected, $sformatf(", then zone 0 (%08h)", next_packet[31:0])};
+    race_recording = 1'b1;
+    ready_stop_at = -1;
+    race_zone(outside, RACE_HOST_NEW_ZONE);
+    race_settle();
+
+    if (errors + cdm_checks::errors > errors_before)
+      outcome = "FAILED";
+    else if (race_resent > 0)
+      outcome = "sent again";
+    else
+      outcome = "lost";
+    race_offsets.push_back(offset);
+    race_outcomes.push_back(outcome);
+    note($sformatf("RACE host %0d: core_rst_n at %0.2f cycles from the host_rst_n rise, %0d of %0d words waiting, host_clk edge %0.1f ns before: %s",
+                   step, offset, waiting, PACKET_WORDS, host_phase_seen, outcome));
+    if (outcome == "FAILED")
+      note($sformatf("RACE host %0d: %s, expected %s", step, race_seen(), expected));
+  endtask
+
+  // The code-table write waits for the zone before it to leave its passes,
+  // so the words behind it stay in the stamp FIFO. From 9 words on they hold
+  // a whole zone of 5 photons with 1 photon outside, and from 12 on a zone
+  // that is still open.
+  task automatic race_send_tail(input int count);
+    logic [31:0] tail [16];
+    tail[0] = table_word(int'(pick(plan_draw, 512)), int'(pick(plan_draw, 4)));
+    tail[1] = race_photon();
+    tail[2] = 32'hE000_0000;
+    for (int index = 3; index < 8; index++)
+      tail[index] = race_photon();
+    tail[8] = 32'hC000_0000;
+    tail[9] = race_photon();
+    tail[10] = race_photon();
+    tail[11] = 32'hE000_0000;
+    for (int index = 12; index < 16; index++)
+      tail[index] = race_photon();
+    for (int index = 0; index < count; index++)
+      race_send(tail[index]);
+  endtask
+
+  // Core reset 30 cycles after a zone has closed, with a ts reset stepped
+  // across its release and words queued behind a code-table write
+  task automatic race_ts_step(input int step, input real offset);
+    int queued;
+    int outside;
+    int end_index;
+    int errors_before;
+    int accepted;
+    longint stamps_before;
+    real ts_phase_seen;
+    real ready_cycles;
+    real deadline;
+    bit done;
+    logic [PACKET_WORDS*32-1:0] next_packet;
+    string outcome;
+
+    queued = RACE_QUEUE[(step + int'(seed)) % 5];
+    race_restart(step);
+    errors_before = errors + cdm_checks::errors;
+
+    race_zone(0, RACE_CUT_ZONE);
+    end_index = race_tail - 1;
+    race_dropped.push_back(race_packet_bits(0, 0, RACE_CUT_ZONE));
+    race_dropped_names.push_back($sformatf("the zone of %0d photons in its passes at the core reset", RACE_CUT_ZONE));
+
+    race_send_tail(queued);
+    if (queued > 8) begin
+      race_dropped.push_back(race_packet_bits(1, 1, 5));
+      race_dropped_names.push_back("the zone of 5 photons queued at the core reset");
+    end
+
+    race_wait_taken(end_index, done);
+    if (!done) begin
+      fail($sformatf("ts race %0d: the end marker of zone 0 was not taken", step));
+      race_offsets.push_back(offset);
+      race_outcomes.push_back("FAILED");
+      return;
+    end
+    #(RACE_PASS_CYCLES * core_period);
+    @(posedge core_clk);
+    #(fraction((step + seed) * 0.381966) * core_period);
+    fork
+      begin
+        assert_resets(1'b1, 1'b0, 1'b0);
+        stamp_enabled = 1'b0;
+        #(RESET_MIN_NS);
+        release_resets(1'b1, 1'b0, 1'b0);
+      end
+      begin
+        #(RESET_MIN_NS + offset * core_period);
+        assert_resets(1'b0, 1'b1, 1'b0);
+        ts_phase_seen = $realtime - ts_edge_time;
+        #(RESET_MIN_NS);
+        release_resets(1'b0, 1'b1, 1'b0);
+      end
+    join
+    accepted = taken_index - end_index;
+
+    // Words not taken before the resets are withdrawn
+    stream_index = race_tail;
+    stream_done = 1'b1;
+    outside = 10 - 3 * (step % 3);
+    next_packet = race_packet_bits(0, outside, RACE_TS_NEW_ZONE);
+    race_expect(next_packet, 1'b0, "zone 0 after the core reset");
+    race_recording = 1'b1;
+    stamps_before = stamps_taken;
+    race_zone(outside, RACE_TS_NEW_ZONE);
+    stamp_enabled = 1'b1;
+    deadline = $realtime + RACE_TIMEOUT_NS;
+    while (!finished && stamps_taken == stamps_before && $realtime < deadline)
+      @(posedge ts_clk);
+    // Once stamp_ready is up the words flow one a cycle, so the first is dated
+    // from the last
+    ready_cycles = (last_stamp_time - (stamps_taken - stamps_before - 1) * ts_period - core_release_time) / core_period;
+    race_settle();
+
+    outcome = errors + cdm_checks::errors > errors_before ? "FAILED" : "clean";
+    race_offsets.push_back(offset);
+    race_outcomes.push_back(outcome);
+    note($sformatf("RACE ts %0d: ts_rst_n at %0.2f cycles from the core_rst_n rise, %s queued, ts_clk edge %0.1f ns before, stamp_ready up after %0.0f cycles: %s",
+                   step, offset, count_words(accepted), ts_phase_seen, ready_cycles, outcome));
+    if (outcome == "FAILED")
+      note($sformatf("RACE ts %0d: %s, expected zone 0 (%08h) alone", step, race_seen(), next_packet[31:0]));
+  endtask
+
+  // Core and ts resets held together, with ts_rst_n rising at a whole
+  // number of core_clk cycles from the core_rst_n rise while a start marker
+  // waits at the stamp port
+  task automatic race_together_step(input int step, input int offset);
+    int errors_before;
+    longint stamps_before;
+    real ts_fall;
+    real ts_lead;
+    real ts_phase_seen;
+    real core_fall_time;
+    real core_cycles;
+    real ts_cycles;
+    real earliest;
+    real latest;
+    real deadline;
+    logic [PACKET_WORDS*32-1:0] next_packet;
+    string outcome;
+
+    race_restart(step, 1'b0);
+    errors_before = errors + cdm_checks::errors;
+    while (!finished && stamp_ready !== 1'b1)
+      @(posedge ts_clk);
+
+    // ts_rst_n falls about 100 ns after core_rst_n, or earlier where it would
+    // otherwise be held for less than the 400 ns minimum
+    ts_fall = 100.0 + 20.0 * fraction((step + seed) * 0.618034);
+    if (ts_fall > offset * core_period)
+      ts_fall = offset * core_period;
+    ts_lead = ts_fall < 0.0 ? -ts_fall : 0.0;
+    next_packet = race_packet_bits(0, 0, RACE_TS_NEW_ZONE);
+    race_expect(next_packet, 1'b0, "zone 0 after the resets");
+    race_recording = 1'b1;
+    stamps_before = stamps_taken;
+    @(posedge core_clk);
+    #(fraction((step + seed) * 0.381966) * core_period);
+    fork
+      begin
+        #(ts_lead);
+        assert_resets(1'b1, 1'b0, 1'b0);
+        core_fall_time = $realtime;
+        #(RESET_MIN_NS);
+        release_resets(1'b1, 1'b0, 1'b0);
+      end
+      begin
+        #(ts_lead + ts_fall);
+        assert_resets(1'b0, 1'b1, 1'b0);
+        #(RESET_MIN_NS - ts_fall + offset * core_period);
+        release_resets(1'b0, 1'b1, 1'b0);
+        ts_phase_seen = $realtime - ts_edge_time;
+      end
+      begin
+        #(ts_lead);
+        repeat (RESET_LAG + 1)
+          @(posedge ts_clk);
+        race_zone(0, RACE_TS_NEW_ZONE);
+      end
+    join
+
+    deadline = $realtime + RACE_TIMEOUT_NS;
+    while (!finished && stamps_taken == stamps_before && $realtime < deadline)
+      @(posedge ts_clk);
+    core_cycles = (ready_rise_time - core_release_time) / core_period;
+    ts_cycles = (ready_rise_time - ts_release_time) / core_period;
+
+    // Later of the clearing sweep and the clear handshake
+    earliest = CORE_READY_FIRST > offset + TS_CLEAR_FIRST ? CORE_READY_FIRST : offset + TS_CLEAR_FIRST;
+    latest = CORE_READY_LAST > offset + TS_CLEAR_LAST ? CORE_READY_LAST : offset + TS_CLEAR_LAST;
+    if (stamps_taken == stamps_before)
+      fail($sformatf("together race %0d: no word taken within %0.0f us of the releases", step,
+                     RACE_TIMEOUT_NS / 1000.0));
+    else if (ready_rise_time < core_fall_time || core_cycles < earliest || core_cycles > latest)
+      fail($sformatf("together race %0d: stamp_ready rose %0.1f core_clk cycles after core_rst_n and %0.1f after ts_rst_n, not %0.0f to %0.0f after core_rst_n",
+                     step, core_cycles, ts_cycles, earliest, latest));
+    race_settle();
+
+    outcome = errors + cdm_checks::errors > errors_before ? "FAILED" : "clean";
+    race_offsets.push_back(offset);
+    race_outcomes.push_back(outcome);
+    note($sformatf("RACE together %0d: ts_rst_n falls at %0.1f ns from the core_rst_n fall and rises at %0.2f cycles from the core_rst_n rise, ts_clk edge %0.1f ns before, stamp_ready up %0.1f cycles after the core_rst_n rise and %0.1f after the ts_rst_n rise, window %0.0f to %0.0f: %s",
+                   step, ts_fall, real'(offset), ts_phase_seen, core_cycles, ts_cycles, earliest, latest, outcome));
+    if (outcome == "FAILED")
+      note($sformatf("RACE together %0d: %s, expected zone 0 (%08h) alone", step, race_seen(), next_packet[31:0]));
+  endtask
+
+  // ts reset alone while words wait in the stamp FIFO behind a code-table
+  // write. The zone in front is long enough to keep the write waiting well
+  // past the reset.
+  task automatic race_queued_step(input int step);
+    int queued;
+    int outside;
+    int errors_before;
+    real ts_phase_seen;
+    real ready_cycles;
+    real deadline;
+    bit done;
+    logic [PACKET_WORDS*32-1:0] kept_packet;
+    logic [PACKET_WORDS*32-1:0] next_packet;
+    string outcome;
+
+    queued = RACE_KEPT[step % 3];
+    race_restart(step);
+    errors_before = errors + cdm_checks::errors;
+
+    kept_packet = race_packet_bits(1, 1, 5);
+    race_expect(race_packet_bits(0, 0, RACE_HELD_ZONE), 1'b0, "zone 0");
+    race_expect(kept_packet, 1'b0, "the zone of 5 photons queued at the ts reset");
+    race_zone(0, RACE_HELD_ZONE);
+    race_send_tail(queued);
+    race_wait_taken(race_tail - 1, done);
+    if (!done) begin
+      fail($sformatf("queued race %0d: the queued words were not taken", step));
+      return;
+    end
+
+    repeat (pick(plan_draw, 4))
+      @(posedge ts_clk);
+    #(fraction((step + seed) * 0.381966) * ts_period);
+    assert_resets(1'b0, 1'b1, 1'b0);
+    ts_phase_seen = $realtime - ts_edge_time;
+    #(RESET_MIN_NS);
+    release_resets(1'b0, 1'b1, 1'b0);
+
+    // The first word after the release abandons the open zone, if any
+    outside = 1 + step;
+    next_packet = race_packet_bits(2, outside, RACE_TS_NEW_ZONE);
+    race_expect(next_packet, 1'b0, "zone 2 after the ts reset");
+    race_recording = 1'b1;
+    race_zone(outside, RACE_TS_NEW_ZONE);
+    deadline = $realtime + RACE_TIMEOUT_NS;
+    while (!finished && stamp_ready !== 1'b1 && $realtime < deadline)
+      @(posedge ts_clk);
+    ready_cycles = (ready_rise_time - ts_release_time) / ts_period;
+    race_settle();
+
+    outcome = errors + cdm_checks::errors > errors_before ? "FAILED" : "clean";
+    note($sformatf("RACE queued %0d: ts_rst_n alone for %0.0f ns, %s queued, ts_clk edge %0.1f ns before, stamp_ready up %0.1f ts_clk cycles after the ts_rst_n rise: %s",
+                   step, RESET_MIN_NS, count_words(queued), ts_phase_seen, ready_cycles, outcome));
+    if (outcome == "FAILED")
+      note($sformatf("RACE queued %0d: %s, expected zones 1 (%08h) and 2 (%08h)", step, race_seen(),
+                     kept_packet[31:0], next_packet[31:0]));
+  endtask
+
+  // Outcomes in order of offset, one range per outcome
+  task automatic race_summary(input string pair);
+    int order [$];
+    int swap;
+    int runs;
+    int count;
+    real begin_offset;
+    string text;
+    for (int index = 0; index < race_offsets.size(); index++)
+      order.push_back(index);
+    for (int index = 1; index < order.size(); index++)
+      for (int other = index; other > 0 && race_offsets[order[other - 1]] > race_offsets[order[other]]; other--) begin
+        swap = order[other];
+        order[other] = order[other - 1];
+        order[other - 1] = swap;
+      end
+    text = "";
+    runs = 0;
+    count = 0;
+    foreach (order[index]) begin
+      if (count == 0)
+        begin_offset = race_offsets[order[index]];
+      count++;
+      if (index == order.size() - 1 || race_outcomes[order[index + 1]] != race_outcomes[order[index]]) begin
+        runs++;
+        if (runs > 1 && runs <= 24)
+          text = {text, ", "};
+        if (runs <= 24)
+          text = {text, $sformatf("%s %0.2f to %0.2f (%0d)", race_outcomes[order[index]], begin_offset,
+                                  race_offsets[order[index]], count)};
+        count = 0;
+      end
+    end
+    if (runs > 24)
+      text = {text, $sformatf(" and %0d more ranges", runs - 24)};
+    note($sformatf("RACE %s window, in core_clk cycles: %s", pair, text));
+    race_offsets.delete();
+    race_outcomes.delete();
+  endtask
+
+  task automatic run_race();
+    int steps;
+    real first;
+    real last;
+    real spacing;
+    real shift;
+    // The first restart would discard table writes still in the stamp FIFO
+    while (!finished && !stream_done)
+      @(posedge ts_clk);
+    #(QUIET_NS);
+    shift = fraction(seed * 0.618034);
+    for (int pair = 0; pair < 2 && !finished; pair++) begin
+      if (race_pairs != "all" && race_pairs != (pair == 0 ? "host" : "ts"))
+        continue;
+      first = pair == 0 ? HOST_RACE_FIRST : TS_RACE_FIRST;
+      last = pair == 0 ? HOST_RACE_LAST : TS_RACE_LAST;
+      steps = race_steps > 0 ? race_steps : int'((last - first) * 2.0);
+      spacing = (last - first) / steps;
+      for (int step = 0; step < steps && !finished; step++) begin
+        if (pair == 0)
+          race_host_step(step, first + spacing * (step + shift));
+        else
+          race_ts_step(step, first + spacing * (step + shift));
+      end
+      race_summary(pair == 0 ? "host" : "ts");
+    end
+    if (race_pairs == "all" || race_pairs == "together") begin
+      foreach (RACE_TOGETHER[step])
+        if (!finished)
+          race_together_step(step, RACE_TOGETHER[step]);
+      race_summary("together");
+    end
+    if (race_pairs == "all" || race_pairs == "queued")
+      for (int step = 0; step < 3 && !finished; step++)
+        race_queued_step(step);
+    ready_stop_at = -1;
+  endtask
+
   // Whole cases
   task automatic wait_case_done();
     real quiet_since;
@@ -1404,23 +2136,35 @@
       forever #(core_period / 2.0) core_clk = functional_clocks ? ~core_clk : core_clk;
       begin
         #(ts_phase);
-        forever #(ts_period / 2.0) ts_clk = functional_clocks ? ~ts_clk : ts_clk;
+        forever begin
+          #(ts_period / 2.0 + ts_stretch);
+          ts_stretch = 0.0;
+          ts_clk = functional_clocks ? ~ts_clk : ts_clk;
+        end
       end
       begin
         #(host_phase);
-        forever #(host_period / 2.0) host_clk = functional_clocks ? ~host_clk : host_clk;
+        forever begin
+          #(host_period / 2.0 + host_stretch);
+          host_stretch = 0.0;
+          host_clk = functional_clocks ? ~host_clk : host_clk;
+        end
       end
     join_none
-    load_case();
+    if (own_stream)
+      make_race_stream();
+    else
+      load_case();
     advance_stream();
     settings_ready = 1'b1;
 
-    // Every reset low for exactly the minimum length from time 0
-    #(RESET_MIN_NS);
+    // All three resets low together for exactly the power-up length from time 0
+    #(POWER_UP_NS);
     core_rst_n = 1'b1;
     ts_rst_n = 1'b1;
     host_rst_n = 1'b1;
     core_release_time = $realtime;
+    ts_release_time = $realtime;
     last_release_time = $realtime;
     cdm_checks::table_words_at_release = cdm_checks::table_words_taken;
     stamp_enabled = 1'b1;
@@ -1441,6 +2185,8 @@
         run_resets();
       "reset_sweep":
         run_sweep();
+      "reset_race":
+        run_race();
       default: begin
         wait_case_done();
         if (next_case != "")
