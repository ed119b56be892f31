# Floorplan: core size, SRAM rows, pins, taps and keep-outs

# Design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_FLOW_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_DIR)/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster $::env(TAP_CELL)] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Standard-cell and SRAM area
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# SRAM roles, by master and name
set photon_buffer {}
set code_table {}
set hist_banks {}
foreach name [lsort -dictionary [lmap inst $srams {$inst getName}]] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    lappend code_table $inst
  } elseif {[string match -nocase *photon* $name]} {
    lappend photon_buffer $inst
  } else {
    lappend hist_banks $inst
  }
}
if {[llength $photon_buffer] != 2 || [llength $code_table] != 2 || [llength $hist_banks] != 4} {
  error "expected 2 photon buffer, 2 code table and 4 histogram SRAMs, found\
    [llength $photon_buffer], [llength $code_table] and [llength $hist_banks]"
}

# Each row holds, from west to east, a photon buffer half, a code table half
# and two histogram banks.
set south_row [list [lindex $photon_buffer 0] [lindex $code_table 0] {*}[lrange $hist_banks 0 1]]
set north_row [list [lindex $photon_buffer 1] [lindex $code_table 1] {*}[lrange $hist_banks 2 3]]

proc width_of {inst} { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }

set row_width 0.0
foreach inst $south_row {
  set row_width [expr {$row_width + [width_of $inst]}]
}
set tallest [tcl::mathfunc::max {*}[lmap inst $srams {height_of $inst}]]

# Core size from the area target at the given aspect, widened if the macro
# row and its three channels need more
set channel $::env(MACRO_CHANNEL)
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
if {$core_width < $row_width + 3 * $channel} {
  puts "Core width [format %.1f $core_width] um is below the macro row, widened"
  set core_width [expr {$row_width + 3 * $channel}]
}
set core_height [expr {$core_width / $::env(CORE_ASPECT)}]

# SRAM tops must sit 0.8 to 1.5 um above a multiple of 6.9 um, or the pins
# on their top edge do not route. Rows start on multiples of the row height,
# so the bottom margin and the row count are searched for that.
lassign $::env(SRAM_TOP_OFFSET) top_low top_high
set pitch $::env(SRAM_TOP_PITCH)
proc on_grid {y} {
  global pitch top_low top_high
  set offset [expr {fmod($y, $pitch)}]
  expr {$offset >= $top_low && $offset <= $top_high}
}

set margin $::env(CORE_MARGIN)
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]
while {![on_grid [expr {$core_y0 + $tallest}]]} {
  set core_y0 [expr {$core_y0 + $row_height}]
}
set rows [expr {round($core_height / $row_height)}]
for {set step 0} {$step < 100} {incr step} {
  if {[on_grid [expr {$core_y0 + ($rows + $step) * $row_height}]]} {
    set rows [expr {$rows + $step}]
    break
  }
  if {[on_grid [expr {$core_y0 + ($rows - $step) * $row_height}]]} {
    set rows [expr {$rows - $step}]
    break
  }
}
if {![on_grid [expr {$core_y0 + $rows * $row_height}]]} {
  error "no row count near [format %.0f $core_height] um puts the north SRAM tops on the grid"
}
set core_height [expr {$rows * $row_height}]
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(TRACKS_TCL)

# Macro rows
# In the LEF (R0), both SRAMs have port 0's data and mask pins (din0, dout0,
# wmask0) on the south edge and its clock, select, write enable and most
# address bits on the west edge; port 1's read data (dout1) and clock lie on
# the north edge, its select and most address bits on the east edge. So the
# south row turns the photon buffer and code table over in y (port 0 north)
# and leaves the banks upright (port 1 north), and the north row does the
# reverse. The photon buffers are also turned over in x, so that their port 0
# control pins face the code table rather than the core edge.
set south_turns {R180 MX R0 R0}
set north_turns {MY R0 MX MX}

# The middle channel is widened, where the outer ones can spare it, until it
# reaches the control pin window in the middle of the south edge.
set spare [expr {$core_width - $row_width}]
set middle [expr {$die_x1 / 2}]
set span $::env(CONTROL_PIN_SPAN)
set pin_room 50
set west_pair [expr {[width_of [lindex $south_row 0]] + [width_of [lindex $south_row 1]]}]
set needed [expr {$middle - $span + $pin_room + $::env(MACRO_HALO) - $core_x0}]
set middle_gap [expr {2 * ($needed - $west_pair - $spare / 2)}]
set middle_gap [expr {max($spare / 3, min($middle_gap, $spare - 2 * $channel))}]
set outer_gap [expr {($spare - $middle_gap) / 2}]
set gaps [list $outer_gap $middle_gap $outer_gap]

# The shorter code table in the south row is raised until its top edge is
# on the grid as well.
proc raise_to_grid {y height} {
  global pitch top_low top_high
  set target [expr {($top_low + $top_high) / 2}]
  set lift [expr {fmod($target - fmod($y + $height, $pitch) + $pitch, $pitch)}]
  expr {$y + round($lift / 0.005) * 0.005}
}

# Each row stands one outer strip in from the core edge. The banks take
# their writes on port 0 from that strip, and the bank logic that drives
# them is placed there.
proc place_row {row turns edge} {
  global core_x0 core_x1 core_y0 core_y1 gaps
  set strip $::env(OUTER_STRIP)
  set x $core_x0
  foreach inst $row turn $turns gap [concat $gaps 0] {
    set height [height_of $inst]
    if {$edge eq "south"} {
      set y [expr {$core_y0 + $strip}]
    } else {
      set y [expr {$core_y1 - $strip - $height - $::env(SRAM_TOP_PITCH)}]
    }
    set y [raise_to_grid $y $height]
    if {$inst eq [lindex $row end]} {
      set x [expr {$core_x1 - [width_of $inst]}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $turn -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [width_of $inst] + $gap}]
  }
}
place_row $south_row $south_turns south
place_row $north_row $north_turns north

# Keep-outs around the SRAMs, and soft blockages over the channels between
# them, which the placer would otherwise fill until global routing overflows
# at their mouths
set halo [to_dbu $::env(MACRO_HALO)]
foreach inst $srams {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach row [list $south_row $north_row] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set blockage [odb::dbBlockage_create $block \
      [$west_box xMax] [expr {min([$west_box yMin], [$east_box yMin])}] \
      [$east_box xMin] [expr {max([$west_box yMax], [$east_box yMax])}]]
    $blockage setSoft
  }
}

# Taps and end caps, with rows cut around the halos
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(ENDCAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Pins
# The stamp port sits on the west edge and the result port on the east edge,
# both within the trunk. Clocks, resets and test pins take the middle of the
# south edge, as far inside the channel that reaches the trunk there as the
# window allows.
set trunk_low [microns [tcl::mathfunc::max {*}[lmap inst $south_row {[$inst getBBox] yMax}]]]
set trunk_high [microns [tcl::mathfunc::min {*}[lmap inst $north_row {[$inst getBBox] yMin}]]]
set trunk_middle [expr {($trunk_low + $trunk_high) / 2}]
set port_span 150

set channel_west [expr {[microns [[[lindex $south_row 1] getBBox] xMax]] + $::env(MACRO_HALO)}]
set channel_east [expr {[microns [[[lindex $south_row 2] getBBox] xMin]] - $::env(MACRO_HALO)}]
set control_west [expr {max($middle - $span + 5, $channel_west)}]
set control_east [expr {max(min($middle + $span - 5, $channel_east), $control_west + $pin_room)}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_name $port}
}

set_io_pin_constraint -pin_names [port_names {stamp_*}] \
  -region left:[expr {$trunk_middle - $port_span}]-[expr {$trunk_middle + $port_span}]
set_io_pin_constraint -pin_names [port_names {result_*}] \
  -region right:[expr {$trunk_middle - $port_span}]-[expr {$trunk_middle + $port_span}]
set_io_pin_constraint -pin_names [port_names {*_clk *_rst_n test_mode scan_*}] \
  -region bottom:$control_west-$control_east
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

# Summary
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report "standard cells  [format %.1f $cell_area] um2"
puts $report "macros          [format %.1f $macro_area] um2"
puts $report "die             [format %.2f $die_x1] x [format %.2f $die_y1] um"
puts $report "core            [format %.2f $core_width] x [format %.2f $core_height] um at ([format %.2f $core_x0], [format %.2f $core_y0])"
puts $report "utilization     [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"
puts $report "channels        [join [lmap gap $gaps {format %.2f $gap}] {, }] um"
puts $report "control pins    x [format %.2f $control_west] to [format %.2f $control_east] um"
foreach inst [concat $south_row $north_row] {
  set box [$inst getBBox]
  puts $report [format "%-44s %-5s (%8.2f, %8.2f) to (%8.2f, %8.2f)  top mod %.1f: %.2f" \
    [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] $pitch [expr {fmod([microns [$box yMax]], $pitch)}]]
}
close $report

write_db $::env(BUILD_DIR)/2_floorplan.odb
write_def $::env(BUILD_DIR)/2_floorplan.def
