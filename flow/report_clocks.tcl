# Clock latency by region and timing in one mode at both corners, after the tree

# The typical corner serves the clock-pin slew alone.
define_corners ss ff tt
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ff $::env(FAST_LIB)
read_liberty -corner tt $::env(TYPICAL_LIB)
foreach lib $::env(SRAM_FLOW_LIBS) {
  foreach corner {ss ff tt} {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(RC_TCL)
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    foreach corner {ss ff tt} {
      read_spef -corner $corner $::env(BUILD_DIR)/$::env(STAGE)_$corner.spef
    }
  }
}

# Region of a clock sink, by the first cell above it that is no buffer
set block [ord::get_db_block]
set region_of_root [dict create \
  u_gate1.u_gate "gate 1" u_gate2.u_gate "gate 2" u_gate3.u_gate "gate 3" \
  u_gate4.u_gate "gate 4" u_core_clock_mux.u_mux ungated \
  u_ts_clock_mux.u_mux ts_clk u_host_clock_mux.u_mux host_clk]

proc region_of {term} {
  global region_of_root
  while 1 {
    set driver ""
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return unknown
    }
    set name [$driver getName]
    if {[dict exists $region_of_root $name]} {
      return [dict get $region_of_root $name]
    }
    if {![regexp {__(clk)?(buf|inv|dly)} [[$driver getMaster] getName]]} {
      return "unknown ($name)"
    }
    set term [lindex [lmap input [$driver getITerms] {
      expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}}] 0]
  }
}

# Rising-edge arrival at a clock pin, midway between early and late
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  list $early $late
}

set sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL"} {
      continue
    }
    set pin_name [[$term getMTerm] getName]
    if {[$master isBlock]} {
      if {![string match clk* $pin_name]} continue
      set kind macro
    } elseif {$pin_name in {CLK GATE_N} && ![string match *sdlclkp* [$master getName]]} {
      set kind register
    } else {
      continue
    }
    dict lappend sinks [list [region_of $term] $kind] "[$inst getName]/$pin_name"
  }
}

# Slowest edge at a register clock pin
proc worst_slew {pins corner} {
  set worst 0.0
  set at ""
  foreach pin $pins {
    with_output_to_variable text {report_slews -scenes $corner -digits 4 $pin}
    if {[regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      if {max($rise, $fall) > $worst} {
        set worst [expr {max($rise, $fall)}]
        set at [get_full_name $pin]
      }
    }
  }
  list $worst $at
}

set report [open $::env(REPORT_DIR)/$::env(STAGE)_clocks.rpt w]
puts $report [format "%-10s %-9s %5s %-3s %8s %8s %8s %8s %8s %8s  %s" \
  region sinks count at early mean late skew min max latest]
foreach corner {ss ff} {
  foreach key [lsort [dict keys $sinks]] {
    lassign $key region kind
    set clock [expr {$region in {ts_clk host_clk} ? $region : "core_clk"}]
    set middles {}
    set earlies {}
    set lates {}
    set latest ""
    foreach name [dict get $sinks $key] {
      set times [arrival [get_pins $name] $clock $corner]
      if {$times eq ""} continue
      lassign $times early late
      lappend earlies $early
      lappend lates $late
      set middle [expr {($early + $late) / 2}]
      if {![llength $middles] || $middle > [tcl::mathfunc::max {*}$middles]} {
        set latest $name
      }
      lappend middles $middle
    }
    if {![llength $middles]} {
      puts $report [format "%-10s %-9s %5d %-3s untimed" $region $kind [llength [dict get $sinks $key]] $corner]
      continue
    }
    set low [tcl::mathfunc::min {*}$middles]
    set high [tcl::mathfunc::max {*}$middles]
    puts $report [format "%-10s %-9s %5d %-3s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" \
      $region $kind [llength $middles] $corner [tcl::mathfunc::min {*}$earlies] \
      [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] [tcl::mathfunc::max {*}$lates] \
      [expr {$high - $low}] $low $high $latest]
  }
}
puts $report ""
set clock_pins [get_pins [concat {*}[dict values $sinks]]]
foreach corner {tt ss} {
  lassign [worst_slew $clock_pins $corner] slew pin
  puts $report [format "slowest clock edge at %s: %.3f ns at %s" $corner $slew $pin]
}
puts $report ""
foreach corner {ss ff} {
  puts $report "Skew at $corner, registers that share a path"
  with_output_to_variable text {report_clock_skew -scenes $corner -digits 3}
  puts $report $text
  with_output_to_variable text {report_clock_skew -hold -scenes $corner -digits 3}
  puts $report $text
}
close $report

# Timing
set timing_report $::env(REPORT_DIR)/$::env(STAGE)_timing_$::env(MODE).rpt
set report [open $timing_report w]
foreach {corner side} {ss max ss min ff min} {
  puts $report "worst [expr {$side eq "max" ? "setup" : "hold"}] slack at $corner\
    [format %.3f [sta::worst_slack -$side -scene $corner]] ns,\
    total negative [format %.3f [sta::total_negative_slack -$side -scene $corner]] ns"
}
close $report
report_checks -path_delay max -scenes ss -group_path_count 3 -format end -digits 3 >> $timing_report
report_checks -path_delay min -scenes ss -group_path_count 3 -format end -digits 3 >> $timing_report
report_checks -path_delay min -scenes ff -group_path_count 3 -format end -digits 3 >> $timing_report
report_checks -path_delay max -scenes ss -digits 3 -fields {slew cap fanout} >> $timing_report
report_checks -path_delay min -scenes ff -digits 3 -fields {slew cap fanout} >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

puts "$::env(STAGE) $::env(MODE): setup [format %.3f [sta::worst_slack -max -scene ss]] ns at ss,\
  hold [format %.3f [sta::worst_slack -min -scene ss]] ns at ss and [format %.3f [sta::worst_slack -min -scene ff]] ns at ff"
