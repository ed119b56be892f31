# Detailed routing, fill and the final layout

define_corners ss ff
read_db $::env(BUILD_DIR)/7_global_route.odb
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ff $::env(FAST_LIB)
foreach lib $::env(SRAM_FLOW_LIBS) {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

detailed_route -output_drc $::env(REPORT_DIR)/8_route_drc.rpt -verbose 1

# Repair on the routed wires
# Detailed routing detours some nets through the crowded trunk, and scan
# hops there came out up to 0.09 ns over the slew limit even with the 30%
# margin of the earlier repairs (run r12). The layout tool's own repair on
# extracted wires mends them and routes again; it comes from the tool
# include, as it is no OpenROAD command.
if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
  source $::env(ROUTED_REPAIR_HOOK)
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

check_antennas -report_file $::env(REPORT_DIR)/8_antennas.rpt

write_db $::env(BUILD_DIR)/8_route.odb
write_def $::env(BUILD_DIR)/8_route.def
write_verilog $::env(BUILD_DIR)/8_route.v

# Parasitics at max RC for the slow corner and min RC for the fast one;
# the typical set serves the clock-pin slew check.
foreach {corner rules} [list ss $::env(RCX_RULES_SLOW) ff $::env(RCX_RULES_FAST) tt $::env(RCX_RULES_TYPICAL)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(BUILD_DIR)/8_route_$corner.spef
}
read_spef -corner ss $::env(BUILD_DIR)/8_route_ss.spef
read_spef -corner ff $::env(BUILD_DIR)/8_route_ff.spef
puts "Routed: worst setup slack [format %.3f [sta::worst_slack -max]] ns,\
  worst hold slack [format %.3f [sta::worst_slack -min]] ns"
