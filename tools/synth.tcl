set design $::env(DESIGN)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_thread_count $::env(THREADS)

# libraries, macros last
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# sign-off's rtl check pairs registers by name, so none may be joined or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# every scan output gets its own tie cell, which the stitch replaces
set_tie_cells -per_port

# element names survive for the floorplan guides
if {$::env(KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(KEEP_MODULES)
}

set blackboxes {}
foreach module $::env(BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $design {*}$blackboxes {*}$::env(RTL_FILES)
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC_HELPER)] $::env(SDC_FILE)

# an always-enabled gate would be swept otherwise
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -effort medium
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_delay max -group_path_count 5 > $reports/synth_paths.rpt
write_netlist -flat -paths $::env(NETLIST)
