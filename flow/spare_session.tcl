# Session set-up shared by the spare-cell stages

proc read_layout_def {path} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_FLOW_LEFS) {
    read_lef $lef
  }
  read_def $path

  # supply connections of every cell, fill added later too, as the grid
  # stage makes them; the DEF carries the connections but not the rules
  add_global_connection -net VDD -pin_pattern {^VPWR$} -power
  add_global_connection -net VDD -pin_pattern {^VPB$}
  add_global_connection -net VDD -pin_pattern {^vccd1$}
  add_global_connection -net VSS -pin_pattern {^VGND$} -ground
  add_global_connection -net VSS -pin_pattern {^VNB$}
  add_global_connection -net VSS -pin_pattern {^vssd1$}
}

proc spare_session {} {
  define_corners ss ff
  read_liberty -corner ss $::env(SLOW_LIB)
  read_liberty -corner ff $::env(FAST_LIB)
  foreach lib $::env(SRAM_FLOW_LIBS) {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  source $::env(RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
}
