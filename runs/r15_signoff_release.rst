r15: sign-off run for release 1.0
=================================

``make signoff SIGNOFF_ARGS=--record`` ran at 2e4bb5c on a clean clone with
an empty build folder. It rebuilt the flow from synthesis to GDS with the
cluster balance on global routes (r14), ran every check of the sign-off
command with --record, wrote the worst paths and the static drop, and then
ran every own check of that commit. ``make gate-windows test-gate-windows``
followed on the same build at 6dd283d, whose changes since 2e4bb5c are the
gate-window check and documents. The release run (``signoff run
signoff/cdm_engine.toml --release``) ran on the same build at 1005020. A
first release run at 6dd283d also failed the record check, because that
commit did not yet carry the figures that this run recorded. The flow took 2 minutes and the sign-off
run 38, most of it in the DRC deck.

.. code-block:: text

   PASS  lock size design structure crossings equiv bench coverage placement grid
   PASS  antenna parasitics electrical slack corners power rtl gatesim constrained
   PASS  clocks exceptions sdc macros routing ir lvs drc goals
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
                      pass control: 95 % (at least 70), 19 of 20 caught
   figures: synth_cells=12769 cell_area_um2=2.4031e+05 wire_length_um=1.8226e+06
            power_mw=91.97 setup_slack_ns=0.64074 hold_slack_ns=0.11091
   SIGNOFF OPEN cdm_engine (not signed off): 28 passed; open: mutants
   own checks passed: check-clocks test-check-clocks scan-shift test-scan-shift reset-x
     test-reset-x idle-power test-idle-power check-floorplan test-check-floorplan handoff
     test-handoff
   gate-windows: 12 passed, 0 failed
   test-gate-windows: mutant reassign_close: caught by the window check in 12 of 12 runs
                      mutant readout_enable: caught by the window check in 12 of 12 runs

The release run applies the release bars, under which an open item fails:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 766 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL cdm_engine (not signed off): 29 passed; failed: mutants

The mutation score is the one open item. The schedule checks in the SRAM
models catch survivors 12, 17 and 21 of r13. Survivor 19 keeps gate 3 open
after pass 2 and changes nothing but that gate's enable. The sign-off bench
refuses the bind to the clock-gate cell that would show it, so it stays a
survivor there, and ``make test-gate-windows`` catches it outside. The row
stays in signoff/pending with its cause, and the block is not signed off.

Worst paths
-----------

From ``scripts/path_excerpt.py`` on the sign-off reports (slack in ns,
clock latency at the register without the clock edge, with OCV derates):

.. code-block:: text

   func ss_100C_1v60 setup: slack +0.641
     from u_reassign.digit6[1][2][2]$_DFF_P_
     to   g_code[1].u_hist_bank.history_word[0][21]$_DFF_P_
     launch clock 3.128, data 10.226, capture clock 2.830, largest stage _11968_/SUM (sky130_fd_sc_hd__fa_2) 1.136
   func ss_100C_1v60 hold: slack +0.328
     from stamp_data[25] (input port clocked by ts_clk)
     to   u_intake.u_stamp_fifo.memory[7][25]$_DFFE_PP_
     launch clock none (port), data 2.247, capture clock 2.406, largest stage input4507/X (sky130_fd_sc_hd__dlygate4sd3_1) 1.027
   func ff_n40C_1v95 setup: slack +2.987
     from g_code[2].u_hist_bank.history_word[0][7]$_DFF_P_
     to   scan_out[2] (output port clocked by ts_clk)
   func ff_n40C_1v95 hold: slack +0.111
     from u_intake.u_parser.buffer_data[1]$_DFFE_PP_
     to   u_photon_buffer.data[1]$_DFF_P_
     launch clock 1.006, data 0.216, capture clock 1.133, largest stage u_intake.u_parser.buffer_data[1]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_1) 0.216
   shift ss_100C_1v60 setup: slack +19.805
     from scan_lockup_4_1 (negative level-sensitive latch clocked by scan_clk)
     to   u_result_fifo.result_data[8]$_DFF_P_
   shift ss_100C_1v60 hold: slack +0.528
     from u_photon_buffer.lookup_half$_DFF_PP0_
     to   u_photon_buffer.address[1][3]$_DFF_P_
   shift ff_n40C_1v95 setup: slack +22.105
     from u_photon_buffer.g_half[0].u_sram.u_macro
     to   u_code_table.u_sram_high.u_macro
   shift ff_n40C_1v95 hold: slack +0.111
     from u_intake.u_parser.buffer_data[1]$_DFFE_PP_
     to   u_photon_buffer.data[1]$_DFF_P_

The 0.64 ns of setup margin sits in cycle 6 of pass 2, where the four
multipliers form weight_c from n_c and the reciprocal and add it to the
weighted count, and the sum goes through the same-bin forward into the bank's
history register. The data take 10.2 of the 11.9 ns, and the full-adder
cells of the multiplier's carry-save rows dominate (up to 1.14 ns each at
ss). The launching register under gate 3 sees the clock 0.30 ns later than
the capturing one under gate 2, which costs that much as well. Hold is
tightest at ff between the parser's write fields and the photon buffer's
data register (0.111 ns), which lie close together on the same clock. The
stamp inputs keep 0.33 ns of hold at ss behind the delay cells that repair
put at the port. Setup at ff and in shift has large margins.

Clocks
------

Insertion delay from the clock pin without OCV derates, on the extracted
layout (``make check-clocks``):

.. list-table::
   :header-rows: 1

   * - Clock
     - ss insertion (ns)
     - ss skew (ns)
     - ff insertion (ns)
     - ff skew (ns)
     - Limit
   * - core_clk, all regions
     - 2.860 to 3.125
     - 0.265
     - 1.034 to 1.144
     - 0.110
     - 3.5, 0.6
   * - ts_clk
     - 2.290 to 2.397
     - 0.107
     - 0.834 to 0.871
     - 0.037
     - 3.0, 0.5
   * - host_clk
     - 2.121 to 2.176
     - 0.055
     - 0.768 to 0.797
     - 0.030
     - 3.0, 0.5

Every regional gate is one level below the core_clk mux. The slowest clock
edge is 0.183 ns at ss. The global-route stage balanced core_clk in two
rounds: the cluster means went from 2.859 to 3.209 ns, with a target of
3.137 ns, to 2.945 to 3.136 ns.

Power and IR drop
-----------------

Sign-off's power analysis of the workload run gives 91.97 mW at tt_025C_1v80, of
which the eight SRAMs take 67.96 mW: their typical Liberty power (about 28
mW together) and the 5 mW per macro that the specification sets for IR
analysis. Both are estimates. The static drop on that power is:

.. code-block:: text

   VPWR (VDD): worst 0.816 mV, 0.05 %, analysed at 92.0 mW
   VGND (VSS): worst 0.747 mV, 0.04 %, analysed at 92.0 mW

The analysis feeds each rail over all of its met5 pin straps, as the top's
straps will, so the drop is the block's own share of the 3% limit.

Idle standard-cell power (``make idle-power``), with the link up and no zone
in process, against the workload's load window: 2.374 of 18.126 mW at ss
(13.1%) and 3.136 of 25.106 mW at ff (12.5%), against at most 15%.

Other own checks
----------------

Scan shift passed through the eight chains (seven of 468 flip-flops and one
of 469, 3 lockup latches). The four-state reset bench saw stamp_ready and
result_valid known in every cycle in reset and after it, with stamp_ready
rising 523 core_clk cycles after the release. The floorplan check and the
hand-off check passed, and each test target failed its bad inputs as it
must.

Hand-off set
------------

``make handoff`` built the set from this run's database, and its check
passed (excerpt of ``build/flow/handoff-work/logs/check.log``):

.. code-block:: text

   LEF: 2739.76 x 1827.84 um, 93 signal pins, supplies VDD (64 straps), VSS (65 straps), obstructions on li1, met1, met2, met3, met4, nwell, pwell
   pin order: 93 pins, 0 north, 34 east, 25 south, 34 west
   GDS: 95 labels, every LEF pin shape on the pin and drawing layers
   models against the block: setup and hold within 0.005 ns, clock-to-output times the top's derate (0.95 early, 1.05 late) within 2%
   cdm_engine_ss.lib against the block at ss, largest differences (model - block):
     clock_to_output_late    -0.0360 ns at result_data[26]  (block 4.7901 ns)
     setup                   -0.0001 ns at stamp_data[17]   (block 1.4631 ns)
   cdm_engine_ff.lib against the block at ff, largest differences (model - block):
     clock_to_output_late    -0.0138 ns at result_data[26]  (block 1.6505 ns)
     hold                    +0.0000 ns at stamp_data[2]    (block -0.7239 ns)
   func_ss: worst port slack in ns, sign-off constraints (setup, hold), hand-off constraints (setup, hold)
     stamp         1.6730    0.3290    1.6730    0.3290
     result        3.7783    2.0005    3.7783    2.0005
   func_ff: worst port slack in ns, sign-off constraints (setup, hold), hand-off constraints (setup, hold)
     stamp         4.5454    0.3915    4.5454    0.3915
     result        9.1269    0.5450    9.1269    0.5450
   clock table: 26 rows, every region at ss and ff within its limits
   hand-off set agrees with the block

``make test-handoff`` passed 12 of 12 cases, each damaged copy failing the
check as it must.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (42b26cc)
     - r15 (2e4bb5c)
   * - sign-off verdict
     - OPEN, mutants 23 of 30
     - OPEN, mutants 25 of 30
   * - setup, hold (ns)
     - +0.622, +0.116
     - +0.641, +0.111
   * - core_clk insertion at ss (ns)
     - 2.796 to 3.147
     - 2.860 to 3.125
   * - core_clk skew at ss (ns)
     - 0.351
     - 0.265
   * - ts_clk skew at ss (ns)
     - 0.239
     - 0.107
   * - global-route overflow
     - 232 tracks on 222 edges
     - 109 tracks on 105 edges
   * - routed cells, cell area
     - 19,791, 0.2402 mm2
     - 20,139, 0.2403 mm2
   * - power, IR drop
     - 92.36 mW, 0.816 mV
     - 91.97 mW, 0.816 mV
   * - idle power at ss, ff
     - 12.9%, 12.3%
     - 13.1%, 12.5%

Not checked
-----------

The SRAMs' timing and power come from their typical views, so the paths
through them and the power and IR figures are estimates. The gate-level
runs of the bench are without delays, and the scan and reset benches run
with ``-nospecify``. The gate-4 window check allows 3 edges for the packet's
confirmation, which the specification does not state.
