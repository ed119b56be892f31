r04: placement after the read-tag fix
=====================================

The photon buffer's four read-tag flip-flops moved from gate 1 to the
ungated clock, so that a start state with the internal reset already low
cannot leave them at random values (10 of 300 random starts failed the
workload and cold_start runs before, none after). The RTL change resynthesized
the block, and the flow ran again from synthesis to placement.

.. code-block:: text

   synthesis: 12833 cells, 3745 of them registers, area 2240918.2 um2 with the SRAMs
   Stitched 3745 flip-flops into 8 chains with 3 lockup latches
   Placed: worst setup slack 0.263 ns, total negative slack 0.000 ns
   shift: worst setup slack +20.3 ns
   equivalence: proved, placed netlist against the RTL, scan_en = test_mode = 0

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Synthesized cells
     - 13,012
     - 12,833
   * - WNS func (ns)
     - -0.124
     - +0.263
   * - TNS func (ns)
     - -0.124
     - 0
   * - Lockup latches
     - 2
     - 3

The worst path is still the pass-2 weight write into the banks' din0 pins.
The gain comes from a different synthesis result and placement rather than
from a change aimed at that path, so the margin of 0.26 ns is not yet a
reliable one. The chains now change from core_clk to host_clk and back
inside one chain, which adds the third latch. The early sign-off run passed
on this placement.
