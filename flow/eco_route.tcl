# Functional ECO, second stage: routing of the changed nets, antennas, fill
# and the final files, named as those of the flow's last stage

define_corners ss ff
read_db $::env(ECO_DIR)/1_eco_place.odb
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
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set added [dict create]
set list [open $::env(ECO_DIR)/eco_added.txt]
while {[gets $list name] >= 0} {
  dict set added $name 1
}
close $list

# Diodes and their legalization may move only new cells
proc lock_frozen {} {
  global added
  set status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $added [$inst getName]]} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $status
}

proc release_frozen {status} {
  dict for {inst old} $status {
    $inst setPlacementStatus $old
  }
}

# A call that stops with violations left is followed by another, which goes
# on from its wires
proc route_until_clean {report} {
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $report -verbose 1
    set file [open $report]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
    puts "detailed route call $call: $violations violations"
    if {$violations == 0} {
      return
    }
  }
  error "the ECO's routing ends with $violations violations"
}

route_until_clean $::env(ECO_REPORT_DIR)/eco_route_drc.rpt

# Repair of slew and capacitance on the extracted wires, by the layout
# tool's own command, which routes again after it (as in the flow's last
# stage). The cells of 1.0 keep their sizes and places, but every net may
# take a buffer, since the router also moves frozen nets out of the way of
# new ones: one scan hop of 1.0 came out 0.05 ns over the slew limit so.
if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
  unset_dont_touch [get_nets *]
  set status [lock_frozen]
  source $::env(ROUTED_REPAIR_HOOK)
  release_frozen $status
}

# Rerouted nets can break the antenna rule again: diodes and another route,
# until the check is clean
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $::env(ECO_REPORT_DIR)/eco_antennas_$round.rpt] == 0} {
    break
  }
  set status [lock_frozen]
  global_route -start_incremental
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  global_route -end_incremental
  release_frozen $status
  route_until_clean $::env(ECO_REPORT_DIR)/eco_route_drc_$round.rpt
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(ECO_REPORT_DIR)/8_antennas.rpt

write_db $::env(ECO_DIR)/8_route.odb
write_def $::env(ECO_DIR)/8_route.def
write_verilog $::env(ECO_DIR)/8_route.v

foreach {corner rules} [list ss $::env(RCX_RULES_SLOW) ff $::env(RCX_RULES_FAST) tt $::env(RCX_RULES_TYPICAL)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(ECO_DIR)/8_route_$corner.spef
}
read_spef -corner ss $::env(ECO_DIR)/8_route_ss.spef
read_spef -corner ff $::env(ECO_DIR)/8_route_ff.spef
puts "ECO routed: worst setup slack [format %.3f [sta::worst_slack -max]] ns,\
  worst hold slack [format %.3f [sta::worst_slack -min]] ns"
