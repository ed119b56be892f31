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
# The mux drives the four regional gates, the storage gates of intake and
# configuration and the first buffer of the ungated branch, which stands
# beside it, and nothing else. The tree builder would otherwise
# size the gates down, move them to their sinks and put delay buffers
# between them and the mux, so the mux, its output net, the gates, their
# enable registers and that buffer are held where placement put them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates [get_cells -filter "ref_name =~ *sdlclkp*"]
set gate_names [lmap gate $gates {get_full_name $gate}]
set regional_gates [lsort -dictionary [lsearch -all -inline -glob $gate_names u_gate?.u_gate]]
set muxes [get_cells -of_objects [get_pins -of_objects \
  [get_nets -of_objects [get_ports {core_clk ts_clk host_clk}]] -filter "direction == input"]]
set enables [get_cells -of_objects [get_pins -of_objects \
  [get_nets -of_objects [get_pins -of_objects $gates -filter "name == GATE"]] -filter "direction == output"]]
set core_mux [get_cells -of_objects [get_pins -of_objects \
  [get_nets -of_objects [get_pins -of_objects [get_cells $regional_gates] -filter "name == CLK"]] -filter "direction == output"]]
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

# Port buffers
# The clock pins stand nearly 600 um below the muxes, so each gets a
# clkbuf_16 just inside the core to drive that wire, scan_clk included.
set port_buffers {}
set port_muxes [dict create]
foreach port {core_clk ts_clk host_clk scan_clk} {
  dict set port_muxes $port [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set core_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  lappend port_buffers [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets -of_objects [get_ports $port]] \
    -location [list $pin_x [expr {$core_low + 5}]] -buffer_name clock_${port}_input -net_name clock_${port}_input]
}
detailed_placement

set_dont_touch [concat $gates $muxes $ungated_root $core_root $port_buffers]
foreach cell [concat $gates $muxes $enables $ungated_root $port_buffers] {
  [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}

proc root_output {cell} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  $inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
}

# Clusters
# Each branch root (a gate, the ungated root buffer, the ts_clk and host_clk
# muxes) drives one clkbuf_16 beside it, which drives a row of clkbuf_16
# cluster drivers, one for each compact cluster of about CLOCK_CLUSTER_SINKS
# sinks and at most CLOCK_CLUSTER_SPAN um wide. The tree builder then builds
# each cluster's tree from its driver.
# Cut into clusters, each tree stays shallow and no trunk net carries the
# wire of a whole region, which is what made the region-wide trees late.
# A small cluster more than CLOCK_FAR_CLUSTER um away (the photon buffer's
# clock pins at the west end) gets its driver part of the way out, because
# the tree builder took five cells to reach it from the root. A clock gate
# among the sinks is not clustered: it becomes a branch root of its own.
proc sink_point {term} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc middle_of {points} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set middle [expr {[llength $points] / 2}]
  list [lindex $xs $middle] [lindex $ys $middle]
}

# Points are {x y pin}. First cut at medians of the wider side into the
# given number of groups, then let each point join the nearest middle for a
# few rounds, so that clusters come out compact.
proc split_points {points count} {
  if {$count < 2 || [llength $points] < 2} {
    return [list $points]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set half [expr {[llength $sorted] * $first / $count}]
  concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $first] \
    [split_points [lrange $sorted $half end] [expr {$count - $first}]]
}

proc cluster_points {points count} {
  set groups [split_points $points $count]
  for {set round 0} {$round < 10} {incr round} {
    set middles [lmap group $groups {middle_of $group}]
    set groups [lmap middle $middles {list}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      foreach middle $middles index [lsearch -all $middles *] {
        set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set groups [lsearch -all -inline -not -exact $groups {}]
  }
  return $groups
}

# A cluster wider than CLOCK_CLUSTER_SPAN is cut in two until none is.
proc split_wide {group} {
  set xs [lsort -real [lmap point $group {lindex $point 0}]]
  set ys [lsort -real [lmap point $group {lindex $point 1}]]
  if {[llength $group] < 2 || max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) <= $::env(CLOCK_CLUSTER_SPAN)} {
    return [list $group]
  }
  concat {*}[lmap part [cluster_points $group 2] {split_wide $part}]
}

proc build_trunk {root_term name} {
  set sinks {}
  set gates {}
  foreach term [[$root_term getNet] getITerms] {
    if {![$term isInputSignal]} continue
    if {[string match *sdlclkp* [[[$term getInst] getMaster] getName]]} {
      lappend gates [[$term getInst] findITerm GCLK]
    } else {
      lappend sinks [list {*}[sink_point $term] "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
  }
  set count [expr {int(ceil([llength $sinks] / double($::env(CLOCK_CLUSTER_SINKS))))}]
  lassign [sink_point $root_term] root_x root_y
  set groups [concat {*}[lmap group [cluster_points $sinks $count] {split_wide $group}]]
  set drivers {}
  foreach group $groups index [lsearch -all $groups *] {
    set location [list [expr {$root_x + 6 * ($index % 4) - 9}] [expr {$root_y + 8 + 3 * ($index / 4)}]]
    lassign [middle_of $group] middle_x middle_y
    set distance [expr {abs($middle_x - $root_x) + abs($middle_y - $root_y)}]
    if {$distance > $::env(CLOCK_FAR_CLUSTER) && [llength $group] <= $::env(CLOCK_FAR_SINKS)} {
      set share [expr {$::env(CLOCK_FAR_SHARE)}]
      set location [list [expr {$root_x + $share * ($middle_x - $root_x)}] [expr {$root_y + $share * ($middle_y - $root_y)}]]
    }
    lappend drivers [get_full_name [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) \
      -load_pins [get_pins [lmap point $group {lindex $point 2}]] -location $location \
      -buffer_name ${name}_cluster -net_name ${name}_cluster]]
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [[$root_term getNet] getName]] -filter "direction == input"] {
    if {![string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] > 1} {
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $loads -location [list $root_x [expr {$root_y + 4}]] \
      -buffer_name ${name}_driver -net_name ${name}_root
  }
  foreach gate $gates {
    lappend drivers {*}[build_trunk $gate clock_[regsub -all {[^A-Za-z0-9]+} [[$gate getInst] getName] _]]
  }
  return $drivers
}

set trunk_roots [dict create]
foreach gate $regional_gates name {gate1 gate2 gate3 gate4} {
  dict set trunk_roots $name [root_output [get_cells $gate]]
}
foreach pin [get_pins -of_objects $core_root -filter "direction == input"] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {$cell in $gate_names && $cell ni $regional_gates} {
    dict set trunk_roots [regsub -all {[^A-Za-z0-9]+} $cell _] [root_output [get_cells $cell]]
  }
}
dict set trunk_roots ungated [root_output $ungated_root]
foreach {name port} {ts ts_clk host host_clk} {
  dict set trunk_roots $name [[$block findInst [get_full_name [dict get $port_muxes $port]]] findITerm X]
}
set clusters [dict create core {} ts {} host {}]
dict for {name root_term} $trunk_roots {
  set drivers [build_trunk $root_term clock_$name]
  puts "Trunk $name: [llength $drivers] clusters"
  dict lappend clusters [expr {$name in {ts host} ? $name : "core"}] {*}$drivers
}
detailed_placement
set trunk_cells [get_cells {clock_*_cluster* clock_*_driver*}]
set_dont_touch $trunk_cells
foreach cell $trunk_cells {
  [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}

# Leaves
# The skew and sink slew limits go in through options that only the
# router's own tree builder takes, so they come from the tool include.
set cluster_nets [lmap driver [concat {*}[dict values $clusters]] {get_full_name [get_nets -of_objects [get_pins $driver/X]]}]
set tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {}}]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -clk_nets $cluster_nets {*}$tool_args

# Balance
# A first balance on placement estimates, so that timing repair sees the
# clusters near their final arrivals. These estimates put single clusters
# up to 0.13 ns off (run r14), so the global-route stage balances again on
# its routes.
source flow/clock_balance.tcl
balance_clusters -placement

write_db $::env(BUILD_DIR)/6_cts_tree.odb

# The constraints again, with the tree built, so that port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
# Detailed routing lengthens some scan and repair nets, which put pins up to
# 0.23 ns over the SDC's slew limit (run r12), so repair keeps a margin.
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
