# Commands of the flow's tools

# Synthesis: gatesyn with its own Tcl script
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Floorplan, scan, grid and placement: laypnr runs OpenROAD's Tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Equivalence of a netlist with the RTL: eqcheck, driven by a script
EQUIV = tools/equiv.sh

# Constraint queries that matched nothing, from the layout tool's messages
LOG_CHECK = tools/check_log.sh

# Repair of the routed layout, by a command that only the layout tool has
ROUTED_REPAIR_HOOK = tools/routed_repair.tcl

# Clock tree options that only the layout tool's tree builder takes
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_MAX_SINK_SLEW)

# Gate-level simulation of a netlist with the kit's cell models
GATE_SIM = tools/gate_sim.sh

# Switching activity of the workload run on a netlist, by the simulator
POWER_SIM = POWER_SIM_THREADS=$(THREADS) tools/power_sim.sh

# Testbench build and runs against another copy of the RTL
BENCH_SIM = tools/bench_sim.sh
