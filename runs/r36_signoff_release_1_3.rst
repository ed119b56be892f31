r36: sign-off of release 1.3 with the repaired stamp FIFO clear
================================================================

This run signs off the layout of r35 on a clean clone, and makes it release
1.3 in place of r34's.

The sign-off run
----------------

``make fix`` ran on a clean clone of d23e6f3 with an empty build folder, at
8 threads. Its routed DEFs of 1.2, of the held routing of 1.3 (``7_held``)
and of 1.3 came out byte for byte those of r35's development build, and
that of 1.2 also byte for byte that of r34's clean clone, so the changed
spare routing script leaves 1.2 as it was. The
clone then moved to 999e942, which changes only the bench patch (the fourth
part of the racing-reset run), documents, run records and the lock's copy
in ``signoff/``, and ``make fix`` there rebuilt only the patched sources.
``make ECO=3 signoff SIGNOFF_ARGS=--record`` then ran on that build.

.. code-block:: text

   PASS  lock size design structure equiv crossings bench grid placement
   PASS  antenna frozen parasitics electrical corners slack power coverage
   PASS  clocks constrained sdc exceptions macros gatesim routing rtl ir lvs drc goals
   OPEN  mutants      1 of 2 items passed (24 of 30 and 1 proved equivalent)
   SIGNOFF OPEN cdm_engine_fix (not signed off): 29 passed; open: mutants

   frozen   placement: frozen.except allows 177 changes; clock_tree: 22
   goals    cells_moved 0, cells_resized 0, cells_added 289, nets_rerouted 1,321

Every own check passed: clock insertion and skew by region, scan shift,
four-state reset, idle power, the floorplan rules, the hand-off set and its
check, and the gate windows, each also seen to fail on its bad input.

Three earlier sign-off runs on this layout were stopped and do not count.
The first failed the lock check, because the lock's new file for an ECO on
1.3 was not yet in ``signoff/``. The second, with the bench of r35 as it
then was, left a control mutant that lets the core answer the stamp FIFO's
clear request without a core reset (r35 has the bench part that followed).
The third ran on patched sources that ``make ECO=3 signoff`` had not
rebuilt after the bench patch changed, since only ``make fix`` rebuilds
them. In this run that mutant is caught, by ``reset_race`` seed 13.

The release run (``signoff run signoff/cdm_engine_fix.toml --release``) on
the same build, with r36's figures recorded:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 731 s
   PASS  lvs          11 of 11 items passed, 999 s
   PASS  drc          3 of 3 items passed, 1596 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL cdm_engine_fix (not signed off): 30 passed; failed: mutants

Under the release bars an open item fails, so the mutation score fails here
as in r34.

Mutants
-------

The design and bench differ from r34, but the draw is the same 30 mutants
and 20 control mutants, with the same verdicts: 24 caught, 1 proved
equivalent, survivors 6, 13, 19, 25, 29 and 30, and in control 19 of 20 with
survivor 105 (``signoff/pending``).

Worst paths
-----------

.. code-block:: text

   func ss setup  +0.629 ns  u_reassign.digit6[1][2][2] to g_code[1].u_hist_bank.history_word[0][21]
   func ss hold   +0.244 ns  stamp_valid to u_intake.u_stamp_fifo.write_gray[2]
   func ff hold   +0.097 ns  u_intake.u_parser.table_shot[3] to u_config.table_address[3]
   shift ff hold  +0.097 ns  the same path
   static IR drop VPWR 0.816 mV, VGND 0.746 mV (0.05% and 0.04%) at 93.2 mW

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r34 (1.3 before)
     - r36 (1.3 now)
   * - setup, hold (sign-off)
     - +0.631 ns, +0.097 ns
     - +0.630 ns, +0.097 ns
   * - core_clk insertion, skew at ss
     - 2.877 to 3.456 ns, 0.579 ns
     - 2.879 to 3.440 ns, 0.562 ns
   * - core_clk insertion, skew at ff
     - 1.036 to 1.252 ns, 0.216 ns
     - 1.037 to 1.246 ns, 0.209 ns
   * - host_clk, ts_clk insertion and skew at ss
     - 2.560 ns, 0.423 ns; 2.715 ns, 0.422 ns
     - 2.593 ns, 0.454 ns; 2.732 ns, 0.435 ns
   * - idle power at ss, ff
     - 14.2%, 13.5% (2.707 of 19.105 mW)
     - 14.1%, 13.5% (2.701 of 19.119 mW)
   * - power at the workload (estimate)
     - 93.13 mW
     - 93.17 mW
   * - cells added, removed; nets rerouted
     - 196, 87; 997
     - 289, 177; 1,321
   * - scan chains
     - 480 to 515
     - 480 to 516
   * - coverage, lines and branches
     - 98.6%, 97.0%
     - 98.6%, 97.0%

Against 1.2 (``make ECO=3 check-clock-moves``, a report for 1.3), core_clk
sinks are 2.8 to 50.3 ps later at ss, 6.6 ps at the median, where r34 moved
every one by 14 to 19 ps. The largest moves are at the leaves that took new
flip-flops and beside the result FIFO's rerouted wiring: ts_clk 71.0 ps,
host_clk 60.0 ps, ungated 50.3 ps and gate 4 44.9 ps.

Not run: the sign-off of 1.0, 1.1 and 1.2, whose sources did not change.
