r33: release 1.3, the pointer clears at racing resets
=====================================================

Both clock-crossing FIFOs of release 1.2 cleared a write pointer on a view of
the other side that could be out of date. In the result FIFO the core
cleared its write pointer during a core reset when it saw the host side
inactive, through two core_clk flip-flops; when host_rst_n rose shortly
before the core reset, the host side had already ended its flush and no
longer followed the pointer. In the stamp FIFO the ts side cleared its write
pointer while it saw both resets, which can happen only after the core has
stopped flushing. This run is the development of the repair: the RTL and its
test, then the ECO on the routed layout of 1.2, which took six tries before
it routed clean.

The repair and its test
-----------------------

A write side now clears its pointer only after the read side has answered a
clear request, and the read side answers only during its own flush and then
keeps following the pointer until one cycle after the request has gone (the
specification, Resets together). The core raises the result FIFO's request
16 core_clk cycles into a core reset request and the ts side the stamp
FIFO's eight ts_clk cycles into a ts reset, so that an answer to an earlier
request has always gone when a new one rises. The core holds its internal
reset while it answers the ts side, which keeps the parser from reading the
FIFO while its pointers settle. A first version forced the stamp FIFO to
read empty instead; the synthesis folded that into the parser's word
register and the read multiplexer, and the changed cones came to 515 gates
against 109.

The testbench's new run ``reset_race`` steps core_rst_n's fall across
host_rst_n's rise and ts_rst_n's fall across core_rst_n's rise in half
core_clk cycles, with words waiting in both FIFOs (testbench description,
Racing resets). Seed 13 against the RTL of 1.2 and against the repair:

.. code-block:: text

   RTL of 1.2
   RACE host window, in core_clk cycles: lost -29.98 to -6.98 (47), FAILED -6.48 to 4.52 (23),
     lost 5.02 to 5.52 (2), sent again 6.02 to 14.52 (18)
   RACE ts window, in core_clk cycles: clean -19.98 to -1.98 (37), FAILED -1.48 to -0.98 (2),
     clean -0.48 to 9.52 (21)
   BENCH FAIL
   repaired RTL
   RACE host window, in core_clk cycles: lost -29.98 to 6.52 (74), sent again 7.02 to 14.52 (16)
   RACE ts window, in core_clk cycles: clean -19.98 to 9.52 (60)
   BENCH PASS

Over six seeds the held packet was lost up to 6.3 cycles after host_rst_n
rose and sent again from 5.6 cycles on, which the interface description
gives as the free order between 5 and 7 cycles. Every other run of the bench
passes on the repair. ``resets`` also passes with ts_clk at 14.875 ns and
with host_clk at 33 ns, ``reset_sweep`` with either (seeds 9 and 11), and
``random`` with ts_clk at 14.875 ns. The power-up reset of the
bench grew from 400 to 500 ns, the new minimum.

The ECO
-------

The new cells go into the routed layout of 1.2 with its cells locked, as in
release 1.1, and the changed nets are routed in the scratch sessions of the
spare flow with every other net held. Each failure below was read from the
router's report and mended before the next try.

.. list-table::
   :header-rows: 1

   * - Try
     - What failed
     - Change
   * - 1
     - 8 pins with no access point (DRT-0073), the new cells legalized under
       held met1
     - ``scripts/fix_sites.py`` moves each new cell to the nearest site
       whose pins the spare plan's rule finds reachable (139 of 178 moved,
       at most 77 um)
   * - 2
     - a signal net that only gained a pin kept it as held wiring and the
       router moved 8 of its 48 old shapes
     - only clock nets keep their wiring; signal nets are routed whole
   * - 3
     - the branch from a sibling leaf's input pin to a new leaf buffer 27 um
       away met the sibling's own wiring (2 violations)
     - no new leaf buffers; the new flip-flops hang in threes on the nearest
       leaf net of their tree and move beside it
   * - 4
     - 273, then 87 violations after five calls round the result FIFO, where
       the new cells crowd held wiring; releasing the nets over them with
       their wiring destroyed left 88
     - unchanged signal nets within 2 um of a new cell are routed again from
       their old wiring, and held wires are not widened (813 violations
       while they were)
   * - 5
     - 3 violations left on one released net at a scan hop's pin
     - the repair pass also takes the held signal nets that its nets meet;
       nets with escaped names now reach it
   * - 6
     - clean, but the four-state reset check of the routed netlist left
       stamp_ready and result_valid unknown
     - a new register had gone ahead of a spare flip-flop and taken its
       scan enable, which is tied high; spares are no place for new
       registers
   * - 7
     - a sign-off run on this build failed the electrical check: 77 pins
       over the slew limit at ss behind an xnor2_1 whose net the router led
       round the result FIFO, 52 fF at 1.8 ns
     - a last stage runs the layout tool's routed repair on the new cells
       with every cell of 1.2 locked and dont_touch (6 resized, 36 buffers);
       the router moved 997 nets in all, 30 clock nets among them

The sixth try's layout had 172 cells added, 87 removed and none moved or
resized, and 437 nets with new wiring:
304 changed nets, 176 released and the three held nets of the repair pass
(483 routed), less those whose wiring came out as it was. 135 of the 172 new
cells moved to reach their pins, by at most 77 um. Setup is +0.481 ns and hold +0.099
ns on the extracted layout, against +0.635 ns and +0.096 ns in r32.

What it costs the clocks
------------------------

On the sixth try's layout, the comparison with 1.2's clock report (``make
ECO=3 check-clock-moves``) shows every core_clk sink 14 to 16 ps later at ss, from wiring routed again
beside the trunk with no keep-off, and up to 88 ps later at the two ungated
leaves that took the result FIFO's new flip-flops, whose stubs run up to
77 um after the site search. ts_clk's leaves took three new flip-flops each
and moved by up to 57 ps. The clock targets still hold, with less margin.

.. list-table::
   :header-rows: 1

   * - At ss
     - r32 (1.2)
     - r33 (1.3)
   * - core_clk insertion
     - 2.861 to 3.419 ns
     - 2.877 to 3.460 ns
   * - core_clk skew (limit 0.6)
     - 0.558 ns
     - 0.583 ns
   * - host_clk skew (limit 0.5)
     - 0.402 ns
     - 0.448 ns
   * - ts_clk skew (limit 0.5)
     - 0.386 ns
     - 0.420 ns

The port slacks move with the new cones on their paths (result_ready by
-1.38 ns, result_valid by -0.99 ns, stamp_valid by -0.09 ns, all within
their budgets). The 20 ps and 5 ps limits of release 1.2, which changed no
function, are therefore a report for 1.3 and not one of its checks. Run r34
gives the figures of the released layout, after the last repair.
