r29: release 1.2 with one more gate 4 site and a repair pass for the router
===========================================================================

r28 found one more gate 4 site for the result FIFO, on a new clkbuf_4 fed
from ``clkbuf_leaf_0_clock_gate4_cluster6288``, but its layout did not
route: the router's rest pass left a short between two new nets 220 um from
that site. This run lands that plan with a fourth routing session for such
nets, and records the sign-off of the new layout.

The short
---------

The two nets were the scan hop ``net5713`` (from ``load_slew5721`` to
``scan_hop_spare_55``) and the tie net of ``spare_config_11``. Both and
every cell and held wire within 20 um of them are the same as in r27, whose
layout routed clean. A second router call, and calls after their wiring had
been removed, ended with the same five violations:

.. code-block:: text

   Cut Short  net5713 spare_config_11_tie_low  (1484.12, 885.46) via
   Short      net5713 spare_config_11_tie_low  (1484.03, 885.46) - (1487.48, 885.60) met1
   detailed route call 2: 5 violations on routed nets

The tie net has to pass from the delay cell's input at x 1493 um westward
under ``load_slew5721``, whose output leaves on the same met1 track. To
see whether the two could route at all among the rest, they were routed
alone in a session with every other net of the rest pass held, on the
layout of r29 and on that of r27 (where they had routed). Both ended the
same with the session-only widening of the held clock and port wiring
(one spacing on clock wires above met1, 0.8 um round the port paths), with
router seeds 1 to 3, with ``-spread_off_track``, and with either net
routed first. Held as drawn, without the widening, both routed clean in
one call. The widening keeps new wires off the old clock and port wiring,
so the two nets now route without it, in a session of their own, and the
clock and port comparison shows what they add.

The fix
-------

``flow/spare_route.tcl`` now hands the nets that the rest pass leaves in
violation after two calls, up to 20 of them, to a repair pass: their
wiring is removed, the rest pass's other wiring is spliced in, and a new
session routes them from new global routes with every other net held and
nothing widened (``build/spares/2_spare_repair.def``). With none left, the
repair pass writes its input unchanged. The plan's third round and its
settings (``SPARE_CROWDED_FEED_LIMIT = 0.95``) are those of r28.

.. code-block:: text

   rest pass:   detailed route call 2: 5 violations on routed nets
                nets left for the repair pass: net5713 spare_config_11_tie_low
   repair pass: held cdm_engine: 21360 nets as special wiring, 2 nets to route,
                0 widened shapes
                detailed route call 1: 0 violations on routed nets

The sign-off run
----------------

``make spares`` and then ``make ECO=2 signoff SIGNOFF_ARGS=--record`` ran on
a clean clone of 7c6890e with an empty build folder, at 8 threads. The
routed DEFs of 1.0 and 1.1 came out byte for byte those of the main build
(and so of r15 and r18), and that of 1.2 byte for byte the trial build's.

.. code-block:: text

   PASS  lock size design structure equiv bench crossings antenna grid placement
   PASS  coverage parasitics gatesim electrical slack corners macros power frozen
   PASS  clocks constrained exceptions sdc routing rtl ir lvs drc goals
   OPEN  mutants      1 of 2 items passed (25 of 30, the same survivors as 1.1)
   N/A   rebuilt levels faults; record (18 figures written)
   SIGNOFF OPEN cdm_engine_spares (not signed off): 29 passed; open: mutants

   frozen   7 of 7 items passed; clock_tree: the except list allows 130 changes,
            logic 135 (the spares and the 44 registers whose scan input now
            comes from a spare)
   goals    cells_moved 0, cells_resized 0, cells_added 952 (1,150 with the
            198 diodes), nets_rerouted 535 (at most 535)

The release run (``signoff run signoff/cdm_engine_spares.toml --release``)
on the same build, with r29's figures recorded, applies the release bars,
under which an open item fails:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 691 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL cdm_engine_spares (not signed off): 30 passed; failed: mutants

Clock arrival and port timing against 1.1
-----------------------------------------

``make ECO=2 check-clock-moves`` passes:

.. code-block:: text

   region       corner  sinks   change  pin
   ungated      ss        263    +12.9  u_config.u_sequencer.read_address[1]
   ts_clk       ss         30    +12.0  u_intake.u_stamp_fifo.u_read_pointer_sync.meta[2]
   gate 4       ss        753    +11.9  u_readout.best_raw[3][0]
   records      ss        355    +11.2  u_config.table_address[3]
   gate 2       ss       1416    +10.8  u_code_table.front_coarse[3]
   gate 1, gate 3, host_clk, fields, ts storage   within 9.5 ps at ss
   every region at ff                             within 5.7 ps
   ports (scan ports in shift mode): scan_in[2] setup +3.6 and hold -3.6,
     result_data[5] setup -2.4, stamp ports within 1.5, result_ready within 1.2
   scan ports in func mode, not judged: up to -24.4 ps (scan_in[6] setup)
   PASS

The trees stay within their targets: core_clk 2.861 to 3.419 ns at ss (skew
0.558 ns of 0.60), host_clk 2.131 to 2.533 ns (0.402 of 0.50) and ts_clk
2.291 to 2.677 ns (0.386 of 0.50). The slowest clock edge is 0.146 ns at
tt, at ``scan_lockup_spare_0/GATE_N``, against the 150 ps limit. In func
mode the scan ports' budgets count from the mean clock arrival, which the
new sinks moved further than in r27 (9.3 ps); those figures are not judged,
since the scan ports carry data only in shift mode.

Spares
------

.. code-block:: text

   gate clusters      66 (594 gates, 2.90% of logic), worst reach 190.7 of 200 um
   flip-flop sites    45 (90 flip-flops): gate 4 7, ungated 9, gate 1 3, gate 2 16,
                      gate 3 6, ts_clk 2, host_clk 2; 39 new leaf buffers
   cells added        1,150 (952 without the 198 diodes); 535 nets routed, 43
                      of them clock leaf nets that keep their wiring
   reach per tree     beyond 200 um: host_clk 21 (335 um), gate 2 9 (653 um),
                      gate 4 6 (205 um), ts_clk 6 (651 um), gate 3 1 (202.5 um);
                      ungated within 188 um, gate 1 within 179 um
   scan chains        472, 478, 490, 507, 508, 507, 501, 487 (1.1: 468 to 508);
                      order of 1.1 kept
   FAIL (listed in signoff/pending, spares-reach)

The new site, ``spare_gate4_7``, goes ahead of
``u_result_fifo.memory[9][18]`` in chain 6 with one scan buffer.

Worst paths
-----------

.. code-block:: text

   func ss_100C_1v60 setup: slack +0.634
     from u_reassign.digit6[1][2][2]$_DFF_P_
     to   g_code[1].u_hist_bank.history_word[0][21]$_DFF_P_
   func ff_n40C_1v95 hold: slack +0.094
     from u_intake.u_parser.table_shot[3]$_DFFE_PP_
     to   u_config.table_address[3]$_DFFE_PP_
   shift ss_100C_1v60 hold: +0.526; shift ff_n40C_1v95 hold: +0.094 (the func path)
   Static IR drop: VPWR 0.816 mV (0.05%), VGND 0.747 mV (0.04%) at 93.0 mW

Idle standard-cell power is 13.8% of full load at ss (2.616 of 18.946 mW)
and 13.2% at ff.

Own checks
----------

.. code-block:: text

   own checks failed: check-spares (listed in signoff/pending)
   all others passed: check-clocks test-check-clocks scan-shift test-scan-shift reset-x
     test-reset-x idle-power test-idle-power check-floorplan test-check-floorplan
     handoff-set test-handoff gate-windows test-gate-windows check-clock-moves
     test-clock-moves test-check-spares

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r27
     - r29
   * - flip-flops beyond 200 um of a spare of their tree
     - 47 (gate 4 10)
     - 43 (gate 4 6)
   * - flip-flop sites, cells added, nets routed
     - 44, 1,144, 525
     - 45, 1,150, 535
   * - largest clock move against 1.1, ss and ff
     - 12.8 ps, 5.6 ps
     - 12.9 ps, 5.7 ps
   * - largest port move against 1.1
     - 3.7 ps
     - 3.6 ps
   * - setup and hold slack (sign-off)
     - +0.635 ns, +0.094 ns
     - +0.634 ns, +0.094 ns
   * - core_clk, host_clk, ts_clk skew at ss
     - 0.558, 0.402, 0.386 ns
     - 0.558, 0.402, 0.386 ns

Not run here: the sign-off of 1.0 and 1.1, whose DEFs did not change.
