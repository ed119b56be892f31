r32: release 1.2 with scan hops through the channels
=====================================================

After r31, 39 flip-flops had no spare of their tree within 200 um. Five
of them were gate 2 registers that the plan had sites for but no chain:
bank 0's four write masks in the bottom strip and the code table's
``read_valid``. This run finds those sites their chains, signs off the new
layout on a clean clone, and makes it release 1.2.

The bottom strip's site
-----------------------

The site, ``spare_gate2_19``, stands in the bottom strip at about
(1351, 31) um on a sibling of ``clkbuf_leaf_3_clock_gate2_cluster6274``.
Every chain with room lies in the trunk or beyond a macro. The plan draws a
long hop's buffers along the way across and then up from each end, and a
sibling's site keeps them off the macros (r30). From the strip that way
runs up through bank 0 or bank 1, so all 212 flip-flops in chains with room
failed on the macros alone:

.. code-block:: text

   flip-flops in reach, by chain and cause (crowded in, crowded out, on a macro)
   chain 7: 98 (no, no, yes)   chain 1: 64   chain 2: 28   chain 6: 22, all on a macro

A sibling's site now takes, for each leg of a long hop, the shortest of
three ways: across then up, up then across, or across to a channel between
two macros of a row, along the channel and across again. Every buffer must
lie off the macros, and every 10 um of the way in wiring under 80% of the
tracks. The site then went ahead of ``g_code[1].u_hist_bank.write_mask[1]``
in chain 7, with five buffers on the leg from the trunk, down the channel
between the two lower hist banks (x 2011 um) and along the strip, and four
on the leg along the strip to the write mask. ``spare_gate2_18`` in the top
strip changed its way in the same step, to chain 6 through the channel
between the upper code table and bank 2, with eight buffers instead of
ten.

The code table's site
---------------------

``spare_gate2_6`` near (1064, 891) um, the site for ``read_valid``, found no
chain by the way across and then up through wiring under 80%. A site that
finds none by that way now tries the other two, and it went ahead of
``g_code[2].u_hist_bank.word6[22]`` in chain 2 with six buffers. Sites that
found a chain before keep their hops.

Trials
------

Each trial ran the spare stages at 8 threads on a scratch build folder
with the databases of 1.0 and 1.1 and was judged by ``make ECO=2
check-clock-moves`` and ``make ECO=2 check-spares``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Beyond 200 um
     - Largest clock move, ss and ff
     - Largest port move
   * - r31 (the layout of r30 with the join fixed)
     - 39
     - 12.9 ps, 5.7 ps
     - 3.7 ps
   * - channel ways for sibling sites
     - 35 (gate 2 1)
     - 12.8 ps, 5.7 ps
     - 3.7 ps
   * - and for sites without a chain
     - 34 (gate 2 none)
     - 13.0 ps, 5.7 ps
     - 3.9 ps

A third trial aimed the landing of a site's flip-flops at the nearest
register left beyond reach, within 20 um of the site's point, for gate 4's
last six (200 to 205 um) and gate 3's last one (202.5 um). The plan found
no new site. Around those registers held wiring takes 55 to 98% of the
tracks in 20 um bins, and where it takes less (x 1860 to 1900 um, y 910 to
960 um) no flip-flop fits with its pins clear of the held met1 and met2.
That change was dropped.

The bottom sibling's join
-------------------------

The first sign-off run, on a clean clone of 9aa3122, failed the routing
check at the bottom sibling's join:

.. code-block:: text

   FAIL  routing  rules/Cut_Short/mcon: 1: clknet_2_0__f_clock_gate2_cluster6274
                  at 1387.590 126.990 um

There the router had brought the branch to the leaf's input pin on met1
and ended it with an mcon on the very place of the parent's own mcon, so
the joined net held two cuts on one spot, which the router's check takes
for a short. The splice now drops a via of the branch that lies on the
place of one of the parent's, and stops on a branch mcon within 1 um of
the parent's that it has no rule for. That run was stopped during DRC and
LVS. Its other checks had passed, frozen and goals among them, with the
mutants open as before.

The sign-off run
----------------

``make spares`` and then ``make ECO=2 signoff SIGNOFF_ARGS=--record`` ran on
a clean clone of de2c019 with an empty build folder, at 8 threads. The
routed DEF of 1.2 came out byte for byte that of the trial build, which
differs from the first run's by the one via at the bottom join.

.. code-block:: text

   PASS  lock size design structure equiv crossings bench antenna placement grid
   PASS  coverage parasitics electrical corners slack frozen power gatesim macros
   PASS  constrained clocks sdc exceptions rtl routing ir lvs drc goals
   OPEN  mutants      1 of 2 items passed (25 of 30, the same survivors as 1.1)
   SIGNOFF OPEN cdm_engine_spares (not signed off): 29 passed; open: mutants

   goals    cells_moved 0, cells_resized 0, cells_added 1,000 (1,201 with the
            201 diodes), nets_rerouted 586 (at most 586)

The release run (``signoff run signoff/cdm_engine_spares.toml --release``)
on the same build, with r32's figures recorded:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 497 s
   PASS  drc          3 of 3 items passed, 1403 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL cdm_engine_spares (not signed off): 30 passed; failed: mutants

Under the release bars an open item fails, so the mutation score, open at
25 of 30 in every release, fails here as in r29.

Spares
------

.. code-block:: text

   gate clusters      67 (603 gates, 2.94% of logic), worst reach 190.7 of 200 um
   flip-flop sites    48 (96 flip-flops): gate 4 7, ungated 9, gate 1 3, gate 2 19,
                      gate 3 6, ts_clk 2, host_clk 2; 42 new leaf buffers, two of
                      them siblings fed from parent nets
   reach per tree     beyond 200 um: host_clk 21 (335 um), gate 4 6 (205 um),
                      ts_clk 6 (651 um), gate 3 1 (202.5 um); gate 2 within 184 um,
                      ungated within 188 um, gate 1 within 179 um
   scan chains        472, 478, 492, 507, 508, 507, 503, 489 (1.1: 468 to 508);
                      order of 1.1 kept
   FAIL (listed in signoff/pending, spares-reach)

Clock arrival and port timing against 1.1
-----------------------------------------

``make ECO=2 check-clock-moves`` passes:

.. code-block:: text

   region       corner  sinks   change  pin
   ungated      ss        263    +13.0  u_config.u_sequencer.read_address[1]
   gate 2       ss       1416    +12.9  u_code_table.data[14]
   ts_clk       ss         30    +12.0  u_intake.u_stamp_fifo.u_read_pointer_sync.meta[2]
   gate 4       ss        753    +11.8  u_readout.best_raw[3][0]
   records      ss        355     +9.8  u_config.table_address[8]
   gate 1, gate 3, host_clk, fields, ts storage   within 9.6 ps at ss
   every region at ff                             within 5.7 ps
   ports (scan ports in shift mode): scan_in[2] setup +3.9 and hold -3.8,
     result_data[5] setup -2.6, stamp ports within 1.5, result_ready within 1.4
   scan ports in func mode, not judged: up to -24.5 ps (scan_in[6] setup)
   PASS

The registers on the leaves of the siblings' parent nets moved by 5.5 to
6.1 ps at ss (12, top strip) and 7.9 to 8.7 ps (7, bottom strip), and by
2.4 to 3.7 ps at ff.

The trees stay within their targets: core_clk 2.861 to 3.419 ns at ss (skew
0.558 ns of 0.60), host_clk 2.131 to 2.533 ns (0.402 of 0.50) and ts_clk
2.291 to 2.677 ns (0.386 of 0.50), as in r29. The slowest clock edge is
0.146 ns at tt, at ``scan_lockup_spare_0/GATE_N``, against the 150 ps limit.

Worst paths
-----------

.. code-block:: text

   func ss_100C_1v60 setup: slack +0.635
     from u_reassign.digit6[1][2][2]$_DFF_P_
     to   g_code[1].u_hist_bank.history_word[0][21]$_DFF_P_
   func ff_n40C_1v95 hold: slack +0.096
     from u_intake.u_parser.table_shot[3]$_DFFE_PP_
     to   u_config.table_address[3]$_DFFE_PP_
   shift ss_100C_1v60 hold: +0.525; shift ff_n40C_1v95 hold: +0.096 (the func path)
   Static IR drop: VPWR 0.816 mV (0.05%), VGND 0.747 mV (0.04%) at 93.0 mW

Idle standard-cell power is 13.8% of full load at ss (2.616 of 19.006 mW)
and 13.1% at ff.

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
     - r29
     - r32
   * - flip-flops beyond 200 um of a spare of their tree
     - 43 (gate 2 9)
     - 34 (gate 2 none)
   * - flip-flop sites, new leaf buffers
     - 45, 39
     - 48, 42
   * - cells added, nets routed
     - 1,150, 535
     - 1,201, 586
   * - largest clock move against 1.1, ss and ff
     - 12.9 ps, 5.7 ps
     - 13.0 ps, 5.7 ps
   * - largest port move against 1.1
     - 3.6 ps
     - 3.9 ps
   * - setup and hold slack (sign-off)
     - +0.634 ns, +0.094 ns
     - +0.635 ns, +0.096 ns
   * - core_clk, host_clk, ts_clk skew at ss
     - 0.558, 0.402, 0.386 ns
     - 0.558, 0.402, 0.386 ns
   * - idle power at ss
     - 13.8% (2.616 of 18.946 mW)
     - 13.8% (2.616 of 19.006 mW)

Not run here: the sign-off of 1.0 and 1.1, whose sources did not change,
and the release run on the first clone, which stopped at the routing check.
