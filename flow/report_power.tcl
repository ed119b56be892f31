# Power of the routed block in one activity window, at both sign-off corners

# One window a run, so that no pin keeps an activity from another window
set window $::env(POWER_WINDOW)
if {![file exists $::env(POWER_SAIF)]} {
  puts "FAIL activity file $::env(POWER_SAIF) not found"
  exit 1
}

define_corners ss ff
read_db $::env(POWER_ODB)
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ff $::env(FAST_LIB)
foreach lib $::env(SRAM_FLOW_LIBS) {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(POWER_SPEF_SS)
read_spef -corner ff $::env(POWER_SPEF_FF)

read_saif -scope $::env(DESIGN) $::env(POWER_SAIF)

set base $::env(POWER_REPORT_DIR)/power_$window
file mkdir $::env(POWER_REPORT_DIR)
report_activity_annotation > $base.rpt
foreach corner {ss ff} {
  report_power -corner $corner -digits 4 -format json > ${base}_$corner.json
  set report [open $base.rpt a]
  puts $report "\nCorner $corner"
  close $report
  report_power -corner $corner -digits 3 >> $base.rpt
  report_power -corner $corner -digits 3 -highest_power_instances 15 >> $base.rpt
}
