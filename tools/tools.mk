# Commands of the flow's tools

# Synthesis: gatesyn with its own Tcl script
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Floorplan, scan, grid and placement: laypnr runs OpenROAD's Tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit
