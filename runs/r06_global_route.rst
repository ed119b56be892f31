r06: global routing
===================

Global routing runs on met1 to met4 with part of each layer's capacity held
back for detailed routing. The first settings were those that routed a flat
sky130 block with six SRAMs: 0.45 on met1, 0.35 on met2 and 0.1 on met3 and
met4. The router then repairs timing on the global routes (setup with a
0.1 ns margin, hold with 0.1 ns), routes the repaired placement afresh and
repairs antennas. The SRAM abstracts are run-time copies of the kit's LEFs
with ANTENNAGATEAREA 0.06 on each input pin, so nets into the macros are
protected too.

.. code-block:: text

   global route: 103 gcell edges exceed the adjusted capacity by 109 tracks; all have free tracks.
   global route: tightest area (1876.8, 924.6) (1904.4, 952.2) um: 109% of what detailed routing can fill
   met2  473570  116478  24.60%  0 / 2 / 82

No edge is short of real tracks at any point below. What is left over is
demand above the held-back share, one track an edge, and it sits in one
place: the dense block of reassignment, readout and result FIFO logic east
of the trunk's middle (picture, markers over the cell density). The rest of
the trunk is nearly empty. Most of the excess is on met2, the first
vertical layer.

.. image:: r06_global_route.png

Three changes were tried on the earlier tree (r05, roots held), one at a
time.

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over the reserve
     - Tracks
     - Tightest
     - Kept
   * - none (density 0.62, met2 0.35)
     - 103
     - 109
     - 109%
     -
   * - placement density 0.55
     - 209
     - 215
     - 103%
     - no
   * - 100 congestion iterations
     - 103
     - 109
     - 109%
     - no
   * - met2 held back 0.30
     - 54
     - 54
     - 110%
     - yes

A lower density spread the block over more edges instead of relieving them,
lost 0.1 ns of placed slack (+0.157 ns) and 0.2 ns of clock latency, so it
was undone. More iterations change nothing, because the router stops once
no edge lacks real tracks. Holding back 0.30 of met2 instead of 0.35 halved
the excess.

With the final tree (r05) the first route had 66 edges over by 66 tracks.
Repair on those routes added 177 buffers for slew, 659 for setup and 211
for hold, and upsized 2,107 cells, most of them in the same block. Routed
afresh, the placement then had 185 edges over the reserve by 196 tracks
(114% at the tightest spot, 0.2% of the die over 100%), still with none
short of tracks. An incremental route of the same edits had left 956 edges
over, so the stage routes again from scratch. Antenna repair found 663
violations and left 3, all on met4 wires into bank din0 pins, which
detailed routing cures.

.. list-table::
   :header-rows: 1

   * - Figure (flow constraints, worst corner)
     - Before repair
     - After repair
   * - Setup slack (ns)
     - +0.092
     - +0.396
   * - Hold slack (ns)
     - +0.067
     - +0.121
   * - Edges over the reserve
     - 66
     - 185
   * - Wire length (mm)
     - 2,435
     - 2,461

In func at ss the core_clk setup slack after repair is +0.398 ns, and hold
is +0.388 ns at ss and +0.121 ns at ff.

One site of padding on every cell while the repaired placement was
legalized made it worse (249 edges over by 266 tracks, setup +0.005 ns),
and was undone. Detailed routing was started with the 185 edges over the
reserve, because none of them lacks tracks and the router had taken the
earlier state with 54 such edges to no violations in six iterations. The
real cure is in placement: the block east of the trunk's middle should be
spread before the clock tree, for example by a lower density or padding
for its cells alone, which was not tried here.

The clock latencies at this stage read about 0.1 ns higher than after
extraction at max RC (core_clk up to 3.705 ns at ss against 3.590 ns); r07
has the extracted figures.
