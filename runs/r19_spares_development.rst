r19: development of the spare-cell ECO (release 1.2)
====================================================

The spare stages ran many times on the routed database of release 1.1 in
the main build folder, between 39784d9 and 63b5a75, each time through the
plan, placement, the routing session with every unchanged net held, the
splice and the final files, and from the third attempt on with the clock
comparison against 1.1 (``make ECO=2 check-clock-moves``). This record
keeps what failed and what each failure changed. The figures of the layout
that was signed off stand in r20.

Holding the wiring
------------------

A first session read the routed DEF of 1.1, destroyed the wires of 29
nets, and turned the wiring of the other 20,885 nets into special wiring.
The router then routed the 29 in 8 s and reported 43,876 violations, all
between held shapes: odd-sized patches, which special wiring refuses
(ODB-0465), had been grown by 1 nm on both sides. Growing only rectangles
odd in both directions left 413, still between held shapes only, because
held wires meet with the line-end rules of regular wiring. The stage
therefore counts only violations that touch a routed net, and only the
routed nets' new wiring leaves the session. In the released layout the
21,123 nets that kept their connections have NETS entries byte for byte
those of 1.1.

Places for the spares
---------------------

With the held wiring fixed, the placer's legal places were not enough:

.. code-block:: text

   detailed_placement of the new cells       53 pins without access (DRT-0073)
   + held met1 as placement blockages        264,498 blockages, cells moved up to 288 um
   own placement, li1 pins clear of met1     1 pin without access (sdfstp_1 D, min area)
   + via pads grown to met1's minimum area   RESET_B/SET_B on met1 shorted to held met1
   + the cell's own met1 (pins, obstructions) clear of held met1, via to met2 possible   0

``scripts/spare_plan.py`` now places every new cell itself on free sites,
taking the nearest place where the cell's own met1 keeps spacing from the
held met1 and every signal pin has a grid point for a via pad of met1's
minimum area with room for a via to met2. The flip-flops have met1 bars
across their middle, and under the met1 of the readout and the result
FIFO no flip-flop fits at all, which leaves 44 flip-flops of gate 4 and 11
of host_clk without a spare within 200 um.

Routing round the held wiring
-----------------------------

.. code-block:: text

   attempt                                                       violations on routed nets
   spares anywhere, SCE on the scan-enable nets of their neighbours     1,004 (SCE pins walled in)
   SCE tied high                                                          720 (readout)
   spares kept out of wiring above 50% of the tracks                       43 (met1 at RESET_B, SET_B)
   the cells' own met1 held clear of the held met1                          2
   new leaves on parent nets in the readout                                13 (one parent net)
   no new leaf on a parent net with pins in wiring above 80%                0

Two choices came out of this. Scan enable of a spare is tied high, since
the scan-enable nets of 1.1 are long buffered nets through crowded logic
that could not be routed again among held wires. And every spare keeps out
of places where the held wiring takes more than half of the signal tracks.

Clock arrival against 1.1
-------------------------

.. code-block:: text

   attempt                                                         worst sink move at ss
   new leaves on parent nets, routed again at the normal rule            +166.1 ps (host_clk)
   the same at the parent nets' double-spacing rule                      +601.4 ps (gate 2)
   leaves only                                                            +61.2 ps (gate 2); every core_clk sink +20 ps
   new leaves fed from leaf nets, held clock runs widened by a spacing    +62.7 ps (host_clk); 3,410 sinks within 5.7 ps

A parent net of the tree that gains a new leaf is routed again among held
wires and detours by hundreds of microns, so new leaves are now fed from a
leaf net, beside its buffer. The global shift of every core_clk sink came
from one new scan hop that ran beside the core_clk input net and added
21.6 fF of coupling to it (about 20 ps through the input buffer and the
mux). Long runs
of held clock wiring are now widened by one spacing in the routing session,
and scan hops are looked for within 80 um first. What remains is on the
leaf nets that gain a spare and are routed again: every sink that moves by
more than 20 ps hangs on one of them, and no other sink moves by more than
a few picoseconds.

Scan hops
---------

A sign-off run with scan hops of any length failed the slew limit on 40
pins (2.03 ns at ``spare_gate1_2_set/Q``, 144 fF). The hops are now held to
320 um, the spares are sdfrtp_2 and sdfstp_2, the lockup latch stands
beside the flip-flop that it feeds, and a hop never cuts a logic net that
also feeds a scan input (``u_config.peak_min[1]/Q`` went to 0.83 ns when
one did). West of the code tables ten planned sites have no chain with
room within 320 um and are not built, which leaves gate 1 with no spare
and 110 ungated and 74 gate-2 flip-flops more than 200 um from one.

Not done
--------

A scan-hop buffer would let those ten sites join a chain; a place for
flip-flops in the readout needs a held net or two to move. Both are left
open, with the figures in r20 and the pending rows.
