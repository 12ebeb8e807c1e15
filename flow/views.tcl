# The views carry the routed level's clock tree, so clocks are propagated and port budgets
# count from the tree.
set clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set views $level_dir/views
file mkdir $views

# write_timing_model counts the port's driving cell into every arc, so the views are written
# from a copy of the constraints without it
set source_sdc [open $::env(SDC_FILE)]
set view_sdc $views/${design}_views.sdc
set copy [open $view_sdc w]
foreach line [split [read $source_sdc] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source_sdc
close $copy

foreach lib $::env([dict get {slow LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}
read_db $level_dir/final.odb
read_sdc $view_sdc
source $platform/setRC.tcl
read_spef $level_dir/final_$corner.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
