set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set name ${mode}_${corner}
file mkdir $out_dir
file delete $out_dir/$name.rpt $out_dir/$name.boundary.rpt $out_dir/$name.summary

# libraries of one corner, cells and SRAMs
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# both netlists, the tile placed four times, with their parasitics
source [file join [file dirname [info script]] annotation.tcl]
read_flat "flat timing" $tiles

# Drivers without parasitics fail the check, unless the pin drives nothing.
lassign [annotation_gaps "flat timing"] unannotated unloaded partial
if {[llength $partial]} {
  error "flat timing: [lindex $partial 0] is partially annotated"
}

# the top's constraints of the mode, with the tree built
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# whole design
set report [open $out_dir/$name.rpt w]
puts $report "flat ctp_core, mode $mode, corner $corner"
puts $report "unannotated drivers: [llength $unannotated], and $unloaded that drive nothing"
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set tns_setup [sta::total_negative_slack -max]
set tns_hold [sta::total_negative_slack -min]
puts $report [format "setup: worst slack %.3f ns, total negative slack %.3f ns" $worst_setup $tns_setup]
puts $report [format "hold: worst slack %.3f ns, total negative slack %.3f ns" $worst_hold $tns_hold]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  >> $out_dir/$name.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  >> $out_dir/$name.rpt

# registers by side of the tile boundary
set registers [dict create top {} tile {}]
foreach cell [all_registers -cells] {
  if {[regexp {^u_tile[0-3]/} [get_full_name $cell]]} {
    dict lappend registers tile $cell
  } else {
    dict lappend registers top $cell
  }
}
dict for {side cells} $registers {
  if {![llength $cells]} {
    error "flat timing: no $side registers"
  }
}

# paths across the boundary
set lines [list [format "%-12s %-6s %s" path check "worst slack (ns)"]]
foreach {from to} {top tile tile top} {
  set cells_from [dict get $registers $from]
  set cells_to [dict get $registers $to]
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -from $cells_from -to $cells_to -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      error "flat timing: no $check path from $from to $to registers"
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend lines [format "%-12s %-6s %.3f" "$from to $to" $check $slack]
    report_checks -from $cells_from -to $cells_to -path_delay $side -group_path_count 3 \
      -format full_clock_expanded >> $out_dir/$name.boundary.rpt
  }
}

# summary
set lines [linsert $lines 0 [format "%s %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f), %d unannotated drivers" \
  $mode $corner $worst_setup $tns_setup $worst_hold $tns_hold [llength $unannotated]]]
set summary [open $out_dir/$name.summary w]
foreach line $lines {
  puts $summary $line
  puts "flat timing: $line"
}
close $summary

if {[llength $unannotated]} {
  error "flat timing: no parasitics on the nets of [llength $unannotated] drivers, first [lindex $unannotated 0]"
}
if {$worst_setup < 0 || $worst_hold < 0} {
  error [format "flat timing: %s at %s misses, setup %.3f ns, hold %.3f ns" $mode $corner $worst_setup $worst_hold]
}
