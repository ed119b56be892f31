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

The layout is routed and its last full sign-off run ended SIGNOFF OPEN, with
28 checks passed and only the mutation score open, so **the block is not
signed off**. The core_clk insertion delay, which the command does not
judge, is also missed (`signoff/pending`).

## Targets and results

Figures from commit 9cd2d81: the full sign-off run r09 on the routed layout,
and the runs named in `runs/README.rst`.

| Target | Specification | Result | Status |
|---|---|---|---|
| Zone of 512 photons, both passes, readout and clear | at most 1,600 core_clk cycles | 1,550 (testbench, workload run) | met |
| Setup and hold, func and shift, ss_100C_1v60 and ff_n40C_1v95, extracted | no negative slack | setup +0.322 ns, hold +0.089 ns (sign-off, r09) | met |
| core_clk insertion delay | at most 3.5 ns at every flop and macro clock pin | 3.56 to 3.86 ns at the latest sinks at ss (r07, r08) | missed |
| core_clk skew across gated and ungated regions | at most 0.6 ns | 0.42 ns at ss (r08) | met |
| ts_clk and host_clk insertion delay, skew | 3.0 ns, 0.5 ns | 2.29 ns and 0.15 ns, 2.09 ns and 0.11 ns at ss (r08) | met |
| Four regional gates within two levels of the root | yes | each gate driven directly by the core_clk mux (r05) | met |
| Idle standard-cell power | at most 15% of full load | not measured; full load is 94.3 mW (r09) | open |
| Static IR drop | at most 3% per rail | passes sign-off (r09) | met |
| DRC and LVS | clean | clean (sign-off, r09) | met |
| Utilization at the floorplan | 46% | 46.2%, core 2,709.4 x 1,789.8 um, die 2,739.8 x 1,827.8 um | met |
| Cells | about 36,000 planned, 72,000 ceiling | 12,825 synthesized, about 19,600 routed | a third of the plan (r01) |
| Testbench, coverage | all runs pass, 90% lines and branches | 12 of 12 runs pass; coverage passes | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 22 to 23 of 30, 15 of 20 | open: the survivors change no output, see tb/README.rst |
| Equivalence | routed netlist proved | equiv and rtl pass (r09) | met |
| Scan shift, four-state reset simulations | own scripts pass | not written yet | open |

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
(12 runs, about 15 s); the constraints by mode; the flow from synthesis to a
routed, filled layout and its GDS, with scan chains, clock trees and
equivalence; every check of the sign-off command but the mutation score.

Open: the core_clk insertion delay, which the hand-placed trunks of the
specification are meant to bring under 3.5 ns; the mutation score; idle power;
the scan shift and four-state reset simulations and `make signoff`; the RTL
freeze. `doc/design_review.rst` has the status of every review finding.
