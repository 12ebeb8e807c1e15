set clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 7_groute both
free_test_ports
set_routing_layers -signal $signal_layers
set_dont_use $::env(DONT_USE)

# the guides again, from the repaired placement
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# antennas that the router's own cure left
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
for {set round 1} {$antennas > 0 && $round <= $antenna_rounds} {incr round} {
  puts "route: $antennas antenna violations, repair round $round"
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  check_placement
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/route_antenna.rpt]
}
puts "route: $antennas antenna violations"

save_stage 8_route
