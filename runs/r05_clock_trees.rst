r05: clock trees
================

The clock trees are built on the r04 placement (same netlist, +0.263 ns
placed) by the new tree stage. It reads the slow and fast corners together,
builds the three trees, reads the flow SDC again with propagated clocks,
repairs setup and then hold with a 0.1 ns margin, and legalizes. Buffers are
clkbuf_4, clkbuf_8 and clkbuf_16, with a clkbuf_16 at each root, because the
core_clk trunk runs up to 1.5 mm from the mux to the far banks; clkbuf_1 and
clkbuf_2 are left out so that each leaf drives a whole cluster. The skew
bound (0.5 ns, which leaves 0.1 ns of the budget to routing) and the sink
slew bound (0.3 ns at ss, of which the builder aims at four fifths, about
150 ps at typical) are options of the router's own tree builder.

Three tries decided the structure.

.. code-block:: text

   builder alone     latency 3854.6 - 3987.6 ps, skew 133.0 ps
                     u_gate1.u_gate sdlclkp_1 (710,320), u_gate4 sdlclkp_2 (1815,807)
   roots held        latency 3262.1 - 3482.1 ps, skew 220.0 ps
                     mux -> clkbuf_0 -> clkbuf_leaf_0 -> clkbuf_leaf_1 -> clkbuf_leaf_2 -> u_gate3
   mux drives five   core_clk tree skew 888.2 ps
                     Branch means at ss: 3.136 3.393 3.057 3.043 2.688   (gates 1 to 4, ungated)
                     Branch means at ss: 3.323 3.393 3.370 3.365 3.299   (after two rounds)

Left alone, the builder treats the gates as movable cells. It moved gate 1
to the photon buffer's corner and gates 3 and 4 into the east of the trunk,
two to four levels below the mux, sized all four down to sdlclkp_1 and
sdlclkp_2, and the tree came out 0.5 ns over the budget. With the mux, the gates and their enable registers held in place
(dont_touch, FIRM), the latency fell to 3.26 to 3.48 ns, but the builder
balanced the small gated branches by putting up to four delay buffers
between the mux and gates 1, 3 and 4, which breaks the rule that every gate
is one level below the root. So the stage now inserts the ungated branch's
first buffer (clkbuf_16) beside the mux and holds the mux output net, which
then drives the four gates and that buffer alone. Each branch is built on
its own, and the early branches get whole clkbuf_8 buffers right behind
their gate or the ungated root buffer until every branch mean is within
0.15 ns of the latest (seven buffers in two rounds).

Without the builder's skew and slew bounds the slowest clock edge at
typical was 163 ps, over the 150 ps limit, and the skew inside gate 2 was
0.31 ns, so both bounds stay.

Latency from the clock pin, midway between early and late (ns), with
placement estimates:

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - ss min
     - ss max
     - ff min
     - ff max
   * - gate 1 (photon buffer)
     - 40 + 4 SRAM pins
     - 3.308
     - 3.490
     - 1.250
     - 1.327
   * - gate 2 (code table, scoring, banks)
     - 1,404 + 12 SRAM pins
     - 3.258
     - 3.503
     - 1.241
     - 1.352
   * - gate 3 (reassignment)
     - 361
     - 3.354
     - 3.386
     - 1.267
     - 1.280
   * - gate 4 (readout)
     - 725
     - 3.290
     - 3.416
     - 1.259
     - 1.296
   * - ungated
     - 632
     - 3.259
     - 3.375
     - 1.254
     - 1.296
   * - ts_clk
     - 526
     - 2.102
     - 2.187
     - 0.817
     - 0.857
   * - host_clk
     - 60
     - 1.946
     - 1.999
     - 0.748
     - 0.776

Across all core_clk sinks that is 3.258 to 3.503 ns at ss (0.245 ns of
skew), against 3.5 ns and 0.6 ns. The slowest clock edge at typical is
134 ps. Repair added 400 buffers for setup and 150 for hold. In func the
core_clk setup slack is +0.564 ns at ss, hold is +0.188 ns at ss and
+0.100 ns at ff.

The worst func slack is -5.09 ns on two paths that are not functional:
scan_in[0] and scan_in[1] into the scan data pins of chains 0 and 1, which
start on ts_clk flip-flops. The func constraints time scan_in on core_clk,
so these paths fall under the 6.0 ns bound from core_clk to ts_clk, and the
four delay cells that hold repair in shift mode needs on them break it.
This is a constraint question, not a timing one, and it stays in every
later record.

Gate 2's tree sets the latency. Its top levels wander east to (1657, 775)
and back west to (1059, 655) before they reach the code tables. A trunk by
hand (a clkbuf_16 at the gate driving one tap at the centroid of each half,
and the builder below the taps only) came out later: gate 2's mean was
4.34 ns at ss against 3.39 ns, with 434 ps of skew under the east tap
alone, so it was dropped. The east half, with some 1,150 sinks, needs
several taps.

Not checked here: the shift mode's clock latencies.
