r23: spare flip-flops for ts_clk
================================

r22 left 638 flip-flops without a spare of their own tree within 200 um,
all 525 of ts_clk among them, and one scan-hop buffer 212 um from the
nearest gate cluster. This record covers the attempts that followed on the
main build folder, each judged with ``make ECO=2 check-clock-moves`` and
``make ECO=2 check-spares``, and the sign-off run on a clean clone of
15c9cd8 that failed on one net's slew. The sign-off of the result is r24.

Why ts_clk had no site
----------------------

ts_clk's free-running tree has seven leaves. Five clock registers at the
stamp port and take no new load beyond the 3 ps port budget; the other two
(``clkbuf_leaf_0`` and ``clkbuf_leaf_4`` of ``clock_ts_cluster6297``, both
clkbuf_8 near (790, 800) um) can take one new leaf each. The 496 storage
registers stand 80 to 400 um west of them, under the storage gate. In the
chains, every ts_clk scan input shares its net with the FIFO's read
multiplexers, and the few scan-only nets follow a synchroniser's first
stage or a scan port, so the plan of r22 found no place in a chain.

Attempts
--------

* Scan inputs of ts_clk cut from a logic net (``SPARE_CUT_TREES = ts``): a
  site takes the scan input's place on a storage register's output net
  that comes straight from the register and lies on no port path. The
  spare is clocked one buffer after the storage, so its scan input takes a
  delay cell (``scan_hold_spare_<n>``). The first route stopped with
  ``DRT-0073`` on ``_13729_/A2``, a logic pin of a cut net beside the
  clock root: a held port-path wire widened by 0.8 um beside the cell left
  it no access point. Cut nets now have no pin in crowded wiring, and held
  wires no longer grow over cells whose pins the session routes (1,816
  shapes in the final layout) but grow beside them.
* A feed buffer: a clkbuf_4 beside the leaf, feeding several new clkbuf_8
  leaves, costs the leaf 2.1 fF only. Each buffer level adds about 0.28 ns
  at ss (``eco2_clock_feed_0/X`` at 2.615 ns, the spares at 2.931 ns), and
  the skew went to 0.640 ns on ts_clk and 0.730 ns on host_clk against
  0.50. Dropped.
* New leaves shared by later sites in ts_clk and host_clk, which have skew
  to spare: three sites with 590 um of wire on one clkbuf_8 reached 188 ps
  of clock slew at tt against 150 (``spare_ts_4_reset/CLK``). Sharing is now
  limited to 400 um of wire summed over the sites, and a new leaf there
  keeps clkbuf_4 up to 200 um.
* The order in which the sites take the two feeders decided how many were
  built: the site that covers the most took the leaf that the far site
  needed. Every order (at most 720) is now tried for the most flip-flops
  reached.
* With the storage sites routed, ``scan_en`` lost 7.7 ps of shift setup
  slack, over the 5 ps limit: ``scan_hop_spare_13_x`` ran 70 um along
  ``net3250`` on met1 at 0.14 um and added 1.27 fF to it. That net is the
  ninth buffer level below the port, past the 8 levels that the walk from
  the ports covered. The held port paths now grow 0.8 um on met1 too, and
  the routing session follows them 16 levels deep, as deep as the
  scan-enable tree's worst path. Keeping new cells 2 um off those 16 levels
  as well left 31 sites instead of 44 and pushed the core_clk skew to
  0.617 ns, so the plan keeps its 8.
* The buffer 212 um from any cluster now gets a cluster of its own,
  placed in somewhat denser wiring where needed (66 clusters).

Main build at 15c9cd8:

.. code-block:: text

   Clock arrival at existing sinks, worst per tree at ss: ts_clk +12.0 ps,
     ungated +11.8, gate 4 +10.8, gate 2 +10.2, gate 1 +10.1; every tree at ff within 5.4
   Port slack, scan ports in shift mode: within 3.9 ps (scan_in[2])
   core_clk skew 0.549 ns, host_clk 0.392 ns, ts_clk 0.377 ns (limit 0.50)
   tree reach beyond 200 um: ts_clk 6 (the status synchroniser near the
     clock root), ungated 59, host_clk 23, gate 4 16, gate 2 13, gate 3 2

Sign-off at 15c9cd8
-------------------

``make spares`` and ``make ECO=2 signoff SIGNOFF_ARGS=--record`` on a
clean clone of 15c9cd8 rebuilt 1.0 and 1.1 byte for byte and ended:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst
           u_result_fifo.memory[14][30]$_DFFE_PP_/SCD 0.837 ns (at most 0.75),
           spare_gate4_1_set/Q 0.8305 ns (at most 0.75)
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL cdm_engine_spares (not signed off): 28 passed; failed: electrical;
     open: mutants

Every other check passed, frozen, DRC and LVS among them (setup +0.630 ns,
hold +0.096 ns, power 92.83 mW). The make stopped at the failure, so the
own checks did not run. ``spare_gate4_1_set`` drives the scan input of
``u_result_fifo.memory[14][30]`` 297 um away through the readout, where
the router's detours round the held wiring made the net 558 um long (470
um in r22, before met1 of the port paths grew). A leg from a spare over
160 um through wiring that takes more than half the tracks now takes one
buf_4 10 um from the spare. Buffers at the driver's end of the leg, or a
second one near the far end, shorted with other new wires in the result
FIFO and were dropped. Four sites take such a buffer. ``signoff run
--only electrical`` then passed on the main build, and ``--only
frozen,slack,clocks`` too (setup +0.631 ns, hold +0.096 ns).

After that, on the main build at b550951: letting a new leaf's feeder
stand in wiring up to 1.3 times as dense gave the readout one more ungated
site and left 27 ungated flip-flops beyond 200 um instead of 59, but that
spare's clock edge took 0.198 ns at tt (limit 0.150) and put the core_clk
skew at 0.624 ns (limit 0.60). Not kept. Letting sites hang straight on
leaves in such wiring changed nothing: the leaves of the flip-flops left
out (the histogram banks' write masks in the outer strips, for one) are
small leaves of one or two registers, mostly clkbuf_4, which cannot take a
site's load within 12 ps or have no room beside them.

Not run: the own checks on the layout of 15c9cd8. They ran on that of b550951 (r24).
