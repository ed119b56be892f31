# Release 1.3, second placement step: the new cells move to the sites that
# scripts/fix_sites.py found with their pins clear of the held wiring, and
# the unchanged signal nets whose wiring runs near a new cell are routed
# again with the changed nets, from their old wiring, which the router may
# move. Held, they left the new nets no way through round the result FIFO
# (run r33). Clock nets and the nets between the ports and their registers
# keep their wiring.

read_db $::env(FIX_DIR)/1_fix_place.odb
source $::env(FIX_DIR)/fix_sites.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach entry $fix_sites {
  lassign $entry name x y orient
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets that the ECO changed
set changed [dict create]
foreach kind {kept_nets clock_nets rest_nets} {
  set list [open $::env(FIX_DIR)/changed_$kind.txt]
  set names($kind) [split [string trim [read $list]] "\n"]
  close $list
  foreach name $names($kind) {
    dict set changed $name 1
  }
}

# Nets between the ports and their registers, through buffers
set port_path [dict create]
set frontier {}
foreach term [$block getBTerms] {
  if {[$term getNet] ne "NULL"} {
    lappend frontier [$term getNet]
  }
}
for {set level 0} {$level < 16 && [llength $frontier]} {incr level} {
  set next {}
  foreach net $frontier {
    if {[dict exists $port_path [$net getName]]} {
      continue
    }
    dict set port_path [$net getName] 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![regexp {__(buf|dlygate|dlymetal|clkdlybuf|clkbuf|clkinv|inv)} [[$inst getMaster] getName]]} {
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

# Boxes of the new cells, grown by FIX_RELEASE_GROW um
set grow [expr {round($::env(FIX_RELEASE_GROW) * $dbu)}]
set bin [expr {10 * $dbu}]
set boxes [dict create]
set list [open $::env(FIX_DIR)/eco_added.txt]
foreach name [split [string trim [read $list]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set grown [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                  [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  for {set bx [expr {[lindex $grown 0] / $bin}]} {$bx <= [lindex $grown 2] / $bin} {incr bx} {
    for {set by [expr {[lindex $grown 1] / $bin}]} {$by <= [lindex $grown 3] / $bin} {incr by} {
      dict lappend boxes $bx,$by $grown
    }
  }
}
close $list

proc over_new_cell {x1 y1 x2 y2} {
  global bin boxes
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $boxes $bx,$by]} {
        continue
      }
      foreach box [dict get $boxes $bx,$by] {
        lassign $box a1 b1 a2 b2
        if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
          return 1
        }
      }
    }
  }
  return 0
}

set released {}
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [dict exists $changed $name]
      || [dict exists $port_path $name]} {
    continue
  }
  $iterator begin [$net getWire]
  set over 0
  while {!$over && [$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getName] in {met1 met2 met3}} {
      set over [over_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {$over} {
    lappend released $name
  }
}
puts "unchanged signal nets over the new cells, routed again: [llength $released]"

# The lists of the held routing
foreach {kind members} [list kept_nets $names(kept_nets) clock_nets $names(clock_nets) \
                        rest_nets [concat $names(rest_nets) $released] \
                        nets [concat $names(kept_nets) $names(clock_nets) $names(rest_nets) $released]] {
  set list [open $::env(FIX_DIR)/spare_$kind.txt w]
  foreach name $members {
    if {$name ne ""} {
      puts $list $name
    }
  }
  close $list
}
close [open $::env(FIX_DIR)/spare_tap_nets.txt w]
set list [open $::env(FIX_DIR)/fix_released_nets.txt w]
puts $list [join $released "\n"]
close $list

write_db $::env(FIX_DIR)/1_fix_sites.odb
write_def $::env(FIX_DIR)/1_fix_sites.def
