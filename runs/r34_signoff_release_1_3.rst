r34: sign-off of release 1.3
============================

This run signs off the layout of r33's development, with the last repair
stage, on a clean clone, and makes it release 1.3.

The sign-off run
----------------

``make fix`` and then ``make ECO=3 signoff SIGNOFF_ARGS=--record`` ran on a
clean clone of 387578d with an empty build folder, at 8 threads. The
routed DEFs of 1.2, of the held routing of 1.3 (``7_held``) and of 1.3 came
out byte for byte those of the development build in the working copy, which
ran the last stage at 6 threads.

.. code-block:: text

   PASS  lock size design structure crossings equiv antenna placement grid
   PASS  parasitics bench electrical corners slack frozen coverage clocks
   PASS  constrained sdc exceptions gatesim power macros routing rtl ir lvs drc goals
   OPEN  mutants      1 of 2 items passed (24 of 30 and 1 proved equivalent;
                      19 of 20 in control logic)
   SIGNOFF OPEN cdm_engine_fix (not signed off): 29 passed; open: mutants

   goals    cells_moved 0, cells_resized 0, cells_added 196 (at most 196),
            nets_rerouted 997 (at most 997)

The design and its testbench differ from 1.2, so the mutants are a draw of
their own: 30 mutants, 24 caught. Two survivors lie in the new logic and
change nothing that a port shows (``signoff/pending``). The design check
allows twelve testbench runs, so the racing-reset run took the place of the
second ordering run, and the first sign-off attempt, which had both seeds of
the racing-reset run, stopped at the design check with 14.

The release run (``signoff run signoff/cdm_engine_fix.toml --release``) on
the same build, with r34's figures recorded:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 959 s
   PASS  lvs          11 of 11 items passed, 1471 s
   PASS  drc          3 of 3 items passed, 2130 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL cdm_engine_fix (not signed off): 30 passed; failed: mutants

Under the release bars an open item fails, so the mutation score fails here
as in r32.

Worst paths
-----------

.. code-block:: text

   func ss setup  +0.631 ns  u_reassign.digit6[1][2][2] to g_code[1].u_hist_bank.history_word[0][21]
   func ss hold   +0.325 ns  stamp_data[25] to u_intake.u_stamp_fifo.memory[7][25]
   func ff hold   +0.097 ns  u_intake.u_parser.table_shot[3] to u_config.table_address[3]
   shift ff hold  +0.097 ns  the same path
   static IR drop VPWR 0.815 mV, VGND 0.746 mV (0.05% and 0.04%) at 93.1 mW

Clock arrival and port timing against 1.2
-----------------------------------------

``make ECO=3 check-clock-moves`` compares the 1.3 layout with that of 1.2,
on the limits of 1.2, which 1.3 does not meet and is not held to (r33):

.. code-block:: text

   region       corner  sinks   change  pin
   gate 2       ss       1454    +19.1  g_code[3].u_hist_bank.u_sram.u_macro/clk0
   gate 4       ss        767    +37.6  spare_gate4_2_reset/CLK
   host_clk     ss         65    +44.8  u_result_fifo.u_write_sync.meta[3]/CLK
   ts_clk       ss         34    +58.0  spare_ts_1_reset/CLK
   ungated      ss        281    +69.5  u_result_fifo.u_read_sync.meta[4]/CLK
   result output  setup  ss   -550.7  result_valid
   result input   setup  ss   +279.4  result_ready
   stamp input    hold   ss   -214.0  stamp_valid

Every core_clk sink is at least 14 ps later than in 1.2, from the wiring
routed again beside the trunk, and the leaves that took new flip-flops
more. The last repair's buffers took back some of what the held routing had
cost the ports (result_ready gained 0.28 ns against 1.2 where r33's layout
had lost 1.38 ns).

Own checks
----------

Every own check passes on the 1.3 layout, each with its test on a bad
input: clock insertion and skew by region, scan shift through the eight
chains, the four-state reset (resets held 550 ns, the power-up minimum and
10%), idle power (14.2% at ss, 13.5% at ff), the floorplan rules, the
hand-off set with its spare-cell list, and the gate windows of gates 3 and
4 with their mutants.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r32 (1.2)
     - r34 (1.3)
   * - setup, hold (sign-off)
     - +0.635 ns, +0.096 ns
     - +0.631 ns, +0.097 ns
   * - core_clk insertion, skew at ss
     - 2.861 to 3.419 ns, 0.558 ns
     - 2.877 to 3.456 ns, 0.579 ns
   * - host_clk, ts_clk skew at ss
     - 0.402 ns, 0.386 ns
     - 0.423 ns, 0.422 ns
   * - idle power at ss
     - 13.8% (2.616 of 19.006 mW)
     - 14.2% (2.707 of 19.105 mW)
   * - power at the workload (estimate)
     - 93.04 mW
     - 93.13 mW
   * - synthesized cells
     - 13,069
     - 13,139
   * - scan chains
     - 472 to 508
     - 480 to 515
   * - mutants
     - 25 of 30
     - 24 of 30 (another draw)

Not run: the sign-off of 1.0, 1.1 and 1.2, whose sources did not change.
