# Spare cells, last stage: the spliced DEF, fill, and the final files,
# named as those of the flow's last stage (SPARE_FINAL_STAGE, 8_route by
# default)

source flow/spare_session.tcl
read_layout_def $::env(SPARE_DIR)/3_spare_splice.def
spare_session

set block [ord::get_db_block]
set stage [expr {[info exists ::env(SPARE_FINAL_STAGE)] ? $::env(SPARE_FINAL_STAGE) : "8_route"}]

# The DEF carries no dont_touch: the gate clusters get it again, so that a
# later repair on this database leaves them alone. Flip-flop sites are
# named after their tree, clusters after the unit around them.
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z0-9]+)_[0-9]+_} [$inst getName] -> region] && $region ni $::env(SPARE_TREES)} {
    $inst setDoNotTouch 1
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(SPARE_REPORT_DIR)/8_antennas.rpt

write_db $::env(SPARE_DIR)/$stage.odb
write_def $::env(SPARE_DIR)/$stage.def
write_verilog $::env(SPARE_DIR)/$stage.v

# Cells that the database holds as dont_touch, for the spare check
set list [open $::env(SPARE_REPORT_DIR)/spares_dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $list [$inst getName]
  }
}
close $list

foreach {corner rules} [list ss $::env(RCX_RULES_SLOW) ff $::env(RCX_RULES_FAST) tt $::env(RCX_RULES_TYPICAL)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(SPARE_DIR)/${stage}_$corner.spef
}
read_spef -corner ss $::env(SPARE_DIR)/${stage}_ss.spef
read_spef -corner ff $::env(SPARE_DIR)/${stage}_ff.spef
puts "Spares routed: worst setup slack [format %.3f [sta::worst_slack -max]] ns,\
  worst hold slack [format %.3f [sta::worst_slack -min]] ns"
