set clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 6_cts both
free_test_ports
set_routing_layers -signal $signal_layers
set_dont_use $::env(DONT_USE)

# global route
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners groute_before_repair

# repair on the global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Nets that timing repair made are estimated from the placement until they are routed, and
# some of them go the long way round the SRAMs, so the limits are repaired once more on
# their routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental

# antennas
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_corners groute
report_design_area
save_stage 7_groute
