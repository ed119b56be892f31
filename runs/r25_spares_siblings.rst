r25: spare leaves on the parent nets
====================================

r24 left 119 flip-flops without a spare of their own tree within 200 um.
In the readout, where 59 of them lie, the plan found no leaf with load to
spare for a new leaf: the nearest clkbuf_8 leaves would move their sinks by
12 to 25 ps through their own tables. The specification lets a spare take a
new leaf that is a sibling of a leaf, fed from that leaf's parent net, and
the parent nets are driven by clkbuf_16 with 55 to 180 fF. A sibling also
clocks its spares at the tree's own depth, a level earlier than a new leaf
below a leaf. This record covers that attempt, on a scratch build folder
that shared the routed databases of 1.0 and 1.1, at 8 threads. None of it
was landed, and release 1.2 stays the layout of r24.

Holding the parent nets
-----------------------

With the new leaves' inputs on the parent nets, those nets only gained
pins, and the first routing session took them as nets that keep their
wiring. The router laid six of them anew, as in r21, and the stage stopped:

.. code-block:: text

   clknet_0_clock_gate4_cluster6287: 103 of 169 old shapes moved
   clknet_0_clock_gate3_cluster6283: 63 of 92 old shapes moved
   clknet_2_0__f_clock_host_cluster6302: 16 of 24 old shapes moved
   (and three more)
   Error: 6 nets that only gained pins lost some of their old wiring

The parent nets cross many places where held shapes break each other's
rules (413 such violations were left after 8 rounds), and every repair
there routed them again. The next trial held each parent net whole, less
its shapes over the leaf beside the sibling, and routed a branch net from
that leaf's input pin to the sibling's, which was then joined to the
parent's entry in the spliced DEF. The first session routed the five
branches clean in one call, with 18 parent shapes left out at the pins,
and every net that keeps its wiring kept it.

The second session then kept three violations on a scan hop into the
result FIFO (``scan_hop_spare_64_x``, ahead of
``u_result_fifo.memory[14][14]``), against a held logic net and a held gate
4 leaf net. A third call that routed that net again from nothing ended the
same. With buffered hops kept from registers where the held wiring takes
more than 40% of the tracks (this one stood at 44%), the layout routed
clean.

Clock arrival
-------------

``make ECO=2 check-clock-moves`` on that layout failed:

.. code-block:: text

   ungated   ss  263  +25.4  u_config.u_sequencer.sweep_start$_DFF_PP0_/CLK
   ts_clk    ss   30  +12.6   every other tree within 10.7 at ss
   ungated   ff  263  +10.5   every other tree within 5.5 at ff
   scan input  hold  ss  9  -12.6  scan_in[2]
   scan input  setup ss  9   +8.8  scan_in[2]

The ungated sinks moved through the parent net that took both ungated
siblings (clkbuf_8, 3.9 fF each, and their branches):

.. code-block:: text

   arrival at ss (ns)                               r24      trial
   clkbuf_2_1__f_clock_ungated_cluster6295/X      2.6792    2.6905   +11.3 ps
   clkbuf_leaf_6_clock_ungated_cluster6295/X      2.9634    2.9838   +20.4 ps (no load of its own added)
   clkbuf_leaf_7_clock_ungated_cluster6295/X      2.9701    2.9955   +25.4 ps (and a new leaf below it)

The parent's own delay grew by about what its table gives, but the leaves below
it slowed by as much again, since their input slew grew with it. The plan
now counted a parent's change twice for every leaf below it, against the
same 12 ps budget as a leaf's own. Within that budget no sibling fits in the
readout, where the parent nets' leaves already carry new leaves, and only
the three gate 2 siblings in the histogram banks' outer strips remained.

Reach
-----

The figures below come from the places that the plan wrote, with each
site's flip-flops where it put them. On the plan of r24 this count gives
117 where the spare check gives 119.

.. code-block:: text

   plan                                          beyond 200 um  ungated  gate 2  gate 3  gate 4  host_clk  ts_clk
   r24                                                117          59       13       1      16       23        5
   siblings, parent change counted once                90           4       13       1      39       28        5
   the same, trees with the fewest places first        66          11        9       0      25       16        5
   the same, sites also in 1.3 times denser wiring     61          11        4       0      25       16        5
   parent change counted twice, fewest places first   123          68        9       0      25       16        5
   parent change counted twice, order of r24          121          63       13       1      16       23        5

Of the plans that count a parent's change once, only the one with the
fewest places first was built, and it is the layout whose sinks moved by
25.4 ps above. Two limits showed in those plans besides the clock budget. The readout and the
result FIFO hold room for a few sites only, and a site that one tree takes
there is lost to another (gate 4 went from 16 to 39 when the ungated
siblings came first). In the middle of the core, chain 3 is the only chain
with room within a hop of 320 um, and once a gate 2 sibling in an outer strip took its
last places, two central gate 2 sites were not built and 13 central gate 2
flip-flops lost their spare.

Result
------

No plan that keeps the clock targets reached more flip-flops than r24, so
the changes were dropped. The attempt is listed in ``signoff/pending``
with the others. Not tried: a budget read from the leaves' slew tables
rather than the factor of two, and scan hops across crowded wiring to the
chains with room (0, 1, 2 and 7).
