r20: sign-off run for release 1.2 (spare cells)
===============================================

``make spares`` and then ``make ECO=2 signoff SIGNOFF_ARGS=--record`` ran on a
clean clone with an empty build folder, the layout at 63b5a75 and the
sign-off at 7cfc24d (whose changes since are the crossing entry, the supply
rules of the DEF sessions and the pending rows). ``make spares`` rebuilt
release 1.0 and release 1.1, whose routed DEFs came out byte for byte
those of the builds of r15 and r18, and then ran the spare stages on the
routed database of 1.1. The DEF of 1.2 came out byte for byte that of the
main build folder, which ran the same stages apart. The spare stages took about 7 minutes at 8 threads, the
sign-off run 31 and the own checks 15. The hand-off set was built again at
ade383a after the spare list's check was split from the reach check, and
the release run (``signoff run signoff/cdm_engine_spares.toml --release``)
ran on the same build at that commit.

.. code-block:: text

   PASS  lock size design structure equiv crossings bench grid parasitics electrical
   PASS  antenna corners slack placement coverage clocks constrained sdc exceptions
   PASS  frozen macros power gatesim routing ir rtl lvs drc goals
   OPEN  mutants      1 of 2 items passed (25 of 30, the same 54 mutants and verdicts as 1.1)
   N/A   rebuilt levels faults; record (18 figures written)
   figures: synth_cells=13069 power_mw=92.731 setup_slack_ns=0.63344 hold_slack_ns=0.09919
            cells_added=797 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=385
            placed_cells=21682 cell_area_um2=2.5571e+05 drc_violations=0
   SIGNOFF OPEN cdm_engine_spares (not signed off): 29 passed; open: mutants
   own checks passed: check-clocks test-check-clocks scan-shift test-scan-shift reset-x
     test-reset-x idle-power test-idle-power check-floorplan test-check-floorplan
     test-handoff gate-windows test-gate-windows test-clock-moves test-check-spares,
     and handoff-set at ade383a
   own checks failed: check-clock-moves check-spares (listed in signoff/pending)

The release run applies the release bars, under which an open item fails:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 543 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL cdm_engine_spares (not signed off): 30 passed; failed: mutants

The mutants check draws the same 54 mutants as for 1.1, with the same
verdicts, since the design and bench are those of 1.1; the row of
``signoff/pending`` covers all three configurations.

Frozen
------

.. code-block:: text

   PASS  frozen   7 of 7 items passed
         outline, pins, pin_order, placement: 0 changes
         clock_tree: frozen.except allows 97 changes (the spare flip-flops,
           the 16 new leaf buffers and the lockup latch)
         logic: frozen.except allows 113 changes (the spares and the 32
           registers whose scan input now comes from a spare)
   PASS  goals    cells_moved 0, cells_resized 0, cells_added 797 (at most 983),
                  nets_rerouted 385 (at most 385)

The spare stages added 983 cells, of which the sign-off counts 797 (it
leaves the 186 diodes out), and routed 385 nets, exactly those that gained
or lost a pin: 319 new ones (ties, spare outputs, new leaf nets, the
latch's output) and 66 of 1.1 (34 leaf nets that gained a spare or a new
leaf, and the scan hops that a spare cut). The NETS entries of the other
21,134 nets of 1.1 are byte for byte those of r18, clock nets included.

Spares
------

From ``make ECO=2 check-spares`` and ``reports/spare_plan.rpt``:

.. code-block:: text

   gate clusters      62 (558 gates, 2.74% of 20,358 logic cells), worst reach 194.0 of 200 um
     by region        config 7, core 5, hist 30, intake 14, readout 1, reassign 1, result 2, table 2
     by cell          inv_2 124, nand2_2 62, nor2_2 62, a21oi_2 62, o21ai_2 62, mux2_2 62,
                      xor2_2 62, dlygate4sd3_1 62, conb_1 62 (+80 beside the flip-flops), diode_2 186
   flip-flop sites    40 (80 flip-flops, sdfrtp_2 and sdfstp_2), on 16 new leaf buffers where
                      no free-running leaf reaches; farthest 41.1 um from an existing leaf
     by tree          ungated 10 flip-flops, gate 1 none, gate 2 30, gate 3 10, gate 4 12,
                      ts_clk 8, host_clk 10
   reach per tree     ungated 535 um (110 beyond 200), gate 1 no spare (40), gate 2 833 um (74),
                      gate 3 183 um, gate 4 228 um (20), ts_clk 179 um, host_clk 255 um (10)
   scan chains        470, 482, 488, 507, 508, 507, 495, 483 (1.1: 468 to 508); order of 1.1 kept

The gate clusters meet the plan. The flip-flop sites do not: 254 flip-flops
have no spare of their own tree within 200 um (``signoff/pending``,
spares-reach). In the readout and the result FIFO no flip-flop fits under
the held met1, and west of the code tables ten planned sites found no
chain with room within the 320 um that a spare's output drives, and were
not built (r19).

Clock arrival and port timing against 1.1
-----------------------------------------

``make ECO=2 check-clock-moves`` (the clock report by region of both
layouts, every sink's late arrival without derates):

.. code-block:: text

   region       corner  sinks   change  pin
   gate 2       ss       1416    +31.7  g_code[0].u_hist_bank.word5[16]
   gate 3       ss        361    +23.9  u_reassign.digit6[2][3][4]
   gate 4       ss        753    +40.5  u_readout.best_raw[0][5]
   host_clk     ss         60    +61.5  u_result_fifo.reset_delay[0]
   ts_clk       ss         30    +37.2  u_intake.u_stamp_fifo.u_ts_status_sync.meta[2]
   ungated      ss        263    +29.2  u_config.u_sequencer.sweep_start
   records, fields, ts storage, gate 1  within 4.7 ps at ss
   host_clk     ff         60    +27.2  u_result_fifo.reset_delay[0]
   every other region at ff             within 16.4 ps
   ports: stamp_ready setup -34.7 ps, stamp_valid hold -23.3 ps, ts_rst_n +10.2 ps,
          result_data[6] -7.8 ps at ss; scan ports up to 513 ps
   FAIL (113 sinks over 20 ps at ss, 6 at ff)

Every sink that moved by more than 20 ps hangs on one of the 34 leaf nets
that gained a spare or a new leaf and were routed again; the 3,479 sinks
on held nets moved by 7.7 ps at most at ss and 2.7 ps at ff. The scan
ports' budgets in functional mode count from the mean arrival of their
chain's registers, which the new sinks shift. The comparison was seen to
fail on damaged copies (``make test-clock-moves``) and, before this
release, on 1.0 against 1.1, where host_clk's latest sink had moved by
25.2 ps.

The trees stay within their targets with the spares: core_clk 2.860 to
3.433 ns at ss (skew 0.573 ns of 0.6), host_clk 2.131 to 2.586 ns (0.455
of 0.5) and ts_clk 2.291 to 2.712 ns (0.421 of 0.5). The latest sinks are
spares on the new leaf buffers, one level below their feeders.

Worst paths
-----------

.. code-block:: text

   func ss_100C_1v60 setup: slack +0.633
     from u_reassign.digit6[1][2][2]$_DFF_P_
     to   g_code[1].u_hist_bank.history_word[0][21]$_DFF_P_
   func ff_n40C_1v95 hold: slack +0.099
     from u_intake.u_parser.table_shot[3]$_DFFE_PP_
     to   u_config.table_address[3]$_DFFE_PP_
   shift ss_100C_1v60 hold: slack +0.518; shift ff_n40C_1v95 hold: +0.099 (the func path)
   Static IR drop: VPWR 0.816 mV (0.05%), VGND 0.747 mV (0.04%) at 92.7 mW

Both worst paths are r18's. Idle standard-cell power is 14.0% of full load
at ss (2.627 of 18.745 mW) and 13.3% at ff, against 13.1% and 12.5% in r18:
the free-running spares sample their scan input every cycle, since their
scan enable is tied high.

The hold path of r18, edge by edge
----------------------------------

r18 put the drop of the worst hold slack from +0.111 to +0.099 ns down to
the new leaf buffers of 1.1 without comparing edges. Both paths were timed
in both layouts with sign-off's set-up (ff, func, derates, extracted
parasitics), which reproduces both records to 0.1 ps:

.. code-block:: text

   path                                     layout  launch   data    capture  slack
   table_shot[3] -> table_address[3] (r18)  1.0     1.0063   0.2146  1.1617   +0.1468
                                            1.1     1.0105   0.2147  1.2135   +0.0992
   buffer_data[1] -> photon data[1] (r15)   1.0     1.0063   0.2164  1.1334   +0.1109
                                            1.1     1.0104   0.2165  1.1351   +0.1134

   changed edges of the r18 path (ps)                                  1.0    1.1
   capture clkbuf_0 of the record gate's cluster 6290 (5 -> 10 loads)  157.5  193.1  +35.6
   capture its net to clkbuf_leaf_0 of that cluster                      5.5   10.5   +5.0
   capture clkbuf_leaf_0 (input slew 101 -> 152 ps)                    131.1  142.3  +11.2
   launch  clkbuf_0 of the field gate's cluster 6293 (10 -> 11 loads)  159.5  162.2   +2.7
   launch  clkbuf_leaf_1 of that cluster                               114.9  116.1   +1.2

The worst path changed; no path lost 12 ps. The record gate's cluster
driver gained eco1_clock_leaf_0 to 4 (five clkbuf_16 inputs, 39.8 fF) and its
net was routed again (75.3 to 104.1 fF of wire), so the capture clock of
the code-table write fields came 51.8 ps later, while their launching
registers sit on the field gate's tree, which gained one leaf (4.3 ps).
The path lost 47.6 ps, from +0.147 to +0.099 ns; r15's path gained 2.5 ps.
Release 1.2 holds these nets and moves this path by under 1 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.1)
     - r20 (release 1.2)
   * - setup slack, worst (ns)
     - +0.631
     - +0.633
   * - hold slack, worst (ns)
     - +0.099
     - +0.099
   * - cells placed
     - 20,699
     - 21,682
   * - cells added by the ECO, nets routed again
     - 822, 3,440
     - 797 (983 with diodes), 385 (exactly the changed nets)
   * - core_clk insertion at ss, skew
     - 2.859 to 3.127 ns, 0.268 ns
     - 2.860 to 3.433 ns, 0.573 ns (spares on new leaves)
   * - host_clk and ts_clk skew at ss
     - 0.072 ns, 0.106 ns
     - 0.455 ns, 0.421 ns
   * - idle power at ss and ff
     - 13.1%, 12.5%
     - 14.0%, 13.3%
   * - power at the workload (estimate)
     - 92.20 mW
     - 92.73 mW
   * - static IR drop, VPWR and VGND
     - 0.816 mV, 0.747 mV
     - 0.816 mV, 0.747 mV
   * - scan chains
     - 468 to 508
     - 470 to 508

Picture
-------

``runs/cdm_engine_spares.png`` (``make ECO=2 build/spares/8_route.png``)
shows the SRAM rows with the gate clusters in the first highlight colour
(green) and the flip-flop sites in the second (yellow).

Not run or not met
------------------

The reach of the spare flip-flops and the clock and port moves are open
(``signoff/pending``). The spare check's hand-off list mode got its case in
``make test-check-spares`` (a list with one spare left out) after this run,
at a later commit; in the main build the test passes its 13 runs. The sign-off of releases 1.0 and 1.1 was not run
again; their layouts were rebuilt here byte for byte as inputs of 1.2.
