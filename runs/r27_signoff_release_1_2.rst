r27: sign-off run for release 1.2 with the spares of r26
========================================================

``make spares`` and then ``make ECO=2 signoff SIGNOFF_ARGS=--record`` ran on a
clean clone of 614df15 with an empty build folder, at 8 threads. The routed
DEFs of 1.0 and 1.1 came out byte for byte those of the main build (and so
of r15 and r18), and that of 1.2 byte for byte the main build's. The three
releases took about 14 minutes, the sign-off run 28 and the own checks 6.

A first clean run, at 7cc0fd4, was stopped after the sign-off command had
failed three checks that the plan's new places had tripped:

.. code-block:: text

   FAIL  crossings  1 crossing with no entry: g_code[2].u_hist_bank.history_word[3][23]
                    (core_clk) to spare_host_1_reset (host_clk)
   FAIL  frozen     11 changes not listed, 7 listed names that match no change
   FAIL  electrical spare_gate4_2_reset/SCD 2.513 ns of slew at ss (at most 0.75),
                    hold8173/X 138 fF (at most 81.49)

The first two come from lists that ``scripts/spare_frozen_except.py``
writes from the plan: the registers whose scan input now comes from a
spare, and the core_clk register ahead of the host_clk spares. They were
written again for the new plan, and the goals set to its 1,144 added cells
and 525 changed nets. The third was a scan hop: ``hold8173``, a clkbuf_1
hold buffer of 1.1 that drove the scan input of
``u_result_fifo.memory[8][29]``, now drove the leg to the spare ahead of it,
296 um away through the readout, and the router laid it in 757 um. A leg of
over 160 um through wiring that takes more than half the tracks now takes a
buf_4 10 um from its driver on either side of the spare, as a spare's own
output leg did since r23. ``signoff run --only electrical,frozen,crossings``
then passed on the main build, and 614df15 was run.

.. code-block:: text

   PASS  lock size design structure equiv antenna crossings grid placement bench
   PASS  parasitics electrical coverage corners slack gatesim macros power frozen
   PASS  clocks constrained exceptions sdc ir routing rtl lvs drc goals
   OPEN  mutants      1 of 2 items passed (25 of 30, the same survivors as 1.1)
   N/A   rebuilt levels faults; record (18 figures written)
   figures: synth_cells=13069 power_mw=92.953 setup_slack_ns=0.63483
            hold_slack_ns=0.093958 cell_area_um2=2.5698e+05 wire_length_um=1.9321e+06
   SIGNOFF OPEN cdm_engine_spares (not signed off): 29 passed; open: mutants

The release run (``signoff run signoff/cdm_engine_spares.toml --release``)
ran on the same build after the figures were recorded at 1465ec9. It
applies the release bars, under which an open item fails:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 570 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL cdm_engine_spares (not signed off): 30 passed; failed: mutants

Frozen
------

.. code-block:: text

   PASS  frozen   7 of 7 items passed
         clock_tree: frozen.except allows 127 changes
         logic: frozen.except allows 132 changes (the spares and the 43
           registers whose scan input now comes from a spare)
   PASS  goals    cells_moved 0, cells_resized 0, cells_added 946 (1,144 with
                  the 198 diodes), nets_rerouted 525 (at most 525)

The 525 nets are exactly those that gained or lost a pin: 42 leaf nets that
gained a spare or a new leaf, which keep every old shape, 38 new leaf nets,
routed in a session of their own, and 445 tie, scan-hop and lockup nets.

Clock arrival and port timing against 1.1
-----------------------------------------

``make ECO=2 check-clock-moves`` passes:

.. code-block:: text

   region       corner  sinks   change  pin
   ungated      ss        263    +12.8  u_config.u_sequencer.read_address[1]
   gate 4       ss        753    +12.0  u_readout.best_raw[3][1]
   ts_clk       ss         30    +11.8  u_intake.u_stamp_fifo.u_read_pointer_sync.meta[2]
   records      ss        355    +11.5  u_config.table_address[8]
   gate 2       ss       1416    +10.9  u_code_table.front_coarse[8]
   gate 1, gate 3, host_clk, fields, ts storage   within 9.9 ps at ss
   every region at ff                             within 5.6 ps
   ports (scan ports in shift mode): scan_in[2] setup +3.7 and hold -3.6,
     result_data[5] setup -2.8, stamp ports within 1.5, result_ready within 1.6
   scan ports in func mode, not judged: up to -9.3 ps (scan_in[1])
   PASS

The trees stay within their targets: core_clk 2.861 to 3.419 ns at ss (skew
0.558 ns of 0.60), host_clk 2.131 to 2.533 ns (0.402 of 0.50) and ts_clk
2.291 to 2.677 ns (0.386 of 0.50). The latest sinks are spares on new leaf
buffers and the host_clk lockup latch. The slowest clock edge is 0.145 ns at
tt, at ``scan_lockup_spare_0/GATE_N``, against the 150 ps limit.

Spares
------

From ``make ECO=2 check-spares`` and ``reports/spare_plan.rpt``:

.. code-block:: text

   gate clusters      66 (594 gates, 2.90% of logic), worst reach 190.7 of 200 um
     by region        config 11, core 5, hist 33, intake 11, reassign 2, result 1, table 3
   flip-flop sites    44 (88 flip-flops): gate 4 6, ungated 9, gate 1 3, gate 2 16,
                      gate 3 6, ts_clk 2, host_clk 2; 38 new leaf buffers
                      (22 clkbuf_4, 16 clkbuf_8), two sites share one
   scan cells         69 scan-hop buffers (buf_4), 2 delay cells ahead of the ts_clk
                      spares, one lockup latch
   reach per tree     beyond 200 um: host_clk 21 (335 um), gate 4 10 (208 um),
                      gate 2 9 (653 um), ts_clk 6 (651 um), gate 3 1 (202.5 um);
                      ungated within 188 um, gate 1 within 179 um
   scan chains        472, 478, 490, 507, 508, 507, 499, 487 (1.1: 468 to 508);
                      order of 1.1 kept
   FAIL (listed in signoff/pending, spares-reach)

Every other item of the spare check passes, and each damaged copy of
``test-check-spares`` is caught on this layout.

Worst paths
-----------

.. code-block:: text

   func ss_100C_1v60 setup: slack +0.635
     from u_reassign.digit6[1][2][2]$_DFF_P_
     to   g_code[1].u_hist_bank.history_word[0][21]$_DFF_P_
   func ff_n40C_1v95 hold: slack +0.094
     from u_intake.u_parser.table_shot[3]$_DFFE_PP_
     to   u_config.table_address[3]$_DFFE_PP_
     launch clock 1.014, capture clock 1.222 (r24: 1.014 and 1.221)
   shift ss_100C_1v60 hold: slack +0.524; shift ff_n40C_1v95 hold: +0.094 (the func path)
   Static IR drop: VPWR 0.816 mV (0.05%), VGND 0.747 mV (0.04%) at 93.0 mW

Both worst paths are those of r18 and r24. The hold path's capture register
lies in the records region, whose sinks moved by up to 3.6 ps at ff (1.6 ps
in r24), and the path lost 2 ps of slack against r24. Idle standard-cell power is 13.8% of full load at ss
(2.616 of 18.941 mW) and 13.2% at ff.

Own checks
----------

.. code-block:: text

   own checks failed: check-spares (listed in signoff/pending)
   all others passed: check-clocks test-check-clocks scan-shift test-scan-shift reset-x
     test-reset-x idle-power test-idle-power check-floorplan test-check-floorplan
     handoff-set test-handoff gate-windows test-gate-windows check-clock-moves
     test-clock-moves test-check-spares
   idle / full load at ss: 0.138, at ff: 0.132 (limit 0.150)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (1.1)
     - r24 (1.2)
     - r27 (1.2)
   * - sign-off
     - OPEN, mutants
     - OPEN, mutants
     - OPEN, mutants
   * - cells added (without diodes), nets routed
     - 822, 3,440
     - 915, 475
     - 946, 525
   * - spare flip-flop sites
     - none
     - 39
     - 44
   * - worst move of an existing sink, ss
     - 26 ps (host_clk, against 1.0)
     - 11.9 ps
     - 12.8 ps
   * - worst port slack move
     - 219 ps (against 1.0)
     - 3.8 ps
     - 3.7 ps (scan ports in shift mode)
   * - flip-flops without a spare of their tree within 200 um
     - no spares
     - 119 (ungated 59)
     - 47 (ungated 0)
   * - setup, hold
     - +0.631, +0.099 ns
     - +0.631, +0.096 ns
     - +0.635, +0.094 ns
   * - core_clk, host_clk, ts_clk skew at ss
     - 0.268, 0.072, 0.106 ns
     - 0.549, 0.392, 0.377 ns
     - 0.558, 0.402, 0.386 ns
   * - slowest clock edge at tt
     - 0.118 ns
     - 0.129 ns
     - 0.145 ns
   * - idle power at ss
     - 13.1%
     - 13.6%
     - 13.8%
   * - power at the workload
     - 92.20 mW
     - 92.83 mW
     - 92.95 mW
