# Spare cells, first stage: gate clusters and flip-flop sites go into free
# sites of the routed database of release 1.1, where scripts/spare_plan.py
# put them, with every cell of 1.1 held in place.

source flow/spare_session.tcl
read_db $::env(SPARE_START)
spare_session

source $::env(SPARE_EDITS)

set block [ord::get_db_block]
set report [open $::env(SPARE_REPORT_DIR)/spare_place.rpt w]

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

# Release 1.1 left every cell of 1.0 dont_touch for its own repair; the
# scan edits below need that lifted, and the gate clusters set their own
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Every new cell goes where the plan put it: on free sites, with its pins
# clear of the held met1
set places [dict create]
foreach entry $spare_places {
  lassign $entry name master x y orient
  dict set places $name [list $master $x $y $orient]
}

proc new_cell {name} {
  global places
  lassign [dict get $places $name] master x y orient
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    error "$name exists already"
  }
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name {type SIGNAL}} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType $type
  return $net
}

proc signal_inputs {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend terms $term
    }
  }
  return $terms
}

# Gate clusters. Every gate input hangs on the tie's low output, outputs
# stay open, and every cell of the cluster is dont_touch so that no later
# repair takes it. The diodes stay unconnected for a later change.
set spares {}
set untouchable {}
foreach cluster $spare_clusters {
  set tie ""
  set gates {}
  foreach {role master} $::env(SPARE_CLUSTER) {
    set inst [new_cell ${cluster}_$role]
    lappend spares $inst
    lappend untouchable $inst
    if {[string match *conb* $master]} {
      set tie $inst
    } elseif {![string match *diode* $master]} {
      lappend gates $inst
    }
  }
  set low [new_net ${cluster}_tie_low]
  [$tie findITerm LO] connect $low
  foreach inst $gates {
    foreach term [signal_inputs $inst] {
      $term connect $low
    }
  }
}
puts $report "gate clusters: [llength $spare_clusters], [llength $spares] cells"

# Flip-flop sites. Each site's flip-flops hang on a leaf net of their tree,
# or on a new leaf buffer fed from the named leaf's net, and
# take data, reset and set from a tie cell beside each. Scan enable is tied high:
# a spare then shifts in every mode, and no scan-enable net of 1.1, which
# are long buffered nets through crowded logic, has to be routed again. A
# later change that puts a spare to use moves its SCE to the scan enable of
# a neighbour.
# A new leaf that is a sibling of a leaf, on the leaf's parent net, joins
# that net by a branch from the leaf's input pin, routed as a net of its
# own while the parent net's wiring is held (flow/spare_route.tcl)
set taps [open $::env(SPARE_DIR)/spare_tap_nets.txt w]
set tap_nets [dict create]
set sites {}
foreach entry $spare_sites {
  lassign $entry site tree leaf_name sibling ahead lockup hops_in hops_out
  set leaf [$block findInst $leaf_name]
  if {$leaf eq "NULL"} {
    error "$site: no leaf buffer $leaf_name"
  }
  if {$sibling ne "" && [$block findInst $sibling] ne "NULL"} {
    set clock [[[$block findInst $sibling] findITerm X] getNet]
    puts $report "$site: on the new leaf $sibling of an earlier site"
  } elseif {$sibling ne ""} {
    set buffer [new_cell $sibling]
    set clock [new_net ${sibling}_net CLOCK]
    set feed [expr {$sibling in $spare_sibling_leaves ? "A" : "X"}]
    set feed_net [[$leaf findITerm $feed] getNet]
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm X] connect $clock
    lappend spares $buffer
    if {$feed eq "A"} {
      puts $taps "[$feed_net getName] $leaf_name $sibling"
      dict set tap_nets [$feed_net getName] 1
    }
    puts $report "$site: new leaf $sibling beside $leaf_name, fed from [$feed_net getName]"
  } else {
    set clock [[$leaf findITerm X] getNet]
  }
  set flops {}
  foreach {role master} $::env(SPARE_FLOP_SITE) {
    set inst [new_cell ${site}_$role]
    set tie [new_cell ${site}_${role}_tie]
    lappend spares $inst $tie
    lappend flops $inst
    set low [new_net ${site}_${role}_tie_low]
    set high [new_net ${site}_${role}_tie_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    [$inst findITerm CLK] connect $clock
    [$inst findITerm D] connect $low
    [$inst findITerm SCE] connect $high
    foreach pin {RESET_B SET_B} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL"} {
        $term connect $high
      }
    }
  }
  lappend sites [list $site $flops $clock $ahead $lockup $hops_in $hops_out]
}

# Scan. Each site's flip-flops enter their chain as a run ahead of the
# flip-flop that the plan names, behind the plan's buffers on long hops. A run of a clock
# that the chain does not carry ends on a lockup latch that opens while the
# run's clock is low, as the chains of 1.0 do at a change of tree.
proc scan_buffers {names scan_net} {
  global spares
  foreach name $names {
    set buffer [new_cell $name]
    [$buffer findITerm A] connect $scan_net
    set scan_net [new_net ${name}_x]
    [$buffer findITerm X] connect $scan_net
    lappend spares $buffer
  }
  return $scan_net
}

foreach entry $sites {
  lassign $entry site flops clock ahead lockup hops_in hops_out
  set next [$block findInst $ahead]
  if {$next eq "NULL"} {
    error "$site: no flip-flop $ahead"
  }
  set scan_term [$next findITerm SCD]
  set scan_net [$scan_term getNet]
  $scan_term disconnect
  set scan_net [scan_buffers $hops_in $scan_net]
  foreach inst $flops {
    [$inst findITerm SCD] connect $scan_net
    set scan_net [new_net [$inst getName]_q]
    [$inst findITerm Q] connect $scan_net
  }
  if {$lockup ne ""} {
    set latch [new_cell $lockup]
    [$latch findITerm D] connect $scan_net
    [$latch findITerm GATE_N] connect $clock
    set scan_net [new_net ${lockup}_q]
    [$latch findITerm Q] connect $scan_net
    lappend spares $latch
  }
  set scan_net [scan_buffers $hops_out $scan_net]
  $scan_term connect $scan_net
  puts $report "$site: [llength $flops] flip-flops on [$clock getName], ahead of $ahead[expr {$lockup ne "" ? ", then $lockup" : ""}]"
}

foreach inst $untouchable {
  $inst setDoNotTouch 1
}
global_connect
check_placement -verbose

# Nets whose connections changed are routed in the next stage with every
# other net held. A net that only gains pins, as a clock net does when it
# takes a spare or a new leaf, keeps its wiring, and the router adds only
# the way to the new pins: routed whole again, such a net moved its sinks
# by up to 61 ps (run r20).
set changed [open $::env(SPARE_DIR)/spare_nets.txt w]
set kept [open $::env(SPARE_DIR)/spare_kept_nets.txt w]
set new_clocks [open $::env(SPARE_DIR)/spare_clock_nets.txt w]
set rest [open $::env(SPARE_DIR)/spare_rest_nets.txt w]
set count 0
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
  puts $changed $name
  incr count
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  set lost 0
  foreach pin $old {
    if {$pin ni $pins} {
      incr lost
    }
  }
  # a parent net that feeds a sibling keeps its wiring whole, and only the
  # branch to the sibling is routed
  if {[dict exists $tap_nets $name]} {
    if {$lost || [$net getWire] eq "NULL"} {
      error "$name: a parent net that feeds a sibling lost a pin or has no wiring"
    }
    continue
  }
  if {[llength $old] > 0 && $lost == 0 && [$net getWire] ne "NULL"} {
    puts $kept $name
    incr kept_count
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # New leaf nets are routed ahead of the scan and tie nets, which pushed
  # one of 88 um round the held wiring to 421 um (run r26)
  if {[$net getSigType] eq "CLOCK" && [llength $old] == 0} {
    puts $new_clocks $name
  } else {
    puts $rest $name
  }
}
close $taps
close $kept
close $new_clocks
close $rest
close $changed
set added [open $::env(SPARE_DIR)/spare_cells.txt w]
foreach inst $spares {
  puts $added [$inst getName]
}
close $added
puts $report "cells added: [llength $spares]; nets to route: $count, $kept_count of them keeping their wiring"
close $report

write_db $::env(SPARE_DIR)/1_spare_place.odb
write_def $::env(SPARE_DIR)/1_spare_place.def
