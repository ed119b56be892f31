r28: the last 47 flip-flops without a spare
============================================

r27 left 47 flip-flops without a spare flip-flop of their own tree within
200 um. This record covers a ninth attempt and what limits each group. The
plan ran on the main build folder from the routed database of 1.1, with
trial changes to ``scripts/spare_plan.py`` and ``flow/spares.mk``, and one
layout went through the spare stages at 8 threads. None of it was landed, and release 1.2 stays the layout
of r27.

The trial
---------

The plan got a third round for the flip-flops still beyond reach after the
two of r26. In it, a leaf in wiring up to 95% of the tracks may feed a new
leaf, and the new leaf may stand there too, wherever its own metal and pins
keep clear of the held wiring. Its sites still keep to the 50% limit. Leaves
that clock only a scan lockup latch or an SRAM macro were taken as feeders in
this round as well. The plan with those ran as a plan only.

That round built one more site, a gate 4 site on a new clkbuf_4 fed from
``clkbuf_leaf_0_clock_gate4_cluster6288``, which stands in wiring at 58%.
By the plan's count gate 4 went from 10 flip-flops beyond reach to 6, and no
other tree changed. The rest pass of the router then ended with one short
between two new nets, about 220 um from that site:

.. code-block:: text

   Short  net5713 (scan hop of spare_gate2_1)  spare_config_11_tie_low
          (1484.03, 885.46) - (1487.48, 885.60) on met1
   detailed route call 2: 5 violations on routed nets
   Error: routing of the changed nets ends with 5 violations

Both nets and all cells near them are placed as in r27, whose layout routed
clean. Only the other new nets differ, and a second router call ended with
the same short. For four flip-flops this was not pursued further.

What limits each group
----------------------

The result FIFO (host_clk 21, gate 4 10, gate 3 1). The rows nearest the
result registers are mostly filler, with 62 to 92% of the sites free at
x 1780 to 1820 um, y 860 to 930 um. The held wiring covers them, though.
In 60 by 75 um there, held met2 takes 7,788 um of about 9,780 um of tracks
and met1 23%. Of the 71 free flip-flop places at x 1760 to 1830 um, y 915
to 950 um, 38 would put the cell's own met1 on held met1. In the other 33,
at least one pin has no via place clear of the held met1 and met2. A site
at about (1775, 930) would reach all 32 flip-flops, and none fits there.
The host_clk leaves in the result FIFO clock the result registers, which
are port registers, so a new leaf on them would move the result ports'
clock-to-output. The result outputs' setup slack already moved by 2.8 ps in
r27, against 5 ps allowed. The one other host_clk leaf there clocks a
lockup latch, and it has no place for a new leaf within 20 um outside the
keep-off round the result ports' nets. The free-running host_clk leaves
stand at x 1580 to 1613 um. The best place with room, (1555, 955), reaches
10 of the 21, and its new leaf net would be about 409 um long as routed.
The spare would arrive at 2.622 ns at ss, past the 2.610 ns that keeps the
host_clk skew 20 ps inside its limit.

The hist banks' write masks in the outer strips (gate 2 8). Each pair sits
on a clkbuf_4 leaf of its own, whose table gives 17 to 20 ps for a new
clkbuf_4, over the 14 ps budget. The strips do have places for a site. The
SRAM clock leaves beside them were tried as feeders. The bottom one, a
clkbuf_8 on a 15 um net, gives 29.5 ps. The top one gives 8.8 ps, but its
latest sink is the code table's SRAM clock at 3.104 ns. A spare below it
would arrive at about 3.45 ns, past the 3.439 ns that keeps the core_clk
skew 20 ps inside its limit.

``u_code_table.read_valid`` (gate 2 1). The plan found a feeder and a site
for it, but no chain with room within 320 um of the site, so the site was
not built, as in r27.

The ts_clk status synchroniser (ts_clk 6). Its leaves are clkbuf_4 of two
or three registers. Their tables give 17.4 and 24.6 ps for a new clkbuf_4,
and the lockup latch's leaf beside them gives 28 ps. The free-running
ts_clk leaves are 480 um away.

Result
------

.. list-table::
   :header-rows: 1

   * - Tree
     - Beyond 200 um, r27
     - Third round, plan's count
     - Limit
   * - host_clk
     - 21
     - 21
     - held wiring over the free rows; port registers' leaves
   * - gate 4
     - 10
     - 6
     - held wiring; router short elsewhere in the layout
   * - gate 3
     - 1
     - 1
     - held wiring
   * - gate 2
     - 9
     - 9
     - leaf tables (strips); core_clk skew (top SRAM leaf); chain length
   * - ts_clk
     - 6
     - 6
     - leaf tables

Within the ECO of 1.2, where no cell of 1.1 moves and every unchanged net
keeps its wiring, the plan finds no place within reach of the result FIFO's
32 flip-flops that a leaf of their tree can clock within the clock targets.
A spare there needs some of that held wiring routed again.
The other 15 would need a sibling leaf on a parent net (r25), which moved
sinks by 25 ps in the readout, or longer scan hops. Not run here: the
sign-off command and the clock comparison on the trial layout, which did
not route.

The third round landed afterwards with a repair pass for the short, in run
r29.
