r26: new leaves chosen by the spares' clock arrival
===================================================

r24 left 119 flip-flops without a spare of their own tree within 200 um, 59
of them ungated registers in the readout. The plan found no leaf for a new
leaf there: every ungated leaf near the readout either stood in wiring over
the 50% limit, or its own delay table gave 12.3 to 25 ps for the stub, over
the 12 ps budget. This record covers the changes that followed, made on the
main build folder at 8 threads and judged with ``make ECO=2
check-clock-moves``, the clock report by region and ``make ECO=2
check-spares``. The sign-off of the result is r27.

What limited the feeders
------------------------

The 12 ps budget was 20 ps less the 7.5 ps that untouched sinks had moved
in r21. In r24, with every unchanged net held, the sinks of each of the 37
leaves that gained load moved between 1.6 ps less and 3.8 ps more than the
plan's estimate from the leaf's table (``clknet_leaf_5_clock_gate2_cluster6273``:
4.5 ps planned, 8.3 ps measured). A budget of 14 ps therefore keeps the
measured change 2 ps inside 20 ps. A leaf may now also feed a new leaf where
the held wiring takes up to 65% of the tracks (``SPARE_FEED_WIRE_LIMIT``),
since only the stub to the new leaf's input is routed there, and the new
leaf itself keeps to 50%.

Those two changes alone gave a site in the readout on a new leaf 374 um from
its feeder, as in r23, and its clock put the core_clk skew past 0.60 ns.
The plan now predicts each spare's arrival at ss: the latest sink of the
feeder in release 1.1, plus the 14 ps budget, plus the new leaf's delay for
its net. The delay is the upper bound of the 36 new leaves of r24 (clkbuf_4
0.33 ns + 0.5 ps/um, clkbuf_8 0.31 ns + 0.27 ps/um). A site is kept only
where that arrival stays 20 ps inside its clock's skew limit from the
earliest sink of 1.1 (core_clk 2.859 + 0.600 ns).

Routed length
-------------

The first layouts with those rules met the reach better than expected but
broke the clock targets, because the new leaf nets were routed far longer
than their distance:

.. list-table::
   :header-rows: 1

   * - Layout
     - core_clk skew at ss
     - Slowest clock edge at tt
     - Cause
   * - first trial
     - 0.651 ns (3.511 ns at ``spare_gate4_2_set``)
     - 0.221 ns (``spare_host_2_reset``, host_clk skew 0.512 ns)
     - ``eco2_clock_leaf_1`` routed in 531 um for 249 um; three host_clk
       sites on one new leaf routed in 611 um
   * - delay over twice the distance
     - 0.609 ns
     - 0.204 ns
     - a gate 4 site 275 um away, routed in 541 um
   * - crowded part counted three times
     - 0.686 ns
     - 0.264 ns
     - ``spare_ungated_7``'s new leaf net, 88 um away, routed in 421 um
       round the scan and tie nets of this run

The last case had the same site as r24, where its net was 183 um. The new
leaf nets are now routed in a session of their own, after the nets that
only gain pins and before the scan and tie nets (``flow/spare_route.tcl``,
pass ``clock``). On that layout each of the 34 new leaves arrived within
5.8 ps of the model when each um of its way across wiring over 50% counts
twice (``SPARE_DETOUR = 2``). With that factor the plan took one more gate 4
site, 275 um from its feeder with 220 um of it through the readout, whose
net was routed in 551 um, arrived 65 ps later than the model and had 218 ps
of slew at tt. The length so expected is now held to 400 um
(``SIBLING_REACH``), which excludes that site.

With the trees in the order ungated first, gate 4 lost its places in the
result FIFO to ungated sites, so gate 4 now takes its sites first. Every
tree now tries every order of up to six new-leaf sites, and the cover only
counts places that some leaf can feed within its load, reach and skew
budgets. The cover keeps 15 um of reach for the flip-flops to land beside a
site's point; a second round judged by where the flip-flops would land
covers those left just beyond (the gate 3 register at 201.7 um in r24).
Judging the first round that way too gave 237 beyond by the plan's own
count, since it packed sites that then had no feeder, and was dropped.

Result
------

Main build at 7cc0fd4:

.. code-block:: text

   tree reach beyond 200 um: gate 4 10 (worst 208.1 um), gate 2 9 (653.3,
     the hist banks' outer strips), gate 3 1 (202.5), ts_clk 6 (651.4, the
     status synchroniser beside the clock root), host_clk 21 (334.8, the
     result registers); ungated and gate 1 none
   Clock arrival at existing sinks, worst at ss: ungated +12.8 ps, gate 4
     +12.6, ts_clk +11.8, gate 2 +10.9, records +10.6; every tree at ff within 5.6
   Port slack, scan ports in shift mode: within 3.8 ps
   core_clk at ss: insertion 2.861 to 3.419 ns, skew 0.559 ns (limit 0.60)
   host_clk skew 0.401 ns, ts_clk 0.386 ns (limit 0.50)
   slowest clock edge at tt: 0.145 ns at scan_lockup_spare_0/GATE_N (limit 0.150)
   44 sites (88 spare flip-flops), chains 472 to 508, longest 508 as before

.. list-table::
   :header-rows: 1

   * - Tree
     - Beyond 200 um, r24
     - Beyond 200 um, r26
   * - ungated
     - 59
     - 0
   * - gate 1
     - 0
     - 0
   * - gate 2
     - 13
     - 9
   * - gate 3
     - 2
     - 1
   * - gate 4
     - 16
     - 10
   * - ts_clk
     - 6
     - 6
   * - host_clk
     - 23
     - 21
   * - all
     - 119
     - 47

What is left: the write-mask registers of the hist banks in the outer
strips sit on clkbuf_4 leaves of one or two registers, whose tables give 29
to 50 ps for a new leaf. The ts_clk status synchroniser has only leaves of
port registers near it, held to 3 ps. The host_clk result registers and the
last gate 4 storage of the result FIFO stand in wiring over 50% up to the
east side of the readout, where the nearest places with room are just over
200 um away and no host_clk feeder lies within 400 um of them. The
slowest clock edge at tt, 0.145 ns, is 5 ps inside its limit.

Not run here: the sign-off command and the other own checks; they ran on
the clean clone of r27.
