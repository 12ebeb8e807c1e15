set clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 8_route both
free_test_ports
set_routing_layers -signal $signal_layers
set_dont_use $::env(DONT_USE)

# limits on the extracted routes, with the slow corner's capacitance as sign-off extracts it
read_extraction $level_dir/8_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits_before.rpt

# The detailed router takes some nets from the channels between the SRAMs the long way round,
# which their global routes did not foretell. Their drivers are sized or buffered, and hold is
# repaired again, here, and only the nets that changed are routed again.
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
proc cell_list {} {
  lmap inst [[ord::get_db_block] getInsts] { list [$inst getName] [[$inst getMaster] getName] }
}
global_route
set cells_before [cell_list]
global_route -start_incremental
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0

proc place_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master "eco_diode_$::diodes"]
  incr ::diodes
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# A diode beside each pin that OpenROAD's antenna check of the routed nets found over a ratio,
# just outside the block where the pin is a block's.
set violations {}
set report [open $::env(ANTENNA_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    set current $pin
  } elseif {[string match *VIOLATED* $line]} {
    dict set violations $current 1
  }
}
close $report
foreach pin [dict keys $violations] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin in the layout"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    set offset [dbu $diode_offset]
    set sides [list \
      [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $offset - [$diode_master getHeight]}]] \
      [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $offset}]] \
      [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $offset - [$diode_master getWidth]}] $y] \
      [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $offset}] $y]]
    lassign [lindex [lsort -stride 2 -integer -index 0 $sides] 1] x y
  }
  place_diode [$iterm getNet] $x $y
}
puts "eco: $diodes diodes for the antenna report's pins"

# A route from outside may reach an input pin on any layer, so a pin whose metal inside the
# block already runs over the kit's cumulative ratio, as the block's abstract gives it, gets a
# diode beside it, which the abstract then shows as diffusion area. With diode_every_input,
# every input gets one, so that the level above may route any length of metal to it.
source $::env(FLOW_DIR)/lef_antenna.tcl
set abstract $level_dir/9_eco_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set pin_diodes 0
set exposed [antenna_exposed_pins $abstract $::env(TECH_LEF)]
if {$diode_every_input} {
  set exposed_ratio {}
  foreach figures $exposed {
    dict set exposed_ratio [dict get $figures pin] [dict get $figures metal_ratio]
  }
  set exposed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set ratio [expr {[dict exists $exposed_ratio [$bterm getName]] ? [dict get $exposed_ratio [$bterm getName]] : 0.0}]
    lappend exposed [dict create pin [$bterm getName] metal_ratio $ratio]
  }
}
foreach figures $exposed {
  set bterm [$block findBTerm [dict get $figures pin]]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  place_diode [$bterm getNet] $x $y
  incr pin_diodes
  if {[dict get $figures metal_ratio] > 0} {
    puts [format "eco: diode at input %s, metal %.1f times its gate area" [dict get $figures pin] [dict get $figures metal_ratio]]
  }
}
puts "eco: $pin_diodes diodes at input pins"

# Timing repair may take out the buffer that buffer_ports put behind an input, where the path has
# slack to spare (ring_shift at the top, once). Such an input gets a buffer beside its pin again,
# since sign-off wants one at every port that switches.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set unbuffered 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^sg13g2_(buf|inv|dlygate|antenna|slgcp|lgcp)} [$master getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "port_buffer_$port_buffers"]
  set buffered [odb::dbNet_create $block "port_buffer_${port_buffers}_net"]
  incr port_buffers
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  $buffer setLocation [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  puts "eco: buffer at input [$bterm getName]"
}
if {$diodes || $port_buffers} {
  global_connect
}

# The nets that the limits call to be buffered here are long routed ones, and their new nets
# have no extracted wires until the router has run, so the setup check below reads them as
# short. A minimum buffer at the head of such a net left an SRAM address 1.3 ns slower than the
# check saw in one layout of the study, so the smallest buffers are left out here.
set_dont_use [concat $::env(DONT_USE) $eco_dont_use]
read_resistance $level_dir/8_route $eco_limit_resistance
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
read_resistance $level_dir/8_route 1

# Buffers that the limits called for are sized for timing as well, where setup is short of the
# margin on the extracted routes.
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $hold_margin

# A buffer that a repair of the limits put on a net into inputs of SRAMs alone is moved beside
# those inputs. The repair places it by its driver and reads its new net as short, since that
# has no extracted wire yet; routed, such a wire into two stacked SRAMs went round one of them,
# and the two address pins came 0.02 ns over their slew limit at the fast corner in sign-off's
# extraction. Placement then moves each buffer to the nearest free site, and the router wires
# its nets again.
set moved {}
foreach inst [$block getInsts] {
  if {![regexp {^load_slew\d+$} [$inst getName]] || [$inst isFixed]} continue
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
  set loads [lmap iterm [[[lindex $outputs 0] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {![llength $loads]} continue
  set sram_loads 1
  set x 0
  set y 0
  foreach load $loads {
    if {![string match $sram_masters [[[$load getInst] getMaster] getName]]} {
      set sram_loads 0
      break
    }
    set box [$load getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$sram_loads} continue
  set core [$block getCoreArea]
  set x [expr {min(max($x / [llength $loads], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y / [llength $loads], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  lassign [$inst getLocation] old_x old_y
  set distance [um [expr {abs($x - $old_x) + abs($y - $old_y)}]]
  if {$distance <= $sram_buffer_reach} continue
  $inst setLocation $x $y
  lappend moved [$inst getName]
  puts [format "eco: %s beside its %d SRAM input(s), %.0f um away" [$inst getName] [llength $loads] $distance]
}

# Only new and resized cells are placed: every other cell is locked meanwhile.
foreach cell $cells_before {
  set unchanged($cell) 1
}
set kept {}
foreach inst [$block getInsts] {
  if {[info exists unchanged([list [$inst getName] [[$inst getMaster] getName]])]
      && [$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# A layout that the repair left as it was is not routed again.
if {[cell_list] ne $cells_before || [llength $moved]} {
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
  puts "eco: [expr {[llength [cell_list]] - [llength $cells_before]}] cells added, $antennas antenna violations"
} else {
  puts "eco: nothing to repair"
}

save_stage 9_eco
