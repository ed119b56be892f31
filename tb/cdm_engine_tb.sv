// Self-checking testbench of cdm_engine
`timescale 1ns/1ps

module cdm_engine_tb;

  localparam int STREAM_DEPTH = 32768;
  localparam int RESULT_DEPTH = 4096;
  localparam int PACKET_WORDS = 9;
  localparam int ZONE_LIMIT = RESULT_DEPTH / PACKET_WORDS;

  localparam real RESET_MIN_NS = 400.0;
  localparam int RESET_LAG = 3;
  localparam int CLEAR_SWEEP_CYCLES = 512;
  localparam int READY_RISE_CYCLES = 700;
  localparam real ZONE_JITTER_CYCLES = 2.5;
  localparam int FULL_ZONE = 512;
  localparam real DRIVE_NS = 1.0;
  localparam real SCAN_PERIOD_NS = 50.0;
  localparam int SCAN_PHASE_CYCLES = 4000;

  localparam logic [3:0] ENTRY_STAMP = 4'h0;
  localparam logic [3:0] ENTRY_IDLE = 4'h1;
  localparam logic [3:0] ENTRY_END = 4'hF;
  localparam logic [3:0] ENTRY_NONE = 4'hE;

  // Zone number and outside count, which a reset may change
  localparam logic [31:0] HEADER_FREE = 32'h7FFF_0000;

  // Ports
  logic core_clk = 1'b0;
  logic ts_clk = 1'b0;
  logic host_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ts_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  logic [31:0] stamp_data = 32'h0;
  logic stamp_valid = 1'b0;
  wire stamp_ready;
  wire [31:0] result_data;
  wire result_valid;
  logic result_ready = 1'b0;

  cdm_engine dut (
    .core_clk     (core_clk),
    .ts_clk       (ts_clk),
    .host_clk     (host_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .ts_rst_n     (ts_rst_n),
    .host_rst_n   (host_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .stamp_data   (stamp_data),
    .stamp_valid  (stamp_valid),
    .stamp_ready  (stamp_ready),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready)
  );

  // Run settings
  string test_name;
  string case_name;
  string case_dir;
  int unsigned seed;
  real core_period;
  real ts_period;
  real ts_phase;
  real host_period;
  real host_phase;
  real watchdog_ns;
  int stamp_gap_pct;
  int ready_low_pct;
  int sweep_steps;
  int table_positions;
  int reassign_cycles;
  int full_zone_cycles;
  int zone_cycles_max;
  bit loose;
  bit prologue_flow;
  bit cycle_stream;
  bit stall_windows;
  bit verbose;
  bit settings_ready = 1'b0;
  bit functional_clocks = 1'b1;

  // Reporting
  int errors;
  bit finished = 1'b0;

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 40)
      $display("ERROR further errors are counted but not printed");
  endtask

  task automatic note(input string message);
    if (!finished)
      $display("[%0.1f ns] %s", $realtime, message);
  endtask

  // Random draws
  int unsigned stamp_draw;
  int unsigned ready_draw;
  int unsigned plan_draw;

  function automatic int unsigned scramble(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned pick(inout int unsigned state, input int unsigned range);
    state = scramble(state);
    return range == 0 ? 0 : state % range;
  endfunction

  // Case memories
  logic [35:0] stream_mem [STREAM_DEPTH];
  logic [35:0] result_mem [RESULT_DEPTH];
  int stream_length;
  int result_words;
  int zone_total;
  int prologue_end;
  int entry_opens [STREAM_DEPTH];
  int entry_closes [STREAM_DEPTH];
  bit entry_near_end [STREAM_DEPTH];
  bit entry_mid_zone [STREAM_DEPTH];
  int pauses_before [STREAM_DEPTH];
  int zone_end_entry [ZONE_LIMIT];
  int rewrite_begin;

  // Stamp port state
  int stream_index;
  int gap_left;
  bit stream_done;
  bit stamp_enabled;
  bit stream_paused;
  bit replay_active;
  int replay_return;
  int replay_taken;
  bit stall_active;
  longint stamps_taken;
  int taken_index;
  real last_stamp_time;
  real last_disturb_time;
  int ts_low_edges;
  int core_low_ts_edges;
  real core_release_time;
  bit ready_rise_pending;
  real zone_open_time [ZONE_LIMIT];
  real zone_close_time [ZONE_LIMIT];
  event stamp_event;

  // Result port state
  bit ready_enabled;
  int ready_hold;
  int host_low_edges;
  bit hold_pending;
  logic [31:0] held_data;
  longint results_taken;
  real last_result_time;
  int compared;
  logic [31:0] packet [PACKET_WORDS];
  int packet_fill;
  real packet_header_time;
  real packet_period;
  longint packets_done;
  event header_event;
  event packet_event;

  // Zone interval
  real history_time [3];
  int history_stored [3];
  int history_count;
  int interval_count;
  int interval_max;
  real interval_sum;
  real steady_begin;
  real steady_end;

  // Reset bookkeeping
  real last_core_reset_time;
  real last_host_reset_time;
  real last_release_time;
  real pair_reset_time;
  real pair_release_time;
  real ts_reset_times [$];
  int resets_applied;
  bit core_epoch_pending;
  bit partial_pending;
  logic [31:0] partial [PACKET_WORDS];
  int partial_fill;

  // Packet matching
  int last_zone;
  int last_number;
  real last_header_time;
  real last_matched_open_time;
  longint packets_matched;

  // Settings
  task automatic read_settings();
    real value;
    int number;
    string text;

    test_name = "workload";
    if ($value$plusargs("test=%s", text))
      test_name = text;
    seed = 1;
    if ($value$plusargs("seed=%d", number))
      seed = number;
    core_period = 11.9;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    ts_period = 11.9;
    if ($value$plusargs("ts_period_ns=%f", value))
      ts_period = value;
    host_period = 20.0;
    if ($value$plusargs("host_period_ns=%f", value))
      host_period = value;

    // ts_clk and host_clk get phases unrelated to core_clk
    ts_phase = 1.0 + (seed * 3.37) - $floor(seed * 3.37 / ts_period) * ts_period;
    if ($value$plusargs("ts_phase_ns=%f", value))
      ts_phase = value;
    host_phase = 2.3;
    if ($value$plusargs("host_phase_ns=%f", value))
      host_phase = value;

    case_dir = "tests/cases";
    if ($value$plusargs("cases=%s", text))
      case_dir = text;

    stamp_gap_pct = 0;
    ready_low_pct = 0;
    sweep_steps = 40;
    table_positions = 12;
    loose = 1'b0;
    cycle_stream = 1'b0;
    stall_windows = 1'b0;
    watchdog_ns = 1.5e6;
    case (test_name)
      "workload": case_name = "workload";
      "random": begin
        case_name = "random";
        stamp_gap_pct = 15;
        ready_low_pct = 30;
        stall_windows = 1'b1;
        watchdog_ns = 3.0e6;
      end
      "cold_start": case_name = "table";
      "resets", "reset_sweep": begin
        case_name = "reset";
        loose = 1'b1;
        cycle_stream = 1'b1;
        watchdog_ns = 8.0e6;
      end
      default: case_name = test_name;
    endcase
    if ($value$plusargs("case=%s", text))
      case_name = text;

    // A faster ts_clk fills the stamp FIFO on a long stream of any kind
    prologue_flow = ts_period >= core_period;
    if ($value$plusargs("stamp_gaps=%d", number))
      stamp_gap_pct = number;
    if ($value$plusargs("ready_low=%d", number))
      ready_low_pct = number;
    if ($value$plusargs("sweep_steps=%d", number))
      sweep_steps = number;
    if ($value$plusargs("table_resets=%d", number))
      table_positions = number;
    if ($value$plusargs("watchdog_us=%f", value))
      watchdog_ns = value * 1000.0;
    verbose = $test$plusargs("verbose");

    // Interval and limit of a 512-photon zone at the RTL's REASSIGN_CYCLES
    reassign_cycles = 1;
    if ($value$plusargs("reassign_cycles=%d", number))
      reassign_cycles = number;
    full_zone_cycles = 2 * FULL_ZONE + 525;
    zone_cycles_max = 1600;
    if (reassign_cycles == 2) begin
      full_zone_cycles = 3 * FULL_ZONE + 524;
      zone_cycles_max = 2150;
    end else if (reassign_cycles != 1) begin
      fail($sformatf("+reassign_cycles=%0d, where only 1 and 2 exist", reassign_cycles));
      end_run();
    end

    cdm_checks::core_period = core_period;
    cdm_checks::reassign_cycles = reassign_cycles;

    stamp_draw = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    ready_draw = 32'h0BAD_F00D ^ (seed * 32'h85EB_CA6B);
    plan_draw = 32'h5EED_0001 ^ (seed * 32'hC2B2_AE35);
    if (stamp_draw == 0) stamp_draw = 1;
    if (ready_draw == 0) ready_draw = 1;
    if (plan_draw == 0) plan_draw = 1;

    $display("cdm_engine_tb: test %s, case %s, seed %0d, core_clk %0.3f ns, ts_clk %0.3f ns at %0.3f ns, host_clk %0.3f ns",
             test_name, case_name, seed, core_period, ts_period, ts_phase, host_period);
    if (reassign_cycles != 1)
      $display("cdm_engine_tb: REASSIGN_CYCLES %0d, 512-photon zone interval %0d and limit %0d core_clk cycles",
               reassign_cycles, full_zone_cycles, zone_cycles_max);
  endtask

  task automatic clear_state();
    errors = 0;
    stream_index = 0;
    gap_left = 0;
    stream_done = 1'b0;
    stamp_enabled = 1'b0;
    stream_paused = 1'b0;
    replay_active = 1'b0;
    replay_return = 0;
    replay_taken = 0;
    stall_active = 1'b0;
    stamps_taken = 0;
    taken_index = -1;
    last_stamp_time = 0.0;
    last_disturb_time = 0.0;
    ts_low_edges = 0;
    core_low_ts_edges = 0;
    core_release_time = RESET_MIN_NS;
    ready_rise_pending = 1'b1;
    ready_enabled = 1'b0;
    ready_hold = 0;
    host_low_edges = 0;
    hold_pending = 1'b0;
    held_data = 32'h0;
    results_taken = 0;
    last_result_time = 0.0;
    compared = 0;
    packet_fill = 0;
    packet_header_time = 0.0;
    packet_period = -1.0;
    packets_done = 0;
    history_count = 0;
    interval_count = 0;
    interval_max = 0;
    interval_sum = 0.0;
    steady_begin = -1.0;
    steady_end = -1.0;
    last_core_reset_time = 0.0;
    last_host_reset_time = -1.0;
    last_release_time = RESET_MIN_NS;
    pair_reset_time = -1.0;
    pair_release_time = -1.0;
    resets_applied = 0;
    core_epoch_pending = 1'b1;
    partial_pending = 1'b0;
    partial_fill = 0;
    last_zone = -1;
    last_number = -1;
    last_header_time = 0.0;
    last_matched_open_time = -1.0;
    packets_matched = 0;
    for (int index = 0; index < ZONE_LIMIT; index++) begin
      zone_open_time[index] = -1.0;
      zone_close_time[index] = -1.0;
    end
    cdm_checks::core_resets = 1;
  endtask

  // Case files
  task automatic load_case();
    string stream_path;
    string result_path;
    int handle;
    logic [31:0] word;
    bit open_zone;
    int opened_at;
    bit written [2048];

    stream_path = {case_dir, "/", case_name, ".stream.hex"};
    result_path = {case_dir, "/", case_name, ".result.hex"};
    for (int index = 0; index < STREAM_DEPTH; index++)
      stream_mem[index] = {ENTRY_NONE, 32'h0};
    for (int index = 0; index < RESULT_DEPTH; index++)
      result_mem[index] = {ENTRY_NONE, 32'h0};

    handle = $fopen(stream_path, "r");
    if (handle == 0) begin
      fail({"case file ", stream_path, " cannot be read"});
      end_run();
      return;
    end
    $fclose(handle);
    handle = $fopen(result_path, "r");
    if (handle == 0) begin
      fail({"case file ", result_path, " cannot be read"});
      end_run();
      return;
    end
    $fclose(handle);
    $readmemh(stream_path, stream_mem);
    $readmemh(result_path, result_mem);

    stream_length = -1;
    for (int index = 0; index < STREAM_DEPTH && stream_length < 0; index++) begin
      if (stream_mem[index][35:32] == ENTRY_END)
        stream_length = index;
      else if (stream_mem[index][35:32] != ENTRY_STAMP && stream_mem[index][35:32] != ENTRY_IDLE) begin
        fail($sformatf("%s entry %0d has the unknown kind %h", stream_path, index, stream_mem[index][35:32]));
        end_run();
        return;
      end
    end
    result_words = -1;
    for (int index = 0; index < RESULT_DEPTH && result_words < 0; index++) begin
      if (result_mem[index][35:32] == ENTRY_END)
        result_words = index;
      else if (result_mem[index][35:32] != ENTRY_STAMP) begin
        fail($sformatf("%s entry %0d has the unknown kind %h", result_path, index, result_mem[index][35:32]));
        end_run();
        return;
      end
    end
    if (stream_length < 0 || result_words < 0 || result_words % PACKET_WORDS != 0) begin
      fail("a case file has no end entry, or the results are not whole packets");
      end_run();
      return;
    end

    // Zones that close, as the parser sees them
    open_zone = 1'b0;
    opened_at = 0;
    zone_total = 0;
    prologue_end = -1;
    for (int index = 0; index < STREAM_DEPTH; index++) begin
      entry_opens[index] = -1;
      entry_closes[index] = -1;
      entry_near_end[index] = 1'b0;
      entry_mid_zone[index] = 1'b0;
      pauses_before[index] = 0;
    end
    for (int index = 0; index < stream_length; index++) begin
      word = stream_mem[index][31:0];
      pauses_before[index + 1] = pauses_before[index];
      if (stream_mem[index][35:32] == ENTRY_IDLE || word[31:30] == 2'b10)
        pauses_before[index + 1]++;
      if (stream_mem[index][35:32] == ENTRY_STAMP && word[31:30] == 2'b11) begin
        if (word[29]) begin
          if (prologue_end < 0)
            prologue_end = index;
          open_zone = 1'b1;
          opened_at = index;
        end else if (open_zone) begin
          if (zone_total < ZONE_LIMIT) begin
            zone_end_entry[zone_total] = index;
            entry_opens[opened_at] = zone_total;
            entry_closes[index] = zone_total;
            if (index - 3 > opened_at)
              entry_near_end[index - 3] = 1'b1;
            if (index - opened_at > 400)
              entry_mid_zone[opened_at + 200] = 1'b1;
          end
          zone_total++;
          open_zone = 1'b0;
        end
      end
    end
    // Code-table writes before the first zone that rewrite a byte already written
    rewrite_begin = -1;
    for (int index = 0; index < 2048; index++)
      written[index] = 1'b0;
    for (int index = 0; index < prologue_end && rewrite_begin < 0; index++) begin
      word = stream_mem[index][31:0];
      if (stream_mem[index][35:32] == ENTRY_STAMP && word[31:30] == 2'b10) begin
        if (written[{word[20:12], word[11:10]}])
          rewrite_begin = index;
        written[{word[20:12], word[11:10]}] = 1'b1;
      end
    end

    if (zone_total != result_words / PACKET_WORDS || prologue_end < 0) begin
      fail($sformatf("case %s closes %0d zones for %0d packets", case_name, zone_total, result_words / PACKET_WORDS));
      end_run();
      return;
    end
    note($sformatf("case %s: %0d stream entries, %0d zones, %0d result words", case_name, stream_length, zone_total,
                   result_words));
  endtask

  // Stamp port
  task automatic advance_stream();
    logic [35:0] entry;
    for (int guard = 0; guard < STREAM_DEPTH; guard++) begin
      entry = stream_mem[stream_index];
      if (entry[35:32] == ENTRY_IDLE) begin
        gap_left += int'(entry[31:0]);
        stream_index++;
      end else if (entry[35:32] == ENTRY_END) begin
        if (!cycle_stream) begin
          stream_done = 1'b1;
          return;
        end
        stream_index = prologue_end;
      end else begin
        return;
      end
    end
  endtask

  task automatic take_stamp();
    logic [31:0] word;
    word = stream_mem[stream_index][31:0];
    if (verbose)
      note($sformatf("stamp %0d: %08h", stream_index, word));

    stamps_taken++;
    last_stamp_time = $realtime;
    taken_index = stream_index;
    if (entry_opens[stream_index] >= 0)
      zone_open_time[entry_opens[stream_index]] = $realtime;
    if (entry_closes[stream_index] >= 0)
      zone_close_time[entry_closes[stream_index]] = $realtime;
    cdm_checks::last_stamp_time = $realtime;
    if (word[31:30] == 2'b10)
      cdm_checks::table_words_taken++;
    if (word[31:30] == 2'b11)
      cdm_checks::zone_open_at_port = word[29];
    if (entry_closes[stream_index] >= 0 && result_mem[entry_closes[stream_index] * PACKET_WORDS][9:0] == 10'd0)
      cdm_checks::empty_zone_ends++;
    stream_index++;
    if (replay_active) begin
      replay_taken++;
      if (stream_index == prologue_end) begin
        stream_index = replay_return;
        replay_active = 1'b0;
      end
    end
    advance_stream();
    ->stamp_event;
  endtask

  task automatic drive_stamp(input bit taken);
    if (!stamp_enabled || stream_done) begin
      stamp_valid = 1'b0;
      return;
    end
    if (stamp_valid && !taken)
      return;
    if (stream_paused) begin
      stamp_valid = 1'b0;
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
      stamp_valid = 1'b0;
      return;
    end
    if (stall_active && stamp_gap_pct > 0 && pick(stamp_draw, 100) < stamp_gap_pct) begin
      gap_left = pick(stamp_draw, 100) < 4 ? 20 + pick(stamp_draw, 200) : pick(stamp_draw, 8);
      stamp_valid = 1'b0;
      last_disturb_time = $realtime;
      return;
    end
    stamp_valid = 1'b1;
    stamp_data = stream_mem[stream_index][31:0];
  endtask

  // stamp_ready is checked at every edge, with or without a word offered
  always @(posedge ts_clk) begin : stamp_port
    bit taken;
    taken = 1'b0;
    ts_low_edges = ts_rst_n ? 0 : ts_low_edges + 1;
    core_low_ts_edges = core_rst_n ? 0 : core_low_ts_edges + 1;
    if (settings_ready && !finished) begin
      if (ts_low_edges > RESET_LAG && stamp_ready !== 1'b0)
        fail($sformatf("stamp_ready is %b at ts_clk edge %0d of a ts reset", stamp_ready, ts_low_edges));
      if (core_low_ts_edges > RESET_LAG && stamp_ready !== 1'b0)
        fail($sformatf("stamp_ready is %b at ts_clk edge %0d of a core reset", stamp_ready, core_low_ts_edges));
      if (core_rst_n && $realtime - core_release_time < CLEAR_SWEEP_CYCLES * core_period && stamp_ready !== 1'b0)
        fail($sformatf("stamp_ready is %b %0.1f ns after the core reset ended, before the clear sweep could end",
                       stamp_ready, $realtime - core_release_time));
      if (stamp_valid && stamp_ready === 1'b1) begin
        taken = 1'b1;
        ready_rise_pending = 1'b0;
        take_stamp();
      end else if (stamp_valid && ready_rise_pending && core_rst_n && ts_rst_n
                   && $realtime - core_release_time > READY_RISE_CYCLES * core_period) begin
        fail($sformatf("stamp_ready still low %0d core_clk cycles after the core reset ended", READY_RISE_CYCLES));
        ready_rise_pending = 1'b0;
      end else if (stamp_valid && prologue_flow && !ready_rise_pending && !replay_active && stream_index < prologue_end
                   && core_rst_n && ts_rst_n) begin
        fail($sformatf("stamp_ready fell at stream entry %0d, before the first zone, where no word may wait",
                       stream_index));
        prologue_flow = 1'b0;
      end else if (ts_rst_n && core_rst_n && $isunknown(stamp_ready)) begin
        fail("stamp_ready is unknown");
      end
      #(DRIVE_NS);
      drive_stamp(taken);
    end
  end

  // Result port
  task automatic drive_ready();
    if (!ready_enabled) begin
      result_ready = 1'b0;
      return;
    end
    if (ready_hold > 0) begin
      ready_hold--;
      result_ready = 1'b0;
      last_disturb_time = $realtime;
      return;
    end
    if (stall_active && ready_low_pct > 0) begin
      if (pick(ready_draw, 1000) < 3)
        ready_hold = 50 + pick(ready_draw, 250);
      if (pick(ready_draw, 100) < ready_low_pct) begin
        result_ready = 1'b0;
        last_disturb_time = $realtime;
        return;
      end
    end
    result_ready = 1'b1;
  endtask

  always @(posedge host_clk) begin : result_port
    host_low_edges = host_rst_n ? 0 : host_low_edges + 1;
    if (settings_ready && !finished) begin
      if (host_low_edges > RESET_LAG && result_valid !== 1'b0) begin
        fail($sformatf("result_valid is %b at host_clk edge %0d of a host reset", result_valid, host_low_edges));
      end else if (host_rst_n && $isunknown(result_valid)) begin
        fail("result_valid is unknown");
      end else begin
        if (hold_pending && host_low_edges == 0 && (result_valid !== 1'b1 || result_data !== held_data))
          fail($sformatf("result word %08h was withdrawn or changed to %08h (valid %b) before it was taken", held_data,
                         result_data, result_valid));
        if (result_ready && result_valid === 1'b1)
          take_result(result_data);
      end
      hold_pending = result_valid === 1'b1 && !result_ready && host_low_edges == 0;
      held_data = result_data;
      #(DRIVE_NS);
      drive_ready();
    end
  end

  // Schedule checks in the SRAM models, on while the core runs in func
  always @(settings_ready, finished, core_rst_n, test_mode)
    cdm_checks::live = settings_ready && !finished && core_rst_n === 1'b1 && test_mode === 1'b0;

  always @(posedge core_clk)
    if (cdm_checks::live)
      cdm_checks::core_edge(cdm_checks::edge_now());

  task automatic take_result(input logic [31:0] word);
    results_taken++;
    last_result_time = $realtime;
    if (verbose)
      note($sformatf("result %0d: %08h", results_taken - 1, word));
    if ($isunknown(word)) begin
      fail($sformatf("result word %0d has unknown bits: %08h", results_taken - 1, word));
      return;
    end
    if (!loose)
      compare_word(word);
    assemble(word);
  endtask

  task automatic compare_word(input logic [31:0] word);
    if (compared >= result_words) begin
      fail($sformatf("result word %08h after all %0d expected words", word, result_words));
    end else if (word !== result_mem[compared][31:0]) begin
      fail($sformatf("result word %0d (packet %0d, word %0d) is %08h, expected %08h", compared,
                     compared / PACKET_WORDS, compared % PACKET_WORDS, word, result_mem[compared][31:0]));
    end
    compared++;
  endtask

  task automatic assemble(input logic [31:0] word);
    if (word[31]) begin
      if (packet_fill != 0)
        fail($sformatf("header %08h ends a packet of %0d words", word, packet_fill));
      packet[0] = word;
      packet_fill = 1;
      if (packet_header_time > last_release_time && $realtime - packet_header_time < 30000.0)
        packet_period = $realtime - packet_header_time;
      packet_header_time = $realtime;
      ->header_event;
      return;
    end
    if (packet_fill == 0) begin
      fail($sformatf("result word %08h does not follow a header", word));
      return;
    end
    packet[packet_fill] = word;
    packet_fill++;
    if (packet_fill == PACKET_WORDS) begin
      packet_fill = 0;
      packet_done();
    end
  endtask

  task automatic packet_done();
    int stored;
    packets_done++;
    stored = int'(packet[0][9:0]);
    if (stored > FULL_ZONE)
      fail($sformatf("header %08h has impossible counts", packet[0]));
    for (int code = 0; code < 4; code++) begin
      if (packet[1 + 2 * code][31:25] != {1'b0, 2'(code), 4'b0000} || packet[2 + 2 * code][31:16] != {1'b0, 2'(code), 13'h1000})
        fail($sformatf("peak words %08h %08h of code %0d do not have the packet format", packet[1 + 2 * code],
                       packet[2 + 2 * code], code));
    end
    measure_interval(stored);
    if (loose)
      match_packet();
    ->packet_event;
  endtask

  // Zone interval from the last words of consecutive 512-photon zones k and
  // k+1. It counts only when the stream from the end of zone k-1 to the end
  // of zone k+1 holds no idle gap or code-table write, and no stall of the
  // bench or reset came after the last word of packet k-1, so that both
  // zones could be taken in at the full rate.
  task automatic measure_interval(input int stored);
    int cycles;
    int zone;
    history_time[2] = history_time[1];
    history_stored[2] = history_stored[1];
    history_time[1] = history_time[0];
    history_stored[1] = history_stored[0];
    history_time[0] = $realtime;
    history_stored[0] = stored;
    if (history_count < 3)
      history_count++;
    if (history_count < 3 || history_stored[0] != FULL_ZONE || history_stored[1] != FULL_ZONE)
      return;
    zone = int'(packets_done) - 1;
    if (loose || zone < 2 || zone >= zone_total || last_disturb_time >= history_time[2])
      return;
    if (pauses_before[zone_end_entry[zone]] != pauses_before[zone_end_entry[zone - 2]])
      return;
    cycles = int'((history_time[0] - history_time[1]) / core_period + 0.5);
    interval_count++;
    interval_sum += (history_time[0] - history_time[1]) / core_period;
    if (cycles > interval_max)
      interval_max = cycles;
    if (steady_begin < 0.0)
      steady_begin = history_time[2];
    steady_end = history_time[0];
    if (verbose)
      note($sformatf("zone interval %0d core_clk cycles", cycles));
    if (cycles > zone_cycles_max)
      fail($sformatf("512-photon zone interval of %0d core_clk cycles, above %0d", cycles, zone_cycles_max));
  endtask

  // Packets after resets
  function automatic bit same_packet(input int zone);
    if (zone < 0)
      return 1'b0;
    if ((packet[0] & ~HEADER_FREE) !== (result_mem[zone * PACKET_WORDS][31:0] & ~HEADER_FREE))
      return 1'b0;
    for (int index = 1; index < PACKET_WORDS; index++)
      if (packet[index] !== result_mem[zone * PACKET_WORDS + index][31:0])
        return 1'b0;
    return 1'b1;
  endfunction

  // A zone may be lost only to a core reset after it opened, or to a ts reset
  // that came while it was open at the stamp port. Words taken in the first
  // cycles of a reset, before stamp_ready falls, are taken before it.
  function automatic bit may_be_lost(input int zone);
    real lag;
    real opened;
    real closed;
    lag = (RESET_LAG + 0.5) * ts_period;
    opened = zone_open_time[zone];
    closed = zone_close_time[zone];
    if (opened < 0.0)
      return 1'b1;
    if (last_core_reset_time > 0.0 && opened < last_core_reset_time + lag)
      return 1'b1;
    foreach (ts_reset_times[index])
      if (opened < ts_reset_times[index] + lag && (closed < opened || closed > ts_reset_times[index] + lag))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic match_packet();
    int zones;
    int found;
    int number;
    bit repeated;

    zones = result_words / PACKET_WORDS;
    number = int'(packet[0][30:23]);
    found = -1;
    repeated = 1'b0;
    if (same_packet(last_zone)) begin
      found = last_zone;
      repeated = 1'b1;
      if (last_host_reset_time < last_header_time)
        fail($sformatf("packet of case zone %0d received twice without a host reset", last_zone));
    end else begin
      for (int step = 1; step <= zones && found < 0; step++)
        if (same_packet((last_zone + step) % zones))
          found = (last_zone + step) % zones;
    end
    if (found < 0) begin
      fail($sformatf("packet %08h %08h %08h %08h %08h %08h %08h %08h %08h equals no packet of case %s", packet[0],
                     packet[1], packet[2], packet[3], packet[4], packet[5], packet[6], packet[7], packet[8], case_name));
      last_number = number;
      last_header_time = packet_header_time;
      return;
    end

    if (!repeated) begin
      for (int step = 1; (last_zone + step) % zones != found; step++) begin
        if (!may_be_lost((last_zone + step) % zones))
          fail($sformatf("case zone %0d gave no packet, and no reset could have dropped it", (last_zone + step) % zones));
      end
    end

    // Zone numbers restart at 0 with the first zone that opened after a core reset
    if (repeated) begin
      if (number != last_number)
        fail($sformatf("repeated packet has zone number %0d, first sent as %0d", number, last_number));
    end else if (core_epoch_pending && zone_open_time[found] > last_core_reset_time) begin
      if (number != 0)
        fail($sformatf("first zone after a core reset has zone number %0d, not 0", number));
      core_epoch_pending = 1'b0;
    end else if (number != (last_number + 1) % 256) begin
      fail($sformatf("zone number %0d follows %0d", number, last_number));
    end

    // Core and host reset together empty the result FIFO, and nothing is sent again
    if (pair_release_time > 0.0 && packet_header_time > pair_release_time && zone_open_time[found] < pair_reset_time)
      fail($sformatf("packet of case zone %0d, which opened before a core and host reset, arrived after it", found));

    if (partial_pending) begin
      for (int index = 0; index < partial_fill; index++)
        if (partial[index] !== packet[index])
          fail($sformatf("packet cut by a host reset was not sent again from its header: word %0d %08h, then %08h",
                         index, partial[index], packet[index]));
      partial_pending = 1'b0;
    end

    if (verbose)
      note($sformatf("packet of case zone %0d, zone number %0d, repeated %0d", found, number, repeated));
    last_zone = found;
    last_number = number;
    last_header_time = packet_header_time;
    last_matched_open_time = zone_open_time[found];
    packets_matched++;
  endtask

  // Resets
  task automatic host_released();
    if (packet_fill > 0) begin
      if (last_core_reset_time < last_host_reset_time) begin
        partial_pending = 1'b1;
        partial_fill = packet_fill;
        for (int index = 0; index < PACKET_WORDS; index++)
          partial[index] = packet[index];
      end
      packet_fill = 0;
    end
  endtask

  task automatic pulse_reset(input bit core, input bit ts, input bit host, input real width, input string why);
    string ports;
    ports = "";
    if (core)
      ports = {ports, " core"};
    if (ts)
      ports = {ports, " ts"};
    if (host)
      ports = {ports, " host"};
    note($sformatf("reset%s for %0.1f ns, %s", ports, width, why));
    if (core) begin
      core_rst_n = 1'b0;
      cdm_checks::core_resets++;
      last_core_reset_time = $realtime;
      core_epoch_pending = 1'b1;
      partial_pending = 1'b0;
    end
    if (ts) begin
      ts_rst_n = 1'b0;
      ts_reset_times.push_back($realtime);
    end
    if (host) begin
      host_rst_n = 1'b0;
      last_host_reset_time = $realtime;
    end
    last_disturb_time = $realtime;
    resets_applied++;

    #(width);
    if (core) begin
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      ready_rise_pending = 1'b1;
      cdm_checks::table_words_at_release = cdm_checks::table_words_taken;
    end
    if (core && host) begin
      pair_reset_time = $realtime - width;
      pair_release_time = $realtime;
    end
    if (ts)
      ts_rst_n = 1'b1;
    if (host) begin
      host_rst_n = 1'b1;
      host_released();
    end
    last_release_time = $realtime;
    last_disturb_time = $realtime;

    // Offer a word and take a result in the first cycle after the release
    gap_left = 0;
    ready_hold = 0;
  endtask

  // After a reset that can drop zones, a zone that opened after the release
  // must come out. After a host reset alone, any whole packet will do.
  task automatic wait_recovery(input bit host_only, input real since, input real timeout);
    real deadline;
    longint packets;
    packets = packets_matched;
    deadline = $realtime + timeout;
    while (!finished && $realtime < deadline) begin
      @(packet_event or posedge host_clk);
      if (host_only ? packets_matched > packets : last_matched_open_time > since)
        return;
    end
    fail($sformatf("no packet of a zone opened after the reset at %0.1f ns within %0.0f us", since, timeout / 1000.0));
  endtask

  task automatic wait_stamp(input bit near_end);
    while (!finished) begin
      @(stamp_event);
      if (near_end ? entry_near_end[taken_index] : entry_mid_zone[taken_index])
        return;
    end
  endtask

  task automatic wait_header(input int words);
    @(header_event);
    while (!finished && packet_fill < words)
      @(posedge host_clk);
  endtask

  // Packets leave at the zone interval once the zones queue up again after a
  // reset, so the header of the next packet is foreseen from the last one.
  task automatic wait_next_packet_time(output real next_header);
    while (!finished && (packet_period < 0.0 || packet_header_time < last_release_time))
      @(header_event);
    next_header = packet_header_time + packet_period;
    while (next_header - 300.0 < $realtime)
      next_header += packet_period;
  endtask

  task automatic wait_until(input real moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic run_resets();
    real next_header;
    @(packet_event);

    wait_stamp(1'b0);
    pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN_NS, "core alone inside a zone");
    wait_recovery(1'b0, last_release_time, 150000.0);

    wait_stamp(1'b0);
    pulse_reset(1'b0, 1'b1, 1'b0, RESET_MIN_NS, "ts alone inside a zone");
    wait_recovery(1'b0, last_release_time, 150000.0);

    wait_header(4);
    pulse_reset(1'b0, 1'b0, 1'b1, RESET_MIN_NS, "host alone inside a packet");
    wait_recovery(1'b1, last_release_time, 150000.0);

    wait_stamp(1'b0);
    #(3.0 * host_period);
    pulse_reset(1'b1, 1'b1, 1'b1, RESET_MIN_NS, "all together inside a zone");
    wait_recovery(1'b0, last_release_time, 150000.0);

    wait_header(2);
    pulse_reset(1'b1, 1'b0, 1'b1, RESET_MIN_NS, "core and host together inside a packet");
    wait_recovery(1'b0, last_release_time, 150000.0);

    wait_stamp(1'b1);
    #(4.0 * ts_period);
    pulse_reset(1'b0, 1'b1, 1'b0, RESET_MIN_NS, "ts alone just after an end marker");
    wait_recovery(1'b0, last_release_time, 150000.0);

    wait_header(1);
    ready_hold = 40;
    #(10.0 * host_period);
    pulse_reset(1'b0, 1'b0, 1'b1, RESET_MIN_NS, "host alone while result_ready is low");
    wait_recovery(1'b1, last_release_time, 150000.0);

    wait_stamp(1'b0);
    pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN_NS, "core alone inside a zone");
    #(2000.0);
    pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN_NS, "core again during the clear sweep");
    wait_recovery(1'b0, last_release_time, 150000.0);

    wait_stamp(1'b0);
    pulse_reset(1'b1, 1'b1, 1'b0, RESET_MIN_NS, "core and ts together inside a zone");
    wait_recovery(1'b0, last_release_time, 150000.0);

    @(packet_event);
    #(3000.0);
    pulse_reset(1'b0, 1'b0, 1'b1, RESET_MIN_NS, "host alone between packets");
    wait_recovery(1'b1, last_release_time, 150000.0);

    wait_next_packet_time(next_header);
    wait_until(next_header - 100.0);
    pulse_reset(1'b1, 1'b0, 1'b0, 3.0 * RESET_MIN_NS, "core alone around a packet write");
    wait_recovery(1'b0, last_release_time, 150000.0);

    run_table_resets(table_positions);
  endtask

  // Core resets during a burst of code-table writes that rewrite bytes with
  // the values they hold. The stream stops after an end marker until the
  // zone's packet is out, so that the writes are applied one a cycle from a
  // known start. A write that a reset cuts must be dropped or completed, and
  // one that lands on a cleared address or with cleared data changes the peak
  // of every later zone.
  task automatic run_table_resets(input int positions);
    real offset;
    int zone;
    real deadline;
    if (rewrite_begin < 0) begin
      fail($sformatf("case %s has no code-table rewrites before its first zone", case_name));
      return;
    end
    for (int step = 0; step < positions && !finished; step++) begin
      do
        @(stamp_event);
      while (!finished && entry_closes[taken_index] < 0);
      stream_paused = 1'b1;
      zone = entry_closes[taken_index];
      deadline = $realtime + 150000.0;
      while (!finished && last_zone != zone && $realtime < deadline)
        @(packet_event or posedge host_clk);
      if (last_zone != zone)
        fail($sformatf("no packet of case zone %0d before the code-table rewrites", zone));
      #(1000.0);

      replay_return = stream_index;
      stream_index = rewrite_begin;
      replay_taken = 0;
      replay_active = 1'b1;
      stream_paused = 1'b0;
      while (!finished && replay_taken == 0)
        @(stamp_event);

      // Steps of 3.13 cycles, so that the reset meets every phase of both clocks
      offset = (0.5 + 3.13 * step) * core_period;
      #(offset);
      if (!replay_active)
        fail("the core reset came after the last code-table rewrite was taken");
      pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN_NS,
                  $sformatf("core, %0.2f ns after the first of %0d code-table rewrites, %0d taken", offset,
                            prologue_end - rewrite_begin, replay_taken));
      wait_recovery(1'b0, last_release_time, 150000.0);
    end
  endtask

  // Resets swept over the phases of transfers between the clocks: an end
  // marker crossing from ts_clk to core_clk, and a packet crossing from
  // core_clk to host_clk, from its write to its confirmation.
  task automatic run_sweep();
    real next_header;
    real offset;
    real fraction;
    int kind;
    @(packet_event);
    for (int step = 0; step < sweep_steps && !finished; step++) begin
      kind = step % 5;
      fraction = (step / 5 + seed * 7) * 0.618034;
      fraction = fraction - $floor(fraction);
      case (kind)
        0, 1: begin
          wait_stamp(1'b1);
          offset = fraction * 7.0 * ts_period;
          #(offset);
          if (kind == 0)
            pulse_reset(1'b0, 1'b1, 1'b0, RESET_MIN_NS, $sformatf("ts, %0.2f ns after a word near an end marker", offset));
          else
            pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN_NS, $sformatf("core, %0.2f ns after a word near an end marker", offset));
          wait_recovery(1'b0, last_release_time, 150000.0);
        end
        2: begin
          wait_header(1);
          offset = fraction * 12.0 * host_period;
          #(offset);
          pulse_reset(1'b0, 1'b0, 1'b1, RESET_MIN_NS, $sformatf("host, %0.2f ns after a header", offset));
          wait_recovery(1'b1, last_release_time, 150000.0);
        end
        default: begin
          wait_next_packet_time(next_header);
          offset = fraction * 450.0 - 150.0;
          wait_until(next_header + offset);
          if (kind == 3)
            pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN_NS, $sformatf("core, %0.2f ns from the foreseen header", offset));
          else
            pulse_reset(1'b1, 1'b1, 1'b1, RESET_MIN_NS, $sformatf("all, %0.2f ns from the foreseen header", offset));
          wait_recovery(1'b0, last_release_time, 150000.0);
        end
      endcase
    end
  endtask

  // Whole cases
  task automatic wait_case_done();
    real quiet_since;
    while (!finished && !(stream_done && compared >= result_words)) begin
      @(posedge host_clk);
      quiet_since = last_stamp_time > last_result_time ? last_stamp_time : last_result_time;
      if ($realtime - quiet_since > 300000.0) begin
        fail($sformatf("no stamp accepted and no result word for 300 us, %0d of %0d result words received", compared,
                       result_words));
        end_run();
      end
    end
    #(3000.0);
    if (packet_fill != 0)
      fail($sformatf("the last packet stopped after %0d words", packet_fill));
  endtask

  // Half of the stall windows begin with the host away for 40 to 80 us, long
  // enough for the zones to back up through both buffer halves to the stamp port
  task automatic run_stall_windows();
    forever begin
      stall_active = 1'b1;
      if (pick(plan_draw, 2) == 0)
        ready_hold = 2000 + pick(plan_draw, 2000);
      #(10000.0 + pick(plan_draw, 40000));
      stall_active = 1'b0;
      #(20000.0 + pick(plan_draw, 40000));
    end
  endtask

  task automatic run_workload();
    real idle_begin;
    longint stamps_before;
    longint results_before;
    wait_case_done();
    if (interval_count == 0)
      fail("no steady-state interval between 512-photon zones was measured");
    $display("FIGURE zone_cycles %0d", interval_max);
    $display("FIGURE load_begin_ns %0.1f", steady_begin);
    $display("FIGURE load_end_ns %0.1f", steady_end);
    note($sformatf("%0d zone intervals measured, the largest %0d core_clk cycles", interval_count, interval_max));

    // The intervals follow one another, so the sampling on host_clk adds up
    // to less than one host_clk period over all of them together.
    if (interval_count > 0 && (interval_sum - interval_count * full_zone_cycles > ZONE_JITTER_CYCLES
                               || interval_count * full_zone_cycles - interval_sum > ZONE_JITTER_CYCLES))
      fail($sformatf("%0d zone intervals take %0.1f core_clk cycles, not %0d each", interval_count, interval_sum,
                     full_zone_cycles));

    // Idle stretch with the clocks running and the link up
    stamps_before = stamps_taken;
    results_before = results_taken;
    idle_begin = $realtime;
    $display("FIGURE idle_begin_ns %0.1f", idle_begin);
    #(20500.0);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (stamps_taken != stamps_before || results_taken != results_before || result_valid !== 1'b0)
      fail("traffic during the idle stretch");
  endtask

  // Scan-clock phase: the last zone of the case again, with test_mode = 1 and
  // scan_en = 0, so that scan_clk is the only clock. Its packet must match
  // the case with zone number 0 and no photons outside.
  task automatic run_scan_clock_zone();
    int zone;
    int first;
    int last;
    logic [31:0] words [$];
    logic [31:0] received [PACKET_WORDS];
    logic [31:0] expected;
    int sent;
    int fill;
    int cycles;

    zone = zone_total - 1;
    first = -1;
    for (int index = 0; index < stream_length; index++)
      if (entry_opens[index] == zone)
        first = index;
    last = zone_end_entry[zone];
    for (int index = last; index < stream_length; index++)
      if (stream_mem[index][35:32] == ENTRY_STAMP && stream_mem[index][31:30] == 2'b10)
        first = -1;
    if (first < 0) begin
      fail($sformatf("case %s has no last zone without code-table writes after it for the scan-clock phase", case_name));
      return;
    end
    for (int index = 0; index < first; index++)
      if (stream_mem[index][35:32] == ENTRY_STAMP && stream_mem[index][31:30] == 2'b01)
        words.push_back(stream_mem[index][31:0]);
    for (int index = first; index <= last; index++)
      if (stream_mem[index][35:32] == ENTRY_STAMP)
        words.push_back(stream_mem[index][31:0]);
    note($sformatf("scan clock: case zone %0d again, %0d stamp words, scan_clk %0.1f ns", zone, words.size(),
                   SCAN_PERIOD_NS));

    stamp_enabled = 1'b0;
    ready_enabled = 1'b0;
    stamp_valid = 1'b0;
    result_ready = 1'b0;
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    host_rst_n = 1'b0;
    cdm_checks::core_resets++;
    #(RESET_MIN_NS);

    // Mode change with the resets held and the functional clocks stopped
    functional_clocks = 1'b0;
    #(2.0 * host_period);
    test_mode = 1'b1;
    fork
      forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
    join_none
    #(RESET_MIN_NS + SCAN_PERIOD_NS / 4.0);
    core_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    host_rst_n = 1'b1;

    sent = 0;
    fill = 0;
    for (cycles = 0; cycles < SCAN_PHASE_CYCLES && fill < PACKET_WORDS; cycles++) begin
      @(posedge scan_clk);
      if (stamp_valid && stamp_ready === 1'b1)
        sent++;
      if (result_ready && result_valid === 1'b1) begin
        received[fill] = result_data;
        fill++;
      end
      #(DRIVE_NS);
      stamp_valid = sent < words.size();
      if (stamp_valid)
        stamp_data = words[sent];
      result_ready = 1'b1;
    end
    stamp_valid = 1'b0;
    result_ready = 1'b0;

    if (fill < PACKET_WORDS) begin
      fail($sformatf("scan clock: %0d of %0d stamp words taken and %0d of %0d result words received in %0d scan_clk cycles",
                     sent, words.size(), fill, PACKET_WORDS, SCAN_PHASE_CYCLES));
      return;
    end
    for (int index = 0; index < PACKET_WORDS; index++) begin
      expected = result_mem[zone * PACKET_WORDS + index][31:0];
      if (index == 0)
        expected &= ~HEADER_FREE;
      if (received[index] !== expected)
        fail($sformatf("scan clock: result word %0d is %08h, expected %08h", index, received[index], expected));
    end
    note($sformatf("scan clock: packet of case zone %0d received after %0d scan_clk cycles", zone, cycles));
  endtask

  // The schedule checks in the SRAM models must have found every macro
  task automatic check_macros();
    string missing;
    missing = "";
    for (int half = 0; half < 2; half++)
      if (!cdm_checks::found[cdm_checks::FOUND_HALF + half])
        missing = {missing, $sformatf(" photon buffer half %0d,", half)};
    if (!cdm_checks::found[cdm_checks::FOUND_TABLE])
      missing = {missing, " code table low,"};
    if (!cdm_checks::found[cdm_checks::FOUND_TABLE + 1])
      missing = {missing, " code table high,"};
    for (int code = 0; code < 4; code++)
      if (!cdm_checks::found[cdm_checks::FOUND_BANK + code])
        missing = {missing, $sformatf(" histogram bank %0d,", code)};
    if (missing != "")
      fail({"the schedule checks found no SRAM macro for", missing.substr(0, missing.len() - 2)});
    if (cdm_checks::unplaced > 0)
      fail($sformatf("the schedule checks found %0d SRAM macros of no known place in the block", cdm_checks::unplaced));
  endtask

  task automatic end_run();
    if (finished)
      return;
    check_macros();
    errors += cdm_checks::errors;
    $display("cdm_engine_tb: %0d stamp words, %0d result words, %0d packets, %0d resets, %0d errors", stamps_taken,
             results_taken, packets_done, resets_applied, errors);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("cdm_engine_tb: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (settings_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_ns / 1000.0));
    end_run();
  end

  initial begin : main
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    host_rst_n = 1'b0;
    stamp_valid = 1'b0;
    result_ready = 1'b0;
    cdm_checks::clear();
    clear_state();
    read_settings();
    fork
      forever #(core_period / 2.0) core_clk = functional_clocks ? ~core_clk : core_clk;
      begin
        #(ts_phase);
        forever #(ts_period / 2.0) ts_clk = functional_clocks ? ~ts_clk : ts_clk;
      end
      begin
        #(host_phase);
        forever #(host_period / 2.0) host_clk = functional_clocks ? ~host_clk : host_clk;
      end
    join_none
    load_case();
    advance_stream();
    settings_ready = 1'b1;

    // Every reset low for exactly the minimum length from time 0
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    host_rst_n = 1'b1;
    core_release_time = $realtime;
    last_release_time = $realtime;
    cdm_checks::table_words_at_release = cdm_checks::table_words_taken;
    stamp_enabled = 1'b1;
    ready_enabled = 1'b1;
    stall_active = !stall_windows && (stamp_gap_pct > 0 || ready_low_pct > 0);
    if (stall_windows)
      fork
        run_stall_windows();
      join_none

    case (test_name)
      "workload":
        run_workload();
      "resets":
        run_resets();
      "reset_sweep":
        run_sweep();
      default: begin
        wait_case_done();
        if (interval_count > 0)
          note($sformatf("%0d zone intervals measured, the largest %0d core_clk cycles", interval_count, interval_max));
        if (test_name == "cold_start")
          run_scan_clock_zone();
      end
    endcase
    if (loose && packets_matched < 2)
      fail($sformatf("only %0d packets were matched", packets_matched));
    end_run();
  end

endmodule
