# Scan chains by placement, sourced after global placement
#
# Flip-flops are ordered by clock tree and then along a serpentine over the
# die, and the order is cut into equal chains. The host_clk flip-flops sit
# between two parts of the core_clk ones, so that every change of tree is
# one that the constraints bound (ts to core, core to host, host to core)
# and every chain ends on core_clk.
# Where a chain passes from one tree to the next, a lockup latch that is open
# while the launching clock is low holds the last bit of the first tree for
# half a cycle. A chain never ends on the first stage of a synchronizer,
# whose output must feed only the second stage.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band [expr {50 * $dbu}]

proc net_of {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $term connect $net
  }
  return $net
}

proc driver_name {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getName]
    }
  }
  return [$net getName]
}

# Clock tree of each flip-flop, by the cell that drives its clock net
set trees {ts core host}
foreach tree $trees {
  set members($tree) {}
}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_driver [driver_name [[$inst findITerm CLK] getNet]]
  switch -glob -- $clock_driver {
    u_ts_clock_mux* - u_intake.u_stamp_fifo.u_memory_gate* { set tree ts }
    u_host_clock_mux* { set tree host }
    u_core_clock_mux* - u_gate* - u_config.u_record_gate* - u_intake.u_parser.u_field_gate* { set tree core }
    default { error "[$inst getName]: clock driven by $clock_driver, not a known root" }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend members($tree) [list $row $key $inst]
}

foreach tree $trees {
  set sorted($tree) {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $members($tree)]] {
    lappend sorted($tree) [list $tree [lindex $entry 2]]
  }
}
set half [expr {[llength $sorted(core)] / 2}]
set order [concat $sorted(ts) [lrange $sorted(core) 0 [expr {$half - 1}]] \
  $sorted(host) [lrange $sorted(core) $half end]]
set total [llength $order]
if {$total == 0} {
  error "no scan flip-flops found"
}

# Chains of equal length; a cut that would leave a synchronizer first stage
# at a chain's end moves one flip-flop later.
set cuts {}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set cut [expr {($total * $chain) / $chain_count}]
  while {[string match *meta* [[lindex $order [expr {$cut - 1}] 1] getName]]} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $total
if {[string match *meta* [[lindex $order end 1] getName]]} {
  error "the last flip-flop of the last chain is a synchronizer first stage"
}

set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
set start 0
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [lindex $cuts $chain]

  # Scan input port to the first flip-flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set previous_net $in_net
  set previous_tree ""
  set trees_seen {}
  for {set index $start} {$index < $end} {incr index} {
    lassign [lindex $order $index] tree inst
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      set launch [lindex $order [expr {$index - 1}] 1]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      $latch setLocation {*}[lrange [$launch getLocation] 0 1]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $previous_net
      incr latches
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [net_of $inst Q]
    set previous_tree $tree
    if {$tree ni $trees_seen} {
      lappend trees_seen $tree
    }
  }

  # Last flip-flop to the scan output port, in place of its tie. A tie
  # cell left with nothing to drive goes too.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    set loads 0
    set ties {}
    foreach term [$old_net getITerms] {
      if {[$term isOutputSignal]} {
        lappend ties [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous_net

  puts $report [format "chain %d  %4d flip-flops  trees %-14s  lockup latches so far %d" \
    $chain [expr {$end - $start}] [join $trees_seen ,] $latches]
  set start $end
}
close $report
puts "Stitched $total flip-flops into $chain_count chains with $latches lockup latches"
