r24: sign-off run for release 1.2 with ts_clk spares
====================================================

``make spares`` and then ``make ECO=2 signoff SIGNOFF_ARGS=--record`` ran on a
clean clone of b550951 with an empty build folder, at 8 threads. The routed
DEFs of 1.0 and 1.1 came out byte for byte those of the main build (and so
of r15 and r18), and that of 1.2 byte for byte the main build's, on which
the checks of r23 ran. The three releases took about 10 minutes, the
sign-off run 27.

.. code-block:: text

   PASS  lock size design structure crossings equiv antenna bench placement grid
   PASS  coverage parasitics electrical slack corners gatesim frozen power macros
   PASS  clocks constrained sdc exceptions routing ir rtl lvs drc goals
   OPEN  mutants      1 of 2 items passed (25 of 30, the same survivors as 1.1)
   N/A   rebuilt levels faults; record (18 figures written)
   figures: synth_cells=13069 power_mw=92.826 setup_slack_ns=0.63068
            hold_slack_ns=0.095966 cell_area_um2=2.5647e+05 wire_length_um=1.9272e+06
   SIGNOFF OPEN cdm_engine_spares (not signed off): 29 passed; open: mutants

The release run (``signoff run signoff/cdm_engine_spares.toml --release``)
ran on the same build after the figures were recorded at e596803. It
applies the release bars, under which an open item fails:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 499 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL cdm_engine_spares (not signed off): 30 passed; failed: mutants

Frozen
------

.. code-block:: text

   PASS  frozen   7 of 7 items passed
         clock_tree: frozen.except allows 114 changes
         logic: frozen.except allows 118 changes (the spares and the 39
           registers whose scan input now comes from a spare)
   PASS  goals    cells_moved 0, cells_resized 0, cells_added 915 (1,113 with
                  the 198 diodes), nets_rerouted 475 (at most 475)

The 475 nets are exactly those that gained or lost a pin. The 37 leaf nets
among them that gained a spare or a new leaf keep every old shape, which
the first routing session checks. Two of the others are ts_clk storage
outputs whose scan input a spare took (``u_intake.u_stamp_fifo`` registers
ahead of ``memory[13][10]`` and ``memory[8][24]``).

Clock arrival and port timing against 1.1
-----------------------------------------

``make ECO=2 check-clock-moves`` passes:

.. code-block:: text

   region       corner  sinks   change  pin
   ts_clk       ss         30    +11.9  u_intake.u_stamp_fifo.u_read_pointer_sync.meta[2]
   ungated      ss        263    +11.6  u_config.u_sequencer.read_address[1]
   gate 4       ss        753    +10.8  u_readout.window_first[3]
   gate 2       ss       1416    +10.2  g_code[0].u_hist_bank.history_word[0][25]
   gate 1, gate 3, host_clk, records, fields, ts storage   within 9.7 ps at ss
   every region at ff                                      within 5.3 ps
   ports (scan ports in shift mode): scan_in[2] setup +3.8 and hold -3.8,
     result_data[5] setup -2.1, stamp ports within 1.4, resets within 0.1
   scan ports in func mode, not judged: up to -21.9 ps (scan_in[6])
   PASS

The trees stay within their targets: core_clk 2.860 to 3.409 ns at ss (skew
0.549 ns of 0.60), host_clk 2.130 to 2.522 ns (0.392 of 0.50) and ts_clk
2.291 to 2.668 ns (0.377 of 0.50, against 0.107 in r22, since its four
spares hang one level below a leaf). The slowest clock edge is 0.129 ns at
tt, against the 150 ps limit.

Spares
------

From ``make ECO=2 check-spares`` and ``reports/spare_plan.rpt``:

.. code-block:: text

   gate clusters      66 (594 gates, 2.91% of logic), worst reach 190.7 of 200 um
     by region        config 11, core 5, hist 33, intake 11, reassign 2, result 1, table 3
   flip-flop sites    39 (78 flip-flops): ungated 7, gate 1 3, gate 2 16, gate 3 5,
                      gate 4 5, ts_clk 2, host_clk 1; 35 on new leaf buffers (8 clkbuf_8)
   scan cells         61 scan-hop buffers (buf_4), 2 delay cells ahead of the ts_clk spares,
                      one lockup latch
   reach per tree     beyond 200 um: ungated 59 (469 um), host_clk 23 (374 um), gate 4 16
                      (224 um), gate 2 13 (653 um), ts_clk 6 (651 um), gate 3 2 (202 um);
                      gate 1 within 179 um
   scan chains        472, 474, 484, 507, 508, 507, 501, 485 (1.1: 468 to 508); order of 1.1 kept
   FAIL (listed in signoff/pending, spares-reach)

Every other item of the spare check passes. 119 flip-flops have no spare
of their tree within 200 um, against 638 in r22: the ts_clk storage is now
covered, and the six ts_clk registers left out are the status synchroniser
and its neighbours beside the clock root.

Worst paths
-----------

.. code-block:: text

   func ss_100C_1v60 setup: slack +0.631
     from u_reassign.digit6[1][2][2]$_DFF_P_
     to   g_code[1].u_hist_bank.history_word[0][21]$_DFF_P_
   func ff_n40C_1v95 hold: slack +0.096
     from u_intake.u_parser.table_shot[3]$_DFFE_PP_
     to   u_config.table_address[3]$_DFFE_PP_
     launch clock 1.014, capture clock 1.221 (r22: 1.014 and 1.219)
   shift ss_100C_1v60 hold: slack +0.525; shift ff_n40C_1v95 hold: +0.096 (the func path)
   Static IR drop: VPWR 0.816 mV (0.05%), VGND 0.747 mV (0.04%) at 92.8 mW

Both worst paths are those of r18 and r22; the hold path lost 1.2 ps as its
capture clock moved 2 ps. Idle standard-cell power is 13.6% of full load at
ss (2.555 of 18.835 mW) and 12.9% at ff.

Own checks
----------

.. code-block:: text

   own checks passed: check-clocks test-check-clocks scan-shift test-scan-shift reset-x
     test-reset-x idle-power test-idle-power check-floorplan test-check-floorplan
     handoff-set test-handoff gate-windows test-gate-windows check-clock-moves
     test-clock-moves test-check-spares
   own checks failed: check-spares (listed in signoff/pending)
   idle / full load at ss: 0.136, at ff: 0.129 (limit 0.150)

Each damaged copy of ``test-check-spares`` is caught on this layout.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (1.1)
     - r22 (1.2)
     - r24 (1.2)
   * - sign-off
     - OPEN, mutants
     - OPEN, mutants
     - OPEN, mutants
   * - cells added (without diodes), nets routed
     - 822, 3,440
     - 888, 449
     - 915, 475
   * - worst move of an existing sink, ss
     - 26 ps (host_clk, against 1.0)
     - 11.7 ps
     - 11.9 ps
   * - worst port slack move
     - 219 ps (against 1.0)
     - 4.0 ps
     - 3.8 ps (scan ports in shift mode)
   * - flip-flops without a spare of their tree within 200 um
     - no spares
     - 638 (ts_clk 525)
     - 119 (ts_clk 6)
   * - setup, hold
     - +0.631, +0.099 ns
     - +0.632, +0.097 ns
     - +0.631, +0.096 ns
   * - core_clk, ts_clk skew at ss
     - 0.268, 0.106 ns
     - 0.549, 0.107 ns
     - 0.549, 0.377 ns
   * - idle power at ss
     - 13.1%
     - 13.4%
     - 13.6%
   * - power at the workload
     - 92.20 mW
     - 92.78 mW
     - 92.83 mW
