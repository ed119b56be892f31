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

source flow/stitch.tcl

# Every port gets its own buffer, and the wide nets (scan enable, resets,
# SRAM address fan-out) are buffered before timing is judged, as the next
# stage would.
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)

# Clock roots
# The core_clk mux stands in the trunk at the top of the channel above the
# clock pins, and the four gates and their enable registers stand beside it,
# so that every gate is one level below the root. The ts_clk and host_clk
# muxes stand either side, as the roots of their own trees.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc port_mux {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach term [$net getITerms] {
    if {[string match *mux2* [[[$term getInst] getMaster] getName]]} {
      return [$term getInst]
    }
  }
  error "no clock mux on $port"
}

proc move_to {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set gates [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set regional_gates [lmap gate $gates {expr {[string match u_gate?.u_gate [$gate getName]] ? $gate : [continue]}}]
set local_gates [lmap gate $gates {expr {$gate in $regional_gates ? [continue] : $gate}}]
if {[llength $regional_gates] != 4} {
  error "expected four regional clock gates, found [llength $regional_gates]"
}
set core_mux [driver_of [[[lindex $regional_gates 0] findITerm CLK] getNet]]
set ts_mux [port_mux ts_clk]
set host_mux [port_mux host_clk]

set pin_x 0.0
foreach name {core_clk ts_clk host_clk scan_clk} {
  set box [[$block findBTerm $name] getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 8.0 / $dbu}]
}
set trunk_low 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [[$inst getBBox] yMax] < [[$block getCoreArea] yMax] / 2} {
    set trunk_low [expr {max($trunk_low, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set root_y [expr {$trunk_low + $::env(MACRO_HALO) + 5}]

move_to $core_mux $pin_x $root_y
move_to $ts_mux [expr {$pin_x - 40}] $root_y
move_to $host_mux [expr {$pin_x + 40}] $root_y
foreach gate $regional_gates offset {-24 -8 8 24} {
  move_to $gate [expr {$pin_x + $offset}] [expr {$root_y + 8}]
  move_to [driver_of [[$gate findITerm GATE] getNet]] [expr {$pin_x + $offset}] [expr {$root_y + 14}]
}

# The storage gates of intake and configuration stand beside their own mux,
# one level below it like the regional gates, so that their registers are
# not a level later than the rest of the tree.
set core_offset 56
set ts_offset -40
foreach gate $local_gates {
  if {[driver_of [[$gate findITerm CLK] getNet]] eq $ts_mux} {
    move_to $gate [expr {$pin_x + $ts_offset}] [expr {$root_y + 8}]
    incr ts_offset -16
  } else {
    move_to $gate [expr {$pin_x + $core_offset}] [expr {$root_y + 8}]
    incr core_offset 16
  }
}

detailed_placement
check_placement -verbose

write_db $::env(BUILD_DIR)/5_place.odb
write_def $::env(BUILD_DIR)/5_place.def
write_verilog $::env(BUILD_DIR)/5_place.v

# Timing at ss_100C_1v60 with ideal clocks
estimate_parasitics -placement

# Every endpoint constrained and clocked. The flow SDC puts scan_clk on the
# same mux outputs as the functional clocks, so multiple clocks are expected.
set setup_report $::env(REPORT_DIR)/place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
if {[file size $setup_report] > 0} {
  error "check_setup reports unconstrained or unclocked paths, see $setup_report"
}


set report $::env(REPORT_DIR)/place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

puts "Placed: worst setup slack [format %.3f [sta::worst_slack -max]] ns,\
  total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
