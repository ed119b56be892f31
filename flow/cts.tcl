# Clock trees and timing repair at the slow and fast corners

define_corners ss ff
read_db $::env(BUILD_DIR)/5_place.odb
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ff $::env(FAST_LIB)
foreach lib $::env(SRAM_FLOW_LIBS) {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
read_sdc $::env(FLOW_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# A tie cell that abuts some cells breaks npc.2 in the GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock roots
# The mux drives the four gates and the first buffer of the ungated branch,
# which stands beside it, and nothing else. The tree builder would otherwise
# size the gates down, move them to their sinks and put delay buffers
# between them and the mux, so the mux, its output net, the gates, their
# enable registers and that buffer are held where placement put them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates [get_cells -filter "ref_name =~ *sdlclkp*"]
set gate_names [lmap gate $gates {get_full_name $gate}]
set muxes [get_cells -of_objects [get_pins -of_objects \
  [get_nets -of_objects [get_ports {core_clk ts_clk host_clk}]] -filter "direction == input"]]
set enables [get_cells -of_objects [get_pins -of_objects \
  [get_nets -of_objects [get_pins -of_objects $gates -filter "name == GATE"]] -filter "direction == output"]]
set core_mux [get_cells -of_objects [get_pins -of_objects \
  [get_nets -of_objects [get_pins -of_objects $gates -filter "name == CLK"]] -filter "direction == output"]]
set core_root [get_nets -of_objects [get_pins -of_objects $core_mux -filter "direction == output"]]

set ungated_loads {}
foreach pin [get_pins -of_objects $core_root -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] ni $gate_names} {
    lappend ungated_loads $pin
  }
}
lassign [[$block findInst [get_full_name $core_mux]] getLocation] mux_x mux_y
set ungated_root [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $core_root \
  -load_pins $ungated_loads -buffer_name clock_ungated_root -net_name clock_ungated \
  -location [list [expr {$mux_x / double($dbu) + 12}] [expr {$mux_y / double($dbu)}]]]
detailed_placement

set_dont_touch [concat $gates $muxes $ungated_root $core_root]
foreach cell [concat $gates $muxes $enables $ungated_root] {
  [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}

# Trees
# The skew and sink slew limits go in through options that only the
# router's own tree builder takes, so they come from the tool include.
set tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {}}]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) {*}$tool_args

# Balance
# With the mux net held, each branch is built on its own. The branches that
# come out early get whole buffers right behind their gate or the ungated
# root buffer, until each branch's mean is within a step of the latest.
proc root_output {cell} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  $inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
}

proc branch_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[string match *clkbuf* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[branch_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach name $pins {
    with_output_to_variable text {report_arrival -scene ss -digits 4 [get_pins $name]}
    if {[regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

set branch_roots [concat $gates $ungated_root]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set means [lmap root $branch_roots {mean_arrival [branch_sinks [[root_output $root] getNet]]}]
  set latest [tcl::mathfunc::max {*}$means]
  puts "Branch means at ss: [lmap mean $means {format %.3f $mean}]"

  set added 0
  foreach root $branch_roots mean $means {
    if {$latest - $mean <= $::env(CTS_BALANCE_STEP)} continue
    set output [root_output $root]
    lassign [[$output getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) \
      -load_pins [get_pins -of_objects [get_nets [[$output getNet] getName]] -filter "direction == input"] \
      -buffer_name clock_balance -net_name clock_balance \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 6}]]
    incr added
  }
  if {!$added} break
  detailed_placement
}

write_db $::env(BUILD_DIR)/6_cts_tree.odb

# The constraints again, with the tree built, so that port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
# A routed slew came out 1 ps over the SDC limit, so repair keeps a margin.
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

write_db $::env(BUILD_DIR)/6_cts.odb
write_def $::env(BUILD_DIR)/6_cts.def
write_verilog $::env(BUILD_DIR)/6_cts.v

estimate_parasitics -placement
puts "Clock trees: worst setup slack [format %.3f [sta::worst_slack -max]] ns,\
  worst hold slack [format %.3f [sta::worst_slack -min]] ns"
