# Picture of a stage: cell density, SRAMs and blockages, without the grid,
# and the congestion markers of global routing where given; with WIRES=1 the
# routed wires instead of the density, and with SPARES=1 the spare cells
# highlighted, with FIX_CELLS the cells of that list too

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(STAGE).def

# A failing command would leave the window open, so any error ends the run.
if {[catch {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible true

  # Cells are below a pixel at this size, so their density is shown instead
  if {[info exists ::env(WIRES)] && $::env(WIRES)} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/met5" visible false
    gui::set_display_controls "Layers/via4" visible false
  } elseif {[info exists ::env(SPARES)] && $::env(SPARES)} {
    # the spares alone, which the density would hide
  } else {
    gui::set_heatmap Placement GridX 50
    gui::set_heatmap Placement GridY 50
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }

  set block [ord::get_db_block]

  # Spare cells of release 1.2 in the highlight colours, gate clusters in
  # the first and flip-flop sites in the second
  if {[info exists ::env(SPARES)] && $::env(SPARES)} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[regexp {^spare_(ungated|gate[1-4]|ts|host)_} $name]} {
        gui::highlight_inst $name 1
      } elseif {[string match spare_* $name]} {
        gui::highlight_inst $name 0
      }
    }
  }
  # New cells of release 1.3 in the third colour
  if {[info exists ::env(FIX_CELLS)]} {
    set list [open $::env(FIX_CELLS)]
    foreach name [split [string trim [read $list]] "\n"] {
      if {[$block findInst $name] ne "NULL"} {
        gui::highlight_inst $name 2
      }
    }
    close $list
  }
  if {[info exists ::env(MARKERS)]} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(MARKERS)]
    gui::select_marker_category $markers
  }

  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  save_image -width 640 \
    -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
    $::env(BUILD_DIR)/$::env(STAGE).png
} message]} {
  puts stderr $message
  exit 1
}
exit
