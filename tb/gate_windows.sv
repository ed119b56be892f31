// Clock windows of gates 3 and 4 at the kit's clock-gate cell, bound into the testbench
`include "tb/models/cdm_schedule_checks.v"
`timescale 1ns/1ps

package cdm_gate_windows;

  localparam int RING = 1024;
  localparam int LAST_BIN = 511;
  localparam int PACKET_WORDS = 9;

  // Before and After columns of the clock-gating table, gate 3 then gate 4
  localparam int EARLY [2] = '{2, 3};
  localparam int LATE [2] = '{2, 6};

  // Edges of a pass-2 read at which gate 3 is used
  localparam int REASSIGN_FIRST = 5;
  localparam int REASSIGN_LAST = 7;

  // Edges of a sweep read at which gate 4 is used, up to the third edge
  // after the read
  localparam int SWEEP_TAIL = 3;

  // The result FIFO read pointer reaches the core through two core_clk
  // flip-flops, and the readout confirms at the edge after. The last word's
  // host_clk edge is counted at the core_clk edge before it.
  localparam int CONFIRM_EDGES = 3;

  // A packet cut or taken during a host reset may be sent again. A packet
  // that the readout still holds is offered again well within this many
  // edges of the release, so the hold is assumed over after that.
  localparam int RESEND_EDGES = 64;

  // An edge is judged this many edges after it, when every use that could
  // explain it is known
  localparam int JUDGE_LAG = 10;

  localparam int HOLD_NONE = 0;
  localparam int HOLD_PACKET = 1;
  localparam int HOLD_CONFIRM = 2;
  localparam int HOLD_UNSURE = 3;

  string gate_names [2] = '{"gate 3 (reassignment)", "gate 4 (readout and result FIFO memory)"};

  int gates_found [2];
  int banks_found;

  // Gate 4 uses, stored as edge + 1 so that 0 means none
  int readout_use [RING];
  int readout_need [RING];

  int epoch = -1;
  int sweep_epoch = -1;
  bit clearing_sweep;
  int hold = HOLD_NONE;
  int hold_from;
  int confirm_edge;

  // Result port
  int words;
  int header_edge;
  bit host_low;
  int host_fall_edge = -1;
  int host_rise_edge = -1;

  // Figures for the summary
  int judged [2];
  int clocked [2];
  int used [2];
  int failures [2];

  function automatic int slot(input int edge_index);
    return edge_index < 0 ? 0 : edge_index % RING;
  endfunction

  function automatic bit holds(input int ring_value, input int edge_index);
    return edge_index >= 0 && ring_value == edge_index + 1;
  endfunction

  // Uses of one epoch only: a core reset drops the packet that the readout holds
  function automatic void follow_epoch();
    if (epoch == cdm_checks::core_resets)
      return;
    epoch = cdm_checks::core_resets;
    hold = HOLD_NONE;
  endfunction

  function automatic void mark_readout(input int edge_index, input bit strict);
    readout_use[slot(edge_index)] = edge_index + 1;
    if (strict)
      readout_need[slot(edge_index)] = edge_index + 1;
  endfunction

  // Sweep read of bank 0, which every bank does at the same edge
  function automatic void sweep_read(input int edge_index, input int bin);
    follow_epoch();
    if (bin == 0) begin
      clearing_sweep = sweep_epoch != epoch;
      sweep_epoch = epoch;
    end
    for (int step = 0; step <= SWEEP_TAIL; step++)
      mark_readout(edge_index + step, 1'b1);
    if (bin == LAST_BIN && !clearing_sweep) begin
      hold = HOLD_PACKET;
      hold_from = edge_index + SWEEP_TAIL;
    end
  endfunction

  // Every core_clk edge while the readout holds a packet is a use, and must
  // be clocked until the packet's last word has been taken. From then on the
  // core's view lags the port's, so the edges are only allowed.
  function automatic void readout_edge(input int edge_index);
    follow_epoch();
    if (hold == HOLD_NONE || edge_index <= hold_from)
      return;
    mark_readout(edge_index, hold == HOLD_PACKET);
    if (hold == HOLD_CONFIRM && edge_index >= confirm_edge)
      hold = HOLD_NONE;
    if (hold == HOLD_UNSURE && !host_low && edge_index >= host_rise_edge + RESEND_EDGES)
      hold = HOLD_NONE;
  endfunction

  // A whole packet taken at the result port. Only a packet whose header came
  // after the sweep can be the packet of that zone.
  function automatic void packet_taken(input int edge_index);
    follow_epoch();
    if (hold != HOLD_PACKET || header_edge <= hold_from)
      return;
    if (host_low || host_fall_edge >= header_edge) begin
      hold = HOLD_UNSURE;
    end else begin
      hold = HOLD_CONFIRM;
      confirm_edge = edge_index + CONFIRM_EDGES;
    end
  endfunction

  // A header offered after a host reset: the readout still held its packet
  function automatic void header_offered();
    follow_epoch();
    if (hold == HOLD_UNSURE)
      hold = HOLD_PACKET;
  endfunction

  function automatic void host_reset(input int edge_index);
    host_low = 1'b1;
    host_fall_edge = edge_index;
    if (hold == HOLD_CONFIRM)
      hold = HOLD_UNSURE;
  endfunction

  function automatic void host_release(input int edge_index);
    host_low = 1'b0;
    host_rise_edge = edge_index;
  endfunction

  function automatic bit pass2_read_in(input int first, input int last);
    bit pass2;
    for (int edge_index = first; edge_index <= last; edge_index++)
      if (cdm_checks::photon_read_at(edge_index, pass2) && pass2)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit used_at(input int region, input int edge_index);
    if (region == 3)
      return pass2_read_in(edge_index - REASSIGN_LAST, edge_index - REASSIGN_FIRST);
    return holds(readout_use[slot(edge_index)], edge_index);
  endfunction

  function automatic bit needed_at(input int region, input int edge_index);
    if (region == 3)
      return used_at(3, edge_index);
    return holds(readout_need[slot(edge_index)], edge_index);
  endfunction

  function automatic void report(input int region, input string message);
    failures[region - 3]++;
    cdm_checks::report({gate_names[region - 3], ": ", message});
  endfunction

endpackage

// One sdlclkp cell. Only the cells of gates 3 and 4 take part.
module cdm_gate_window_check (
  input wire CLK,
  input wire GCLK
);

  import cdm_gate_windows::*;

  string path;
  int region = 0;
  int index;
  int epoch_begin = 0;
  int seen_epoch = -1;
  bit window_reported;
  bit closed_reported;
  int seen [RING];
  int ran [RING];

  initial begin
    // After the testbench has cleared the shared state at time 0
    #1;
    path = $sformatf("%m");
    for (int gate = 3; gate <= 4; gate++)
      if (cdm_checks::contains(path, $sformatf(".u_gate%0d.u_gate.", gate))) begin
        region = gate;
        index = gate - 3;
        gates_found[index]++;
      end
    for (int edge_slot = 0; edge_slot < RING; edge_slot++) begin
      seen[edge_slot] = 0;
      ran[edge_slot] = 0;
    end
  end

  always @(posedge GCLK)
    if (region != 0 && cdm_checks::live)
      ran[slot(cdm_checks::edge_now())] = cdm_checks::edge_now() + 1;

  always @(posedge CLK) begin : window
    int edge_index;
    if (region != 0 && cdm_checks::live) begin
      edge_index = cdm_checks::edge_now();
      if (seen_epoch != cdm_checks::core_resets) begin
        seen_epoch = cdm_checks::core_resets;
        epoch_begin = edge_index;
      end
      seen[slot(edge_index)] = edge_index + 1;
      if (region == 4)
        readout_edge(edge_index);
      if (edge_index - JUDGE_LAG >= epoch_begin)
        judge(edge_index - JUDGE_LAG);
    end
  end

  function automatic void judge(input int edge_index);
    bit clocked_here;
    bit explained;
    int since_last;
    string last_use;
    if (!holds(seen[slot(edge_index)], edge_index))
      return;
    judged[index]++;
    clocked_here = holds(ran[slot(edge_index)], edge_index);
    if (clocked_here)
      clocked[index]++;
    if (used_at(region, edge_index))
      used[index]++;

    if (!clocked_here && needed_at(region, edge_index) && !closed_reported) begin
      report(region, $sformatf("closed at core_clk edge %0d, which its region needs", edge_index));
      closed_reported = 1'b1;
    end
    if (!clocked_here || window_reported)
      return;

    explained = 1'b0;
    for (int other = edge_index - LATE[index]; other <= edge_index + EARLY[index] && !explained; other++)
      explained = used_at(region, other);
    if (explained)
      return;
    since_last = -1;
    for (int other = edge_index - 1; other > edge_index - RING / 2 && other >= 0 && since_last < 0; other--)
      if (used_at(region, other))
        since_last = edge_index - other;
    if (since_last < 0)
      last_use = $sformatf("none in the last %0d edges", RING / 2);
    else
      last_use = $sformatf("the last %0d edges before", since_last);
    report(region, $sformatf("clocked at core_clk edge %0d, with no use of its region from %0d edges before to %0d after (%s)",
                             edge_index, LATE[index], EARLY[index], last_use));
    window_reported = 1'b1;
  endfunction

  final
    if (region != 0)
      $display("GATE WINDOWS %s: %0d edges judged, %0d clocked, %0d used, %0d errors", gate_names[index], judged[index],
               clocked[index], used[index], failures[index]);

endmodule

// Sweep reads, seen at the read port of histogram bank 0: a port-1 read with
// no photon read three edges before
module cdm_sweep_watch (
  input wire       clk0,
  input wire       csb1,
  input wire [8:0] addr1
);

  string path;
  bit active;

  initial begin
    #1;
    path = $sformatf("%m");
    active = cdm_checks::contains(path, "g_code[0].u_hist_bank.u_sram");
    if (active)
      cdm_gate_windows::banks_found++;
  end

  always @(posedge clk0) begin : sweep
    int edge_index;
    bit pass2;
    if (active && cdm_checks::live && csb1 === 1'b0) begin
      edge_index = cdm_checks::edge_now();
      if (!cdm_checks::photon_read_at(edge_index - 3, pass2))
        cdm_gate_windows::sweep_read(edge_index, int'(addr1));
    end
  end

endmodule

// Packets taken at the result port, and the cells found
module cdm_result_watch (
  input wire        host_clk,
  input wire        host_rst_n,
  input wire        result_valid,
  input wire        result_ready,
  input wire [31:0] result_data
);

  import cdm_gate_windows::*;

  initial begin
    #2;
    for (int gate = 3; gate <= 4; gate++)
      if (gates_found[gate - 3] != 1)
        report(gate, $sformatf("%0d clock-gate cells found at u_gate%0d.u_gate, where there must be one",
                               gates_found[gate - 3], gate));
    if (banks_found != 1)
      cdm_checks::report($sformatf("gate windows: %0d bank-0 SRAM macros found, where there must be one", banks_found));
  end

  always @(negedge host_rst_n)
    host_reset(cdm_checks::edge_now());

  always @(posedge host_rst_n)
    host_release(cdm_checks::edge_now());

  // Words are taken as the testbench takes them, also in the first edges of
  // a host reset, before result_valid falls
  always @(posedge host_clk) begin : result_port
    if (result_valid === 1'b1 && result_data[31] && host_rst_n === 1'b1 && cdm_checks::live)
      header_offered();
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      if (result_data[31]) begin
        words = 1;
        header_edge = cdm_checks::edge_now();
      end else if (words > 0) begin
        words++;
      end
      if (words == PACKET_WORDS) begin
        words = 0;
        if (cdm_checks::live)
          packet_taken(cdm_checks::edge_now());
      end
    end
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 cdm_gate_window_check u_window_check (
  .CLK  (CLK),
  .GCLK (GCLK)
);

bind sky130_sram_2kbyte_1rw1r_32x512_8 cdm_sweep_watch u_sweep_watch (
  .clk0  (clk0),
  .csb1  (csb1),
  .addr1 (addr1)
);

bind cdm_engine_tb cdm_result_watch u_result_watch (
  .host_clk     (host_clk),
  .host_rst_n   (host_rst_n),
  .result_valid (result_valid),
  .result_ready (result_ready),
  .result_data  (result_data)
);
