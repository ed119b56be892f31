r01: trial synthesis and REASSIGN_CYCLES
========================================

The whole RTL was synthesized at ss_100C_1v60 with the flow SDC, registers
kept under their RTL names and the SRAM views read last.

.. code-block:: text

   synthesis: 13012 cells, 3745 of them registers, area 2241358.6 um2 with the SRAMs
   standard cells 152702.7 um2, macros 2088655.9 um2

The planned size was about 36,000 placed cells. The block comes out at about
a third of that, because its function needs little logic beside the eight
SRAMs: the stamp and result FIFOs (1,040 flip-flops), four histogram banks
with a four-deep write history each, four multipliers of 19 by 11 bits and
the control. We compared both settings of the sizing parameter with the same
script but without the register-keeping options, so the counts are a little
higher than the flow's:

.. list-table::
   :header-rows: 1

   * - REASSIGN_CYCLES
     - Cells
     - Registers
     - Zone interval (512 photons)
   * - 1
     - 14,145
     - 3,732
     - 1,549 cycles
   * - 2
     - 14,040
     - 3,733
     - 2,060 cycles

The setting of 2 keeps the same pipeline and four multipliers, so it saves
almost nothing, and it misses the 1,600-cycle limit. We keep
REASSIGN_CYCLES = 1, which is also the nearer of the two to 36,000 cells. The
block is not padded to reach the planned size.

The core follows from the synthesized area: (0.153 + 2.089) mm2 / 0.46 =
4.87 mm2. At 1.5 to 1 that gives a core 2,703 um wide, less than the macro row
with its three 60 um channels (2,709 um), so the core is 2,709.4 x 1,789.8 um
(46.2%) and the die 2,739.8 x 1,827.8 um.
