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

![Routed layout: the two SRAM rows, the trunk between them and its wires on met1 to met4](runs/cdm_engine_routed.png)

The layout is routed, and its last full run of `make signoff` (r13) ended
SIGNOFF OPEN: 28 checks of the sign-off command passed and only the mutation
score is open, so **the block is not signed off**. Every check of the
project's own (clock insertion and skew by region, scan shift, four-state
reset, idle power, floorplan rules, hand-off views) passed on the same
layout. A second `make signoff` on a clean clone rebuilt the same layout
and figures. The RTL is frozen (see below).

## Targets and results

Figures from commit 42b26cc: the full run r13 of `make signoff`, and the
runs named in `runs/README.rst`. Insertion delay and skew are read without
the OCV derates.

| Target | Specification | Result | Status |
|---|---|---|---|
| Zone of 512 photons, both passes, readout and clear | at most 1,600 core_clk cycles | 1,550 (testbench, workload run); 2,061 at REASSIGN_CYCLES = 2 against 2,150 | met |
| Setup and hold, func and shift, ss_100C_1v60 and ff_n40C_1v95, extracted | no negative slack | setup +0.622 ns, hold +0.116 ns (sign-off, r13) | met |
| core_clk insertion delay, through the regional gates | at most 3.5 ns at every flop and macro clock pin | 2.796 to 3.147 ns at ss, 1.012 to 1.151 ns at ff (r13) | met |
| core_clk skew, gated and ungated regions together | at most 0.6 ns | 0.351 ns at ss, 0.138 ns at ff (r13) | met |
| ts_clk insertion delay and skew | 3.0 ns, 0.5 ns | 2.376 ns and 0.239 ns at ss (r13) | met |
| host_clk insertion delay and skew | 3.0 ns, 0.5 ns | 2.187 ns and 0.058 ns at ss (r13) | met |
| Four regional gates within two levels of the root | yes | each one level below the core_clk mux (r13) | met |
| Idle standard-cell power | at most 15% of full load at each sign-off corner | 12.9% at ss (2.375 of 18.399 mW), 12.3% at ff (r13) | met |
| Static IR drop | at most 3% per rail | passes sign-off (r13) | met |
| DRC and LVS | clean | clean (sign-off, r13) | met |
| Outline at RTL freeze | 1.5 to 1, 46% | die 2,739.76 x 1,827.84 um, core 2,709.40 x 1,789.76 um, 46.2% | fixed |
| Cells | about 36,000 planned, 72,000 ceiling | 12,769 synthesized, 19,791 routed beside 8 SRAMs | a third of the plan (r01) |
| Testbench, coverage | all runs pass, 90% lines and branches | 12 of 12 runs pass; coverage passes (r13) | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 23 of 30, 19 of 20 (r13) | open: the survivors change no output (testbench description, Mutants) |
| Equivalence | routed netlist proved | equiv and rtl pass (r13) | met |
| Scan shift, four-state reset | own benches pass and fail on broken netlists | 8 chains of 468 and 469; no control output unknown after reset (r13) | met |

The block is one level, hardened flat, so there is no hierarchy and no flat
timing across partitions to report: the sign-off timing above is the whole
block's. The block is about a third of the planned 36,000 cells because its
function needs little logic beside the eight SRAMs; it is not padded.
SRAM timing and power rest on typical-only views and are estimates.

## RTL freeze

The RTL is frozen from commit 49da63c on, and with it the outline: a die of
2,739.76 x 1,827.84 um and a core of 2,709.40 x 1,789.76 um at (15.18,
19.04) um. A later change of function is an ECO on the routed database, with
its RTL change as a patch, and keeps the outline, pins and macro places.

## Using the repository

Tools needed: the four tools named in [tools/README.rst](tools/README.rst)
for synthesis, layout, simulation and equivalence, OpenROAD (pictures),
Verilator, Python 3, GNU make, and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS signs the block
off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model unit tests, sign-off lock, design, bench, coverage and mutants, the bench at REASSIGN_CYCLES = 2, the flow through placement with its checks, equivalence, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, under `build/flow/` |
| `make cts`, `make global-route`, `make route`, `make gds` | clock trees, global and detailed routing, each with its clock and timing report, and the merged GDS |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | the flow from synthesis to GDS, the sign-off command in both modes, and every own check below; fails if any fails |
| `make check-clocks`, `make scan-shift`, `make reset-x`, `make idle-power` | the own checks one by one, each with a `test-` target that shows it failing on a bad input |
| `make handoff` | GDS, LEF abstract, ss and ff Liberty models, netlist, SPEF, SDC and pin order under `build/flow/handoff/` |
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
| `tests/cases/` | generated test inputs and expected results |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | floorplan, scan, grid, stitching, placement, clock tree and routing scripts, and their settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the floorplan check, the netlist edits and checks of the gate-level benches, the idle power check and the hand-off check |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, model |
| `runs/` | the table of runs and a record of each |

## Closed and open

Closed: the specification, the interface description and the review table
(19 rows); the reference model and its cases; the whole RTL at full size,
frozen; the testbench (12 runs, about 15 s, also at REASSIGN_CYCLES = 2);
the constraints by mode; the flow from synthesis to a routed, filled and
repaired layout and its GDS, with scan chains, clustered clock trees and
storage gates; every check of the sign-off command but the mutation score;
the project's own checks of clock insertion and skew, scan shift, four-state
reset, idle power, floorplan rules and hand-off views, run by `make signoff`.

Open: the mutation score (23 of 30 against 26), whose survivors were each
reasoned and simulated to change no output; the sign-off command's own
proof does not settle them. The clock insertion margin rests on a balance
that is calibrated against extraction (run r10). The two SRAM models in
`tb/models/` repeat one body. The design review table has the status of
every review finding.
