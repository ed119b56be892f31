r35: release 1.3 again, the stamp FIFO's clear without the long core reset
==========================================================================

In release 1.3 as signed off in r34, the core answered the stamp FIFO's
clear request and then held its internal reset, and with it the flush,
until the request ended. The request lasts as long as the ts reset, so a ts
reset that met a core reset held the whole core in reset, and the clearing
sweep started only after ts_rst_n rose. stamp_ready then came about 527
core_clk cycles after ts_rst_n rose, where 1.2 gave it a few cycles after
that release. This run is the development of the repair: the RTL and its
test, then the ECO on the routed layout of 1.2 again, which took four
tries before it routed clean.

The repair and its test
-----------------------

The stamp FIFO's read side now follows the write pointer, and the FIFO
reads as empty, while the core answers (specification, Resets together).
The internal reset and the sweep no longer wait for the answer, so
stamp_ready rises at the later of 523 cycles after core_rst_n and the end of
the clear handshake after ts_rst_n, 7 to 13 cycles by the edge count of the
logic. The empty flag reaches the enable of the parser's word register,
which is why r33 chose the longer reset: its first version came to 515
gates. This one comes to 168 gates and 22 flip-flops in the changed cones,
against 109 and 22.

The racing-reset run gained a third part: core_rst_n low for 400 ns,
ts_rst_n falling about 100 ns after it and rising D core_clk cycles after
core_rst_n, with D from -20 to 2,000 in 23 steps, and the rise of
stamp_ready timed against both releases. A step fails outside the later of
520 and D + 7 to the later of 526 and D + 13 cycles after core_rst_n (the
523 of a core reset alone with a synchronizer edge either way, and the
handshake's 7 to 13). Seed 13:

.. code-block:: text

   patch of r34
   RACE together window, in core_clk cycles: clean -20.00 to -1.00 (9), FAILED 0.00 to 2000.00 (14)
   ERROR: together race 22: stamp_ready rose 2526.8 core_clk cycles after core_rst_n and 526.8 after ts_rst_n
   BENCH FAIL

   this patch
   RACE together window, in core_clk cycles: clean -20.00 to 2000.00 (23)
   RACE together 22: ... stamp_ready up 2008.8 cycles after the core_rst_n rise and 8.8 after the ts_rst_n rise
   BENCH PASS

Seeds 1 to 6 of the part pass as well: the core term came to 521.3 to 522.9
cycles and the handshake to 8.1 to 9.0 cycles after ts_rst_n. The other
eleven runs of the bench pass on this patch. On the patch of r34, D = -5 to
-1 pass too, because there the rise lands at D + 527, inside the window.

A first sign-off run on this patch left a control mutant that no run
caught: the core answering the clear request without a core reset, so that
a ts reset alone dropped the words waiting in the stamp FIFO. Those words
wait only while the parser is stalled, and no run held it stalled through a
ts reset alone. A fourth part of the run now queues 9 to 16 words behind a
held code-table write, applies a ts reset alone while they wait, and checks
the queued zone's packet (zone 1, header 0x80810005) and the next one in
order. With the mutant applied by hand all three steps fail (the queued
zone is lost and the next arrives as zone 1); on the patch they pass
(seeds 1 to 4 and 13). The run takes 5.14 ms of simulated time, against
4.68 ms before this release's change.

The ECO
-------

The flow of r34 ran again from the layout of 1.2 with the new patch. Each
failure was read from the router's report.

.. list-table::
   :header-rows: 1

   * - Try
     - What failed
     - Change
   * - 1
     - the scan-enable net of the new result_clear register, routed whole,
       met the pad of a data-enable net at an old pin 25 um from the new
       cell (0.1 um corner spacing at 1480.8, 795.9 um on met1); the repair
       pass left it after three calls, also in a scratch session with the
       neighbour's wiring destroyed
     - a signal net that only gained pins starts from its old wiring, as
       the released nets do
   * - 2
     - a released net at a flip-flop's reset pin (1531.3, 803.2 um), walled
       in by a held net on the same met2 track half a micron above
     - the held signal nets within 2 um of a violation that the rest pass
       leaves go to the repair pass too (49 nets)
   * - 3
     - the repair pass left 3 violations on met3 between a rerouted net and
       a new net that the rest pass had routed (1658 to 1664, 795.7 um);
       in a scratch session, releasing the 30 held nets within 2 um with
       their wiring destroyed gave 206, 141 and 86 violations in three
       calls, and 551 after a second such round
     - where the repair pass leaves violations, the held nets within 2 um
       of them join it and it runs again from its input, where they have
       their old wiring, three rounds at most
   * - 4
     - clean: the second round, with 77 nets, routed with no violation
     - none

The last stage found 49 pins over the slew limit at ss on the extracted
wiring, the worst 1.44 ns at a new gate in the result FIFO, and its first
round of repair left none at the same setup slack. Its second round cost
setup slack and was undone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r34 (1.3 before)
     - r35 (this layout)
   * - new flip-flops, gates in the changed cones
     - 22, 109
     - 22, 168
   * - cells added, removed (frozen check)
     - 196, 87
     - 289, 177
   * - nets rerouted (frozen check)
     - 997
     - 1,321
   * - setup, hold (sign-off slack and electrical)
     - +0.631 ns, +0.097 ns
     - +0.630 ns, +0.097 ns
   * - core_clk insertion, skew at ss
     - 2.877 to 3.456 ns, 0.579 ns
     - 2.879 to 3.440 ns, 0.562 ns
   * - host_clk, ts_clk skew at ss
     - 0.423 ns, 0.422 ns
     - 0.454 ns, 0.435 ns
   * - synthesized cells
     - 13,139
     - 13,170

``make ECO=3 check-clock-moves`` against 1.2 (a report for 1.3, not a
check): the largest moves at ss are ts_clk +71.0 ps, host_clk +60.0 ps (a
spare's lockup latch), ungated +50.3 ps and gate 4 +44.9 ps, at the leaves
that took new flip-flops or lie beside the result FIFO's rerouted wiring;
gates 1 to 3 move by 15 ps at most. The port slacks move by up to 0.37 ns
(stamp_valid hold at ss) and 0.30 ns (result_ready hold at ss), and every
port budget still holds in the sign-off run. A comparison of the two DEFs'
wiring found 65 clock nets with new wiring, most of them moved by the last
stage's router.

The sign-off figures of this table come from ``signoff run --only
slack,electrical,clocks,crossings`` on this build, which passed all four.
The whole sign-off ran on a clean clone (r36).
