set clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 6_cts both
free_test_ports
set_routing_layers -signal $signal_layers
set_dont_use $::env(DONT_USE)

# The abstract of a hardened block has no antenna areas, so nets across its edge are guarded
# by a diode beside each of its input pins and beside each gate that it drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master "block_diode_$::diodes"]
  incr ::diodes
  $diode setLocation [dbu $x] [dbu $y]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {![string match $diode_blocks [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      # just outside the block, off the edge that the pin lies on
      set pin [$iterm getBBox]
      set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      set y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      set below [expr {$y - [um [$box yMin]]}]
      set above [expr {[um [$box yMax]] - $y}]
      set y [expr {$below < $above ? [um [$box yMin]] - $diode_offset : [um [$box yMax]] + $diode_offset}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net [um $x] [um $y]
      }
    }
  }
}
if {$diodes} {
  puts "groute: $diodes diodes beside the pins of $diode_blocks"
  global_connect
  detailed_placement
  check_placement
}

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
