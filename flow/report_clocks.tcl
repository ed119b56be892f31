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

# Insertion delay is read without the OCV derates, which are timing margins
# and not part of the tree. The timing section below restores them.
unset_timing_derate

# Region of a clock sink, by the first gate or mux above it
set block [ord::get_db_block]
set region_of_root [dict create \
  u_gate1.u_gate "gate 1" u_gate2.u_gate "gate 2" u_gate3.u_gate "gate 3" \
  u_gate4.u_gate "gate 4" u_core_clock_mux.u_mux ungated \
  u_intake.u_stamp_fifo.u_memory_gate.u_gate "ts storage" \
  u_config.u_record_gate.u_gate "records" u_intake.u_parser.u_field_gate.u_gate "fields" \
  u_ts_clock_mux.u_mux ts_clk u_host_clock_mux.u_mux host_clk]
set clock_of_region [dict create "ts storage" ts_clk ts_clk ts_clk host_clk host_clk]

proc driver_of {term} {
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc first_input {inst} {
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A A0 CLK}} {
      return $input
    }
  }
  return ""
}

proc region_of {term} {
  global region_of_root
  while 1 {
    set driver [driver_of $term]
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
    set term [first_input $driver]
  }
}

# Rising-edge arrival at a clock pin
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

# Limits per clock, from the specification's targets
set insertion_limit [dict create core_clk $::env(CORE_INSERTION_LIMIT) \
  ts_clk $::env(PORT_CLOCK_INSERTION_LIMIT) host_clk $::env(PORT_CLOCK_INSERTION_LIMIT)]
set skew_limit [dict create core_clk $::env(CORE_SKEW_LIMIT) \
  ts_clk $::env(PORT_CLOCK_SKEW_LIMIT) host_clk $::env(PORT_CLOCK_SKEW_LIMIT)]
set failures {}

set report [open $::env(REPORT_DIR)/$::env(STAGE)_clocks.rpt w]
puts $report "Latency from the clock pin to every register and macro clock pin, without OCV derates (ns)"
puts $report ""
puts $report [format "%-10s %-9s %5s %-3s %8s %8s %8s %8s  %s" region sinks count at min mean max spread latest]
set sink_arrival [dict create]
foreach corner {ss ff} {
  set domain [dict create]
  foreach key [lsort [dict keys $sinks]] {
    lassign $key region kind
    set clock [expr {[dict exists $clock_of_region $region] ? [dict get $clock_of_region $region] : "core_clk"}]
    if {[string match unknown* $region]} {
      lappend failures "[llength [dict get $sinks $key]] $kind clock pins under no known root ($region)"
    }
    set times {}
    set latest ""
    foreach name [dict get $sinks $key] {
      set both [arrival [get_pins $name] $clock $corner]
      dict set sink_arrival $name $corner none
      if {$both eq ""} {
        lappend failures "$name has no $clock arrival at $corner"
        continue
      }
      set time [lindex $both 1]
      dict set sink_arrival $name $corner [format %.4f $time]
      if {![llength $times] || $time > [tcl::mathfunc::max {*}$times]} {
        set latest $name
      }
      lappend times $time
      dict lappend domain $clock $time
    }
    if {![llength $times]} continue
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-10s %-9s %5d %-3s %8.3f %8.3f %8.3f %8.3f  %s" \
      $region $kind [llength $times] $corner $low \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}] $latest]
  }
  puts $report ""
  dict for {clock times} $domain {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {$high - $low}]
    puts $report [format "%-8s at %s: insertion %.3f to %.3f ns (limit %.2f), skew %.3f ns (limit %.2f)" \
      $clock $corner $low $high [dict get $insertion_limit $clock] $skew [dict get $skew_limit $clock]]
    if {$high > [dict get $insertion_limit $clock]} {
      lappend failures [format "%s insertion %.3f ns at %s over %.2f ns" $clock $high $corner [dict get $insertion_limit $clock]]
    }
    if {$skew > [dict get $skew_limit $clock]} {
      lappend failures [format "%s skew %.3f ns at %s over %.2f ns" $clock $skew $corner [dict get $skew_limit $clock]]
    }
  }
  puts $report ""
}

# Gate depth
# Every regional gate must be within two cells of the core_clk root mux.
foreach name {u_gate1.u_gate u_gate2.u_gate u_gate3.u_gate u_gate4.u_gate} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "regional gate $name is missing"
    continue
  }
  set levels 0
  set term [$inst findITerm CLK]
  while {$levels < 3} {
    incr levels
    set driver [driver_of $term]
    if {$driver eq "" || [$driver getName] eq "u_core_clock_mux.u_mux"} break
    set term [first_input $driver]
  }
  puts $report "$name: [expr {$driver eq "" ? "no driver" : "level $levels below u_core_clock_mux.u_mux"}]"
  if {$driver eq "" || $levels > 2} {
    lappend failures "regional gate $name is not within two levels of the core_clk root"
  }
}
puts $report ""

# Clock-pin slew
# The constraints set no slew limit on clock paths (no -clock_path limit),
# so the slowest edge at the clock pins is reported, not judged.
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
set clock_pins [get_pins [concat {*}[dict values $sinks]]]
foreach corner {tt ss} {
  lassign [worst_slew $clock_pins $corner] slew pin
  puts $report [format "slowest clock edge at %s: %.3f ns at %s" $corner $slew $pin]
}
puts $report ""
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
  puts $report "  $failure"
}
close $report
puts "Clock check of $::env(STAGE): [expr {[llength $failures] ? "FAIL" : "PASS"}]"
foreach failure $failures {
  puts "  $failure"
}

proc csv_row {args} {
  set fields {}
  foreach field $args {
    if {[regexp {[",\n]} $field]} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend fields $field
  }
  join $fields ,
}

# Arrival at every sink, for comparing two layouts
if {[info exists ::env(CLOCK_SINKS_CSV)] && $::env(CLOCK_SINKS_CSV) ne ""} {
  set table [open $::env(CLOCK_SINKS_CSV) w]
  puts $table pin,region,kind,corner,arrival_ns
  foreach corner {ss ff} {
    foreach key [lsort [dict keys $sinks]] {
      lassign $key region kind
      foreach name [dict get $sinks $key] {
        puts $table [csv_row $name $region $kind $corner [dict get $sink_arrival $name $corner]]
      }
    }
  }
  close $table
}

# Timing, with the derates again
read_sdc $::env(MODE_SDC)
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

# Port timing, for comparing two layouts
proc worst_port_slack {direction port side corner} {
  set worst none
  set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port \
    -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  foreach path_end $ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  format %.4f $worst
}

# A clock port is known by its net, which the tree marks as a clock net.
# That also drops scan_clk, which no clock of the functional mode uses.
if {[info exists ::env(PORT_TIMING_CSV)] && $::env(PORT_TIMING_CSV) ne ""} {
  set table [open $::env(PORT_TIMING_CSV) w]
  puts $table port,direction,corner,check,slack_ns
  foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    set port_of_name [dict create]
    foreach port $ports {
      dict set port_of_name [get_full_name $port] $port
    }
    foreach name [lsort -dictionary [dict keys $port_of_name]] {
      set net [[$block findBTerm $name] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach {corner side check} {ss max setup ss min hold ff min hold} {
        set slack [worst_port_slack $direction [dict get $port_of_name $name] $side $corner]
        puts $table [csv_row $name $direction $corner $check $slack]
      }
    }
  }
  close $table
}
