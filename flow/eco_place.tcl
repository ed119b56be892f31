# Functional ECO, first stage: the patch's registers and gates go into the
# routed database of the release before, beside the cells that they connect,
# with every cell of that release held in place. The edit list comes from
# scripts/eco_cones.py.

define_corners ss ff
read_db $::env(ECO_START)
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
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

source $::env(ECO_EDITS)

# Release 1.1 named its new cells eco1_ and routed its changed nets in this
# database. Release 1.3 names them eco3_, spreads its clock groups less,
# and hands its changed nets to the held routing of the spare flow.
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1_"}]
set leaf_span [expr {[info exists ::env(ECO_LEAF_SPAN)] ? $::env(ECO_LEAF_SPAN) : ""}]
set held_route [expr {[info exists ::env(ECO_HELD_ROUTE)] && $::env(ECO_HELD_ROUTE)}]

set db [ord::get_db]
set block [ord::get_db_block]

# Names as the database keeps those read from Verilog, with escaped brackets
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

set report [open $::env(ECO_REPORT_DIR)/eco_edits.rpt w]

# Connections of every net before the edits, to find the nets whose wires
# must go
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [net_pins $net]
}
set frozen {}
foreach inst [$block getInsts] {
  lappend frozen [$inst getName]
}

if {!$held_route} {
  global_route -start_incremental
}

# New registers, as scan flip-flops like every other
set added {}
foreach entry $eco_registers {
  lassign $entry name master root
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master -> kind]} {
    error "$name: $master is not a plain flip-flop"
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$twin eq "NULL"} {
    error "$name: $master has no scan twin"
  }
  lappend added [odb::dbInst_create $block $twin [db_name $name]]
}

# New gates
foreach entry $eco_gates {
  lassign $entry name master
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "$name: no cell $master"
  }
  lappend added [odb::dbInst_create $block $cell [db_name $name]]
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  set kind [lindex $reference 0]
  set name [db_name [lindex $reference 1]]
  switch -- $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    net {
      set net [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no cell $name in the frozen layout"
      }
      set net [[$inst findITerm [lindex $reference 2]] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    const {
      # A tie cell of its own, placed later beside its load
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] \
        "${::prefix}tie_[llength [$block getInsts]]"]
      set net [odb::dbNet_create $block "[$tie getName]_[expr {$name ? {HI} : {LO}}]"]
      [$tie findITerm [expr {$name ? {HI} : {LO}}]] connect $net
      lappend ::added $tie
    }
    default {
      error "unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "the frozen layout has no net for $reference"
  }
  return $net
}

foreach entry $eco_pins {
  lassign $entry name pin
  set reference [lrange $entry 2 end]
  set inst [$block findInst [db_name $name]]
  [$inst findITerm $pin] connect [reference_net $reference]
}

# Frozen sinks onto their new cones
set loosened {}
foreach entry $eco_sinks {
  lassign $entry name pin
  set reference [lrange $entry 2 end]
  set term [[$block findInst [db_name $name]] findITerm $pin]
  lappend loosened [[$term getNet] getName]
  $term disconnect
  $term connect [reference_net $reference]
}
puts $report "added [llength $eco_registers] registers and [llength $eco_gates] gates;\
  [llength $eco_sinks] frozen sinks moved to new cones"

# Dead logic of the old cones, back from the nets that lost their loads.
# A diode counts as no load and goes with its net.
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![string match *diode* [[[$term getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set removed {}
set candidates $loosened
while {[llength $candidates] > 0} {
  set next {}
  foreach net_name $candidates {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [live_loads $net] > 0} {
      continue
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [regexp {__s?e?df|__dlx|dlclkp|sram} [[$driver getMaster] getName]]} {
      continue
    }
    set dead 1
    foreach term [$driver getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [live_loads [$term getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    set outputs {}
    foreach term [$driver getITerms] {
      set driven [$term getNet]
      if {$driven eq "NULL" || [$driven getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$term isOutputSignal]} {
        lappend outputs $driven
      } else {
        lappend next [$driven getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach driven $outputs {
      foreach term [$driven getITerms] {
        lappend removed [[$term getInst] getName]
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $driven
    }
  }
  set candidates $next
}
puts $report "removed [llength $removed] cells of the old cones: [lsort $removed]"

proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      if {[regexp {clkbuf|clkinv|__buf_|__inv_} [[$driver getMaster] getName]]} {
        set root [clock_root [[$driver findITerm A] getNet]]
      } else {
        set root [$driver getName]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

proc clock_tree {root} {
  switch -glob -- $root {
    u_ts_clock_mux* - u_intake.u_stamp_fifo.u_memory_gate* { return ts }
    u_host_clock_mux* { return host }
    u_core_clock_mux* - u_gate* - u_config.u_record_gate* - u_intake.u_parser.u_field_gate* { return core }
    default { error "clock root $root is not known" }
  }
}

# Places: each new cell starts at the centre of the placed cells that it
# connects by signal nets, and is legalized with the frozen cells locked
proc signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL"}
}

# With a leaf span set, a register is not drawn towards a register of
# another clock tree, so that a synchronizer stays with the domain that it
# serves and only the crossing net is long.
set register_tree [dict create]
foreach entry $eco_registers {
  lassign $entry name master root
  dict set register_tree [db_name $name] [clock_tree $root]
}
proc tree_of {inst} {
  global register_tree
  set name [$inst getName]
  if {[dict exists $register_tree $name]} {
    return [dict get $register_tree $name]
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  if {[catch {clock_tree [clock_root [$clock getNet]]} tree]} {
    set tree ""
  }
  dict set register_tree $name $tree
  return $tree
}
proc pulls {inst other} {
  if {$::leaf_span eq ""} {
    return 1
  }
  set own [tree_of $inst]
  set theirs [tree_of $other]
  expr {$own eq "" || $theirs eq "" || $own eq $theirs}
}

set kept {}
foreach name $frozen {
  if {[$block findInst $name] ne "NULL"} {
    lappend kept $name
  }
}
set frozen $kept
set placed [dict create]
foreach name $frozen {
  dict set placed $name 1
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![signal_net $net]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]] && [pulls $inst $neighbour]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] connects to no placed cell"
  }
}

# Then each new cell moves, round by round, to the centre of every cell that
# it connects, new ones included, so that a chain of new gates (a
# comparator's carry, say) draws together instead of stretching between the
# frozen cells at its ends. Nets of more than 16 pins pull nothing.
set neighbours [dict create]
foreach inst $added {
  set list {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![signal_net $net] || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [pulls $inst [$other getInst]]} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours $inst $list
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set list [dict get $neighbours $inst]
    if {[llength $list] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach other $list {
      lassign [$other getLocation] x y
      incr sx $x
      incr sy $y
    }
    $inst setLocation [expr {$sx / [llength $list]}] [expr {$sy / [llength $list]}]
  }
}

proc legalize_new {frozen} {
  set block [ord::get_db_block]
  set status [dict create]
  foreach name $frozen {
    set inst [$block findInst $name]
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst old} $status {
    $inst setPlacementStatus $old
  }
}

# Clock of the new registers: new leaf buffers of their own region's tree.
# The new registers of a region are split in halves along the longer side
# until each group has at most ECO_LEAF_GROUP, like the leaves of 1.0 (5 to
# 29 sinks). Each group gets a leaf buffer like its nearest leaf of that
# region, fed from the same net as that leaf, so its insertion delay is that
# of a sibling. The group gathers round its buffer at its centre, since a
# leaf spread as wide as the registers' data raised the clock slew past its
# limit (run r17).
proc bisect {insts limit} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set compact [expr {$::leaf_span eq "" ||
    max($width, $height) <= $::leaf_span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $insts] <= $limit && $compact} {
    return [list $insts]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] $insts]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]
}

set leaf_buffers [dict create]
foreach name $frozen {
  set inst [$block findInst $name]
  if {![regexp {__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal]} {
      dict set leaf_buffers [clock_root $leaf] [$term getInst] 1
    }
  }
}

set by_root [dict create]
foreach entry $eco_registers {
  lassign $entry name master root
  dict lappend by_root $root [$block findInst [db_name $name]]
}
set group_count 0
set clock_groups {}
# With the held routing, a group hangs on the net of the nearest leaf of its
# tree instead and moves beside that leaf, since a new leaf's branch from
# its sibling's input pin met the sibling's own wiring (run r33). A leaf net
# only gains pins, so it keeps its wiring, as for the spare flip-flops, and
# each leaf takes at most ECO_LEAF_SHARE new sinks.
set leaf_taken [dict create]
dict for {root insts} $by_root {
  if {![dict exists $leaf_buffers $root]} {
    error "no leaf buffer of the layout hangs on $root"
  }
  set limit [expr {$held_route ? $::env(ECO_LEAF_SHARE) : $::env(ECO_LEAF_GROUP)}]
  foreach group [bisect $insts $limit] {
    set sx 0
    set sy 0
    foreach inst $group {
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    set sibling ""
    set best_distance ""
    foreach buffer [dict keys [dict get $leaf_buffers $root]] {
      # not the new leaves of the spares, which hang on leaf nets
      if {[string match eco2_clock_leaf_* [$buffer getName]]} {
        continue
      }
      if {$held_route && [dict exists $leaf_taken [$buffer getName]]} {
        continue
      }
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $cx) + abs($by - $cy)}]
      if {$sibling eq "" || $distance < $best_distance} {
        set sibling $buffer
        set best_distance $distance
      }
    }
    if {$held_route} {
      dict set leaf_taken [$sibling getName] 1
      set net [[$sibling findITerm X] getNet]
      lassign [$sibling getLocation] bx by
      foreach inst $group {
        [$inst findITerm CLK] connect $net
        $inst setLocation $bx $by
      }
      lappend clock_groups [list $root $group]
      puts $report "clock leaf [$sibling getName] of $root: [llength $group] new registers on [$net getName],\
        [format %.1f [expr {$best_distance / 1000.0}]] um from their centre"
      continue
    }
    set buffer [odb::dbInst_create $block [$sibling getMaster] "${prefix}clock_leaf_$group_count"]
    set net [odb::dbNet_create $block "${prefix}clock_leaf_${group_count}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
    [$buffer findITerm X] connect $net
    foreach inst $group {
      [$inst findITerm CLK] connect $net
      $inst setLocation $cx $cy
    }
    lappend clock_groups [list $root $group]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    puts $report "clock leaf ${prefix}clock_leaf_$group_count of $root: [llength $group] registers,\
      fed like [$sibling getName]"
    incr group_count
  }
}

set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
legalize_new $frozen

# Scan of the new registers: each enters the chain ahead of the nearest
# flip-flop of the same clock tree whose chain has room, so that no lockup
# latch is needed, and takes that flip-flop's scan enable. The chains are
# traced as stitched in 1.0, from each scan input through the SCD pins.
proc scan_next {net {inverted 0} {depth 0}} {
  # The scan-input pin that a net reaches through buffers and pairs of
  # inverters, which timing repair may have put into a chain
  if {$depth > 24 || $net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {!$inverted && ($pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D"))} {
      return $term
    }
    if {$pin ne "A"} {
      continue
    }
    if {[regexp {__(bufbuf|buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master]} {
      set found [scan_next [[$inst findITerm X] getNet] $inverted [expr {$depth + 1}]]
    } elseif {[regexp {__(inv|clkinv)_\d+$} $master]} {
      set found [scan_next [[$inst findITerm Y] getNet] [expr {!$inverted}] [expr {$depth + 1}]]
    } else {
      continue
    }
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

set chain_of [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {[set term [scan_next $net]] ne ""} {
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SCD"} {
      dict set chain_of [$inst getName] $chain
      incr length
    }
    set net [[$inst findITerm Q] getNet]
  }
  set chain_length($chain) $length
  set chain_added($chain) 0
}

# Spare flip-flops are left out: their scan enable is tied high, and a new
# register ahead of one took that tie (run r33)
set by_tree [dict create]
foreach name $frozen {
  set inst [$block findInst $name]
  if {![regexp {__se?df} [[$inst getMaster] getName]] || ![dict exists $chain_of $name]
      || [string match spare_* $name]} {
    continue
  }
  dict lappend by_tree [clock_tree [clock_root [[$inst findITerm CLK] getNet]]] $inst
}

proc nearest {insts x y {usable ""}} {
  set best ""
  set best_distance ""
  foreach other $insts {
    if {$usable ne "" && ![{*}$usable $other]} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# The chains stay balanced to within 10% (specification, section Scan):
# each takes at most 9% of the shortest one's length
set shortest [lindex [lsort -integer [lmap chain [array names chain_length] {set chain_length($chain)}]] 0]
set chain_limit [expr {int(0.09 * $shortest)}]

# Each clock group enters one chain as a run, ahead of the nearest
# flip-flop of its clock tree whose chain has room for the whole group, so
# that only one scan wire leaves the group
set group_size 0
proc chain_has_room {inst} {
  global chain_of chain_added chain_limit group_size
  expr {$chain_added([dict get $chain_of [$inst getName]]) + $group_size <= $chain_limit}
}

foreach group $clock_groups {
  lassign $group root insts
  set group_size [llength $insts]
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
  }
  set best [nearest [dict get $by_tree [clock_tree $root]] [expr {$sx / $group_size}] [expr {$sy / $group_size}] \
    chain_has_room]
  if {$best eq ""} {
    error "no chain of the clock tree of $root has room for [llength $insts] registers"
  }
  set chain [dict get $chain_of [$best getName]]
  incr chain_added($chain) $group_size

  set ordered [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $insts]
  set scan_term [$best findITerm SCD]
  set scan_net [$scan_term getNet]
  $scan_term disconnect
  foreach inst $ordered {
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    [$inst findITerm SCD] connect $scan_net
    set scan_net [[$inst findITerm Q] getNet]
    if {$scan_net eq "NULL"} {
      set scan_net [odb::dbNet_create $block "[$inst getName]_Q"]
      [$inst findITerm Q] connect $scan_net
    }
    dict set chain_of [$inst getName] $chain
    puts $report "register [$inst getName]: clock [[[$inst findITerm CLK] getNet] getName] of $root,\
      scan chain $chain ahead of [$best getName]"
  }
  $scan_term connect $scan_net
}

# Chain report as for 1.0, with the new lengths
set old_chains [open $::env(ECO_START_REPORTS)/scan_chains.rpt]
set chains [open $::env(ECO_REPORT_DIR)/scan_chains.rpt w]
while {[gets $old_chains line] >= 0} {
  if {[regexp {^chain (\d+)\s+(\d+)( flip-flops.*)$} $line -> chain count rest]} {
    set line [format "chain %d  %4d%s" $chain [expr {$count + $chain_added($chain)}] $rest]
  }
  puts $chains $line
}
close $old_chains
close $chains
for {set chain 0} {$chain < 8} {incr chain} {
  puts $report "chain $chain: $chain_length($chain) flip-flops in 1.0, $chain_added($chain) added"
}

# Repair answers the patch alone: every cell of 1.0, and every net whose
# connections the patch left as they were, is held
global_connect
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lmap inst $added {$inst getName}]]
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    lappend kept_nets $name
  }
}
set_dont_touch [get_nets $kept_nets]
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# New cells take a site of space on each side, so that the patch does not
# crowd the routing around the readout
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
legalize_new $frozen
check_placement -verbose

# Wires of every net whose connections changed go, and are routed again
if {!$held_route} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  global_route -end_incremental
  puts $report "nets to route: $rerouted"
} else {
  # The held routing of the spare flow takes the lists: clock nets that only
  # gain pins keep their wiring, new clock nets go ahead of the rest. No
  # parent net feeds a new leaf here, so the list of branches is empty.
  foreach kind {nets kept_nets clock_nets rest_nets} {
    set lists($kind) [open $::env(ECO_DIR)/changed_$kind.txt w]
  }
  set rerouted 0
  set kept_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    puts $lists(nets) $name
    incr rerouted
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set lost 0
    foreach pin $old {
      if {$pin ni $pins} {
        incr lost
      }
    }
    # Nets that only gained pins keep their wiring. Clock nets are held to
    # it in a pass of their own. A signal net goes with the rest and may be
    # moved, since held so the router moved its old wiring (run r33), and
    # routed whole a scan-enable net met a neighbour at an old pin far from
    # the new register, which the router never cleared (run r35).
    if {[llength $old] > 0 && $lost == 0 && [$net getWire] ne "NULL"} {
      if {[$net getSigType] eq "CLOCK"} {
        puts $lists(kept_nets) $name
      } else {
        puts $lists(rest_nets) $name
      }
      incr kept_count
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getSigType] eq "CLOCK" && [llength $old] == 0} {
      puts $lists(clock_nets) $name
    } else {
      puts $lists(rest_nets) $name
    }
  }
  foreach kind [array names lists] {
    close $lists($kind)
  }
  puts $report "nets to route: $rerouted, $kept_count of them keeping their wiring"
}

set frozen_names [dict create]
foreach name $frozen {
  dict set frozen_names $name 1
}
set new_cells [open $::env(ECO_DIR)/eco_added.txt w]
set added_count 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen_names [$inst getName]]} {
    puts $new_cells [$inst getName]
    incr added_count
  }
}
close $new_cells
puts $report "cells: $added_count added, [llength $removed] removed"
close $report

if {$held_route} {
  write_db [file rootname $::env(ECO_PLACED_DEF)].odb
  write_def $::env(ECO_PLACED_DEF)
} else {
  write_db $::env(ECO_DIR)/1_eco_place.odb
}
puts "ECO placed: worst setup slack [format %.3f [sta::worst_slack -max]] ns,\
  worst hold slack [format %.3f [sta::worst_slack -min]] ns"
