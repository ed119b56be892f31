# Power grid: met1 rails, met4 and met5 straps, SRAM rings joined on met5

read_db $::env(BUILD_DIR)/3_scan.odb

# Supplies, cells and SRAMs alike
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid, with the block's supply pins on met5
# The met5 straps lie on the same 6.9 um grid as the SRAM tops, so that no
# strap edge crosses the pins along a top edge.
set block [ord::get_db_block]
set core_y0 [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
set met5_pitch $::env(GRID_PITCH_MET5)
set met5_offset [expr {fmod(2 * $::env(SRAM_TOP_PITCH) - $core_y0 + 10 * $met5_pitch, $met5_pitch)}]

define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(GRID_WIDTH) \
  -pitch $::env(GRID_PITCH_MET4) -offset [expr {$::env(GRID_PITCH_MET4) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(GRID_WIDTH) \
  -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: the met5 straps cross each ring's met4 sides
define_pdn_grid -name sram -macro -cells $::env(SRAMS) -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Every supply pin on its net, and each net in one piece
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/4_pdn.odb
