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

# Clock tree options that only the layout tool's tree builder takes
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_MAX_SINK_SLEW)
