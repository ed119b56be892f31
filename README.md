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

## Release 1.1

Release 1.1 adds the register PEAK_MIN (0x03): a code whose peak weighted
count is below it is reported as for an empty window. It was made as a
functional ECO on the routed layout of release 1.0: the patched RTL was
synthesized again, its changed cones were merged into the routed database,
and only new and changed nets were routed. No cell of 1.0 moved. Release 1.1
is run r18, built by `make eco` and checked by `make ECO=1 signoff
SIGNOFF_ARGS=--record` on a clean clone at commit acef3fd. Every figure
below comes from that run unless another run is named.

The sign-off command ended SIGNOFF OPEN for the ECO's configuration
(`signoff/cdm_engine_eco.toml`): 29 of its checks passed, frozen, DRC and
LVS among them, and the mutation score is open at 25 of 30, where 26 are
needed, with the same 54 mutants and verdicts as 1.0. So **the block is not signed off**. The release run
(`signoff run signoff/cdm_engine_eco.toml --release`) on the same build at
commit e134f7c passed 30 checks, the record of r18's figures among them,
and failed on the mutation score alone, as the release bars make an open
item fail. Every check of the project's own passed on the ECO's layout.

| Target | Specification | Result (r18) | Status |
|---|---|---|---|
| Zone of 512 photons, both passes, readout and clear | at most 1,600 core_clk cycles | 1,550 (testbench, workload run) | met |
| Packets at PEAK_MIN = 0 | those of release 1.0 | every 1.0 run passes on the 1.1 RTL and netlist | met |
| Setup and hold, func and shift, ss_100C_1v60 and ff_n40C_1v95, extracted, 5% OCV | no negative slack | setup +0.631 ns, hold +0.099 ns | met |
| core_clk insertion delay, through the regional gates | at most 3.5 ns at every flop and macro clock pin | 2.859 to 3.127 ns at ss, 1.030 to 1.144 ns at ff | met |
| core_clk skew, gated and ungated regions together | at most 0.6 ns | 0.268 ns at ss, 0.114 ns at ff | met |
| ts_clk insertion delay and skew | 3.0 ns, 0.5 ns | 2.397 ns and 0.106 ns at ss | met |
| host_clk insertion delay and skew | 3.0 ns, 0.5 ns | 2.202 ns and 0.072 ns at ss | met |
| Four regional gates within two levels of the root | yes | each one level below the core_clk mux | met |
| Idle standard-cell power | at most 15% of full load | 13.1% at ss (2.391 of 18.274 mW), 12.5% at ff | met |
| Static IR drop | at most 3% per rail | VPWR 0.816 mV (0.05%), VGND 0.747 mV (0.04%) at 92.2 mW | met |
| DRC, LVS, antennas | clean | clean | met |
| Outline, pins, pin order, placement, clock tree of 1.0 | kept | frozen check passes: 0 cells moved or resized, 280 removed (dead old cones), 822 added | met |
| Cells | at most 26,000 | 13,069 synthesized, 20,699 placed beside 8 SRAMs | met |
| Testbench, coverage | all runs pass, 90% lines and branches | 12 of 12 runs; 98.6% lines, 96.9% branches | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 19 of 20 | open |
| Equivalence | layout netlist proved | equiv (against the new synthesis) and rtl pass | met |
| Scan shift, four-state reset, gate windows | own benches pass and fail on broken inputs | 8 chains of 468 to 508; no control output unknown after reset; gates 3 and 4 within their windows | met |
| Hand-off set | agrees with the block | `make handoff` check passes on the 1.1 set | met |

Release 1.0 is still built by `make gds` (and `make ECO=0 handoff-set` for
its hand-off set) from the sources as they were frozen: `rtl/`, `tb/` and
`flow/` hold release 1.0, and the change of 1.1 lives in `eco/`. Its
figures, from run r15 at commit 2e4bb5c, are in the table of runs; the ECO
run r18 rebuilt its layout to the same DEF byte for byte. `make signoff`
runs the sign-off of 1.0 and then that of 1.1. For this release only the
part of 1.1 was run (r18), because no source of 1.0 changed after r15; the
sign-off of 1.0 was not run again.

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

Open: the mutation score (above). The block is not signed off until a
sign-off run passes it.

## RTL freeze

The RTL is frozen from commit 49da63c on, and with it the outline: a die of
2,739.76 x 1,827.84 um and a core of 2,709.40 x 1,789.76 um at (15.18,
19.04) um. A later change of function is an ECO on the routed database, with
its RTL change as a patch, and keeps the outline, pins and macro places.
Release 1.1 is the first such ECO (`eco/`, `flow/eco_place.tcl`,
`flow/eco_route.tcl`).

## Using the repository

Tools needed: the four tools named in [tools/README.rst](tools/README.rst)
for synthesis, layout, simulation and equivalence, OpenROAD (pictures),
Verilator, Python 3, GNU make, and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS signs the block
off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model unit tests, sign-off lock, design, bench, coverage and mutants of 1.0 and of the 1.1 copy, the bench at REASSIGN_CYCLES = 2, the gate-window check, the flow through placement with its checks, equivalence, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, under `build/flow/` |
| `make cts`, `make global-route`, `make route`, `make gds` | clock trees, global and detailed routing, each with its clock and timing report, and the merged GDS |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | release 1.0 (the flow from synthesis to GDS, the sign-off command in both modes, the worst paths and static drop of its reports, and every own check below), then `make eco-signoff`; fails if any fails |
| `make eco-src`, `make eco` | the patched copy of release 1.1 under `build/eco/src/`; then the layout of 1.0, the synthesis of the copy and the ECO stages to the GDS of 1.1 under `build/eco/` |
| `make eco-signoff` | `make eco`, then the sign-off command on `signoff/cdm_engine_eco.toml` and every own check on the ECO's layout |
| `make ECO=1 TARGET` | any check below on release 1.1: the copy's RTL and bench, and the ECO's layout in place of the flow's |
| `make check-clocks`, `make scan-shift`, `make reset-x`, `make idle-power`, `make gate-windows` | the own checks one by one, each with a `test-` target that shows it failing on a bad input |
| `make handoff`, `make ECO=1 test-handoff` | the hand-off set of release 1.1 under `build/eco/handoff/` (GDS, LEF abstract, ss and ff Liberty models, netlist, SPEF, plain SDC by mode and corner, pin order, clock table) and its check against the block, with its reports under `build/eco/handoff-work/`; `make ECO=0 handoff-set` gives the set of 1.0 under `build/flow/handoff/` |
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
| `flow/` | floorplan, scan, grid, stitching, placement, clock tree and routing scripts, and their settings; the ECO's stages and settings (`eco_place.tcl`, `eco_route.tcl`, `eco.mk`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the floorplan check, the netlist edits and checks of the gate-level benches, the idle power check, the gate-window runs, the hand-off check and clock table, the excerpt of worst paths and static drop, and the ECO's cone comparison, copy paths and frozen list |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, model |
| `runs/` | the table of runs and a record of each |

## Closed and open

Closed: the specification, the interface description and the review table
(26 rows); the reference model and its cases, for release 1.0 and 1.1; the
whole RTL at full size, frozen at 1.0, and the RTL and bench patches of 1.1;
the testbench (12 runs, with schedule checks in the SRAM models and a
scan-clock phase, also at REASSIGN_CYCLES = 2, and in 1.1 the peak_min case
after a core reset); the constraints by mode; the flow from synthesis to a
routed, filled and repaired layout and its GDS, with scan chains, clustered
clock trees balanced on global routes and storage gates; the ECO stages of
1.1 on that layout; every check of the sign-off command but the mutation
score, for 1.0 (r15) and for 1.1 (r18); the project's own checks of clock
insertion and skew, scan shift, four-state reset, idle power, gate windows,
floorplan rules and the hand-off set, run by `make signoff` on both
layouts; the hand-off sets and the integration notes.

Open: the mutation score, 25 of 30 against 26 in both releases (see
Release 1.1). The block is therefore not signed off. The design review
table has the status of every review finding.
