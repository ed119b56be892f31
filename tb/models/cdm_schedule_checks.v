// Checks of the zone schedule at the pins of the cdm_engine SRAM macros
`ifndef CDM_SCHEDULE_CHECKS_V
`define CDM_SCHEDULE_CHECKS_V
`timescale 1ns/1ps

// Shared state of the checkers. The testbench publishes what it sees at the
// ports and switches the checks on; without it they stay idle.
package cdm_checks;

  localparam int RING = 1024;
  localparam int LAST_BIN = 511;

  // Clock-gate windows of regions 1 and 2, the only ones with SRAMs: the
  // clock may run this many edges before the first and after the last edge
  // that the region uses
  localparam int EARLY [2] = '{3, 3};
  localparam int LATE [2] = '{6, 12};

  // Core_clk cycles from a stamp word at the port to the parser
  localparam int STAMP_LAG = 40;

  localparam int FOUND_HALF = 0;
  localparam int FOUND_TABLE = 2;
  localparam int FOUND_BANK = 4;

  // Published by the testbench
  bit live;
  real core_period;
  int reassign_cycles;
  int core_resets;
  bit zone_open_at_port;
  real last_stamp_time;
  longint table_words_taken;
  longint table_words_at_release;
  longint empty_zone_ends;

  int unsigned found;
  int unplaced;
  int errors;

  // Photon-buffer reads, stored as edge + 1 so that 0 means none
  int photon_read [RING];
  bit photon_pass2 [RING];

  // Edges at which a region uses its clock or must have it, and edges at
  // which its clock ran
  int activity [2][RING];
  int needed [2][RING];
  int clocked [2][RING];

  // Edges seen by the testbench, with the reasons visible at the ports
  int judged_tag [RING];
  bit port_reason [2][RING];
  bit window_reported [2];

  bit half_in_pass [2];
  int table_epoch;
  int table_applied;
  longint empty_ends_swept;

  function automatic void clear();
    live = 1'b0;
    core_period = 11.9;
    reassign_cycles = 1;
    core_resets = 0;
    zone_open_at_port = 1'b0;
    last_stamp_time = 0.0;
    table_words_taken = 0;
    table_words_at_release = 0;
    empty_zone_ends = 0;
    found = 0;
    unplaced = 0;
    errors = 0;
    for (int slot = 0; slot < RING; slot++) begin
      photon_read[slot] = 0;
      photon_pass2[slot] = 1'b0;
      judged_tag[slot] = 0;
      for (int region = 0; region < 2; region++) begin
        activity[region][slot] = 0;
        needed[region][slot] = 0;
        clocked[region][slot] = 0;
        port_reason[region][slot] = 1'b0;
      end
    end
    window_reported[0] = 1'b0;
    window_reported[1] = 1'b0;
    half_in_pass[0] = 1'b0;
    half_in_pass[1] = 1'b0;
    table_epoch = -1;
    table_applied = 0;
    empty_ends_swept = 0;
  endfunction

  function automatic void report(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int edge_now();
    return $rtoi($realtime / core_period);
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int slot(input int edge_index);
    return edge_index < 0 ? 0 : edge_index % RING;
  endfunction

  function automatic bit holds(input int ring_value, input int edge_index);
    return edge_index >= 0 && ring_value == edge_index + 1;
  endfunction

  function automatic void mark(input int region, input int edge_index, input bit strict);
    if (edge_index < 0)
      return;
    activity[region - 1][slot(edge_index)] = edge_index + 1;
    if (strict)
      needed[region - 1][slot(edge_index)] = edge_index + 1;
  endfunction

  function automatic void note_clocked(input int region, input int edge_index);
    clocked[region - 1][slot(edge_index)] = edge_index + 1;
  endfunction

  function automatic void note_photon_read(input int edge_index, input bit pass2);
    photon_read[slot(edge_index)] = edge_index + 1;
    photon_pass2[slot(edge_index)] = pass2;
  endfunction

  function automatic bit photon_read_at(input int edge_index, output bit pass2);
    pass2 = 1'b0;
    if (!holds(photon_read[slot(edge_index)], edge_index))
      return 1'b0;
    pass2 = photon_pass2[slot(edge_index)];
    return 1'b1;
  endfunction

  // Code-table write words taken at the stamp port since the last core
  // reset and not yet written into the code table
  function automatic int table_waiting();
    return int'(table_words_taken - table_words_at_release) - (table_epoch == core_resets ? table_applied : 0);
  endfunction

  // Called by the testbench at every core_clk edge while the checks are on.
  // An edge is judged once every use that could explain it is known.
  function automatic void core_edge(input int edge_index);
    judged_tag[slot(edge_index)] = edge_index + 1;
    port_reason[0][slot(edge_index)] = zone_open_at_port || table_waiting() > 0
                                     || $realtime - last_stamp_time < STAMP_LAG * core_period;
    port_reason[1][slot(edge_index)] = table_waiting() > 0 || empty_zone_ends > empty_ends_swept;
    for (int region = 1; region <= 2; region++)
      judge_window(region, edge_index - EARLY[region - 1] - 1);
  endfunction

  function automatic void judge_window(input int region, input int edge_index);
    bit ran;
    bit used;
    int since_last;
    string gate_name;
    string last_use;
    if (!holds(judged_tag[slot(edge_index)], edge_index))
      return;
    gate_name = region == 1 ? "gate 1 (photon buffer)" : "gate 2 (code table, scoring, histogram banks)";
    ran = holds(clocked[region - 1][slot(edge_index)], edge_index);
    if (!ran && holds(needed[region - 1][slot(edge_index)], edge_index)) begin
      report($sformatf("%s: closed at core_clk edge %0d, which its region needs", gate_name, edge_index));
      return;
    end
    if (!ran || port_reason[region - 1][slot(edge_index)] || window_reported[region - 1])
      return;
    used = 1'b0;
    for (int other = edge_index - LATE[region - 1]; other <= edge_index + EARLY[region - 1] && !used; other++)
      used = holds(activity[region - 1][slot(other)], other);
    if (used)
      return;
    since_last = -1;
    for (int other = edge_index - 1; other > edge_index - RING / 2 && since_last < 0; other--)
      if (holds(activity[region - 1][slot(other)], other))
        since_last = edge_index - other;
    if (since_last < 0)
      last_use = $sformatf("none in the last %0d edges", RING / 2);
    else
      last_use = $sformatf("the last %0d edges before", since_last);
    report($sformatf("%s: clocked at core_clk edge %0d, with no use of its region from %0d edges before to %0d %s (%s)",
                     gate_name, edge_index, LATE[region - 1], EARLY[region - 1], "after", last_use));
    window_reported[region - 1] = 1'b1;
  endfunction

endpackage

// One macro of the photon buffer, code table or histogram banks, known by
// its instance path. Both ports of every macro run on one clock, so both are
// sampled at the rising edge of clk0.
module cdm_sram_checker #(
  parameter int ADDR_WIDTH = 9
) (
  input wire                  clk0,
  input wire                  csb0,
  input wire                  web0,
  input wire [3:0]            wmask0,
  input wire [ADDR_WIDTH-1:0] addr0,
  input wire [31:0]           din0,
  input wire                  csb1,
  input wire [ADDR_WIDTH-1:0] addr1
);

  localparam int ROLE_NONE = 0;
  localparam int ROLE_HALF = 1;
  localparam int ROLE_TABLE = 2;
  localparam int ROLE_BANK = 3;

  localparam int KIND_PASS1 = 1;
  localparam int KIND_PASS2 = 2;
  localparam int KIND_SWEEP = 3;

  localparam int HISTORY = 8;

  string path;
  string name;
  int role = ROLE_NONE;
  int index;
  int epoch = -1;

  // Photon-buffer half
  int fill;
  int last_write;
  int pass;
  int pass_begin;
  int photons;
  int next_address;
  int next_edge;

  // Histogram bank
  int read_tag [HISTORY];
  int read_bin [HISTORY];
  int read_kind [HISTORY];
  bit sweeping;
  int sweep_next;

  initial begin
    // After the testbench has cleared the shared state at time 0
    #1;
    path = $sformatf("%m");
    for (int half = 0; half < 2; half++)
      if (cdm_checks::contains(path, $sformatf("u_photon_buffer.g_half[%0d].u_sram", half))) begin
        role = ROLE_HALF;
        index = half;
        name = $sformatf("photon buffer half %0d", half);
      end
    if (cdm_checks::contains(path, "u_code_table.u_sram_low.")) begin
      role = ROLE_TABLE;
      index = 0;
      name = "code table, shots 0 to 255";
    end
    if (cdm_checks::contains(path, "u_code_table.u_sram_high.")) begin
      role = ROLE_TABLE;
      index = 1;
      name = "code table, shots 256 to 511";
    end
    for (int code = 0; code < 4; code++)
      if (cdm_checks::contains(path, $sformatf("g_code[%0d].u_hist_bank.u_sram", code))) begin
        role = ROLE_BANK;
        index = code;
        name = $sformatf("histogram bank %0d", code);
      end
    case (role)
      ROLE_HALF: cdm_checks::found |= 1 << (cdm_checks::FOUND_HALF + index);
      ROLE_TABLE: cdm_checks::found |= 1 << (cdm_checks::FOUND_TABLE + index);
      ROLE_BANK: cdm_checks::found |= 1 << (cdm_checks::FOUND_BANK + index);
      default: cdm_checks::unplaced++;
    endcase
    restart();
  end

  function automatic void report(input string message);
    cdm_checks::report({name, ": ", message});
  endfunction

  function automatic void restart();
    fill = 0;
    last_write = -1;
    pass = 0;
    sweeping = 1'b0;
    for (int slot = 0; slot < HISTORY; slot++)
      read_tag[slot] = 0;
    if (role == ROLE_HALF)
      cdm_checks::half_in_pass[index] = 1'b0;
  endfunction

  // Photon-buffer half: a zone fills it in order from address 0, then pass 1
  // reads every photon on consecutive edges, and pass 2 reads them again
  // from three edges after the last pass-1 read, one every REASSIGN_CYCLES.
  function automatic void check_half(input int edge_index);
    bit writing;
    bit reading;
    string happened;
    writing = !csb0 && !web0;
    reading = !csb0 && web0;
    cdm_checks::note_clocked(1, edge_index);

    if (!csb1)
      report($sformatf("port 1 selected at core_clk edge %0d, which the photon buffer never uses", edge_index));

    if (pass != 0 && (edge_index > next_edge || (edge_index == next_edge && !reading))) begin
      if (edge_index > next_edge)
        happened = "no edge";
      else if (writing)
        happened = $sformatf("a write of address %0d", addr0);
      else
        happened = "no access";
      report($sformatf("pass %0d, which began at edge %0d with %0d photons stored, has %s at edge %0d, %s %0d",
                       pass, pass_begin, photons, happened, next_edge, "where the schedule reads address",
                       next_address));
      pass = 0;
      cdm_checks::half_in_pass[index] = 1'b0;
    end

    if (writing) begin
      if (pass != 0)
        report($sformatf("written at address %0d at edge %0d, during pass %0d of its zone", addr0, edge_index, pass));
      else if (addr0 != 0 && int'(addr0) != last_write + 1)
        report($sformatf("written at address %0d at edge %0d after address %0d, where a zone fills its half in order",
                         addr0, edge_index, last_write));
      last_write = addr0;
      fill = int'(addr0) + 1;
      cdm_checks::mark(1, edge_index, 1'b1);
      return;
    end
    if (!reading)
      return;

    cdm_checks::mark(1, edge_index, 1'b1);
    if (pass == 0) begin
      if (addr0 != 0 || fill == 0) begin
        report($sformatf("read at address %0d at edge %0d, outside the passes of a zone (%0d photons stored)", addr0,
                         edge_index, fill));
        return;
      end
      if (cdm_checks::half_in_pass[1 - index])
        report($sformatf("pass 1 begins at edge %0d while half %0d is in its passes", edge_index, 1 - index));
      pass = 1;
      pass_begin = edge_index;
      photons = fill;
      next_address = 0;
      next_edge = edge_index;
      cdm_checks::half_in_pass[index] = 1'b1;
    end
    if (int'(addr0) != next_address || edge_index != next_edge) begin
      report($sformatf("pass %0d reads address %0d at edge %0d, where the schedule has address %0d at edge %0d", pass,
                       addr0, edge_index, next_address, next_edge));
      pass = 0;
      cdm_checks::half_in_pass[index] = 1'b0;
      return;
    end

    // Front end: code tables at edge 1, bank reads at 3, writes at 5 or 7
    cdm_checks::note_photon_read(edge_index, pass == 2);
    for (int step = 1; step <= (pass == 2 ? 7 : 4); step++)
      cdm_checks::mark(2, edge_index + step, 1'b1);

    if (next_address == photons - 1 && pass == 1) begin
      pass = 2;
      next_address = 0;
      next_edge = edge_index + 3;
    end else if (next_address == photons - 1) begin
      pass = 0;
      fill = 0;
      cdm_checks::half_in_pass[index] = 1'b0;
    end else begin
      next_address++;
      next_edge = edge_index + (pass == 1 ? 1 : cdm_checks::reassign_cycles);
    end
  endfunction

  // Code table: both SRAMs read at edge 1 of every photon read, and written
  // only by code-table write words, one byte at a time, never at a lookup.
  function automatic void check_table(input int edge_index);
    bit lookup;
    bit pass2;
    lookup = cdm_checks::photon_read_at(edge_index - 1, pass2);
    cdm_checks::note_clocked(2, edge_index);

    if (!csb1)
      report($sformatf("port 1 selected at core_clk edge %0d, which the code table never uses", edge_index));

    if (!csb0 && !web0) begin
      cdm_checks::mark(2, edge_index, 1'b1);
      if (lookup)
        report($sformatf("written at edge %0d, where the photon read at edge %0d needs a lookup", edge_index,
                         edge_index - 1));
      if (!$onehot(wmask0))
        report($sformatf("written at edge %0d with mask %b, not one byte", edge_index, wmask0));
      if (cdm_checks::table_waiting() <= 0)
        report($sformatf("written at edge %0d with no code-table write word waiting", edge_index));
      if (cdm_checks::table_epoch != epoch) begin
        cdm_checks::table_epoch = epoch;
        cdm_checks::table_applied = 0;
      end
      cdm_checks::table_applied++;
    end else if (!csb0) begin
      cdm_checks::mark(2, edge_index, 1'b1);
      if (!lookup)
        report($sformatf("read at edge %0d, one edge after no photon read", edge_index));
    end else if (lookup) begin
      report($sformatf("no lookup at edge %0d for the photon read at edge %0d", edge_index, edge_index - 1));
    end
  endfunction

  // Histogram bank: port 1 reads the bin of a photon at edge 3 or a sweep
  // bin, and port 0 writes the raw half two edges after a pass-1 read, the
  // weighted half four edges after a pass-2 read, and zero two edges after a
  // sweep read. Nothing else selects a port.
  function automatic void check_bank(input int edge_index);
    bit reading;
    bit writing;
    bit pass2;
    int kind;
    int due_kind;
    int due_bin;
    int due_read;
    int read_slot;
    logic [3:0] due_mask;
    reading = !csb1;
    writing = !csb0 && !web0;
    kind = 0;
    cdm_checks::note_clocked(2, edge_index);

    if (!csb0 && web0)
      report($sformatf("port 0 read at core_clk edge %0d, where the banks read on port 1 only", edge_index));

    if (sweeping) begin
      if (reading && int'(addr1) == sweep_next) begin
        kind = KIND_SWEEP;
      end else begin
        report($sformatf("sweep stopped at edge %0d: bin %0d not read", edge_index, sweep_next));
        sweeping = 1'b0;
      end
    end
    if (reading && kind == 0) begin
      if (cdm_checks::photon_read_at(edge_index - 3, pass2)) begin
        kind = pass2 ? KIND_PASS2 : KIND_PASS1;
      end else if (addr1 == 0) begin
        kind = KIND_SWEEP;
        sweeping = 1'b1;
        cdm_checks::empty_ends_swept = cdm_checks::empty_zone_ends;
      end else begin
        report($sformatf("port 1 reads bin %0d at edge %0d, with no photon read at edge %0d and no sweep", addr1,
                         edge_index, edge_index - 3));
      end
    end
    if (kind == KIND_SWEEP) begin
      if (addr1 == cdm_checks::LAST_BIN)
        sweeping = 1'b0;
      else
        sweep_next = int'(addr1) + 1;
    end
    if (reading) begin
      cdm_checks::mark(2, edge_index, 1'b1);
      read_tag[cdm_checks::slot(edge_index) % HISTORY] = edge_index + 1;
      read_bin[cdm_checks::slot(edge_index) % HISTORY] = addr1;
      read_kind[cdm_checks::slot(edge_index) % HISTORY] = kind;
    end

    // The write that the schedule has at this edge, if any
    due_kind = 0;
    due_bin = 0;
    due_read = 0;
    due_mask = 4'b0000;
    for (int lag = 2; lag <= 4; lag += 2) begin
      read_slot = cdm_checks::slot(edge_index - lag) % HISTORY;
      if (cdm_checks::holds(read_tag[read_slot], edge_index - lag) && due_kind == 0) begin
        case (read_kind[read_slot])
          KIND_PASS1: if (lag == 2) begin due_kind = KIND_PASS1; due_mask = 4'b0011; end
          KIND_PASS2: if (lag == 4) begin due_kind = KIND_PASS2; due_mask = 4'b1100; end
          KIND_SWEEP: if (lag == 2) begin due_kind = KIND_SWEEP; due_mask = 4'b1111; end
          default: ;
        endcase
        if (due_kind != 0) begin
          due_bin = read_bin[read_slot];
          due_read = edge_index - lag;
        end
      end
    end

    if (writing) begin
      cdm_checks::mark(2, edge_index, 1'b1);
      if (due_kind == 0)
        report($sformatf("bin %0d written with mask %b at edge %0d, outside pass 1, pass 2 and the sweep", addr0, wmask0,
                         edge_index));
      else if (int'(addr0) != due_bin || wmask0 != due_mask)
        report($sformatf("bin %0d written with mask %b at edge %0d, where the read at edge %0d has bin %0d with mask %b",
                         addr0, wmask0, edge_index, due_read, due_bin, due_mask));
      else if (due_kind == KIND_SWEEP && din0 != 32'd0)
        report($sformatf("sweep writes %08h to bin %0d at edge %0d, not zero", din0, addr0, edge_index));
    end else if (due_kind != 0) begin
      report($sformatf("no write of bin %0d at edge %0d after its read at edge %0d", due_bin, edge_index, due_read));
    end
  endfunction

  always @(posedge clk0) begin : check
    int edge_index;
    if (!cdm_checks::live || epoch != cdm_checks::core_resets) begin
      restart();
      epoch = cdm_checks::core_resets;
    end
    if (cdm_checks::live && role != ROLE_NONE) begin
      edge_index = cdm_checks::edge_now();
      case (role)
        ROLE_HALF: check_half(edge_index);
        ROLE_TABLE: check_table(edge_index);
        default: check_bank(edge_index);
      endcase
    end
  end

endmodule

`endif
