r21: spare cells without moving the clocks of 1.1
=================================================

r20 left two targets of release 1.2 open: 113 existing clock sinks moved by
more than 20 ps against 1.1 (61.5 ps at worst) and port slacks by up to
34.7 ps. Every such sink hung on one of the 34 leaf nets that gained a
spare or a new leaf and were routed again whole. This record covers the
attempts that followed, all on the main build folder at 8 threads, each
judged with ``make ECO=2 check-clock-moves`` (the comparison of the clock
report by region and of the port slacks against 1.1). A full spare build
now takes about 5 minutes, of which 2.5 are the plan.

Keeping the leaf nets' wiring
-----------------------------

A leaf net that only gains pins should keep its wiring and get a stub to
the new pins. Three ways were tried in the routing session:

* The old wiring held as special wiring of a twin net, with only the old
  pin nearest the new ones left on the routed net. The router reads
  special wiring only from special nets, and the twin's via on that pin
  walled it in: ``DRT-0073``, 21 pins without an access point.
* The old wiring left as the net's own wiring in the one session, with the
  held clock wires widened by one spacing as in r20. The router loads such
  wiring and adds the missing way, but it moved old shapes of 19 nets (up
  to 144 of 160), since the widened neighbours made the old wiring break
  spacing.
* The same in a pass of its own before the other changed nets, with
  nothing widened. No old shape of a leaf net moved. This is the stage now:
  ``flow/spare_route.tcl`` fails if any old shape of such a net is not
  covered afterwards, and the second pass routes the rest with those nets
  held. The check was seen to fail on the second way above.

The load that a net gains
-------------------------

With the wiring kept, sinks still moved by up to 59.6 ps: a host_clk leaf
(clkbuf_16, six sinks) had gained four clkbuf_16 inputs (30 fF), and a
clkbuf_4 leaf with one sink a pair of spares and a 38 um stub (56.5 ps).
The slow Liberty's delay tables give 1.1 to 1.4 ps per fF for clkbuf_16,
1.9 to 2.3 for clkbuf_8 and 3.2 to 3.9 for clkbuf_4 near 0.2 ns of input
slew, which matched the moves. The plan now reads the table of each leaf's
buffer at the net's present load and gives the net only what stays within
12 ps: 20 ps less the 7.5 ps that sinks on untouched nets had moved. A
site hangs on a leaf net only where its flip-flops fit within 20 um of the
buffer; elsewhere a new leaf buffer (clkbuf_4, 2.1 fF, or clkbuf_8 beyond
100 um) goes beside a leaf and takes the site on a net of its own. Leaves
of port registers take only a new leaf, within 3 ps.

Feeding the new leaves from the leaf's parent net, so that the spares see
the tree's own depth, failed again: even with the parent nets' non-default
rule lifted in the session, the router laid three of them anew (86 of 126
shapes of ``clknet_2_3__f_clock_gate2_cluster6274``), and 243 sinks of gate
4 moved by up to 24.5 ps. The new leaves stay one level below a leaf.

clkbuf_4 on every new leaf left 13 spare clock pins over the 150 ps slew
limit at tt on nets of 250 to 360 um (sign-off's clocks check), and a spare
at 3.482 ns put the core_clk skew at 0.622 ns against 0.60. clkbuf_8 on
every new leaf net over 100 um met both.

Ports
-----

* The walk from the ports to their registers stopped at output ports, so
  the leaf of ``stamp_ready``'s register took a new leaf and the port moved
  by 11.5 ps. The walk now covers both directions: 61 leaves are left alone
  instead of 14.
* New wires beside the paths between ports and registers added 0.4 to
  1.2 fF to them (``result_data[27]``, ``stamp_data[5]``, the
  ``scan_in[0]`` hold chain) and 0.5 to 0.9 fF to the host_clk trunk. New
  cells now keep 2 um clear of that wiring, and in the second pass the held
  wiring of those nets keeps new wires 0.8 um off above met1 (one spacing
  on met1), as do the clock trunks on met3 and up.
* In func mode the scan ports' budget stands against the layout's mean
  clock arrival (the sign-off command's SDC helper), which every new sink
  moves: the core_clk mean moved by 8.5 ps and every scan port with it.
  The scan ports carry data in shift mode alone, so the comparison now
  judges them there and shows the func figures unjudged.

Scan
----

* Cutting a logic net that also feeds a scan input, to reach chains with
  room, ran new wires along the scan-enable tree (0.9 fF on a bufinv_16
  net) and moved ``scan_en`` by 7 ps in shift mode. No logic net is cut.
* Sites that no chain with room reaches within 320 um now take buffered
  hops. The first try routed 68 violations in the result FIFO and left a
  spare's output driving 300 um there at 1.2 ns of slew. Each long leg now
  takes a buf_4 10 um from its driver and one every 250 um, and a buffered
  hop only runs where the held wiring takes at most 80% of the tracks.
* A spare behind a synchroniser's first stage failed the crossing check,
  and a second site ahead of the same flip-flop left a hop's wires between
  places it was not planned for (1.28 ns of slew). No spare goes ahead of a
  chain's first flip-flop or behind a synchroniser's first stage, and a
  flip-flop takes one site or run at most.

Result
------

At c4e02a5 (main build; the sign-off of this layout is r22):

.. code-block:: text

   Clock arrival at existing sinks, after minus before (ps), limit 20.0 ps
   ungated   ss  263  +11.7     gate 4   ss  753  +10.5     gate 2  ss  1416  +10.1
   gate 1    ss   45   +9.6     gate 3   ss  361   +6.7     host_clk ss   60   +5.5
   records   ss  355   +5.1     fields   ss  100   +2.2     ts      ss   526   +1.5
   every region at ff within 5.2 ps
   Port slack, scan ports in shift mode, limit 5.0 ps
   scan_en setup -4.0, scan_in[2] hold -3.7, result_data[19] hold +3.6,
   stamp ports within 1.2
   Scan ports in func mode, not judged: up to -20.5 ps (scan_in[6])
   PASS

   gate clusters   65 (585 gates, 2.86%), reach 190.7 um, but one scan-hop
                   buffer 212.2 um from the nearest cluster
   sites           37 (ungated 7, gate 1 3, gate 2 16, gate 3 5, gate 4 5,
                   ts_clk 0, host_clk 1), 56 scan-hop buffers on 10 hops
   tree reach      beyond 200 um: ungated 59, gate 2 13, gate 3 2, gate 4 16,
                   ts_clk all 525, host_clk 23; gate 1 met

The clock and port targets are met. The reach of the spare flip-flops is
worse than in r20 (254 flip-flops beyond 200 um): ts_clk gets no site,
since its chains hold no place for a spare that takes no logic net and no
synchroniser stage, and its leaves clock port registers; the budget leaves
host_clk one site; the readout still has no room. r20's sites on the ts
chains' first flip-flops and on rerouted leaf nets bought that reach with
the clock moves above.
