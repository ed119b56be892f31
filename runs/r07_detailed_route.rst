r07: detailed routing
=====================

Detailed routing takes the r06 global routes on 8 threads, cures antennas
as it goes, and is followed by filler cells, the final database, DEF,
netlist and SPEF, and a GDS merged by KLayout from the routed DEF and the
kit's cell and SRAM layouts. Parasitics are extracted with the kit's rules,
max RC for the slow corner and min RC for the fast one, as sign-off does.
The platform's single rule set had read 0.1 ns less clock latency at ss
(3.482 ns at the latest sink), which hid the miss below.

.. code-block:: text

   router violations by iteration: 976, 469, 212, 100, 41, 0, 0, 0
   antenna jumpers: 649 on 748 nets
   detailed_route: wall 16.41 s, cpu 66.53 s
   Total wire length = 1879326 um.   Total number of vias = 193480.
   check_antennas: 0 net violations, 0 pin violations
   [INFO] All LEF cells have matching GDS/OAS cells
   equivalence: proved, scan_en=0, test_mode=0, 8 SRAMs compared at their pins

The router cleared the 185 edges that global routing had left over its
reserve in six iterations, and its antenna cure put jumpers on 649 nets and
diodes, repeaters or load cells on the rest. The routed netlist is proved equal to the
RTL in functional mode.

Latency from the clock pin after extraction, midway between early and late
(ns):

.. list-table::
   :header-rows: 1

   * - Region
     - ss min
     - ss max
     - ff min
     - ff max
   * - gate 1 (photon buffer, SRAM pins included)
     - 3.102
     - 3.274
     - 1.100
     - 1.163
   * - gate 2 (code table, scoring, banks, SRAM pins included)
     - 3.249
     - 3.590
     - 1.159
     - 1.290
   * - gate 3 (reassignment)
     - 3.457
     - 3.480
     - 1.213
     - 1.220
   * - gate 4 (readout)
     - 3.443
     - 3.566
     - 1.221
     - 1.244
   * - ungated
     - 3.208
     - 3.391
     - 1.129
     - 1.200
   * - ts_clk
     - 2.015
     - 2.172
     - 0.729
     - 0.796
   * - host_clk
     - 2.013
     - 2.089
     - 0.722
     - 0.749

core_clk reaches every sink within 3.102 to 3.590 ns at ss, which is
0.488 ns of skew, and 1.100 to 1.290 ns at ff. The skew meets 0.6 ns, but
the latest sinks of gate 2 and gate 4 are up to 0.09 ns over the 3.5 ns
budget, and with the sign-off command's own parasitics they read 3.132 to
3.659 ns (its mean is 3.49 ns). Gate 2's tree sets the latency, and every
other branch is balanced up to it. ts_clk and host_clk stay within 2.2 ns
and 0.16 ns. The slowest clock edge at typical is 120 ps.

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - r06, global routes
     - r07, extracted
   * - core_clk setup slack at ss (ns)
     - +0.398
     - +0.338
   * - Worst setup slack at ss (ns)
     - -7.021
     - -6.856
   * - Hold slack at ss / ff (ns)
     - +0.388 / +0.121
     - +0.367 / +0.119
   * - Router violations
     - not routed
     - 0
   * - Cells (no fill, taps or end caps)
     - 19,321
     - 19,602

The worst core_clk path is still a pass-2 write into a bank's din0 pins
(bank 1, din0[25]). The negative worst slack is the pair of scan_in paths
described in r05. Shift mode has +20.90 ns of setup and +0.166 ns of hold at
ff on this layout.

The sign-off command was run on this DEF with its slack, electrical and
clocks groups. Clocks pass (a built tree, edges at typical, port registers
near the mean). Slack fails only on the two scan_in paths (-6.91 ns at
ss), and hold is +0.116 ns. Electrical fails on 132 SRAM input pins
(address and mask pins among them), held to the views' 0.04 ns limit
because the sign-off configuration does not list them as macro pins yet,
and on stamp_valid, which reaches logic without a buffer.

Its placement, macros, grid, routing and antenna groups pass on the same
DEF: the router's checker, run afresh, finds no marker, and the trace finds
no open or short. The antenna check could not look at the SRAM inputs,
because the configuration does not name the LEF copies with their gate
areas yet.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 236 s
   PASS  antenna      1 of 1 items passed, 96 s
         note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of
         sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8

Not checked: KLayout's DRC and LVS on the GDS, power and IR drop.
