r09: second full sign-off run
=============================

The same layout flow as r07, rebuilt at 9cd2d81 with port buffers and a 10%
slew margin in every repair, ran through every check of the sign-off
command, with --record. It took 33 minutes, 31 of them in the DRC deck.

.. code-block:: text

   PASS  lock size design structure bench equiv coverage crossings
   PASS  parasitics electrical corners slack placement grid antenna gatesim
   PASS  constrained exceptions clocks macros sdc power rtl ir routing lvs drc goals
   OPEN  mutants   (listed in signoff/pending)
   figures: setup_slack_ns=0.322 hold_slack_ns=0.089 power_mw=94.342
            synth_cells=12825 cell_area_um2=231000 wire_length_um=1798200
   SIGNOFF OPEN cdm_engine (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Checks passed
     - 25
     - 28
   * - Setup slack (ns)
     - +0.557
     - +0.322
   * - Hold slack (ns)
     - +0.116
     - +0.089
   * - Workload power (mW)
     - 94.655
     - 94.342

The structure, crossing and electrical misses of r08 are gone. The port
buffers cost 0.24 ns of setup slack and 27 ps of hold slack at the worst
paths, which still meet. The command's figures are now in runs/signoff.csv.

The project's own targets are not judged by the command and stay open: the
core_clk insertion delay (latest sinks 3.56 to 3.86 ns at ss against 3.5 ns,
from flow/report_clocks.tcl), idle power against full load, the scan shift
simulation and the four-state reset simulation. SRAM timing and power rest on
the typical-only SRAM views and are estimates.
