# Release 1.3, last stage: slew and capacitance repair of the new cells on
# the extracted wiring, and the final files, named as those of the flow's
# last stage. The held routing leads some new nets round the crowded wiring
# of the result FIFO (one xnor2_1 came to drive 52 fF at 1.8 ns of slew, run
# r34), which the placement's estimate did not foresee. Every cell of 1.2
# keeps its place and size; the router may move wiring near a repair.

source flow/spare_session.tcl
read_db $::env(FIX_DIR)/7_held.odb
spare_session

set block [ord::get_db_block]
set added [dict create]
set list [open $::env(FIX_DIR)/eco_added.txt]
foreach name [split [string trim [read $list]] "\n"] {
  dict set added $name 1
}
close $list

remove_fillers
set status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && ![string match *ANTENNA* [$inst getName]]} {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [dict keys $added]]

read_spef -corner ss $::env(FIX_DIR)/7_held_ss.spef
read_spef -corner ff $::env(FIX_DIR)/7_held_ff.spef
report_check_types -max_slew -max_capacitance -violators
source $::env(ROUTED_REPAIR_HOOK)
report_check_types -max_slew -max_capacitance -violators

unset_dont_touch [get_cells *]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z0-9]+)_[0-9]+_} [$inst getName] -> region] && $region ni $::env(SPARE_TREES)} {
    $inst setDoNotTouch 1
  }
}
dict for {inst old} $status {
  $inst setPlacementStatus $old
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(SPARE_REPORT_DIR)/8_antennas.rpt

write_db $::env(FIX_DIR)/8_route.odb
write_def $::env(FIX_DIR)/8_route.def
write_verilog $::env(FIX_DIR)/8_route.v

foreach {corner rules} [list ss $::env(RCX_RULES_SLOW) ff $::env(RCX_RULES_FAST) tt $::env(RCX_RULES_TYPICAL)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(FIX_DIR)/8_route_$corner.spef
}
read_spef -corner ss $::env(FIX_DIR)/8_route_ss.spef
read_spef -corner ff $::env(FIX_DIR)/8_route_ff.spef
puts "Repaired: worst setup slack [format %.3f [sta::worst_slack -max]] ns,\
  worst hold slack [format %.3f [sta::worst_slack -min]] ns"
