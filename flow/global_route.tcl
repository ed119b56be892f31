# Global routing and antenna repair, judged before detailed routing

define_corners ss ff
read_db $::env(BUILD_DIR)/6_cts.odb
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
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Capacity kept back on each layer for detailed routing; the lower layers
# lose the most to pin access among the cells.
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

global_route -verbose

# Repair on the global routes
# Detailed routing has cost the bank write paths about 0.1 ns against these
# estimates, so setup keeps that much in hand. The repaired placement is
# then routed afresh, since an incremental route left far more edges over
# their reserve.
estimate_parasitics -global_routing
# Detailed routing lengthens some scan and repair nets, which put pins up to
# 0.23 ns over the SDC's slew limit (run r12), so repair keeps a margin.
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

global_route -congestion_report_file $::env(REPORT_DIR)/7_congestion.rpt -verbose

# Cluster balance on the final global routes
# These track extraction from cluster to cluster with a scatter of about
# 0.02 ns, where placement estimates scatter by 0.06 ns (run r14). The
# balance comes after the routing afresh, which once gave a cluster
# driver's wire 70% more length than the first routing had. Its changes
# then get their own repair, routed incrementally.
source flow/clock_balance.tcl
balance_clusters -global_routing
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# Antennas
# The SRAM abstracts carry a gate area on their inputs, so nets into them
# are repaired as well.
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $::env(REPORT_DIR)/7_antennas.rpt

write_db $::env(BUILD_DIR)/7_global_route.odb
write_def $::env(BUILD_DIR)/7_global_route.def

estimate_parasitics -global_routing
puts "Global routes: worst setup slack [format %.3f [sta::worst_slack -max]] ns,\
  worst hold slack [format %.3f [sta::worst_slack -min]] ns"
