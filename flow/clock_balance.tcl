# Cluster balance of the clock trees

# Registers and macro pins below a cluster driver
proc cluster_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[regexp {__(clkbuf|clkdlybuf|buf)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[cluster_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
  return $sinks
}

# Rising arrival at ss, midway between early and late
proc pin_arrival {name} {
  with_output_to_variable text {report_arrival -scene ss -digits 4 [get_pins $name]}
  if {![regexp {\(\w+_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $name"
  }
  expr {($early + $late) / 2}
}

proc mean_arrival {pins} {
  if {![llength $pins]} {
    error "cluster without sinks"
  }
  set total 0.0
  foreach name $pins {
    set total [expr {$total + [pin_arrival $name]}]
  }
  expr {$total / [llength $pins]}
}

# Cluster drivers by clock, from their names
proc cluster_groups {} {
  set groups [dict create core {} ts {} host {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clock_*_cluster* $name]} continue
    if {[string match clock_ts_* $name] || [string match clock_u_intake_u_stamp_fifo_* $name]} {
      dict lappend groups ts $name
    } elseif {[string match clock_host_* $name]} {
      dict lappend groups host $name
    } else {
      dict lappend groups core $name
    }
  }
  return $groups
}

# Balance buffers ahead of a driver, the nearest first
proc balance_chain {driver} {
  set chain {}
  set term [[[ord::get_db_block] findInst $driver] findITerm A]
  while 1 {
    set source ""
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set source [$other getInst]
      }
    }
    if {$source eq "" || ![string match clock_balance* [$source getName]]} break
    lappend chain [$source getName]
    set term [$source findITerm A]
  }
  return $chain
}

# Each cluster gets as many whole balance buffers ahead of its driver as fit
# between its mean arrival without them and the latest such arrival of its
# clock, so that no cluster is pushed past the latest one. Every round
# measures again on the parasitics given and adds or removes buffers to
# match. On global routes the changed nets are routed again between rounds.
#
# The target stays where the first round put it. A buffer adds about
# 0.24 ns at ss, and a target that followed the latest cluster would climb
# each time a buffer carried a cluster past it. The delay of a buffer is
# measured on those in place. With none yet, the earliest cluster gets one
# first, to measure it.
proc balance_clusters {parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [cluster_groups]
  set targets [dict create]
  for {set round 0} {1} {incr round} {
    estimate_parasitics $parasitics

    # Arrivals with and without the buffers in place
    set clusters [dict create]
    set delays {}
    dict for {clock group} $groups {
      foreach driver $group {
        set chain [balance_chain $driver]
        set mean [mean_arrival [cluster_sinks [[[$block findInst $driver] findITerm X] getNet]]]
        set unit ""
        set natural $mean
        if {[llength $chain]} {
          set delay [expr {[pin_arrival $driver/A] - [pin_arrival [lindex $chain end]/A]}]
          set unit [expr {$delay / [llength $chain]}]
          set natural [expr {$mean - $delay}]
          lappend delays {*}[lrepeat [llength $chain] $unit]
        }
        dict set clusters $driver [dict create clock $clock chain $chain mean $mean unit $unit natural $natural]
      }
    }
    set step [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : ""}]

    # Target of each clock and the buffers each cluster needs
    dict for {clock group} $groups {
      if {[llength $group] && ![dict exists $targets $clock]} {
        dict set targets $clock [tcl::mathfunc::max {*}[lmap driver $group {dict get $clusters $driver natural}]]
      }
    }
    set wanted [dict create]
    set earliest ""
    set widest 0.0
    dict for {driver cluster} $clusters {
      dict with cluster {
        set gap [expr {[dict get $targets $clock] - $natural}]
        if {$step eq ""} {
          dict set wanted $driver 0
        } else {
          set delay [expr {$unit ne "" ? $unit : $step}]
          dict set wanted $driver [expr {max(0, int(floor($gap / $delay + 0.001)))}]
        }
        if {$gap > $widest} {
          set earliest $driver
          set widest $gap
        }
      }
    }
    if {$step eq "" && $earliest ne ""} {
      dict set wanted $earliest 1
    }
    set changes 0
    dict for {driver count} $wanted {
      incr changes [expr {abs($count - [llength [dict get $clusters $driver chain]])}]
    }

    # Report
    set last [expr {!$changes || $round == $::env(CTS_BALANCE_ROUNDS)}]
    dict for {clock group} $groups {
      if {![llength $group]} continue
      set means [lmap driver $group {dict get $clusters $driver mean}]
      set buffers [tcl::mathop::+ {*}[lmap driver $group {llength [dict get $clusters $driver chain]}]]
      puts [format "Cluster means of %s at ss, round %d: %.3f to %.3f, target %.3f, %d balance buffers" \
        $clock $round [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [dict get $targets $clock] $buffers]
      if {$round == 0 || $last} {
        foreach driver $group {
          puts [format "  %-62s %.3f %d" $driver [dict get $clusters $driver mean] [llength [dict get $clusters $driver chain]]]
        }
      }
    }
    if {$last} {
      if {$changes} {
        puts "Balance left $changes buffer changes undone after $round rounds"
      }
      break
    }

    # Buffers added ahead of the driver or taken from next to it
    if {$parasitics eq "-global_routing"} {
      global_route -start_incremental
    }
    dict for {driver count} $wanted {
      set have [llength [dict get $clusters $driver chain]]
      if {$have == $count} continue
      unset_dont_touch [get_cells $driver]
      lassign [[$block findInst $driver] getLocation] x y
      for {} {$have < $count} {incr have} {
        insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins [get_pins $driver/A] \
          -buffer_name clock_balance -net_name clock_balance \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 3}]]
      }
      # Never call remove_buffers without a cell: it then strips every
      # buffer of the design, the clock trees too.
      for {} {$have > $count} {incr have -1} {
        set nearest [lindex [balance_chain $driver] 0]
        if {$nearest eq ""} {
          error "no balance buffer left ahead of $driver"
        }
        remove_buffers [get_cells $nearest]
      }
      set_dont_touch [get_cells $driver]
    }
    puts "Balance round $round: $changes buffers added or removed"
    detailed_placement
    if {$parasitics eq "-global_routing"} {
      global_route -end_incremental
    }
  }
}
