r03: outer strips, scan chains and clock roots
==============================================

Changes against r02: each macro row stands 120 um inside the core edge, the
flip-flops are stitched into eight chains after global placement, the
core_clk mux, the four gates and their enable registers are placed at the
root above the clock pins, the cells are legalized, and the flow SDC gives
the reset ports an input delay so that the flow's own check of unconstrained
endpoints can run. The last change resynthesized the block.

.. code-block:: text

   Stitched 3745 flip-flops into 8 chains with 2 lockup latches
   chains of 468 (one of 469); ts_clk into core_clk in chain 1, core_clk into host_clk in chain 7
   worst slack max -0.124    tns max -0.124      (func, ss, ideal clocks)
   g_code[2].u_hist_bank.u_sram.u_macro/din0[27]   required 11.440   arrival 11.564
   shift: worst slack +20.33, tns 0

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - WNS func (ns)
     - +0.402
     - -0.124
   * - TNS func (ns)
     - 0
     - -0.124
   * - Placed cells
     - 16,658
     - 17,798
   * - Utilization at the floorplan
     - 46.2%
     - 46.2%

The target of this stage (no worse than -0.6 ns) holds. The one failing path
is again the pass-2 write into a bank's din0 pins, which now lie on the strip
side of the macro. The density picture shows that the bank logic still sits
in the trunk, so the write data cross the macro's height. Placing the write
registers and the saturating adder of each bank in its strip is the next
step. Clock trees, hold and routing have not run yet.

The placement passed the project's floorplan check (utilization, macros,
orientations, outer strips, channels, halos, pin sides, layers, scan
flip-flops), the equivalence proof of the placed netlist against the RTL in
functional mode, and the early sign-off run.
