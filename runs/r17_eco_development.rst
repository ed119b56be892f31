r17: the PEAK_MIN ECO, from the first merge to a clean layout
=============================================================

These are the development runs of the release 1.1 ECO on the routed
database of release 1.0 (``build/flow/8_route.odb``, the layout of r15).
Each run is ``make ECO=1 gds`` at 8 threads on the working tree, followed by
``signoff run signoff/cdm_engine_eco.toml --only frozen,electrical,clocks,slack``
or a whole sign-off run. They were made between commits 87715e3 and
62067d8. The figures of the release run are in r18.

The first synthesis of the patched copy changed every cone
----------------------------------------------------------

A comparison of the two syntheses by cone structure marked 2,279 sinks and
9,120 gates as changed, since the synthesis maps the whole block anew. A
comparison by random simulation of every cone (2,048 patterns, with the
same values on the register outputs, macro outputs and ports of both
netlists) still marked 217 sinks: the zone record is a packed structure, and
the new field at its low end renamed every register bit above it. With
PEAK_MIN as the record's leading field, 25 sinks (the result-word bits that
carry peak fields) and the 103 new registers remained, with 359 gates in
their cones.

Routing did not converge
------------------------

The first layout left 1,368 routing violations after four rounds, all in
one 100 by 100 um box at (1,600, 800) um, the readout. Repair ran on
placement estimates over the whole block and added 302 buffers and 104
rebuilt gates there, many on frozen nets. Fix: every cell of 1.0, and every
net whose connections the patch left alone, is held during repair, the new
cells are placed by 30 rounds of moving each to the centre of its
neighbours, and each new cell gets one site of padding. The next layout
routed with no violation in the first call.

A 16-bit compare across the banks
---------------------------------

.. code-block:: text

   Startpoint: u_readout.best_weight[2][1]$_DFFE_PP0P_
   Endpoint:   u_readout.found[2]$_DFF_PP1_
     eco1__15077_/Y (a22oi_1)     1.045   5.977
     ... 14 stages of a221oi_1 and o221ai_1, each behind a repair buffer
     eco1__15093_/Y (o22ai_1)     0.858  16.134
                                         -2.027   slack (VIOLATED)

The threshold compare, registered as one flag a code, was synthesized as a
ripple through 16 gates, and the best counts of a code lie along a 570 um
column beside the histogram banks. The RTL patch now registers the compare
in two byte halves (high byte above, high byte equal, low byte at or above).
The flags settle two edges before a burst's first peak word, as the
patch's comment states. Setup after routing went from -3.112 ns to +0.487 ns
at the flow's constraints.

Equivalence failed on a reused net
----------------------------------

.. code-block:: text

   FAIL  equiv   fail registers: 16 of 3862 registers' next states differ
         from the synthesised netlist: u_readout.window_min[0], ...

A changed cone stops at nets that the layout already has with the same
function. Those nets were found by name in the synthesis of 1.0, but the
layout's repair had rebuilt an inverter pair, so ``_01478_`` carried
``sweep_start`` in the layout and its inverse in the synthesis. The cone
compare now simulates the layout's own netlist to find the nets that it
reuses. The same run failed parasitics and power, because new cells were
named with plain brackets where the database keeps those of Verilog names
escaped. Both pass since.

Slew on moved and detoured nets
-------------------------------

With the frozen nets held, 386 pins broke the 0.75 ns slew limit at ss (worst
1.387 ns): a ``buf_1`` repair buffer sat 155 um from its load, and the route
between them ran 348 um round the readout. With the flow's 30% slew margin
on the changed nets and the layout tool's routed repair after detailed
routing, 5 to 7 pins remained, all on frozen nets that the router had moved
aside, such as the scan hop from ``u_result_fifo.memory[11][18]`` to
``memory[13][21]`` (0.80 ns). The routed repair may now buffer any net, with
every frozen cell locked in place; the first try without the lock moved 10
frozen cells by 0.46 um in its legalization.

Clock slew of the new registers
-------------------------------

.. list-table::
   :header-rows: 1

   * - Clock of the new registers
     - Worst clock slew, tt (limit 150 ps)
   * - leaf net of the nearest flip-flop of the region (80 on one leaf)
     - 193 ps
   * - nearest leaf with fewer than 18 sinks
     - 248 ps (a register 416 um from its leaf buffer)
   * - 13 new leaf buffers, groups of at most 12 spread as their data
     - 165 ps
   * - the same, each group gathered round its buffer
     - 111 ps

Each new leaf buffer copies its region's nearest leaf buffer and is fed from
that buffer's input net, so it sits at the depth of a sibling leaf.

Result on the working tree
--------------------------

A whole sign-off run of the ECO configuration on the layout of 62067d8
passed every check that it reached, with the mutants open as for 1.0 (the
same 54 mutants and verdicts), before it was stopped during DRC to free the
machine for the release run r18. So DRC, LVS and the record were not judged
on this layout. Frozen outline, pins, pin order, placement and clock tree
passed, with 822 cells added, 280 removed, 0 moved, 0 resized and 3,440
nets routed again. Setup was +0.632 ns and hold +0.099 ns, and the clock
slew 111 ps.
