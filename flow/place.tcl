# Global placement and its timing at the slow corner

read_db $::env(BUILD_DIR)/4_pdn.odb
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_FLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Signals route on met1 to met4; met5 carries the grid alone.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Timing-driven, because the trunk is nearly 3 mm long and the SRAM read
# paths have about 3.9 ns; routability-driven, because the channel mouths
# crowd first. The density stays moderate: the trunk has room to spare,
# and a lower target would only stretch the nets across it.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Buffer the wide nets (scan enable, resets, SRAM address fan-out) before
# judging timing, as the next stage would.
estimate_parasitics -placement
repair_design

write_db $::env(BUILD_DIR)/5_place.odb
write_def $::env(BUILD_DIR)/5_place.def

# Timing at ss_100C_1v60 with ideal clocks
estimate_parasitics -placement
set report $::env(REPORT_DIR)/place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

puts "Placed: worst setup slack [format %.3f [sta::worst_slack -max]] ns,\
  total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
