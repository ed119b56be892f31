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

![Routed layout of release 1.3 between its two SRAM rows: the spare gate clusters (green) and spare flip-flop sites (yellow) of 1.2, and the new cells of 1.3 (cyan) at the stamp FIFO and parser and at the result FIFO](runs/cdm_engine_fix.png)

## Release 1.3

Release 1.3 repairs the clears of the FIFO pointers at racing resets. In
1.2 a reset of one domain could clear a FIFO's write pointer on an old view
of the other side, after that side had stopped following it: a host reset
ending just as a core reset began delivered words without their header,
and a ts reset beginning just before a core reset ended made a dropped zone
give a packet. A write side now clears its pointer only after the read side
has answered a clear request, which it does only during its own flush, and
the read side follows the pointer, reading the FIFO as empty, until the
request has gone (specification, Resets together). The rest of the block
runs meanwhile, so a ts reset held together with a core reset gives
stamp_ready back at the later of 523 core_clk cycles after core_rst_n and 7
to 13 cycles after ts_rst_n. After power-up the three resets must be held
low together for 500 ns, and host_clk must run at 40 to 50 MHz (interface
description, Resets and Ports). The testbench's run `reset_race` steps each
pair of racing resets across each other in half core_clk cycles with words
in both FIFOs, holds core and ts resets together with ts_rst_n rising from
20 cycles before to 2,000 after core_rst_n, and applies a ts reset alone
with words queued in the stamp FIFO (runs r33 and r35).

Release 1.3 is a functional ECO on the routed layout of 1.2
(specification, Pointer clears): 22 flip-flops and 168 gates, placed in
free sites whose pins the router can reach past the held wiring, on leaf
nets of 1.2; no cell of 1.2 moved or changed size, and the spares are left
as they were. Release 1.3 is run r36, built by `make fix` on a clean clone
at commit d23e6f3 and checked by `make ECO=3 signoff SIGNOFF_ARGS=--record`
at 999e942, which changes only the bench patch and documents. Every figure
below comes from that run unless another is named. An earlier layout of
1.3, in which the core held its internal reset for the whole of a ts reset
that met a core reset (r34), is built by the same commands at commit
387578d.

The sign-off command ended SIGNOFF OPEN for the configuration of 1.3
(`signoff/cdm_engine_fix.toml`): 29 of its checks passed, frozen, DRC and
LVS among them, and the mutation score is open at 24 of 30 (26 needed), a
draw of its own for the repaired RTL (`signoff/pending`). The release run
(`signoff run signoff/cdm_engine_fix.toml --release`) on the same build,
with r36's figures recorded, passed 30 checks, the record among them, and
failed on the mutation score alone. Every own check passes on the 1.3
layout. The reach of the spare flip-flops is that of 1.2,
34 flip-flops short (Release notes below), and the mutation score is below
its bar, so **the block is not signed off**.

| Target | Specification | Result (r36) | Status |
|---|---|---|---|
| Zone of 512 photons, both passes, readout and clear | at most 1,600 core_clk cycles | 1,550 (testbench, workload run) | met |
| Racing resets | no word without its header, no packet of a dropped zone, next zone numbered 0; stamp_ready at the later of 523 cycles after core_rst_n and 7 to 13 after ts_rst_n when they are held together | testbench reset_race passes (seed 13, 90 host, 60 ts, 23 held-together and 3 queued steps); fails on 1.2, and on r34's RTL from 0 cycles on | met |
| Setup and hold, func and shift, ss_100C_1v60 and ff_n40C_1v95, extracted, 5% OCV | no negative slack | setup +0.630 ns, hold +0.097 ns | met |
| core_clk insertion delay, through the regional gates | at most 3.5 ns | 2.879 to 3.440 ns at ss, 1.037 to 1.246 ns at ff | met |
| core_clk skew, gated and ungated regions together | at most 0.6 ns | 0.562 ns at ss, 0.209 ns at ff | met |
| ts_clk insertion delay and skew | 3.0 ns, 0.5 ns | 2.732 ns and 0.435 ns at ss | met |
| host_clk insertion delay and skew | 3.0 ns, 0.5 ns | 2.593 ns and 0.454 ns at ss | met |
| Idle standard-cell power | at most 15% of full load | 14.1% at ss (2.701 of 19.119 mW), 13.5% at ff | met |
| Static IR drop | at most 3% per rail | VPWR 0.816 mV (0.05%), VGND 0.746 mV (0.04%) at 93.2 mW | met |
| DRC, LVS, antennas | clean | clean | met |
| Outline, pins, pin order, placement and clock tree of 1.2 | kept | frozen check passes: 0 cells moved or resized, 289 added, 177 removed, 1,321 nets rerouted | met |
| Scan chains | balanced within 10% | 480 to 516; scan shift passes | met |
| Testbench, coverage | all runs pass, 90% lines and branches | 12 of 12 runs; 98.6% lines, 97.0% branches | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 24 of 30 (1 more proved equivalent), 19 of 20 | open |
| Spare flip-flops (of 1.2) | every flip-flop within 200 um of a spare of its tree | 34 flip-flops beyond, as in 1.2 | open |
| Hand-off set | agrees with the block | `make handoff` check passes on the 1.3 set with the spare-cell list | met |

The ECO's wiring has its cost. A net that only gained pins and the
unchanged nets near the new cells were routed again from their old wiring,
and the repair pass took the held nets round its last violations, so 1,321
nets have new wiring. core_clk sinks are 2.8 to 50.3 ps later than in 1.2
at ss (6.6 ps at the median), the largest at the leaves that took new
flip-flops, and the port paths through the new logic moved by up to 0.37
ns at ss (integration notes, Release 1.3; `make ECO=3 check-clock-moves`).
The clock targets hold (core_clk skew 0.562 of 0.6 ns).

Releases 1.0 (run r15), 1.1 (run r18) and 1.2 (run r32) are still built by
`make gds`, `make eco` and `make spares`, from the sources as they were
frozen: `rtl/`, `tb/` and `flow/` hold release 1.0, the change of 1.1 lives
in `eco/`, that of 1.3 in `eco/fix/`, and the spare and ECO stages in
`flow/spare_*.tcl`, `flow/eco_place.tcl`, `flow/fix_*.tcl` and
`scripts/`. Every stage of every release runs at the commit above. The
layouts of 1.0 to 1.2 were rebuilt from sources and settings that did not
change, on a machine where r32's files were not at hand, so their byte
identity with r32 was not checked. `make signoff`
runs the sign-off of 1.0, then 1.1, 1.2 and 1.3. For this release only the
part of 1.3 was run (r36); the sign-off of 1.0 to 1.2 was not run again.

Insertion delay and skew are read without the OCV derates. The block is one
level, hardened flat. SRAM timing and power rest on typical-only views and
are estimates.

### Release notes

Release 1.3: the pointer clears at racing resets (above; integration notes,
Release 1.3). The hand-off set under `build/fix/handoff/` has the files of
1.2, with the spare-cell list of 1.2.

Release 1.2: spare cells for metal-only changes (specification, Spare
cells; integration notes, Release 1.2): 67 clusters of spare gates and 48
sites of spare flip-flops on all seven clock trees, added to the layout of
1.1 with every unchanged net held (runs r19 to r32). 34 flip-flops have no
spare of their tree within 200 um (`signoff/pending`): the host_clk result
registers (21), six gate 4 and one gate 3 register beside them, and ts_clk's
status synchroniser (6), where the held wiring and the clock budgets left
no place within reach (twelve attempts). Run r32 ended SIGNOFF OPEN on the
mutants alone.

Release 1.1: the PEAK_MIN register (specification, Registers and Readout;
interface description, Registers), with the testbench's peak_min case and
the random case of 1.1 in `tests/cases/release_1.1/`. The layout of 1.0
keeps its outline, pins, macros, grid, clock trees and every cell's place;
115 registers on 13 new clock leaf buffers, 391 gates and their buffers
were added, and 280 cells of the old result-word cones removed. The result
port's clock-to-output times grew by up to 0.22 ns at ss (integration
notes, Release 1.1). Every hand-off set has the same files: GDS, LEF
abstract, Liberty models at ss_100C_1v60 and ff_n40C_1v95, the routed
netlist, SPEF at both corners, the constraints of func and shift resolved to
plain SDC, the pin order and the clock table by region. The chip team's
notes are in [doc/integration.rst](doc/integration.rst).

Not checked: the SRAMs inside (their timing and power come from typical
views only, and LVS takes them as black boxes), and gate-level runs with
timing (the netlist runs of the bench, scan shift and reset have no
delays).

Open: the mutation score (above), and the reach of the spare flip-flops of
1.2. The block is not signed off until a sign-off run passes it.

## RTL freeze

The RTL is frozen from commit 49da63c on, and with it the outline: a die of
2,739.76 x 1,827.84 um and a core of 2,709.40 x 1,789.76 um at (15.18,
19.04) um. A later change of function is an ECO on the routed database, with
its RTL change as a patch, and keeps the outline, pins and macro places.
Release 1.1 is the first such ECO (`eco/`, `flow/eco_place.tcl`,
`flow/eco_route.tcl`), release 1.2 adds spare cells to its layout
(`flow/spare_place.tcl`, `flow/spare_route.tcl`, `flow/spare_final.tcl`),
and release 1.3 is an ECO on that layout (`eco/fix/`, `flow/eco_place.tcl`,
`flow/fix_sites.tcl`, the spare routing stages and `flow/fix_repair.tcl`).

## Using the repository

Tools needed: the four tools named in [tools/README.rst](tools/README.rst)
for synthesis, layout, simulation and equivalence, OpenROAD (pictures),
Verilator, Python 3, GNU make, and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS signs the block
off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model unit tests, sign-off lock, design, bench, coverage and mutants of 1.0 and of the 1.1 and 1.3 copies, the lock of 1.2, the bench at REASSIGN_CYCLES = 2, the gate-window check, the flow through placement with its checks, equivalence, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, under `build/flow/` |
| `make cts`, `make global-route`, `make route`, `make gds` | clock trees, global and detailed routing, each with its clock and timing report, and the merged GDS |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | release 1.0 (the flow from synthesis to GDS, the sign-off command in both modes, the worst paths and static drop of its reports, and every own check below), then `make eco-signoff`, `make spares-signoff` and `make fix-signoff`; fails if any fails |
| `make eco-src`, `make eco` | the patched copy of release 1.1 under `build/eco/src/`; then the layout of 1.0, the synthesis of the copy and the ECO stages to the GDS of 1.1 under `build/eco/` |
| `make eco-signoff` | `make eco`, then the sign-off command on `signoff/cdm_engine_eco.toml` and every own check on the ECO's layout |
| `make ECO=1 TARGET` | any check below on release 1.1: the copy's RTL and bench, and the ECO's layout in place of the flow's |
| `make spares`, `make spares-signoff` | the layout of 1.1, then the spare stages to the GDS of 1.2 under `build/spares/`; then the sign-off command on `signoff/cdm_engine_spares.toml` and every own check on that layout |
| `make ECO=2 TARGET` | any check on release 1.2, with `check-spares` (the spare plan) and `check-clock-moves` (clock arrival and port slack against 1.1) and their `test-` targets |
| `make fix-src`, `make fix`, `make fix-signoff` | the patched copy of release 1.3 under `build/fix/src/`; the layouts of 1.0 to 1.2, then the synthesis of the copy and the ECO stages to the GDS of 1.3 under `build/fix/`; then the sign-off command on `signoff/cdm_engine_fix.toml` and every own check on that layout |
| `make ECO=3 TARGET` | any check on release 1.3; `check-clock-moves` there prints clock arrival and port slack against 1.2 |
| `make check-clocks`, `make scan-shift`, `make reset-x`, `make idle-power`, `make gate-windows` | the own checks one by one, each with a `test-` target that shows it failing on a bad input |
| `make handoff`, `make ECO=3 test-handoff` | the hand-off set of release 1.3 under `build/fix/handoff/` (GDS, LEF abstract, ss and ff Liberty models, netlist, SPEF, plain SDC by mode and corner, pin order, clock table, spare-cell list) and its check against the block, with its reports under `build/fix/handoff-work/`; `make ECO=2 handoff-set`, `make ECO=1 handoff-set` and `make ECO=0 handoff-set` give the sets of 1.2, 1.1 and 1.0 |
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
| `eco/` | the RTL and testbench patches of release 1.1, and under `eco/fix/` those of release 1.3 |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | floorplan, scan, grid, stitching, placement, clock tree and routing scripts, and their settings; the ECO's stages and settings (`eco_place.tcl`, `eco_route.tcl`, `eco.mk`); the spare stages and settings (`spare_*.tcl`, `spares.mk`); the stages and settings of release 1.3 (`fix_sites.tcl`, `fix_repair.tcl`, `fix.mk`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the floorplan check, the netlist edits and checks of the gate-level benches, the idle power check, the gate-window runs, the hand-off check and clock table, the excerpt of worst paths and static drop, the ECO's cone comparison, copy paths and frozen list, the spare plan, splice, list, check and clock comparison, and the site search of release 1.3 |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, model |
| `runs/` | the table of runs and a record of each |

## Closed and open

Closed: the specification, the interface description and the review table
(33 rows); the reference model and its cases, for release 1.0 and 1.1; the
whole RTL at full size, frozen at 1.0, and the RTL and bench patches of 1.1
and 1.3; the testbench (12 runs, with schedule checks in the SRAM models and
a scan-clock phase, also at REASSIGN_CYCLES = 2, in 1.1 the peak_min case
after a core reset, and in 1.3 the racing resets); the constraints by mode;
the flow from synthesis to a routed, filled and repaired layout and its
GDS, with scan chains, clustered clock trees balanced on global routes and
storage gates; the ECO stages of 1.1 on that layout, the spare stages of 1.2
with every unchanged net held, and the ECO of 1.3 on the layout of 1.2;
every check of the sign-off command but the mutation score, for 1.0 (r15),
1.1 (r18), 1.2 (r32) and 1.3 (r36); in 1.2 the clock and port moves against
1.1 (r32); the project's own checks of clock insertion and skew, scan
shift, four-state reset, idle power, gate windows, floorplan rules and the
hand-off set, run by `make signoff` on every layout; the hand-off sets and
the integration notes.

Open: the mutation score, 25 of 30 against 26 in releases 1.0 to 1.2 and 24
of 30 in the draw of 1.3; the reach of the spare flip-flops of 1.2, which
1.3 keeps, 34 of them without a spare of their tree within 200 um, in and
beside the result FIFO and at ts_clk's status synchroniser (see Release
notes and `signoff/pending`). The block is therefore not signed off. The
design review table has the status of every review finding.
