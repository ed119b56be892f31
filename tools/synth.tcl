# Synthesis of cdm_engine with gatesyn
set_thread_count $::env(THREADS)

# Libraries, SRAM copies last
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_FLOW_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# Registers keep their names and polarity, so that equivalence pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
link_design
read_sdc $::env(FLOW_SDC)

synthesize -stages $::env(SYNTH_DIR)/stages
report_results

set out $::env(SYNTH_DIR)
write_netlist $out/1_synth.v
report_cell_usage -flat > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
