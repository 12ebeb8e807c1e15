set clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 9_eco both

# fill, without decaps, whose Metal1 breaks M1.b
filler_placement $fill_cells
global_connect
check_placement

# checks
drt::check_drc -output_file $reports/final_drc.rpt
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
set markers 0
set report [open $reports/final_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $report
puts "finish: $markers router markers, $antennas antenna violations"

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells $fill_cells $level_dir/final.v

# spare cells by group, for the hand-off
set spare_rows {}
set spare_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  lassign [$inst getLocation] x y
  lappend spare_rows [list $group $kind $index [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
}
set spares [open $level_dir/spares.csv w]
puts $spares "name,kind,master,group,x_um,y_um,orient"
foreach row [lsort -integer -index 0 [lsort -dictionary -index 3 $spare_rows]] {
  lassign $row group kind index name master x y orient
  puts $spares [format "%s,%s,%s,%d,%.3f,%.3f,%s" $name $kind $master $group $x $y $orient]
}
close $spares
puts "finish: [llength $spare_rows] spare cells"

# parasitics
read_extraction $level_dir/final
report_corners final
report_clock_skew > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

# area and utilization, fill left out
set block [ord::get_db_block]
lassign [placed_areas $block] cells cell_area macro_area
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set summary [open $reports/final_summary.rpt w]
foreach line [list \
  [format "instances %d, fill left out" $cells] \
  [format "standard cell area %.0f um2" $cell_area] \
  [format "macro area %.0f um2" $macro_area] \
  [format "core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]] \
  [format "utilization %.1f%% of the core beside the macros" [expr {100 * $cell_area / ($core_area - $macro_area)}]] \
  [format "spare cells %d, %.0f um2 with their tie cells" [llength $spare_rows] $spare_area] \
  [format "utilization without the spares %.1f%%" [expr {100 * ($cell_area - $spare_area) / ($core_area - $macro_area)}]] \
  [format "router markers %d" $markers] \
  [format "antenna violations %d" $antennas]] {
  puts "finish: $line"
  puts $summary $line
}
close $summary

if {$markers || $antennas} {
  error "the routed layout has $markers router markers and $antennas antenna violations"
}
