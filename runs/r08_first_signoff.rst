r08: first full sign-off run
============================

The sign-off command ran every check on the r07 layout (routed DEF, merged
GDS, the synthesized netlist), at 436b714. It took 32 minutes, of which the
DRC deck took 31.

.. code-block:: text

   PASS  lock size design bench coverage equiv rtl gatesim
   PASS  placement macros grid routing antenna parasitics corners
   PASS  slack (45 of 45: setup, hold, recovery, removal in func and shift, ss and ff)
   PASS  clocks constrained exceptions sdc power ir drc lvs goals
   FAIL  structure     unread inputs not listed: stamp_data[22], stamp_data[23]
   FAIL  crossings     1035 crossings in func and 1746 in shift with no entry
   FAIL  electrical    slew 0.7511 ns at _14738_/D1 against 0.75; stamp_valid has no port buffer
   OPEN  mutants       23 of 30 (85% needed)
   ERROR record        runs/signoff.csv has no row yet
   figures: setup_slack_ns=0.557 hold_slack_ns=0.116 power_mw=94.655
            synth_cells=12825 cell_area_um2=234810 core_area_um2=4849200

Diagnosis and fixes, each in the next commit:

- Bits 23:22 of the stream word belong to no field in any word type, so
  synthesis leaves them unread. They are listed with that reason.
- The configuration had no crossing entries yet. The tool's drafts matched
  the design: the two resets' synchronizer chains, the Gray pointers and the
  three status flags as synchronizers, the two FIFO memories as qualified
  words, and in shift the functional ports, which are held still.
- The placement stage had no port buffers, and stamp_valid met logic
  directly. buffer_ports now runs before the first repair, and every
  repair keeps a 10% slew margin. The rebuilt route has no router violation,
  func setup slack +0.163 ns and hold slack +0.082 ns at ff in the flow's own
  extraction.

Not checked by the command, and open: the core_clk insertion delay, which is
3.56 to 3.86 ns at the latest sinks at ss after the fixes, against 3.5 ns
(the command's own clocks check passed); idle power against full load; and
the scan shift simulation.
