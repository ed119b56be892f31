# Placed timing in one sign-off mode, at the slow corner with ideal clocks

read_db $::env(BUILD_DIR)/5_place.odb
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_FLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(MODE_SDC)
source $::env(RC_TCL)
estimate_parasitics -placement

set report $::env(REPORT_DIR)/place_timing_$::env(MODE).rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report

# Endpoints behind false paths (scan ports in func, functional ports in
# shift) are listed here too; the flow's own check uses the flow SDC.
check_setup -verbose >> $report

puts "$::env(MODE): worst setup slack [format %.3f [sta::worst_slack -max]] ns,\
  total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
