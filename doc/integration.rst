cdm_engine integration notes
============================

The receiver die carries eight ``cdm_engine`` instances, one for each zone
column. Each instance is a hardened, flat block of 2,739.76 x 1,827.84 um with
eight SRAM macros inside. It is routed on met1 to met4, and its supply grid
ends in horizontal met5 straps that are the block's supply pins. These notes
tell the chip team what the block expects from the top and what it gives,
and they go with the hand-off set that ``make handoff`` writes.

The current release is 1.3, the layout of release 1.2 with the repair of
the FIFO pointer clears at racing resets added by an ECO (run r36). Release
1.2 is the layout of release 1.1 with spare cells for metal-only changes
(run r32), and release 1.1 the layout of release 1.0 (run r15) with the
PEAK_MIN register added by an ECO (run r18). The next three sections give
what 1.3, 1.2 and 1.1 change for the chip. Every other figure below
comes from the layout of r15 or from the sign-off run r15 itself, and holds
for 1.1 and 1.2 except where those sections say otherwise. Insertion delays are read without OCV derates, and
slacks with them.

Release 1.3
-----------

Release 1.3 has the ports, pins, outline, grid, macros and spares of 1.2.
Its function differs only where resets of two domains race: the pointer
clears of both FIFOs go through a request and answer (cdm_engine
specification, Resets together), so no reset delivers words without their
header or a packet of a dropped zone. A ts reset held together with a core
reset gives stamp_ready back at the later of 523 core_clk cycles after
core_rst_n and 7 to 13 cycles after ts_rst_n, as in 1.2 up to the few
cycles of the handshake. The top must now hold all three
resets low together for 500 ns at power-up (Resets below), and host_clk
must run at 40 to 50 MHz. ``make handoff`` writes the 1.3 set under
``build/fix/handoff/``, with the spare-cell list of 1.2, which the ECO left
in place, and ``make ECO=2 handoff-set`` still writes that of 1.2.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (r32)
     - Release 1.3 (r36)
   * - cells of the layout that changed
     - 1,201 added, none removed, moved or resized
     - 289 added (22 flip-flops, 168 gates, repair buffers, antenna
       diodes), 177 removed, none moved or resized
   * - nets routed again
     - 586
     - 1,321, the changed ones, the unchanged signal nets within 2 um of a
       new cell, the held nets round the repair pass's violations and those
       that the last repair moved
   * - core_clk insertion and skew at ss
     - 2.861 to 3.419 ns, 0.558 ns
     - 2.879 to 3.440 ns, 0.562 ns
   * - core_clk insertion and skew at ff
     - 1.031 to 1.238 ns, 0.208 ns
     - 1.037 to 1.246 ns, 0.209 ns
   * - host_clk and ts_clk insertion and skew at ss
     - 2.533 ns, 0.402 ns; 2.677 ns, 0.386 ns
     - 2.593 ns, 0.454 ns; 2.732 ns, 0.435 ns
   * - scan chains
     - 472, 478, 492, 507, 508, 507, 503 and 489
     - 480, 481, 492, 509, 516, 508, 503 and 489
   * - idle standard-cell power, ss and ff
     - 13.8% and 13.1% (2.616 of 19.006 mW at ss)
     - 14.1% and 13.5% (2.701 of 19.119 mW at ss)
   * - power at the workload (estimate)
     - 93.04 mW
     - 93.17 mW
   * - static IR drop, VPWR and VGND
     - 0.816 mV (0.05%), 0.747 mV (0.04%)
     - 0.816 mV (0.05%), 0.746 mV (0.04%)
   * - worst setup and hold slack (sign-off)
     - +0.635 ns, +0.096 ns
     - +0.630 ns, +0.097 ns

The new flip-flops hang on leaf nets of 1.2, three at most on one leaf, and
the wiring routed again near the trunk has no keep-off from it, so core_clk
sinks are 2.8 to 50.3 ps later at ss than in 1.2 (6.6 ps at the median),
the most at the leaves that took new flip-flops (ts_clk 71 ps, host_clk
60 ps). A top that balances against the block's clock table should read the
1.3 table. The port slacks move where the new logic lies on the port paths,
by up to 0.37 ns at ss (stamp_valid 0.37 ns less hold slack, result_ready
0.30 ns less, result_valid 0.12 ns less setup slack), and every port budget
of Port budgets still holds.

Release 1.2
-----------

Release 1.2 has the function, ports, pins, outline, grid and macros of 1.1
and adds spare cells in the base layers (cdm_engine specification, Spare
cells). ``make handoff`` now writes the 1.2 set under
``build/spares/handoff/``, with the spare-cell list
``cdm_engine_spares.csv`` (instance, cell, kind, place and orientation,
group, region and clock tree of every spare), and ``make ECO=1 handoff-set``
still writes that of 1.1. Its check passes, and the spare list is held to
the layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (r18)
     - Release 1.2 (r32)
   * - spare gates
     - none
     - 67 clusters of 9 gates, a tie and 3 diodes (603 gates, dont_touch)
   * - spare flip-flops
     - none
     - 48 sites of sdfrtp_2 and sdfstp_2 (ungated 18, gate 1 6, gate 2 38,
       gate 3 12, gate 4 14, ts_clk 4, host_clk 4 flip-flops), in the scan
       chains
   * - cells of the layout that changed
     - 822 added, 280 removed
     - 1,201 added (1,000 without diodes), none removed, moved or resized
   * - nets routed again
     - 3,440
     - 586, exactly those that gained or lost a pin; the 44 clock leaf nets
       and 2 parent clock nets among them keep their wiring and gain a stub
       or a branch
   * - core_clk insertion and skew at ss
     - 2.859 to 3.127 ns, 0.268 ns
     - 2.861 to 3.419 ns, 0.558 ns
   * - core_clk insertion and skew at ff
     - 1.030 to 1.144 ns, 0.114 ns
     - 1.031 to 1.238 ns, 0.208 ns
   * - host_clk and ts_clk insertion and skew at ss
     - 2.202 ns, 0.072 ns; 2.397 ns, 0.106 ns
     - 2.533 ns, 0.402 ns; 2.677 ns, 0.386 ns
   * - scan chains
     - 468 to 508
     - 472, 478, 492, 507, 508, 507, 503 and 489
   * - idle standard-cell power, ss and ff
     - 13.1% and 12.5%
     - 13.8% and 13.1% (2.616 of 19.006 mW at ss)
   * - power at the workload (estimate)
     - 92.20 mW
     - 93.04 mW
   * - static IR drop, VPWR and VGND
     - 0.816 mV (0.05%), 0.747 mV (0.04%)
     - 0.816 mV (0.05%), 0.747 mV (0.04%)
   * - worst setup and hold slack (sign-off)
     - +0.631 ns, +0.099 ns
     - +0.635 ns, +0.096 ns

The latest sinks of each clock are now spare flip-flops on new leaf
buffers, one level below a leaf of their tree; the earliest sinks and
the insertion of every existing sink are those of 1.1 to within the moves
below. A top that balances against the block's clock table should read the
1.2 table, whose latest figures include the spares.

Existing clock sinks moved by at most 13.0 ps at ss and 5.7 ps at ff, and
the port slacks by at most 3.9 ps (the scan ports in shift mode, where they
carry data), against the plan's 20 ps and 5 ps. In func mode the scan
ports' budgets count from the mean clock arrival, which the new sinks
moved; the func figures of those ports moved by up to 24.5 ps with it. The
port budgets of Port budgets still hold. ts_clk's skew grew from 0.107 to
0.386 ns with its spares, which a top that times the stamp port against
the block's clock table sees only at the spares.

A metal-only change uses the spares as the specification describes. A gate
of a cluster is freed by cutting its inputs from the tie; a spare flip-flop
takes new data, reset or set wiring and keeps its clock, and its scan
enable, which is tied high, moves to the scan enable of the flip-flop after
it. The diodes of a cluster serve the antenna repair of the new wires.

Release 1.1
-----------

Release 1.1 adds the register PEAK_MIN at address 0x03 (cdm_engine
specification, Registers and Readout). It is written in-band on the stamp
port like the other registers, so the ports, their order and places, the
outline, the grid and the macros are those of 1.0, and the host software
that never writes 0x03 sees the packets of 1.0 bit for bit. ``make handoff``
writes the 1.1 set under ``build/eco/handoff/`` from the ECO's layout, and
``make ECO=0 handoff-set`` still writes that of 1.0 under
``build/flow/handoff/``. Its check passes on both.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (r15)
     - Release 1.1 (r18)
   * - cells, synthesized
     - 12,769 (3,745 registers)
     - 13,069 (3,860 registers)
   * - cells of the layout that changed
     - none
     - 822 added (115 registers, 391 gates, 13 clock leaf buffers, 303
       repair and hold buffers), 280 removed, none moved or resized
   * - nets routed again
     - none
     - 3,440, the changed ones and frozen ones that the router moved aside
   * - core_clk insertion and skew at ss
     - 2.860 to 3.125 ns, 0.265 ns
     - 2.859 to 3.127 ns, 0.268 ns
   * - core_clk insertion and skew at ff
     - 1.034 to 1.144 ns, 0.110 ns
     - 1.030 to 1.144 ns, 0.114 ns
   * - host_clk insertion and skew at ss
     - up to 2.176 ns, 0.055 ns
     - 2.130 to 2.202 ns, 0.072 ns
   * - ts_clk insertion and skew at ss
     - up to 2.397 ns, 0.107 ns
     - 2.291 to 2.397 ns, 0.106 ns
   * - scan chains
     - seven of 468 and one of 469
     - 468, 468, 468, 485, 508, 505, 489 and 469
   * - idle standard-cell power, ss and ff
     - 13.1% and 12.5% of full load
     - 13.1% and 12.5% (2.391 of 18.274 mW at ss)
   * - power at the workload, SRAMs included (estimate)
     - 91.97 mW
     - 92.20 mW
   * - static IR drop, VPWR and VGND
     - 0.816 mV (0.05%), 0.747 mV (0.04%)
     - 0.816 mV (0.05%), 0.747 mV (0.04%)
   * - worst setup and hold slack (sign-off)
     - +0.641 ns, +0.111 ns
     - +0.631 ns, +0.099 ns

The 115 new registers hang on 13 new leaf buffers, each a copy of its
region's nearest leaf buffer and fed from the same net, so the regions'
insertion delays and skew stay within a few picoseconds of 1.0. The top
balances against the same figures as before (What the top balances).

The result port's clock-to-output times grew by up to 0.219 ns at ss and
0.064 ns at ff (``result_data[26]``, 5.009 ns late at ss), because the
router moved some of the host-side nets aside and the host_clk tree's
latest leaf came 0.026 ns later. result_valid moved by under 0.03 ns,
result_ready by 0.054 ns of setup at ss, and the stamp port by at most
1 ps. The models of the 1.1 set carry these figures, and the port budgets
of Port budgets still hold with room.

The hand-off set
----------------

The set can be used without this repository. The timing runs that
produce it load one corner each.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cdm_engine.gds``
     - the merged layout, with each pin shape on the pin and the drawing
       purpose of its metal
   * - ``cdm_engine.lef``
     - the abstract: outline, signal pins on their edges, the VDD and VSS
       straps on met5 as pins, and obstructions over the whole block on li1
       to met4
   * - ``cdm_engine_ss.lib``, ``cdm_engine_ff.lib``
     - timing models of mode func at ss_100C_1v60 and ff_n40C_1v95
   * - ``cdm_engine.v``
     - the routed gate netlist
   * - ``cdm_engine_ss.spef``, ``cdm_engine_ff.spef``
     - parasitics with the maximum RC rules at ss and the minimum RC rules
       at ff
   * - ``cdm_engine_func_ss.sdc``, ``cdm_engine_func_ff.sdc``,
       ``cdm_engine_shift_ss.sdc``, ``cdm_engine_shift_ff.sdc``
     - the block's constraints for each mode and corner, in plain SDC
   * - ``cdm_engine_pins.csv``
     - the pin order: pin, direction, edge, layer and position along the
       edge
   * - ``cdm_engine_clocks.csv``
     - insertion delay and skew of each clock by region at ss and ff, with
       the gate levels and the limits

Before the set is released, a check compares it with the block. The models'
port arcs must give the block's own port timing at each corner, and the LEF,
the GDS and the pin order must agree on every pin. No signal shape of the LEF
may lie above met4. The constraints must read in a timing run of the set alone
with no object left unmatched, and must give the same port slack as the
block's sign-off constraints. ``make test-handoff`` shows the check failing
on damaged copies of the set.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die (the LEF outline)
     - 2,739.76 x 1,827.84 um
   * - core
     - 2,709.40 x 1,789.76 um, lower-left corner at (15.18, 19.04) um
   * - supply straps
     - met5, 1.6 um wide, from x = 15.18 to 2,724.58 um, VDD at
       y = 54.4 + 27.6 k um (64 straps) and VSS at y = 40.6 + 27.6 k um
       (65 straps), bottom edges given

All 93 signal pins sit on the die edge. The east and west pins are met3
shapes of 0.3 x 0.8 um, and the south pins met2 shapes of 0.14 x 0.485 um.
The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge
   * - west
     - met3
     - stamp_data[31:0], stamp_valid, stamp_ready (34)
     - y = 764.66 to 850.34 um
   * - east
     - met3
     - result_data[31:0], result_valid, result_ready (34)
     - y = 801.38 to 978.18 um
   * - south
     - met2
     - core_clk, ts_clk, host_clk, scan_clk, core_rst_n, ts_rst_n,
       host_rst_n, test_mode, scan_en, scan_in[7:0], scan_out[7:0] (25)
     - x = 1,275.35 to 1,324.11 um

Each pin's centre lies on a routing track of its layer when the instance's
origin is on a multiple of 0.46 um in x and 0.68 um in y.

Placing the eight instances
---------------------------

Layers over the block
~~~~~~~~~~~~~~~~~~~~~

The LEF blocks li1 to met4 over the whole outline, because the block is
routed densely from edge to edge. Nothing of the top may cross the block on
those layers. met5 carries only the block's supply straps, which leave gaps
of 12.2 um between a VDD and a VSS strap. The top can route signals on met5
across the block in those gaps, two or three met5 tracks (3.4 um pitch) in
each.

Supply
~~~~~~

The block's own met4 grid (27.14 um pitch) lies under the obstruction and is
not a pin. The top joins the block on met5 only. We expect the top's met5
straps to run over the instance in line with the block's straps, with the
same net, the same 1.6 um width and the block's 27.6 um pitch for each net,
so that each top strap lies on a block strap. The top's met4 straps stop at
the halo and meet those met5 straps with vias in the channels beside the
instance. An instance whose origin is at y0 therefore needs top VDD straps at
y0 + 54.4 + 27.6 k and VSS straps 13.8 um lower. Instances that share a row
share y0, so one met5 grid fits them all. A mirrored instance (MX) moves its
straps, and its origin must be chosen again so that they land on the grid.

Halo and spacing
~~~~~~~~~~~~~~~~

A halo of 10 um round each instance, with no standard cells, leaves room for
the pin escapes (the block keeps the same halo round its SRAMs). A channel
narrower than 14 um gets no tap cells in its rows, so such a channel must be
blocked for cells.

The spacing follows from the pins that a channel must carry away from the
edge. A channel of width W offers W / 0.46 vertical tracks on met2 and
W / 0.92 on met4, about 3.3 tracks per um. With half of them usable beside
the vias and the top's met4 straps, each um carries about 1.6 nets.

.. list-table::
   :header-rows: 1

   * - Channel between
     - Nets
     - Routing width
     - Between outlines, with two halos
   * - a west and an east edge (two pinned edges)
     - 68
     - about 42 um
     - about 62 um
   * - a pinned edge and an unpinned one
     - 34
     - about 21 um
     - about 41 um
   * - a south edge and the north edge below it
     - 25, in a 49 um span
     - about 34 um on met3 (0.68 um pitch)
     - about 54 um

These widths count only the pins of the instances beside the channel. A
channel that also carries nets of other instances or of the top needs their
tracks as well.

Clocks
------

Each clock enters at its pin on the south edge, passes a clkbuf_16 and its
clock mux (``cdm_clock_mux``, which selects scan_clk in test) in the middle of
the block, and fans out from there. core_clk feeds four regional gates and
one ungated branch, and inside the ungated logic two storage gates stop the
clock of registers that load only on an event. ts_clk has one storage gate
for the stamp FIFO words. Every gate is one cell below its clock mux.

The insertion below runs from the clock pin to every register and SRAM clock
pin, on the extracted layout, without OCV derates (r15).

.. list-table::
   :header-rows: 1

   * - Clock
     - Region
     - Clock pins
     - Insertion at ss (ns)
     - Insertion at ff (ns)
   * - core_clk
     - photon buffer (gate 1)
     - 41 registers, 4 SRAM
     - 2.883 to 3.032
     - 1.044 to 1.106
   * - core_clk
     - scoring and histogram (gate 2)
     - 1,404 registers, 12 SRAM
     - 2.890 to 3.125
     - 1.052 to 1.144
   * - core_clk
     - reassignment (gate 3)
     - 361 registers
     - 2.948 to 3.043
     - 1.062 to 1.105
   * - core_clk
     - readout (gate 4)
     - 725 registers
     - 2.923 to 3.051
     - 1.063 to 1.106
   * - core_clk
     - ungated
     - 263 registers
     - 2.860 to 2.994
     - 1.065 to 1.106
   * - core_clk
     - storage-gated, configuration records
     - 275 registers
     - 2.969 to 3.016
     - 1.079 to 1.095
   * - core_clk
     - storage-gated, parser fields
     - 93 registers
     - 2.866 to 2.878
     - 1.034 to 1.038
   * - ts_clk
     - ungated
     - 30 registers
     - 2.308 to 2.344
     - 0.847 to 0.865
   * - ts_clk
     - storage-gated, stamp FIFO words
     - 496 registers
     - 2.290 to 2.397
     - 0.834 to 0.871
   * - host_clk
     - ungated
     - 60 registers
     - 2.121 to 2.176
     - 0.768 to 0.797

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew at ss (ns)
     - Skew at ff (ns)
     - Limits (insertion, skew)
   * - core_clk, all regions
     - 0.265
     - 0.110
     - 3.5 ns, 0.6 ns
   * - ts_clk
     - 0.107
     - 0.037
     - 3.0 ns, 0.5 ns
   * - host_clk
     - 0.055
     - 0.030
     - 3.0 ns, 0.5 ns

The slowest clock edge at a clock pin is 0.183 ns at ss. The models carry the
insertion of each clock as its minimum and maximum clock tree path, which a
top-level tree builder takes as the latency of the pin. Three registers in
the register counts are the scan chains' lockup latches.

What the top balances
~~~~~~~~~~~~~~~~~~~~~

Every port budget is taken against the clock at the instance's own pin, so
the insertion inside the block already counts against it. The top decides
how each clock reaches the eight pins.

host_clk
   The host fabric reads all eight result ports, so host_clk must reach the
   eight pins and the fabric's registers together. Beyond the budgets the
   block leaves 0.545 ns of hold slack at result_ready and 1.216 ns at the
   result outputs at ff. With the fabric exactly on the budgets, host_clk
   may therefore reach the fabric's registers up to 0.545 ns before an
   instance's pin and up to 1.216 ns after it, and the eight pins must all
   fall in that window.

ts_clk
   ts_clk is forwarded with the stamp bus of its zone column, so each
   instance's ts_clk is balanced against its own stamp bus, matched from the
   sensor die to the pins. Nothing is timed between the ts_clk of two
   instances.

core_clk
   No path runs on core_clk between two instances or between an instance and
   the top in func, apart from the scan ports below. Skew of core_clk between
   instances therefore costs no slack. The top still builds its core_clk
   tree with the instances' insertion of 1.03 to 3.13 ns, because the
   instances are the tree's largest sinks.

scan_clk
   In shift all three trees of an instance run from scan_clk. Where the top
   joins the chains of two instances, scan_clk must be balanced between them
   (see Scan).

Resets
------

Each domain has its own active-low asynchronous reset (core_rst_n, ts_rst_n,
host_rst_n). Inside the block every reset passes two flip-flops of each
domain that uses it, for assertion and for release, so the top needs no
synchronizer and no order between the three resets. Each domain can be reset
alone, and the specification (section Resets) gives what each reset does to
the ports.

* Every reset must be held low for at least 400 ns.
* All three clocks must run while any reset is held.
* After power-up all three resets must be held low together for at least
  500 ns (release 1.3; 400 ns for 1.0 to 1.2), because each FIFO's pointers
  are cleared only by a request and answer between the resets of its two
  sides. In test mode the block needs 30 scan_clk cycles for the same.
* host_clk runs at 40 to 50 MHz, and ts_clk at core_clk's frequency or up
  to 25% slower (interface description, Ports).
* In shift, test_mode bypasses the synchronizers and the resets are held high.

The block's constraints bound each reset from its pin to the first stages of
its synchronizers at 6.0 ns, without hold. The top treats the reset pins as
asynchronous in the same way. The models keep no such bound (below), so
their reset arcs are plain setup checks against the domain's clock, which the
top should not take as a requirement.

In an event-driven, two-state RTL simulation of the chip, where the
flip-flops of the eight instances start at random values, an instance's
internal core reset can start low with no edge. The registers behind the
configuration records' storage gate then keep their start values through the
power-up reset, and after some power-ups zones are processed with a stray
CODE_ENABLE (0x2 or 0x8, for example) until the host writes the registers.
Silicon and a four-state simulation clear them. To avoid this, hold
core_rst_n high for a few core_clk cycles before the power-up reset is
asserted, so that the internal reset gets an edge, or start the simulation
from X.

Port budgets
------------

The block was timed to these budgets, with every input driven by a
sky130_fd_sc_hd__buf_4 and every output loaded with 20 fF. Input times are
the arrival at the pin after the clock edge at the block's clock pin. Output
delays are the external setup time before the next edge, with an external
hold time of 0 ns. The slack is the block's worst at each group of ports on
the r15 layout, setup at ss and hold at ff.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode, clock
     - Budget
     - Setup slack at ss (ns)
     - Hold slack at ff (ns)
   * - stamp_data, stamp_valid
     - func, ts_clk
     - input 0.6 ns min, 5.4 ns max
     - 2.1743
     - 0.3915
   * - stamp_ready
     - func, ts_clk
     - output delay 5.4 ns
     - 1.6730
     - 1.3084
   * - result_data, result_valid
     - func, host_clk
     - output delay 8.0 ns
     - 6.3879
     - 1.2163
   * - result_ready
     - func, host_clk
     - input 0 ns min, 8.0 ns max
     - 3.7783
     - 0.5450
   * - scan_in
     - func, ts_clk (chains 0 and 1), core_clk (chains 2 to 7)
     - input 0 to 0.5 ns after the mean clock arrival
     - 3.6090
     - 1.3029
   * - scan_out
     - func, core_clk and ts_clk
     - output delay 2.0 ns after the mean clock arrival
     - 0.9378
     - 0.4707
   * - scan_in, scan_en
     - shift, scan_clk
     - input 0 ns min, 10.0 ns max
     - 29.2059
     - 0.4471
   * - scan_out
     - shift, scan_clk
     - output delay 10.0 ns
     - 32.2641
     - 1.5670

At stamp_data and stamp_valid, hold is tighter at ss (0.3290 ns) than at ff,
because the ts_clk insertion at the stamp FIFO grows at ss while the 0.6 ns
minimum input time stays fixed. The top should check the stamp bus's hold at
both corners.

test_mode is static and changes only while every clock is stopped. In func
the block holds test_mode and scan_en at 0 by case analysis.

Timing models and constraints
-----------------------------

Models
~~~~~~

Each model was written in a run with only its own corner loaded, since
with several corners loaded the fast model took the slow clock-to-output.
The models cover mode func. Shift is timed on the netlist, the parasitics and
the shift constraints, or against the budgets above.

* The setup and hold arcs include the block's OCV derates (5% on cells and
  nets, 10% on the SRAMs) and no clock uncertainty. The top adds its own
  uncertainty.
* The clock-to-output arcs are nominal. The top puts its own OCV derate on
  the instance's delay arcs, as on its cells, and at 5% the arcs then give
  the block's own timing.
* The models were written from constraints without set_driving_cell, so no
  driver delay is counted into the arcs. The hand-off constraints keep the
  buf_4 driver, which is part of the budgets.
* Path exceptions with -through or -to are left out of the models. That
  drops the crossing bounds, which lie inside the block, and the reset bound
  (see Resets).

The check compares every port arc with the block's own timing on the routed
layout, with the corner's parasitics, ideal port slews, the 20 fF load and no
uncertainty. Setup and hold must agree within 5 ps, because the models and
the block come from the same timing graph. The clock-to-output arcs, with the
5% derate applied, must agree within 2% of the block's value.

.. list-table::
   :header-rows: 1

   * - Arc (model minus block)
     - ss
     - ff
   * - setup, stamp_data and result_ready
     - within 0.1 ps
     - within 0.1 ps
   * - hold, stamp_data and result_ready
     - within 0.05 ps
     - within 0.05 ps
   * - clock-to-output, late
     - -36 ps at result_data[26] (4.790 ns)
     - -14 ps at result_data[26] (1.651 ns)
   * - clock-to-output, early
     - -35 ps at result_data[26] (4.334 ns)
     - -14 ps at result_data[26] (1.493 ns)

The clock-to-output arcs come out about 1% short because the models' load
axis leaves out the wire of each port net inside the block, between the
output buffer and the pin. The top can add 3 fF to each output's load, or
keep 40 ps of margin at ss on the stamp_ready and result paths.

Constraints
~~~~~~~~~~~

The block's sign-off constraints count the scan ports' budgets from each
clock's mean arrival at its registers, through a procedure of the sign-off
installation. The hand-off constraints have numbers in their place, taken
from the routed block at the corner that each file names, and a plain list
of the reset synchronizers' first stages where the block's constraints find
them by fan-out. They read with no unmatched object in a timing run of
the hand-off set alone.

At every stamp, result and reset port, and at scan_in, the hand-off
constraints give the same setup and hold slack as the block's own within
0.1 ps, in both modes and at both corners (the check allows 1 ps). At
scan_out in func they differ. The block's constraints give scan_out a
reference pin, so the clock
reconvergence credit between that pin and the launching register applies,
and the crossing bound of 6.0 ns, which ignores clock latency, ignores the
mean arrival too. With numbers, hold is up to 0.23 ns pessimistic and the
crossing bound is looser by up to the mean arrival.

.. list-table::
   :header-rows: 1

   * - scan_out in func
     - Setup slack at ss (ns)
     - Hold slack at ss (ns)
     - Setup slack at ff (ns)
     - Hold slack at ff (ns)
   * - block's constraints
     - 0.9378
     - 1.3960
     - 3.0000
     - 0.4707
   * - hand-off constraints
     - 3.2131
     - 1.3186
     - 3.8275
     - 0.4190

The func constraints use set_clock_groups with -allow_paths, so that the
crossing bounds stay timed between the asynchronous clocks. A timer without
that option needs the same bounds written as exceptions between the clocks.

Scan
----

The 3,745 flip-flops of an instance are scan flip-flops in eight chains,
from scan_in[i] to scan_out[i]. Seven chains hold 468 flip-flops and chain 7
holds 469 (r15). A chain that passes from one clock tree to another has a
lockup latch (sky130_fd_sc_hd__dlxtn_1). Chain 1 has one, where it passes
from the ts_clk tree to the core_clk tree, and chain 4 has two, where it
passes through the host_clk tree. Chains 0 and 1 start on ts_clk flip-flops.

* test_mode is 1 in shift. The clock muxes then select scan_clk for all three
  trees, and the resets reach the flip-flops directly.
* scan_en is 1 while the chains shift. It also opens the four regional gates
  through their test enable. Inside the block it drives its own buffer
  tree.
* scan_clk runs at 50 ns. Its mean arrival at the registers is 2.96 ns at ss
  and 1.09 ns at ff (sign-off, r15).

The top can run the 64 chains of the eight instances side by side or join
them. A direct wire from one instance's scan_out to the next one's scan_in
holds at ff as long as scan_clk reaches the second instance's pin no more
than about 2.0 ns after the first one's, which is the shift hold slack at
scan_out (1.57 ns) and at scan_in (0.45 ns) together. Beyond that, or where
the two instances sit on different scan_clk branches, a lockup latch between
them is the safe choice.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Power of one instance (mW)
     - ss
     - ff
     - Run
   * - standard cells, full load
     - 18.126
     - 25.106
     - r15
   * - standard cells, idle link
     - 2.374
     - 3.136
     - r15
   * - SRAMs, full load, typical views
     - 33.425
     - 33.425
     - r15
   * - SRAMs, idle link, typical views
     - 0.125
     - 0.125
     - r15

Full load is the steady part of the testbench's workload run, and idle the
link up with no zone in process. Idle standard-cell power is 13.1% of full
load at ss and 12.5% at ff, against the limit of 15%.

The sign-off power analysis (r15, tt_025C_1v80, the whole workload run) gives
91.97 mW for one instance, and the IR analysis loads the grid with it. Of
that, 67.96 mW are the SRAMs. Their typical views give 27.96 mW, and the
sign-off limits add an allowance of 5 mW for each of the eight SRAMs at
84 MHz, 40 mW in all. The standard cells take the other 24.01 mW.
Eight instances then draw about 0.74 W, or 0.41 A at 1.8 V.

The block's worst static drop is 0.816 mV (0.045%) on VDD, at the histogram
bank SRAM of code 3, and 0.747 mV (0.0415%) on VSS, at that of code 1 (r15).
The limit of 3% holds for the whole hierarchy, and the drops of the levels
add, so the top has 2.95% of the supply (53.2 mV at 1.8 V) for its own grid
and the package up to the block's straps. The block's figure holds every
strap at its ideal voltage along its whole length. The straps' own
resistance along the 2.7 mm of the core is therefore part of the top's
analysis, which should take the block's straps into its grid and feed each of
them.

What rests on the SRAM views
----------------------------

The SRAM macros have a typical view only (TT, 1.8 V, 25 C), and these
results are estimates because of that.

* The SRAMs' timing at ss and ff, taken as the typical view with a 10% derate.
  The block's worst setup path (0.64 ns at ss, sign-off r15) ends at a
  histogram bank's history register, and the worst one into an SRAM data pin
  keeps 0.66 ns. No port arc of the models passes through an SRAM, since both
  ports cross into the core through flip-flop FIFOs.
* The SRAMs' power, which is the same at both corners, the 5 mW allowance on
  top of it, and with them the block's total power and IR drop.
* The SRAMs read data after the falling clock edge, and the typical view
  gives that delay at every corner.

Clock balance and derivatives
-----------------------------

The core_clk tree is built by cluster. Clusters whose sinks arrive early get
whole clkbuf_8 delay buffers ahead of their drivers, as many as fit below the
latest cluster's own arrival. The balance runs on placement estimates at the
clock tree stage and again on the final global routes, which track
extraction from cluster to cluster within about 0.02 ns (run r14). It needs
no calibration against a particular layout. What it does rest on is the
global routes of the clock nets staying close to their detailed routes,
since the detailed router can still move a cluster's wires.

A derivative (a changed floorplan, another macro placement, a clock gate
moved or added, or an ECO that touches the clock trees) must re-check the
core_clk insertion against 3.5 ns and the skew against 0.6 ns on the
extracted layout with ``make check-clocks``, which ``make signoff`` runs. An
ECO on the routed database that adds or moves clock cells gets no new
balance, so its clock check decides. The hand-off set is then built again,
since the models' clock tree arcs, the clock table and the scan port numbers
of the constraints all follow the tree.
