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

![Placed layout, cell density over the two macro rows and the trunk](runs/cdm_engine_placed.png)

The layout is placed, not yet routed, so **the block is not signed off**.

## Targets and results

Figures from commit 3f017d6 (RTL, testbench and flow): run r04 in `runs/`,
and the sign-off command's function checks on the same tree.

| Target | Specification | Result | Status |
|---|---|---|---|
| Zone of 512 photons, both passes, readout and clear | at most 1,600 core_clk cycles | 1,550 (testbench, workload run) | met |
| Setup, func, ss_100C_1v60 | no negative slack | +0.263 ns placed, ideal clocks (r04) | open until routed |
| Setup, shift, ss_100C_1v60 | no negative slack | +20.3 ns placed, ideal clocks (r04) | open until routed |
| Hold, ss and ff_n40C_1v95 | no negative slack | not run (no clock tree yet) | open |
| core_clk insertion delay, skew | 3.5 ns, 0.6 ns | not run | open |
| ts_clk and host_clk insertion delay, skew | 3.0 ns, 0.5 ns | not run | open |
| Four regional gates within two levels of the root | yes | gates placed one level below the core_clk mux (r04) | open until the tree is built |
| Idle standard-cell power | at most 15% of full load | not run | open |
| Static IR drop | at most 3% per rail | not run | open |
| Utilization at the floorplan | 46% | 46.2%, core 2,709.4 x 1,789.8 um | met |
| Placed cells | about 36,000 planned, 72,000 ceiling | 17,680 placed, 12,833 synthesized | a third of the plan (r01, r04) |
| Testbench, coverage | all runs pass, 90% lines and branches | 12 of 12 runs pass; coverage passes | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 22 of 30 (73%), 15 of 20 | open: the eight survivors change no output, see tb/README.rst |
| Equivalence of the placed netlist | proved | proved in functional mode | met |

## Using the repository

Tools needed: the four tools named in [tools/README.rst](tools/README.rst)
for synthesis, layout, simulation and equivalence, OpenROAD (pictures),
Verilator, Python 3, GNU make, and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS signs the block
off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model unit tests, sign-off lock, design, bench and mutants, the flow through placement with its checks, equivalence, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, under `build/flow/` |
| `make cts`, `make global-route`, `make route`, `make gds` | clock trees, global and detailed routing, each with its clock and timing report, and the merged GDS |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 model/gen_cases.py` | rewrites the test cases in `tests/cases/` |

`build/` may be a link to a cache folder. Each stage rebuilds only when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the SRAM models it uses |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test inputs and expected results |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | floorplan, scan, grid, stitching, placement, clock tree and routing scripts, and their settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the floorplan and scan check |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, model |
| `runs/` | the table of runs and a record of each |

## Closed and open

Closed: the specification, the interface description and the review table;
the reference model and its cases; the whole RTL at full size; the testbench
(12 runs, about 15 s); the constraints by mode; synthesis, floorplan, grid, scan
swap and stitching, clock-root placement and placement; equivalence of the
placed netlist; the early sign-off run.

Open: clock trees, routing, GDS and the full sign-off run; hold; the
pass-2 write path to the banks, which has only 0.26 ns placed; the mutation
score (listed in `signoff/pending`); the RTL freeze; see
`doc/design_review.rst` for the checks still planned.
