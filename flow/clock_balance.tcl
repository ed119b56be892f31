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

# Mean rising arrival at ss, midway between early and late
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach name $pins {
    with_output_to_variable text {report_arrival -scene ss -digits 4 [get_pins $name]}
    if {[regexp {\(\w+_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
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

# Clusters whose sinks come out early get a whole buffer ahead of their
# driver, one a round, until each cluster's mean is within
# CTS_BALANCE_STEP of the latest cluster of its clock less the offset.
proc balance_clusters {offset parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [cluster_groups]
  for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
    estimate_parasitics $parasitics
    set added 0
    dict for {clock group} $groups {
      set means [lmap driver $group {mean_arrival [cluster_sinks [[[$block findInst $driver] findITerm X] getNet]]}]
      set latest [tcl::mathfunc::max {*}$means]
      puts "Cluster means of $clock at ss: [format %.3f [tcl::mathfunc::min {*}$means]] to [format %.3f $latest]"
      foreach driver $group mean $means {
        if {$round == 0} {
          puts [format "  %-56s %.3f" $driver $mean]
        }
        if {$latest - $offset - $mean <= $::env(CTS_BALANCE_STEP)} continue
        lassign [[$block findInst $driver] getLocation] x y
        unset_dont_touch [get_cells $driver]
        insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins [get_pins $driver/A] \
          -buffer_name clock_balance -net_name clock_balance \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 3}]]
        set_dont_touch [get_cells $driver]
        incr added
      }
    }
    if {!$added} break
    detailed_placement
  }
}
