# Hand-off set of the routed block, one view per run (VIEW)

set design $::env(DESIGN)
set stage $::env(BUILD_DIR)/$::env(STAGE)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $handoff_dir $work_dir

set corner_libs [dict create ss $::env(SLOW_LIB) ff $::env(FAST_LIB)]
set corner_names [dict create ss ss_100C_1v60 ff ff_n40C_1v95]
set mode_sdcs [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
set clock_ports {core_clk ts_clk host_clk scan_clk}

proc microns {value} {
  expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}
}

# The routed block with one corner loaded
proc read_routed {corner sdc} {
  global stage corner_libs
  read_db $stage.odb
  read_liberty [dict get $corner_libs $corner]
  foreach lib $::env(SRAM_FLOW_LIBS) {
    read_liberty $lib
  }
  # The sign-off procedures measure the trees only once told that they are built
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef ${stage}_$corner.spef
}

# Worst slack at a port, empty where no path is timed
proc slack_of {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# Setup and hold slack at every data port
proc write_port_slacks {path title} {
  global clock_ports
  set out [open $path w]
  puts $out "# $title"
  puts $out "port,setup_slack_ns,hold_slack_ns"
  set names {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      lappend names $name
    }
  }
  foreach name [lsort -dictionary $names] {
    set row [list $name]
    foreach side {max min} {
      set slack [slack_of [get_ports $name] $side]
      lappend row [expr {$slack eq "" ? "none" : [format %.4f $slack]}]
    }
    puts $out [join $row ,]
  }
  close $out
}

# A copy of the constraints without set_driving_cell. The model would count
# the driver into every arc, and the top has drivers of its own.
proc without_drivers {source target} {
  set in [open $source]
  set out [open $target w]
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      while {[string index $line end] eq "\\" && [gets $in line] >= 0} {}
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {$dropped == 0} {
    error "$source has no set_driving_cell line"
  }
}

# Rising-edge arrival at a pin: {clock rise_early rise_late fall_early fall_late}
proc arrival_of {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} {
      lappend found [list $clock $rise_early $rise_late $fall_early $fall_late]
    }
  }
  if {[llength $found] != 1} {
    error "[get_full_name $pin] has [llength $found] rising-edge arrivals, not one"
  }
  lindex $found 0
}

# Clock level of each clock gate below its clock mux
proc driver_of {term} {
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc write_gate_levels {path} {
  set block [ord::get_db_block]
  set roots [dict create u_core_clock_mux.u_mux core_clk u_ts_clock_mux.u_mux ts_clk \
    u_host_clock_mux.u_mux host_clk]
  set out [open $path w]
  puts $out "# Cells from each clock mux to the clock gates below it"
  puts $out "gate,clock,level"
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
  }
  foreach name [lsort $gates] {
    set inst [$block findInst $name]
    set term [$inst findITerm CLK]
    set level 0
    set clock ""
    while {$level < 8} {
      incr level
      set driver [driver_of $term]
      if {$driver eq ""} break
      if {[dict exists $roots [$driver getName]]} {
        set clock [dict get $roots [$driver getName]]
        break
      }
      if {![regexp {__(clk)?(buf|inv|dly)} [[$driver getMaster] getName]]} break
      set term ""
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set term $input
          break
        }
      }
      if {$term eq ""} break
    }
    if {$clock eq ""} {
      error "clock gate [$inst getName] has no clock mux above it"
    }
    puts $out "[$inst getName],$clock,$level"
  }
  close $out
}

# Mode constraints with the sign-off procedures' values written out. Budgets
# counted from a clock's mean arrival become numbers at this corner, and
# object queries that only OpenSTA has become lists of objects.
proc resolve_sdc {source target mode corner} {
  global corner_names
  set text [read [set in [open $source]]]
  close $in
  set statements {}
  set current ""
  foreach line [split [string trimright $text \n] \n] {
    append current $line
    if {[string index $line end] eq "\\"} {
      append current \n
      continue
    }
    lappend statements $current
    set current ""
  }

  set arrivals [dict create]
  set lines {}
  foreach statement $statements {
    if {[regexp {^\s*source\s+(\S+)} $statement -> sourced]} {
      if {[file tail $sourced] ne "sdc.tcl"} {
        error "$source sources $sourced, which the hand-off set cannot carry"
      }
      continue
    }

    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $statement -> variable clock]} {
      lassign [set ::$variable] clock_option clock_name reference_option reference
      if {$clock_option ne "-clock" || $reference_option ne "-reference_pin" || $clock_name ne $clock} {
        error "at_mean_arrival $clock gave '[set ::$variable]'"
      }
      lassign [arrival_of $reference] arrival_clock rise_early rise_late
      if {$arrival_clock ne $clock} {
        error "[get_full_name $reference] is clocked by $arrival_clock, not $clock"
      }
      dict set arrivals $variable [list $clock $rise_early $rise_late]
      lappend lines [format "# %s reaches its mean register (%s) at %.4f to %.4f ns here" \
        $clock [get_full_name $reference] $rise_early $rise_late]
      continue
    }

    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} \
          $statement -> indent command variable side value rest]} {
      if {![dict exists $arrivals $variable]} {
        error "\$$variable is no at_mean_arrival result: $statement"
      }
      lassign [dict get $arrivals $variable] clock early late
      # An input launches with the late arrival for setup and the early one
      # for hold. An output is captured the other way round.
      if {$command eq "set_input_delay"} {
        set resolved [expr {$value + ($side eq "max" ? $late : $early)}]
      } else {
        set resolved [expr {$value - ($side eq "max" ? $early : $late)}]
      }
      lappend lines [format "%s%s -clock %s -%s %.4f %s" $indent $command $clock $side $resolved $rest]
      continue
    }

    if {[regexp {get_fanout} $statement]} {
      if {![regexp {^\s*set\s+(\w+)\s+\[} $statement -> variable]} {
        error "cannot resolve: $statement"
      }
      set names [lsort -dictionary [lmap pin [set ::$variable] {get_full_name $pin}]]
      if {![llength $names]} {
        error "\$$variable is empty"
      }
      lappend lines "set $variable \[get_pins \{"
      foreach name $names {
        lappend lines "  $name"
      }
      lappend lines "\}\]"
      continue
    }

    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|\{\*\}} $statement]} {
      error "cannot resolve: $statement"
    }
    lappend lines $statement
  }

  # The trees are built, so the clocks are propagated
  set last_clock [lindex [lsearch -all -regexp $lines {^\s*create_clock\M}] end]
  if {$last_clock eq ""} {
    error "$source creates no clock"
  }
  set lines [linsert $lines [expr {$last_clock + 1}] "set_propagated_clock \[all_clocks\]"]

  set out [open $target w]
  puts $out "# $::env(DESIGN) hand-off constraints, mode $mode, [dict get $corner_names $corner]"
  puts $out "# Resolved on $::env(STAGE).odb from the sign-off constraints of the mode"
  if {[regexp {^#.*constraints} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  foreach line $lines {
    puts $out $line
  }
  close $out
}

switch $::env(VIEW) {
  abstract {
    read_db $stage.odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]

    # Supply straps above the signal layers
    # Every shape above the top signal layer must be a supply strap that is
    # also a pin. Those layers then get no obstruction, so the top can run
    # its own straps between ours.
    set top_signal_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]
    set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
    set pin_boxes [dict create]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set pin_boxes [list [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
      }
    }
    set upper_layers {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} continue
          set layer [$box getTechLayer]
          if {[$layer getRoutingLevel] <= $top_level} continue
          set key [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {![dict exists $pin_boxes $key]} {
            error "[$net getName] has a shape on [$layer getName] that is no pin: $key"
          }
          if {[$layer getName] ni $upper_layers} {
            lappend upper_layers [$layer getName]
          }
        }
      }
    }
    set decoder [odb::dbWireDecoder]
    set layer_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      $decoder begin $wire
      while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_TECH_VIA} {
          set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
          set layer [[$decoder getVia] getTopLayer]
        } elseif {$op in $layer_ops} {
          set layer [$decoder getLayer]
        } else {
          continue
        }
        if {[$layer getRoutingLevel] > $top_level} {
          error "[$net getName] is routed on [$layer getName], above $top_signal_layer"
        }
      }
    }

    # LEF abstract
    # Every signal layer is blocked over the whole block, which is routed
    # densely from edge to edge. The layers above them lose their full-block
    # obstruction and keep only their pins.
    set full_lef $work_dir/${design}_abstract_full.lef
    write_abstract_lef -bloat_occupied_layers $full_lef
    set in [open $full_lef]
    set out [open $handoff_dir/$design.lef w]
    set in_obs 0
    set keep 1
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set keep 1
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer ni $upper_layers}]
      }
      if {$keep} {
        puts $out $line
      }
    }
    close $in
    close $out
    file delete $full_lef

    # Pin order
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set bpins [$bterm getBPins]
      if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "[$bterm getName] has more than one pin shape"
      }
      set box [lindex [[lindex $bpins 0] getBoxes] 0]
      set gaps [dict create \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
      if {[dict get $gaps $edge] != 0} {
        error "[$bterm getName] does not touch the die edge"
      }
      if {$edge in {south north}} {
        set position [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      } else {
        set position [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
      lappend rows [list [lsearch {north east south west} $edge] $position \
        [$bterm getName] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName]]
    }
    set out [open $handoff_dir/${design}_pins.csv w]
    puts $out "# $design pin order, from $::env(STAGE).odb"
    puts $out "# position in um is x on the north and south edges and y on the east and west edges"
    puts $out "pin,direction,edge,layer,position"
    foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
      lassign $row order position name direction edge layer
      puts $out [format "%s,%s,%s,%s,%.3f" $name $direction $edge $layer $position]
    }
    close $out
    puts "[llength $rows] signal pins; supply pins on [join $upper_layers {, }]"

    write_gate_levels $work_dir/clock_gates.csv

    # Netlist, parasitics and layout as they stand
    file copy -force $stage.v $handoff_dir/$design.v
    foreach corner {ss ff} {
      file copy -force ${stage}_$corner.spef $handoff_dir/${design}_$corner.spef
    }
    file copy -force $stage.gds $handoff_dir/$design.gds
  }

  constraints {
    # The block's own timing under the sign-off constraints, and the same
    # constraints resolved for the hand-off set
    set mode $::env(MODE)
    set corner $::env(CORNER)
    read_routed $corner [dict get $mode_sdcs $mode]
    write_port_slacks $work_dir/ports_${mode}_${corner}_block.csv \
      "slack at the ports, sign-off constraints, mode $mode, [dict get $corner_names $corner]"
    resolve_sdc [dict get $mode_sdcs $mode] $handoff_dir/${design}_${mode}_$corner.sdc $mode $corner
    puts "$mode $corner: setup [format %.4f [sta::worst_slack -max]] ns, hold [format %.4f [sta::worst_slack -min]] ns"
  }

  arcs {
    # Port timing of the block as the model should give it: no drivers, so
    # that the ports switch ideally, and no uncertainty, which the top adds.
    set corner $::env(CORNER)
    set sdc $work_dir/[file rootname [file tail $::env(FUNC_SDC)]]_arcs_$corner.sdc
    without_drivers $::env(FUNC_SDC) $sdc
    read_routed $corner $sdc
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    set out [open $work_dir/arcs_$corner.csv w]
    puts $out "# port timing of the routed block, mode func, [dict get $corner_names $corner], ideal port slews, OCV derates, no uncertainty"
    puts $out "port,arc,clock,transition,ns"
    foreach name [lsort -dictionary [lmap port [get_ports {stamp_data[*] stamp_valid result_ready}] {get_full_name $port}]] {
      set port [get_ports $name]
      lassign [arrival_of $port] clock rise_early rise_late fall_early fall_late
      set period [get_property [get_clocks $clock] period]
      set setup [slack_of $port max]
      set hold [slack_of $port min]
      set setup [expr {$setup eq "" ? "none" : [format %.4f [expr {$period - $setup - max($rise_late, $fall_late)}]]}]
      set hold [expr {$hold eq "" ? "none" : [format %.4f [expr {min($rise_early, $fall_early) - $hold}]]}]
      puts $out "$name,setup,$clock,worst,$setup"
      puts $out "$name,hold,$clock,worst,$hold"
    }
    foreach name [lsort -dictionary [lmap port [get_ports {stamp_ready result_data[*] result_valid}] {get_full_name $port}]] {
      lassign [arrival_of [get_ports $name]] clock rise_early rise_late fall_early fall_late
      foreach {arc transition value} [list late rise $rise_late late fall $fall_late \
          early rise $rise_early early fall $fall_early] {
        puts $out [format "%s,clock_to_output_%s,%s,%s,%.4f" $name $arc $clock $transition $value]
      }
    }
    close $out
  }

  timing {
    # Only this corner's libraries and parasitics are loaded. With several
    # corners in one run, the fast model can take the slow corner's
    # clock-to-output.
    set corner $::env(CORNER)
    set sdc $work_dir/${design}_func_model_$corner.sdc
    without_drivers $handoff_dir/${design}_func_$corner.sdc $sdc
    read_routed $corner $sdc
    write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
    puts "$corner model: setup slack [format %.3f [sta::worst_slack -max]] ns,\
      hold slack [format %.3f [sta::worst_slack -min]] ns"
  }

  sdc {
    # A fresh run from the hand-off set and the kit alone, as the top
    # will have it
    set mode $::env(MODE)
    set corner $::env(CORNER)
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_VIEW_LEFS) {
      read_lef $lef
    }
    read_liberty [dict get $corner_libs $corner]
    foreach lib $::env(SRAM_VIEW_LIBS) {
      read_liberty $lib
    }
    read_verilog $handoff_dir/$design.v
    link_design $design
    set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$handoff_dir/${design}_${mode}_$corner.sdc"}]
    read_sdc $sdc
    read_spef $handoff_dir/${design}_$corner.spef
    set report [expr {[info exists ::env(HANDOFF_REPORT)] ? $::env(HANDOFF_REPORT) : "$work_dir/ports_${mode}_${corner}_handoff.csv"}]
    write_port_slacks $report \
      "slack at the ports, hand-off constraints, mode $mode, [dict get $corner_names $corner]"
    puts "$mode $corner: setup [format %.4f [sta::worst_slack -max]] ns, hold [format %.4f [sta::worst_slack -min]] ns"
  }

  readback {
    # The abstract and the models as the top reads them
    read_lef $::env(TECH_LEF)
    read_lef $handoff_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "$design.lef holds no $design"
    }
    puts "$design.lef: [llength [$master getMTerms]] pins,\
      [microns [$master getWidth]] x [microns [$master getHeight]] um"

    define_corners ss ff
    foreach corner {ss ff} {
      read_liberty -corner $corner $handoff_dir/${design}_$corner.lib
      set cell [get_lib_cells -quiet ${design}_$corner/$design]
      if {![llength $cell]} {
        error "${design}_$corner.lib holds no $design"
      }
      puts "${design}_$corner.lib: [llength [get_lib_pins ${design}_$corner/$design/*]] pins"
    }
  }

  default {
    error "VIEW must be abstract, constraints, arcs, timing, sdc or readback"
  }
}
