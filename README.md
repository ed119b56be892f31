# cdm_engine

`cdm_engine` is the photon-timestamp code demultiplexer of one zone column of
a flash lidar receiver, in sky130hd. It takes photon timestamps from the
sensor die on a 32-bit valid/ready port (ts_clk), scores every photon of a
zone against four emitter codes, builds one histogram per code in SRAM,
reassigns each photon's weight across the codes in a second pass, and sends
a nine-word packet with the peak of each code to the host fabric (host_clk).
The core runs at 84 MHz (core_clk, 11.9 ns) with four regional clock gates.
The block is hardened flat with eight SRAM macros and is instanced eight
times on the receiver die.

![Routed layout of release 1.1: the two SRAM rows, the trunk between them and its wires on met1 to met4](runs/cdm_engine_routed.png)

## Release 1.2

Release 1.2 has the function of release 1.1 and adds spare cells for
metal-only changes: 67 clusters of spare gates (inverters, NAND2, NOR2,
AOI21, OAI21, MUX2, XOR2, a delay cell, a tie and three diodes) and 48 sites
of spare flip-flops with reset and with set on all seven clock trees, in
the scan chains. It is an ECO on the routed layout of 1.1: no cell of 1.1
moved or changed size, only the 586 nets that gained or lost a pin were
routed, and the 44 clock leaf nets and two parent clock nets among them kept
their wiring and gained a stub or a branch, so that no clock sink of 1.1
moved by more than 13.0 ps (specification, Spare cells; runs r21 to r32;
the spares are shown in
[runs/cdm_engine_spares.png](runs/cdm_engine_spares.png)). Release 1.2 is
run r32, built by `make spares` and checked by `make ECO=2 signoff
SIGNOFF_ARGS=--record` on a clean clone at commit de2c019. Every figure
below comes from that run unless another is named.

The sign-off command ended SIGNOFF OPEN for the configuration of 1.2
(`signoff/cdm_engine_spares.toml`): 29 of its checks passed, frozen, DRC
and LVS among them, and the mutation score is open at 25 of 30 (26
needed), with the draw and verdicts of 1.1. The release run
(`signoff run signoff/cdm_engine_spares.toml --release`) on the same build,
with r32's figures recorded, passed 30 checks, the record among them, and
failed on the mutation score alone. One own check fails and is
listed in `signoff/pending`: 34 flip-flops have no spare flip-flop of their
tree within 200 um, against 43 in r29 and 119 in r24. They are the host_clk
result registers (21), six gate 4 and one gate 3 register beside them, and
ts_clk's status synchroniser (6). New leaves are chosen by their spares'
expected clock arrival and routed length, and their nets are routed ahead
of the other new nets (run r26), which brought every ungated register
within reach. Later rounds feed new leaves from leaves in crowded wiring
(runs r28 and r29) and, as siblings, from the parent nets of leaves, whose
branches join the parent's wiring at the leaf's pin (runs r30 and r31).
Scan hops from the outer strips pass through the channels between the
macros (run r32), and with them every gate 2 register is within reach. The
clock targets against 1.1 are met. Twelve attempts at the reach are
listed. Within the rules of the ECO, where every unchanged net keeps its
wiring, the plan finds no place within reach of the result FIFO's last 28
flip-flops, whose free rows lie under the held wiring of 1.1, that a leaf
of their tree could clock within the clock targets (runs r28 and r32), and
the leaves beside ts_clk's status synchroniser cannot take a new leaf
within their budgets. So **the block is not signed off**.

| Target | Specification | Result (r32) | Status |
|---|---|---|---|
| Zone of 512 photons, both passes, readout and clear | at most 1,600 core_clk cycles | 1,550 (testbench, workload run) | met |
| Function of release 1.1 | unchanged | design, bench, equivalence and rtl checks pass on the 1.1 design | met |
| Setup and hold, func and shift, ss_100C_1v60 and ff_n40C_1v95, extracted, 5% OCV | no negative slack | setup +0.635 ns, hold +0.096 ns | met |
| core_clk insertion delay, through the regional gates | at most 3.5 ns | 2.861 to 3.419 ns at ss, 1.031 to 1.238 ns at ff | met |
| core_clk skew, gated and ungated regions together | at most 0.6 ns | 0.558 ns at ss, 0.208 ns at ff | met |
| ts_clk insertion delay and skew | 3.0 ns, 0.5 ns | 2.677 ns and 0.386 ns at ss | met |
| host_clk insertion delay and skew | 3.0 ns, 0.5 ns | 2.533 ns and 0.402 ns at ss | met |
| Idle standard-cell power | at most 15% of full load | 13.8% at ss (2.616 of 19.006 mW), 13.1% at ff | met |
| Static IR drop | at most 3% per rail | VPWR 0.816 mV (0.05%), VGND 0.747 mV (0.04%) at 93.0 mW | met |
| DRC, LVS, antennas | clean | clean | met |
| Outline, pins, pin order, placement, clock tree and logic of 1.1 | kept | frozen check passes: 0 cells moved or resized, 1,000 added (1,201 with diodes), 586 nets routed | met |
| Nets routed again | only those that gain or lose a pin | 586 of 586; the others keep their wiring, and the 44 leaf nets and 2 parent nets that gained a pin every old shape | met |
| Spare gates | about 2%, every logic cell within 200 um of a cluster | 603 gates (2.9%), worst 191 um | met |
| Spare flip-flops | every flip-flop within 200 um of a spare of its tree | 34 flip-flops beyond: host_clk 21, gate 4 6, ts_clk 6, gate 3 1 (43 in r29, 119 in r24) | open |
| Clock arrival of existing sinks against 1.1 | within 20 ps at ss and ff | 13.0 ps at ss, 5.7 ps at ff | met |
| Port timing against 1.1 | within 5 ps | 3.9 ps (the scan ports in shift mode; in func mode their budget follows the mean clock arrival and moved 24.5 ps) | met |
| Scan chains | the stitching of 1.1 kept, the longest not longer | order of 1.1 kept, 472 to 508 (508 before); scan shift passes | met |
| Testbench, coverage | all runs pass, 90% lines and branches | 12 of 12 runs; 98.6% lines, 96.9% branches | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 19 of 20 | open |
| Hand-off set | agrees with the block | `make handoff` check passes on the 1.2 set with its spare-cell list | met |

Release 1.1 (run r18, SIGNOFF OPEN on the mutants alone) is still built by
`make eco` and release 1.0 (run r15) by `make gds`, from the sources as they
were frozen: `rtl/`, `tb/` and `flow/` hold release 1.0, the change of 1.1
lives in `eco/`, and the spare stages of 1.2 in `flow/spare_*.tcl` and
`scripts/spare_*.py`. `make ECO=1 handoff-set` and `make ECO=0
handoff-set` give their hand-off sets. `make signoff` runs the sign-off of
1.0, then that of 1.1, then that of 1.2. For this release only the part of
1.2 was run (r32); it rebuilt the layouts of 1.0 and 1.1 as its inputs,
whose sources did not change after r15 and r18 (their DEFs came out byte
for byte the same), and the sign-off of 1.0 and 1.1 was not run again.

The one mutant short of the bar is survivor 19, which keeps gate 3 open
after pass 2 and changes nothing but that gate's enable. The sign-off bench
may not bind a checker to the clock-gate cell, which is the only place that
shows it, so `make test-gate-windows` catches it outside the bench and
stands in. The row in `signoff/pending` gives the cause, and run r16
records the three attempts at the bar.

Insertion delay and skew are read without the OCV derates. The block is one
level, hardened flat. SRAM timing and power rest on typical-only views and
are estimates.

### Release notes

Release 1.2: spare cells (specification, Spare cells; integration notes,
Release 1.2), with the spare-cell list `cdm_engine_spares.csv` in the
hand-off set under `build/spares/handoff/`. Existing clock sinks moved by
at most 13.0 ps against 1.1 and the port slacks by at most 3.9 ps; the
spare flip-flops on new leaf buffers are the latest sinks of every clock,
and ts_clk's skew grew to 0.386 ns with its spares.

Release 1.1: the PEAK_MIN register (specification, Registers and Readout;
interface description, Registers), with the testbench's peak_min case and
the random case of 1.1 in `tests/cases/release_1.1/`. The layout of 1.0
keeps its outline, pins, macros, grid, clock trees and every cell's place;
115 registers on 13 new clock leaf buffers, 391 gates and their buffers
were added, and 280 cells of the old result-word cones removed. The result
port's clock-to-output times grew by up to 0.22 ns at ss (integration
notes, Release 1.1). The hand-off set that `make handoff` builds under
`build/eco/handoff/` has the same files as that of 1.0: GDS, LEF abstract,
Liberty models at ss_100C_1v60 and ff_n40C_1v95, the routed netlist, SPEF
at both corners, the constraints of func and shift resolved to plain SDC,
the pin order and the clock table by region. The chip team's notes are in
[doc/integration.rst](doc/integration.rst).

Not checked: the SRAMs inside (their timing and power come from typical
views only, and LVS takes them as black boxes), and gate-level runs with
timing (the netlist runs of the bench, scan shift and reset have no
delays).

Open: the mutation score (above), and in release 1.2 the reach of the
spare flip-flops. The block is not signed off until a sign-off run passes
it.

## RTL freeze

The RTL is frozen from commit 49da63c on, and with it the outline: a die of
2,739.76 x 1,827.84 um and a core of 2,709.40 x 1,789.76 um at (15.18,
19.04) um. A later change of function is an ECO on the routed database, with
its RTL change as a patch, and keeps the outline, pins and macro places.
Release 1.1 is the first such ECO (`eco/`, `flow/eco_place.tcl`,
`flow/eco_route.tcl`), and release 1.2 adds spare cells to its layout
(`flow/spare_place.tcl`, `flow/spare_route.tcl`, `flow/spare_final.tcl`).

## Using the repository

Tools needed: the four tools named in [tools/README.rst](tools/README.rst)
for synthesis, layout, simulation and equivalence, OpenROAD (pictures),
Verilator, Python 3, GNU make, and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS signs the block
off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model unit tests, sign-off lock, design, bench, coverage and mutants of 1.0 and of the 1.1 copy, the lock of 1.2, the bench at REASSIGN_CYCLES = 2, the gate-window check, the flow through placement with its checks, equivalence, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, under `build/flow/` |
| `make cts`, `make global-route`, `make route`, `make gds` | clock trees, global and detailed routing, each with its clock and timing report, and the merged GDS |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | release 1.0 (the flow from synthesis to GDS, the sign-off command in both modes, the worst paths and static drop of its reports, and every own check below), then `make eco-signoff` and `make spares-signoff`; fails if any fails |
| `make eco-src`, `make eco` | the patched copy of release 1.1 under `build/eco/src/`; then the layout of 1.0, the synthesis of the copy and the ECO stages to the GDS of 1.1 under `build/eco/` |
| `make eco-signoff` | `make eco`, then the sign-off command on `signoff/cdm_engine_eco.toml` and every own check on the ECO's layout |
| `make ECO=1 TARGET` | any check below on release 1.1: the copy's RTL and bench, and the ECO's layout in place of the flow's |
| `make spares`, `make spares-signoff` | the layout of 1.1, then the spare stages to the GDS of 1.2 under `build/spares/`; then the sign-off command on `signoff/cdm_engine_spares.toml` and every own check on that layout |
| `make ECO=2 TARGET` | any check on release 1.2, with `check-spares` (the spare plan) and `check-clock-moves` (clock arrival and port slack against 1.1) and their `test-` targets |
| `make check-clocks`, `make scan-shift`, `make reset-x`, `make idle-power`, `make gate-windows` | the own checks one by one, each with a `test-` target that shows it failing on a bad input |
| `make handoff`, `make ECO=2 test-handoff` | the hand-off set of release 1.2 under `build/spares/handoff/` (GDS, LEF abstract, ss and ff Liberty models, netlist, SPEF, plain SDC by mode and corner, pin order, clock table, spare-cell list) and its check against the block, with its reports under `build/spares/handoff-work/`; `make ECO=1 handoff-set` and `make ECO=0 handoff-set` give the sets of 1.1 and 1.0 |
| `make test-reassign2` | the bench against a copy of the RTL with REASSIGN_CYCLES = 2 |
| `python3 model/gen_cases.py` | rewrites the test cases in `tests/cases/` |

`build/` may be a link to a cache folder. Each stage rebuilds only when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, the SRAM models it uses, and the gate-level benches |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test inputs and expected results; those of release 1.1 in `tests/cases/release_1.1/` |
| `eco/` | the RTL and testbench patches of release 1.1 |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | floorplan, scan, grid, stitching, placement, clock tree and routing scripts, and their settings; the ECO's stages and settings (`eco_place.tcl`, `eco_route.tcl`, `eco.mk`); the spare stages and settings (`spare_*.tcl`, `spares.mk`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the floorplan check, the netlist edits and checks of the gate-level benches, the idle power check, the gate-window runs, the hand-off check and clock table, the excerpt of worst paths and static drop, the ECO's cone comparison, copy paths and frozen list, and the spare plan, splice, list, check and clock comparison |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, model |
| `runs/` | the table of runs and a record of each |

## Closed and open

Closed: the specification, the interface description and the review table
(31 rows); the reference model and its cases, for release 1.0 and 1.1; the
whole RTL at full size, frozen at 1.0, and the RTL and bench patches of 1.1;
the testbench (12 runs, with schedule checks in the SRAM models and a
scan-clock phase, also at REASSIGN_CYCLES = 2, and in 1.1 the peak_min case
after a core reset); the constraints by mode; the flow from synthesis to a
routed, filled and repaired layout and its GDS, with scan chains, clustered
clock trees balanced on global routes and storage gates; the ECO stages of
1.1 on that layout, and the spare stages of 1.2 with every unchanged net
held; every check of the sign-off command but the mutation score, for 1.0
(r15), 1.1 (r18) and 1.2 (r32); in 1.2 the clock and port moves against
1.1 (r32); the project's own checks of clock
insertion and skew, scan shift, four-state reset, idle power, gate windows,
floorplan rules and the hand-off set, run by `make signoff` on both
layouts; the hand-off sets and the integration notes.

Open: the mutation score, 25 of 30 against 26 in every release; in 1.2 the
reach of the spare flip-flops, 34 of them without a spare of their tree
within 200 um, in and beside the result FIFO and at ts_clk's status
synchroniser (see Release 1.2 and
`signoff/pending`). The block is therefore not signed
off. The design review
table has the status of every review finding.
