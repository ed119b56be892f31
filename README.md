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

## Release 1.0

Release 1.0 is the layout of run r15, built by `make signoff` on a clean
clone at commit 2e4bb5c. Every figure below comes from that run unless
another run is named. The sign-off command ended SIGNOFF OPEN: 28 of its
checks passed and the mutation score is open (25 of 30 mutants caught,
where 26 are needed), so **the block is not signed off**. The release run
(`signoff run signoff/cdm_engine.toml --release`) on the same build passed
29 checks, the record of r15's figures among them, and failed on that item
alone. Every check of the project's own passed on the same layout.

| Target | Specification | Result (r15) | Status |
|---|---|---|---|
| Zone of 512 photons, both passes, readout and clear | at most 1,600 core_clk cycles | 1,550 (testbench, workload run); 2,061 at REASSIGN_CYCLES = 2 against 2,150 (`make test-reassign2`) | met |
| Setup and hold, func and shift, ss_100C_1v60 and ff_n40C_1v95, extracted, 5% OCV | no negative slack | setup +0.641 ns, hold +0.111 ns | met |
| core_clk insertion delay, through the regional gates | at most 3.5 ns at every flop and macro clock pin | 2.860 to 3.125 ns at ss, 1.034 to 1.144 ns at ff | met |
| core_clk skew, gated and ungated regions together | at most 0.6 ns | 0.265 ns at ss, 0.110 ns at ff | met |
| ts_clk insertion delay and skew | 3.0 ns, 0.5 ns | 2.397 ns and 0.107 ns at ss | met |
| host_clk insertion delay and skew | 3.0 ns, 0.5 ns | 2.176 ns and 0.055 ns at ss | met |
| Four regional gates within two levels of the root | yes | each one level below the core_clk mux | met |
| Idle standard-cell power | at most 15% of full load | 13.1% at ss (2.374 of 18.126 mW), 12.5% at ff | met |
| Static IR drop | at most 3% per rail | VPWR 0.816 mV (0.05%), VGND 0.747 mV (0.04%) at 92.0 mW | met |
| DRC, LVS, antennas | clean | clean | met |
| Outline at RTL freeze | die area at most 5,007,900 um2 | die 2,739.76 x 1,827.84 um (5,007,843 um2), core 2,709.40 x 1,789.76 um, 46.2% | met |
| Cells | at most 26,000 (twice the planned 13,000 synthesized) | 12,769 synthesized, 20,139 routed beside 8 SRAMs | met |
| Testbench, coverage | all runs pass, 90% lines and branches | 12 of 12 runs; 98.6% lines, 96.9% branches | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 19 of 20 | open |
| Equivalence | routed netlist proved | equiv and rtl pass | met |
| Scan shift, four-state reset, gate windows | own benches pass and fail on broken inputs | 8 chains of 468 and 469; no control output unknown after reset; gates 3 and 4 within their windows | met |
| Hand-off set | agrees with the block | `make handoff` check passes | met |

The one mutant short of the bar is survivor 19, which keeps gate 3 open
after pass 2 and changes nothing but that gate's enable. The sign-off bench
may not bind a checker to the clock-gate cell, which is the only place that
shows it, so `make test-gate-windows` catches it outside the bench and
stands in. The row in `signoff/pending` gives the cause, and the testbench
description gives the reasoning for the four survivors that are redundant
logic.

Insertion delay and skew are read without the OCV derates. The block is one
level, hardened flat, so there is no hierarchy and no flat timing across
partitions to report. SRAM timing and power rest on typical-only views and
are estimates.

### Release notes

Release 1.0 contains the frozen RTL, the testbench and its checks, the
constraints by mode, the flow from synthesis to GDS with scan, the
clustered clock trees balanced on global routes, and the hand-off set that
`make handoff` builds from the routed database: GDS, LEF abstract, Liberty
models at ss_100C_1v60 and ff_n40C_1v95, the routed netlist, SPEF at both
corners, the constraints of func and shift resolved to plain SDC, the pin
order and the clock table by region. The chip team's notes are in
[doc/integration.rst](doc/integration.rst).

Not checked: the SRAMs inside (their timing and power come from typical
views only, and LVS takes them as black boxes), gate-level runs with
timing (the netlist runs of the bench, scan shift and reset have no
delays), and the packet confirmation delay that the gate-4 window check
allows, which the specification does not state.

Open: the mutation score (above). The block is not signed off until a
sign-off run passes it.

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
| `make ci` | the landing checks (the test command): model unit tests, sign-off lock, design, bench, coverage and mutants, the bench at REASSIGN_CYCLES = 2, the gate-window check, the flow through placement with its checks, equivalence, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, under `build/flow/` |
| `make cts`, `make global-route`, `make route`, `make gds` | clock trees, global and detailed routing, each with its clock and timing report, and the merged GDS |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | the flow from synthesis to GDS, the sign-off command in both modes, the worst paths and static drop of its reports, and every own check below; fails if any fails |
| `make check-clocks`, `make scan-shift`, `make reset-x`, `make idle-power`, `make gate-windows` | the own checks one by one, each with a `test-` target that shows it failing on a bad input |
| `make handoff`, `make test-handoff` | the hand-off set under `build/flow/handoff/` (GDS, LEF abstract, ss and ff Liberty models, netlist, SPEF, plain SDC by mode and corner, pin order, clock table) and its check against the block, with its reports under `build/flow/handoff-work/` |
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
| `scripts/` | the floorplan check, the netlist edits and checks of the gate-level benches, the idle power check, the gate-window runs, the hand-off check and clock table, and the excerpt of worst paths and static drop |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, model |
| `runs/` | the table of runs and a record of each |

## Closed and open

Closed: the specification, the interface description and the review table
(24 rows); the reference model and its cases; the whole RTL at full size,
frozen; the testbench (12 runs, with schedule checks in the SRAM models and
a scan-clock phase, also at REASSIGN_CYCLES = 2); the constraints by mode;
the flow from synthesis to a routed, filled and repaired layout and its GDS,
with scan chains, clustered clock trees balanced on global routes and
storage gates; every check of the sign-off command but the mutation score;
the project's own checks of clock insertion and skew, scan shift,
four-state reset, idle power, gate windows, floorplan rules and the
hand-off set, run by `make signoff`; the hand-off set and the integration
notes.

Open: the mutation score, 25 of 30 against 26 (see Release 1.0). The block
is therefore not signed off. The design review table has the status of
every review finding.
