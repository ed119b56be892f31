# Spare cells, second stage: the nets whose connections changed are routed
# in a scratch session read from the DEF. Every other net keeps its wiring
# as special wiring, which the router takes as fixed metal and does not
# move. Only the routed nets' wiring leaves this session, spliced into the
# placed DEF by scripts/spare_splice.py.
#
# Nets that only gained pins (the clock leaf nets that take spares or new
# leaves) keep their wiring, and the router adds the way to the new pins.
# They go first, in a pass of their own, since the widened clock wires of
# the later passes made the router move their old wiring (run r21). The
# new leaf nets follow in a pass of their own, then the rest, each pass
# with the nets of the passes before it held.

source flow/spare_session.tcl
read_layout_def $::env(SPARE_ROUTE_IN)
spare_session

set block [ord::get_db_block]
set pass $::env(SPARE_PASS)
set passes {kept clock rest repair}
set changed [dict create]
set waiting [dict create]
foreach each $passes {
  # the repair pass takes the nets that the rest pass left in violation
  if {$each eq "repair" && $pass ne "repair"} {
    continue
  }
  set list [open $::env(SPARE_DIR)/spare_${each}_nets.txt]
  while {[gets $list name] >= 0} {
    if {$each eq $pass} {
      dict set changed $name 1
    } elseif {[lsearch $passes $each] > [lsearch $passes $pass]} {
      dict set waiting $name 1
    }
  }
  close $list
}
# and the held nets that an earlier repair round released (REPAIR_ROUNDS)
set released_list $::env(SPARE_DIR)/spare_released_nets.txt
if {$pass eq "repair" && [file exists $released_list]} {
  set list [open $released_list]
  while {[gets $list name] >= 0} {
    dict set changed $name 1
  }
  close $list
}
set kept [expr {$pass eq "kept" ? $changed : [dict create]}]

# A sibling leaf on a parent net joins that net by a branch from the input
# pin of the leaf beside it. The branch is routed in the first pass as a
# net of its own, with the two pins, while the parent net is held: routed
# whole, even as a net that keeps its wiring, parent nets were laid anew
# (run r21). The parent's shapes at that pin are left out of the held
# wiring, since they would wall the pin in (run r25).
set taps {}
if {$pass eq "kept"} {
  set list [open $::env(SPARE_DIR)/spare_tap_nets.txt]
  while {[gets $list line] >= 0} {
    lappend taps $line
  }
  close $list
}

if {![dict size $changed] && ![llength $taps]} {
  puts "no nets to route in pass $pass"
  write_def $::env(SPARE_ROUTE_OUT)
  exit
}

proc wire_shapes {net} {
  set shapes {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      lappend shapes [list $name {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

set tap_boxes [dict create]
set grow [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
foreach tap $taps {
  lassign $tap parent leaf_name sibling
  # one branch net for the siblings beside one leaf
  set branch [$block findNet eco2_tap_$leaf_name]
  set names [list $sibling]
  if {$branch eq "NULL"} {
    set branch [odb::dbNet_create $block eco2_tap_$leaf_name]
    $branch setSigType CLOCK
    lappend names $leaf_name
  }
  foreach name $names {
    set term [[$block findInst $name] findITerm A]
    if {[[$term getNet] getName] ne $parent} {
      error "$name/A is not on $parent"
    }
    $term disconnect
    $term connect $branch
  }
  dict set changed eco2_tap_$leaf_name 1
  set box [[$block findInst $leaf_name] getBBox]
  dict lappend tap_boxes $parent [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                                     [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

proc at_tap {boxes shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set layer [[$via getBottomLayer] getName]
  } else {
    set layer [[$shape getTechLayer] getName]
  }
  if {$layer ni {li1 met1 met2}} {
    return 0
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
      return 1
    }
  }
  return 0
}

set old_shapes [dict create]
if {$pass eq "kept"} {
  foreach name [dict keys $kept] {
    dict set old_shapes $name [wire_shapes [$block findNet $name]]
  }
}

# An old shape counts as kept where the new wiring covers its centre line
# on its layer, since a new branch may split an old segment in two
proc covered {shape rects} {
  lassign $shape layer x1 y1 x2 y2
  set steps 8
  for {set step 0} {$step <= $steps} {incr step} {
    if {$x2 - $x1 >= $y2 - $y1} {
      set x [expr {$x1 + ($x2 - $x1) * $step / $steps}]
      set y [expr {($y1 + $y2) / 2}]
    } else {
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {$y1 + ($y2 - $y1) * $step / $steps}]
    }
    set inside 0
    foreach rect $rects {
      lassign $rect other a1 b1 a2 b2
      if {$other eq $layer && $x >= $a1 && $x <= $a2 && $y >= $b1 && $y <= $b2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

proc check_kept {} {
  global old_shapes
  set moved 0
  dict for {name shapes} $old_shapes {
    set now [wire_shapes [[ord::get_db_block] findNet $name]]
    set vias [dict create]
    set rects {}
    foreach shape $now {
      if {[llength $shape] == 3} {
        dict set vias $shape 1
      } else {
        lappend rects $shape
      }
    }
    set lost 0
    foreach shape $shapes {
      if {[llength $shape] == 3 ? ![dict exists $vias $shape] : ![covered $shape $rects]} {
        incr lost
      }
    }
    if {$lost} {
      puts "$name: $lost of [llength $shapes] old shapes moved"
      incr moved
    }
  }
  if {$moved} {
    error "$moved nets that only gained pins lost some of their old wiring"
  }
}

# Held nets as special wiring: each segment and via of the routed wire
# becomes a rectangle or a via of a special wire. A rectangle that is odd
# in both directions, which special wiring can't hold, grows by 1 nm in
# this session only.
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
#
# In the second pass, long runs of held clock wires above met1 are widened
# by one spacing on each side, in this session only, so that the new wires
# keep that distance from them: a scan hop that ran beside the core_clk
# input net added 22 fF to it and moved every core_clk sink by 20 ps at ss
# (run r19).
#
# The repair pass holds the wiring as it is: its few nets found no way
# through the widened wires (run r29), and the clock and port comparisons
# measure what they add.
#
# Release 1.3 widens nothing (HELD_WIDEN=0): the unchanged nets that it
# routes again start from their old wiring, which a widened neighbour would
# put in violation (run r33).
set widen [expr {![info exists ::env(HELD_WIDEN)] || $::env(HELD_WIDEN)}]
set keep_off [expr {$pass in {kept repair} || !$widen ? 0 : round(0.14 * [$block getDbUnitsPerMicron])}]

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
# Nets on the paths between the ports and their first registers keep new
# wires 0.8 um off on every layer in the second pass, and the clock trunks
# above the leaves 0.8 um off on met3 and up: new wires beside them added
# up to 1.2 fF to port paths and 0.9 fF to the host_clk trunk, and moved
# port timing by up to 17 ps (run r21). The walk goes 16 buffer levels
# deep, twice as far as the plan's, for the scan-enable tree, whose worst
# path runs through 16: a scan hop along its ninth moved scan_en by 6 to
# 8 ps in shift. Kept clear of new cells that deep, the tree left a third
# of the sites without room.
proc port_nets {} {
  set found [dict create]
  set frontier {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
      lappend frontier [$term getNet]
    }
  }
  for {set level 0} {$level < 16 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $found [$net getName]]} {
        continue
      }
      dict set found [$net getName] 1
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__(buf|dlygate|dlymetal|clkdlybuf|clkbuf|clkinv|inv)} $master]
            || [regexp {^(clock_|clkbuf_|clknet_)} [$inst getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}
set on_port_path [expr {$pass eq "kept" ? [dict create] : [port_nets]}]
set port_keep_off [expr {$pass eq "repair" || !$widen ? 0 : round(0.8 * [$block getDbUnitsPerMicron])}]

# Held wires do not grow over the cells whose pins are routed in this pass:
# a port path widened beside a logic cell on a cut scan net left its pin
# no access point (DRT-0073)
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set margin [$block getDbUnitsPerMicron]
set pin_cells [dict create]
foreach name [dict keys $changed] {
  foreach term [[$block findNet $name] getITerms] {
    set box [[$term getInst] getBBox]
    set cell [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set bx [expr {[lindex $cell 0] / $bin}]} {$bx <= [lindex $cell 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $cell 1] / $bin}]} {$by <= [lindex $cell 3] / $bin} {incr by} {
        dict lappend pin_cells $bx,$by $cell
      }
    }
  }
}

proc routed_cells_under {x1 y1 x2 y2} {
  global bin pin_cells
  set found {}
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $pin_cells $bx,$by]} {
        continue
      }
      foreach cell [dict get $pin_cells $bx,$by] {
        lassign $cell a1 b1 a2 b2
        if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
          lappend found $cell
        }
      }
    }
  }
  return $found
}

proc held_box {special layer x1 y1 x2 y2} {
  if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
    incr x2
  }
  odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
}

# A widened shape over such cells is held as it is, and widened only along
# the stretches of its length clear of them
proc held_widened {special layer x1 y1 x2 y2 widen} {
  global kept_narrow
  if {!$widen} {
    held_box $special $layer $x1 $y1 $x2 $y2
    return
  }
  set cells [routed_cells_under [expr {$x1 - $widen}] [expr {$y1 - $widen}] \
                 [expr {$x2 + $widen}] [expr {$y2 + $widen}]]
  if {![llength $cells]} {
    held_box $special $layer [expr {$x1 - $widen}] [expr {$y1 - $widen}] \
        [expr {$x2 + $widen}] [expr {$y2 + $widen}]
    return
  }
  incr kept_narrow
  held_box $special $layer $x1 $y1 $x2 $y2
  set across [expr {$x2 - $x1 >= $y2 - $y1}]
  set low [expr {($across ? $x1 : $y1) - $widen}]
  set high [expr {($across ? $x2 : $y2) + $widen}]
  set blocked {}
  foreach cell $cells {
    lassign $cell a1 b1 a2 b2
    lappend blocked [expr {$across ? [list $a1 $a2] : [list $b1 $b2]}]
  }
  set start $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span from to
    if {$from > $start} {
      if {$across} {
        held_box $special $layer $start [expr {$y1 - $widen}] [expr {min($from, $high)}] [expr {$y2 + $widen}]
      } else {
        held_box $special $layer [expr {$x1 - $widen}] $start [expr {$x2 + $widen}] [expr {min($from, $high)}]
      }
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    if {$across} {
      held_box $special $layer $start [expr {$y1 - $widen}] $high [expr {$y2 + $widen}]
    } else {
      held_box $special $layer [expr {$x1 - $widen}] $start [expr {$x2 + $widen}] $high
    }
  }
}

set held 0
set kept_narrow 0
set left_at_taps 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
    continue
  }
  # the other changed nets wait for the second pass, unrouted
  if {[dict exists $waiting [$net getName]]} {
    $net setSpecial
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set clock [clock_net $net]
  set port_path [dict exists $on_port_path [$net getName]]
  set trunk [expr {$pass ne "kept" && $clock && ![string match clknet_leaf_* [$net getName]]}]
  set grow [expr {$clock || $port_path ? $keep_off : 0}]
  set special [odb::dbSWire_create $net ROUTED]
  set boxes [expr {[dict exists $tap_boxes [$net getName]] ? [dict get $tap_boxes [$net getName]] : {}}]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[llength $boxes] && [at_tap $boxes $shape]} {
      incr left_at_taps
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      # On clock nets only long runs above met1 grow, so that pins keep
      # their access. Port paths grow all over, met1 too, since no new
      # cell stands near them (scripts/spare_plan.py) and none grows over
      # a cell that is routed here: a scan hop beside the scan-enable tree
      # on met1, one spacing off, added 1.3 fF to it and moved scan_en by
      # 7.7 ps in shift.
      set widen 0
      set upper [expr {[[$shape getTechLayer] getName] ne "met1"}]
      if {$port_path} {
        set widen $port_keep_off
      } elseif {$trunk && [[$shape getTechLayer] getName] ni {met1 met2}} {
        set widen $port_keep_off
      } elseif {$grow && $upper && [$shape getLength] > 10 * $keep_off} {
        set widen $grow
      }
      held_widened $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $widen
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held [$block getName]: $held nets as special wiring, [dict size $changed] nets to route in pass $pass,\
  $kept_narrow widened shapes kept narrow over cells on them, [llength $taps] branches to sibling leaves\
  with $left_at_taps shapes of their parent nets left out at the leaves' pins"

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

# Nets of this pass named in the violations of a report
proc violating_nets {report} {
  global changed
  set file [open $report]
  set text [read $file]
  close $file
  set found [dict create]
  foreach name [regexp -all -inline {net:\S+} $text] {
    # as the lists name it, escapes and all, or without the escapes
    set name [string range $name 4 end]
    foreach form [list $name [string map {\\ {}} $name]] {
      if {[dict exists $changed $form]} {
        dict set found $form 1
        break
      }
    }
  }
  return [dict keys $found]
}

# The rest pass leaves a few nets in violation to a repair pass of their
# own, with every other net held. Repair calls on the same guides ended
# as they began (a short between a scan hop and a tie net, run r29), and
# global routing in the repair session gives those nets new guides.
set repair [dict create]
set repair_limit 20

# Release 1.3 crowds its new cells into the held wiring round the result
# FIFO and takes more calls there (ROUTE_CALLS)
set route_calls [expr {[info exists ::env(ROUTE_CALLS)] ? $::env(ROUTE_CALLS) : 2}]

# A net that clocks something, which a buffer of the timing repair on a
# scan hop (a clkbuf_1, say) does not make it
proc clock_sinks {net} {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] in {CLK GCLK GATE GATE_N}} {
      return 1
    }
  }
  return 0
}

# Held signal nets, clock nets aside, whose wiring passes within
# REPAIR_REACH um of a violation of the report that names one of the given
# nets
proc held_nets_near {report members} {
  global changed
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(REPAIR_REACH) * $dbu)}]
  set file [open $report]
  set text [read $file]
  close $file
  set areas {}
  foreach entry [lrange [split [string map {"violation type" \x01} $text] \x01] 1 end] {
    set meets 0
    foreach item [regexp -all -inline {net:\S+} $entry] {
      set name [string range $item 4 end]
      if {[dict exists $members $name] || [dict exists $members [string map {\\ {}} $name]]} {
        set meets 1
      }
    }
    if {$meets && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $entry -> x1 y1 x2 y2]} {
      lappend areas [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
                          [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]]
    }
  }
  set nearby {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [dict exists $changed $name] || [dict exists $members $name]
        || [clock_sinks $net]} {
      continue
    }
    set near 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach area $areas {
          lassign $area a1 b1 a2 b2
          if {[$box xMin] < $a2 && [$box xMax] > $a1 && [$box yMin] < $b2 && [$box yMax] > $b1} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      lappend nearby $name
    }
  }
  return $nearby
}

# Release 1.3 (REPAIR_ROUNDS): where the repair pass's calls leave
# violations, the held signal nets within REPAIR_REACH of them join the
# pass's nets, and the pass runs again from its input, in which they have
# their old wiring, up to that many times in all (SPARE_REPAIR_ROUND counts
# them). Released in the same session with their wiring destroyed, 30 such
# nets round the result FIFO left 86 violations (run r35).
proc route_until_clean {report} {
  global pass repair repair_limit route_calls changed released_list
  for {set call 1} {$call <= $route_calls} {incr call} {
    detailed_route -output_drc $report -verbose 1
    check_kept
    set violations [own_violations $report]
    puts "detailed route call $call: $violations violations on routed nets"
    if {$violations == 0} {
      return
    }
  }
  if {$pass eq "repair" && [info exists ::env(REPAIR_ROUNDS)] && $::env(SPARE_REPAIR_ROUND) < $::env(REPAIR_ROUNDS)} {
    set nearby [held_nets_near $report $changed]
    if {[llength $nearby]} {
      set list [open $released_list a]
      puts $list [join $nearby "\n"]
      close $list
      puts "repair round $::env(SPARE_REPAIR_ROUND) ends with $violations violations;\
        held nets released for the next round: [join $nearby { }]"
      exit 3
    }
  }
  set nets [violating_nets $report]
  if {$pass ne "rest" || [llength $nets] > $repair_limit} {
    error "routing of the changed nets ends with $violations violations"
  }
  # out of this pass's later calls, like the nets that wait for a later pass
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    dict set repair $name 1
  }
  puts "nets left for the repair pass: [join $nets { }]"

  # Release 1.3 (REPAIR_NEIGHBOURS=1) also hands the repair pass the held
  # signal nets that those nets violate against, to be routed again from
  # their old wiring: a released net kept meeting a scan hop at its pin (run
  # r33). Clock nets stay held; the port comparison measures the rest.
  if {[info exists ::env(REPAIR_NEIGHBOURS)] && $::env(REPAIR_NEIGHBOURS)} {
    global changed
    set file [open $report]
    set text [read $file]
    close $file
    set neighbours {}
    foreach violation [regexp -all -inline {srcs:[^\n]*} $text] {
      set names [lmap item [regexp -all -inline {net:\S+} $violation] {string range $item 4 end}]
      set meets 0
      foreach name $names {
        if {[dict exists $repair $name]} {
          set meets 1
        }
      }
      if {!$meets} {
        continue
      }
      foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [dict exists $changed $name] || [dict exists $repair $name]
            || [$net getSigType] ne "SIGNAL" || [clock_sinks $net]} {
          continue
        }
        dict set repair $name 1
        lappend neighbours $name
      }
    }
    puts "held nets that they meet, for the repair pass too: [join $neighbours { }]"

    # With REPAIR_REACH, the held signal nets that pass within that many um
    # of such a violation go too: routed again alone, a scan-enable net kept
    # its via beside a neighbour's pin, walled in by held wires half a micron
    # off (run r35).
    if {[info exists ::env(REPAIR_REACH)]} {
      set nearby [held_nets_near $report $repair]
      foreach name $nearby {
        dict set repair $name 1
      }
      puts "held nets within $::env(REPAIR_REACH) um of them, for the repair pass too: [join $nearby { }]"
    }
  }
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
global_route -allow_congestion -congestion_report_file $::env(SPARE_REPORT_DIR)/spare_congestion_$pass.rpt
route_until_clean $::env(SPARE_REPORT_DIR)/spare_route_drc_$pass.rpt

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
  if {[routed_antennas $::env(SPARE_REPORT_DIR)/spare_antennas_${pass}_$round.rpt] == 0} {
    break
  }
  set status [lock_frozen]
  global_route -start_incremental
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  global_route -end_incremental
  release_frozen $status
  route_until_clean $::env(SPARE_REPORT_DIR)/spare_route_drc_${pass}_$round.rpt
}

if {$pass eq "rest"} {
  set list [open $::env(SPARE_DIR)/spare_repair_nets.txt w]
  foreach name [dict keys $repair] {
    puts $list $name
  }
  close $list
}
write_def $::env(SPARE_ROUTE_OUT)
