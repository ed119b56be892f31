r12: sign-off run on the clustered trees and the storage gates
==============================================================

The flow was rebuilt with the storage gates of 49da63c, the clock muxes
still mux2_4, and the clustered clock trees of r10 (far driver a third of
the way out, balance 0.15 ns short of the latest cluster, the tree builder's
skew bound still 0.5 ns), and run through the whole sign-off command. It
took 34 minutes, 28 of them in the DRC deck.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/func/ss_100C_1v60: 46 pins over; worst _14266_/A2 0.9767 ns (at most 0.75)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   FAIL  record       16 of 20 items passed   (figures moved from those recorded by r09)
   OPEN  mutants      23 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL cdm_engine (not signed off): 27 passed; failed: electrical, record; open: mutants

Every other check passed, equivalence, crossings, gatesim and slack among
them (setup +0.247 ns, hold +0.089 ns). The project's own checks on the same
layout all passed: clocks (core_clk 3.065 to 3.493 ns at ss, skew 0.427
ns), scan shift through eight chains of 468 and 469, the four-state reset,
idle power at 12.3% of full load at ss and 11.8% at ff, and the floorplan
check.

The slew misses sat on scan hops and repair buffers in the crowded middle
of the trunk, where detailed routing had taken a 335 um hop round 1.2 mm of
wire (0.22 pF on a buf_6). The earlier repairs kept a 10% margin on global
route estimates, which such a detour overruns. scan_clk had lost its buffer
because the tree builder now builds only the listed cluster nets, and the
port's net to the three muxes is not one of them.

Fixes, in 192f755: every clock pin, scan_clk included, gets a clkbuf_16
beside it; repair keeps a 30% slew margin; the route stage repairs on
extracted wires and routes again (a trial cleared the 37 remaining slew
misses in one round); and the tree builder's skew bound is 0.15 ns, with
mux2_8 clock muxes (49da63c), which took the latest core_clk sink of the
trial from 3.49 to 3.15 ns. The record item moves because the layout
changed; the next full run records its figures.
