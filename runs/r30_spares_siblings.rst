r30: spare sites on siblings of leaves in the outer strips
==========================================================

r29 left 43 flip-flops without a spare of their tree within 200 um. Eight
of them are the write masks of hist banks 0 and 2 in the outer strips,
which sit on clkbuf_4 leaves of one or two registers whose tables give 17
to 20 ps for a new leaf. The parent nets above those leaves are driven by
clkbuf_16 at about 1.05 ps per fF, so a sibling there, a new clkbuf_4 fed
from the parent net beside a leaf, costs every leaf on that net about
7 ps even counted twice for the slew, as r25 measured. r25's method (the
parent's wiring held, a branch routed from the leaf's input pin as a net of
its own and joined to the parent's wiring afterwards) came back as a last
round of the plan, for the flip-flops still beyond reach after every tree's
other rounds, so that no earlier site changed. The trial ran on a scratch
build folder with the databases of 1.0 and 1.1, at 8 threads, and then on
a clean clone. It was not landed then, and release 1.2 stayed the layout
of r29.

Trials
------

1. The plan found two sibling sites, one in each strip, and both took the
   last place of chains 3 and 5 (507 of 508), which lie beside the strips.
   Three earlier sites then found no chain, and ``spare_ungated_6`` and
   ``spare_gate2_1`` were not built: 16 gate 2 and 6 ungated flip-flops
   lost their spare. The sibling sites then chose their chains last.
2. Their hops then had to reach chains 1 and 7, 600 to 730 um away, and the
   plan stopped on a hop buffer whose place, across and then up from its
   driver, lay inside the top macro row
   (``scan_hop_spare_76: no free place with reachable pins near
   (1648.9, 1604.4)``). A sibling site's buffered hop then kept its
   buffers off the macros.
3. Both sites were built, with ten hop buffers each along the strips, and
   the layout routed. Gate 2 had one flip-flop beyond reach, 35 in all. But
   ``check-clock-moves`` failed on the stamp port:

   .. code-block:: text

      ts_clk       ss    30   +15.7  (r29: +12.0)
      ts storage   ss   496    +5.4  (r29: +1.7)
      stamp output setup ss     -5.1  stamp_ready   (limit 5.0)
      FAIL

   Every ts_clk sink had moved by 3.7 ps more. The bottom site's sibling
   stood beside ``clkbuf_leaf_4_clock_gate2_cluster6274``, between the
   met4 trunks of the core_clk and ts_clk input nets, 14 and 25 um from
   them, and its branch, its new leaf net and its site's hop crossed the
   clock input nets. With the bottom site left out by hand, as a diagnosis
   only, ts_clk moved by 12.0 ps again and the stamp ports by 1.6 ps.
4. Siblings and their sites then kept 50 um from the clock input nets. The
   bottom strip's site moved beside ``clkbuf_leaf_3_clock_gate2_cluster6274``,
   but no chain with room lay within a hop that keeps off the macros and
   crowded wiring, and it was not built. The top strip's site,
   ``spare_gate2_18`` beside the code table's SRAM clock leaf
   ``clkbuf_leaf_0_clock_gate2_cluster6275``, reached bank 2's write
   masks: 39 flip-flops beyond reach, and ``check-clock-moves`` passed
   (every sink within 12.9 ps at ss and 5.7 ps at ff, ports within 3.7 ps).
   The 18 sinks of the four leaves on the sibling's parent net moved by
   7.4 to 7.8 ps at ss, against 0.4 ps in r29.

The sign-off run
----------------

``make spares`` and ``make ECO=2 signoff SIGNOFF_ARGS=--record`` on a clean
clone of the trial (c7ad590, on a branch of its own) rebuilt the layout of
the fourth trial byte for byte. The sign-off command failed two checks at
one place:

.. code-block:: text

   FAIL  routing  Cut_Spacing/mcon, Metal_Spacing/met1, Metal_Spacing/met2:
                  clknet_1_0__f_clock_gate2_cluster6275 at 1257.410 1662.940 um
   FAIL  drc      ct.2 (mcon spacing 0.19 um), m1.2, m2.2 at (1257.41, 1662.94)
   SIGNOFF FAIL cdm_engine_spares (not signed off): 27 passed; failed: routing,
                drc; open: mutants

That place is the input pin of the leaf beside the sibling, where the
branch joins the parent net. The parent's old wiring enters the pin by an
mcon and a met1-met2 via at (1257.41, 1663.11); the branch, routed while
the parent's shapes at that pin were left out of the held wiring (which
otherwise wall the pin in, r25), entered it by a via stack of its own at
(1257.41, 1662.77), 0.34 um away. Joined into one net, the two stacks
break the mcon and metal spacing rules. r25 had stopped at the clock
comparison, before the sign-off command, and so did not see this. Every other check passed,
frozen and goals among them (1,178 cells added, 555 nets rerouted), with
setup +0.634 ns and hold +0.094 ns.

Result
------

The sibling round reaches bank 2's write masks within the clock targets,
but its join at the leaf's pin needs the branch to land on the parent's
own via stack there, for example by cutting the branch's last via stack in
the splice and running its met2 on to the parent's via, and then a DRC
check of that join. That was not done then. The trial's
changes stayed on a branch, and the attempt was listed in
``signoff/pending``. They landed later with that join (r31) and with the
scan hops of r32, which made them part of release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - r29 (release 1.2)
     - r30, fourth trial
   * - flip-flops beyond 200 um of a spare of their tree
     - 43 (gate 2 9)
     - 39 (gate 2 5)
   * - flip-flop sites, cells added, nets routed
     - 45, 1,150, 535
     - 46, 1,178, 555
   * - largest clock move against 1.1, ss and ff
     - 12.9 ps, 5.7 ps
     - 12.9 ps, 5.7 ps
   * - largest port move against 1.1
     - 3.6 ps
     - 3.7 ps
   * - sign-off
     - OPEN (mutants)
     - FAIL (routing, drc: one join), OPEN (mutants)

Not run: the own checks after the sign-off command on the clean clone,
which was stopped once the DRC failed; the clock comparison and the
sign-off command on the first three trials.
