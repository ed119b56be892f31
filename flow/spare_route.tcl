# Spare cells, second stage: the nets whose connections changed are routed
# in a scratch session read from the placed DEF. Every other net keeps its
# wiring as special wiring, which the router takes as fixed metal and does
# not move. Only the changed nets' new wiring leaves this session, spliced
# into the placed DEF by scripts/spare_splice.py.

source flow/spare_session.tcl
read_layout_def $::env(SPARE_DIR)/1_spare_place.def
spare_session

set block [ord::get_db_block]
set changed [dict create]
set list [open $::env(SPARE_DIR)/spare_nets.txt]
while {[gets $list name] >= 0} {
  dict set changed $name 1
}
close $list

# Held nets as special wiring: each segment and via of the routed wire
# becomes a rectangle or a via of a special wire. A rectangle that is odd
# in both directions, which special wiring can't hold, grows by 1 nm in
# this session only.
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
#
# Long runs of held clock wires above met1 are widened by one spacing on
# each side, in this session only, so that the new wires keep that distance
# from them: a scan hop that ran beside the core_clk input net added 22 fF to it
# and moved every core_clk sink by 20 ps at ss (run r19).
set keep_off [expr {round(0.14 * [$block getDbUnitsPerMicron])}]

proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK" || [string match clock_* [$net getName]]} {
    return 1
  }
  foreach term [$net getITerms] {
    set pin [[$term getMTerm] getName]
    set master [[[$term getInst] getMaster] getName]
    if {$pin in {CLK GCLK GATE GATE_N} || ([$term isOutputSignal] && [regexp {clkbuf|clkinv|mux2|dlclkp} $master])} {
      return 1
    }
  }
  return 0
}
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set grow [expr {[clock_net $net] ? $keep_off : 0}]
  set special [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      # only long runs above met1 grow, so that pins keep their access
      set widen 0
      if {$grow && [[$shape getTechLayer] getName] ne "met1" && [$shape getLength] > 10 * $keep_off} {
        set widen $grow
      }
      set x1 [expr {[$shape xMin] - $widen}]
      set y1 [expr {[$shape yMin] - $widen}]
      set x2 [expr {[$shape xMax] + $widen}]
      set y2 [expr {[$shape yMax] + $widen}]
      if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        incr x2
      }
      odb::dbSBox_create $special [$shape getTechLayer] $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held [$block getName]: $held nets as special wiring, [dict size $changed] nets to route"

# Violations that touch a routed net; the rest lie between held shapes,
# whose own rules differ from those of the routed wires they stand for
proc own_violations {report} {
  global changed
  set file [open $report]
  set text [read $file]
  close $file
  set count 0
  foreach entry [lrange [split [string map {"violation type" \x01} $text] \x01] 1 end] {
    foreach name [regexp -all -inline {net:\S+} $entry] {
      set name [string range $name 4 end]
      if {[dict exists $changed $name] || [dict exists $changed [string map {\\ {}} $name]]} {
        incr count
        break
      }
    }
  }
  return $count
}

proc route_until_clean {report} {
  for {set call 1} {$call <= 2} {incr call} {
    detailed_route -output_drc $report -verbose 1
    set violations [own_violations $report]
    puts "detailed route call $call: $violations violations on routed nets"
    if {$violations == 0} {
      return
    }
  }
  error "routing of the changed nets ends with $violations violations"
}

# Every cell placed so far, spares too, stays where it is while diodes are
# placed: the plan put each spare where its pins can be reached
proc lock_frozen {} {
  set status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $status
}

proc release_frozen {status} {
  dict for {inst old} $status {
    $inst setPlacementStatus $old
  }
}

# The held wiring fills some gcells of the readout to capacity in the
# global router's count, though the detailed router finds tracks there
global_route -allow_congestion -congestion_report_file $::env(SPARE_REPORT_DIR)/spare_congestion.rpt
route_until_clean $::env(SPARE_REPORT_DIR)/spare_route_drc.rpt

# Antennas of the new wires: diodes beside the new cells' inputs, then
# another route, until the check is clean
# Only the routed nets are checked: the held ones keep the diodes of 1.1,
# and the final layout is checked whole.
proc routed_antennas {report} {
  global changed
  set count 0
  set file [open $report w]
  foreach name [dict keys $changed] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set found [check_antennas -net $name]
    if {$found > 0} {
      puts $file "$name: $found"
      incr count $found
    }
  }
  close $file
  return $count
}

for {set round 1} {$round <= 3} {incr round} {
  if {[routed_antennas $::env(SPARE_REPORT_DIR)/spare_antennas_$round.rpt] == 0} {
    break
  }
  set status [lock_frozen]
  global_route -start_incremental
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  global_route -end_incremental
  release_frozen $status
  route_until_clean $::env(SPARE_REPORT_DIR)/spare_route_drc_$round.rpt
}

write_def $::env(SPARE_DIR)/2_spare_route.def
