# Scan flip-flops in place of plain ones; the chains are stitched later

read_db $::env(BUILD_DIR)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each plain flip-flop of the kit has a twin with an added scan mux (SCD,
# SCE): dfrtp_1 becomes sdfrtp_1 and edfxtp_1 becomes sedfxtp_1. Both share
# the pins of the plain cell, so the old connections carry over by name.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> kind]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$twin eq "NULL"} {
    error "[$inst getName]: [$master getName] has no scan twin"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  dict incr swapped "[$master getName] -> [$twin getName]"
}

set report [open $::env(REPORT_DIR)/scan.rpt w]
set total 0
dict for {pair count} $swapped {
  puts $report [format "%6d  %s" $count $pair]
  incr total $count
}
puts $report [format "%6d  flip-flops in all" $total]
close $report
puts "Swapped $total flip-flops for their scan twins"

write_db $::env(BUILD_DIR)/3_scan.odb
