r18: sign-off run for release 1.1
=================================

``make eco`` and then ``make ECO=1 signoff SIGNOFF_ARGS=--record`` ran at
acef3fd on a clean clone with an empty build folder. ``make eco`` rebuilt
release 1.0 from synthesis to GDS, whose routed DEF came out byte for byte
that of r15, applied the patches of ``eco/`` to a copy, synthesized it and
ran the two ECO stages on the routed database of 1.0. The flow and the ECO
took about 9 minutes at 8 threads, the sign-off run 32, most of it in the DRC
deck, and the own checks 4. The release run (``signoff run signoff/cdm_engine_eco.toml --release``)
ran on the same build at e134f7c, whose changes since acef3fd are documents
and the recorded figures.

.. code-block:: text

   PASS  lock size design structure crossings equiv bench grid antenna placement
   PASS  coverage gatesim frozen macros parasitics electrical slack corners power
   PASS  rtl constrained clocks exceptions sdc routing ir lvs drc goals
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   N/A   rebuilt levels faults; record (18 figures written)
   figures: synth_cells=13069 registers=3860 placed_cells=20699 cell_area_um2=2.4704e+05
            cells_added=822 cells_removed=280 cells_moved=0 cells_resized=0 nets_rerouted=3440
            power_mw=92.204 setup_slack_ns=0.63155 hold_slack_ns=0.09920 drc_violations=0
   SIGNOFF OPEN cdm_engine_eco (not signed off): 29 passed; open: mutants
   own checks passed: check-clocks test-check-clocks scan-shift test-scan-shift reset-x
     test-reset-x idle-power test-idle-power check-floorplan test-check-floorplan
     handoff-set test-handoff gate-windows test-gate-windows

The release run applies the release bars, under which an open item fails:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 766 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL cdm_engine_eco (not signed off): 30 passed; failed: mutants

The mutants check draws the same 54 mutants as for 1.0, with the same
verdicts: the patch moved their lines but added none in the new logic, and
the survivors are 6, 19, 24, 27, 28 and control mutant 103, as in r16. The
row of ``signoff/pending`` covers both configurations for that reason. The
new logic is covered by the testbench's peak_min case and the random case of
1.1 (coverage 98.6% of lines and 96.9% of branches), and four faults planted
by hand in it each failed at least two runs (design review, row 25).

Frozen
------

.. code-block:: text

   PASS  frozen   6 of 6 items passed
         outline, pins, pin_order: 0 changes
         placement: frozen.except allows 280 changes (the cells of the old
           result-word cones that drive nothing after the patch)
         clock_tree: frozen.except allows 128 changes (115 new flip-flops and
           13 new leaf buffers)

No cell of 1.0 moved or changed size. Of the 822 new cells, 115 are
registers, 391 are the gates of the changed cones, 13 are clock leaf
buffers and 303 are repair and hold buffers. 3,440 nets were routed again:
1,108 whose connections changed, and the rest frozen nets that the router
moved aside or that the routed repair buffered.

Worst paths
-----------

From ``scripts/path_excerpt.py`` on the sign-off reports (slack in ns):

.. code-block:: text

   func ss_100C_1v60 setup: slack +0.631
     from u_reassign.digit6[1][2][2]$_DFF_P_
     to   g_code[1].u_hist_bank.history_word[0][21]$_DFF_P_
     launch clock 3.138, data 10.226, capture clock 2.830
   func ff_n40C_1v95 hold: slack +0.099
     from u_intake.u_parser.table_shot[3]$_DFFE_PP_
     to   u_config.table_address[3]$_DFFE_PP_
     launch clock 1.010, data 0.215, capture clock 1.214
   shift ss_100C_1v60 setup: slack +19.722
   shift ff_n40C_1v95 hold: slack +0.099 (the same path as func)
   Static IR drop
     VPWR (VDD): worst 0.816 mV, 0.05 %, analysed at 92.2 mW
     VGND (VSS): worst 0.747 mV, 0.04 %, analysed at 92.2 mW

Both worst paths lie in logic of 1.0. The setup path is r15's, launched
0.010 ns later. The hold path moved from the photon buffer (+0.111 ns in
r15) to a code-table write field on the record gate's tree (+0.099 ns).
Eight of the new leaf buffers hang on the parent nets of that tree's
leaves, which is the likely cause; the path was not compared edge by edge
with r15.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (release 1.0)
     - r18 (release 1.1)
   * - setup slack, worst (ns)
     - +0.641
     - +0.631
   * - hold slack, worst (ns)
     - +0.111
     - +0.099
   * - core_clk insertion at ss (ns), skew
     - 2.860 to 3.125, 0.265
     - 2.859 to 3.127, 0.268
   * - host_clk insertion at ss (ns), skew
     - up to 2.176, 0.055
     - 2.130 to 2.202, 0.072
   * - ts_clk insertion at ss (ns), skew
     - up to 2.397, 0.107
     - 2.291 to 2.397, 0.106
   * - worst clock slew at tt (ps)
     - under 150
     - 111
   * - idle power, ss and ff
     - 13.1%, 12.5%
     - 13.1%, 12.5%
   * - power at the workload (mW)
     - 91.97
     - 92.20
   * - static IR drop, VPWR and VGND
     - 0.05%, 0.04%
     - 0.05%, 0.04%
   * - cells synthesized, placed
     - 12,769, 20,139
     - 13,069, 20,699
   * - standard-cell area (um2)
     - 240,310
     - 247,041
   * - wire length (um)
     - 1,822,580
     - 1,903,570
   * - scan chains
     - 468 (seven) and 469
     - 468 to 508
   * - result port clock-to-output, worst change at ss
     - n/a
     - +0.219 ns (result_data[26])

Not checked: gate-level runs with timing, and the SRAMs' inside, as for
1.0. The hand-off set of 1.1 passed its check (``make ECO=1 handoff-set``
and ``test-handoff`` among the own checks): model arcs within 5 ps and 2%,
LEF, GDS and pin order in agreement, and the hand-off constraints giving
the block's port slack.
