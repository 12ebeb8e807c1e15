source $::env(FLOW_DIR)/common.tcl
load_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flip-flop is rebuilt as the scan cell under its own name, with the same connections and
# floorplan region, because the masters differ in pins and cannot simply be swapped. SCD stays open until the
# chains are stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $flop_pattern [$master getName]]} continue
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    if {[$scan_master findMTerm $pin] eq "NULL"} {
      error "[$inst getName]: pin $pin of [$master getName] has no twin on $scan_cell"
    }
    lappend connections $pin $net
  }
  set name [$inst getName]
  set region [$inst getRegion]
  dict incr swapped [$master getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
}
dict for {master count} $swapped {
  puts "scan: $count $master became $scan_cell"
}

report_design_area
save_stage 3_scan
