source $::env(FLOW_DIR)/common.tcl
load_stage 5_place both
set_routing_layers -signal $signal_layers
set_dont_use $::env(DONT_USE)

# Every port that switches meets a buffer, so that the level above sees one known driver and
# load. Constant ports (scan_en and test_mode under case analysis) get none.
buffer_ports
set block [ord::get_db_block]

# With input_buffers_at_pins, each input buffer stands at its pin, inside the region there if
# there is one.
proc region_at {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {!$input_buffers_at_pins || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^input\d+$} [$buffer getName]]} continue
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  set region [region_at $x $y]
  if {$region ne "NULL"} {
    $region addInst $buffer
  }
}
detailed_placement
estimate_parasitics -placement

# The tree builder would give macros' clock pins a tree of their own, clocked apart from the
# registers, so the pins named in held_clock_pins wait outside it and join a leaf after it.
set held {}
foreach inst [$block getInsts] {
  foreach {pattern pins} $held_clock_pins {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      lappend held $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# clock tree
clock_tree_synthesis -sink_clustering_size $cts_cluster_size
report_clock_skew > $reports/cts_skew.rpt

# the net that a clock net is buffered from, up to the port
proc clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set input [[$driver getInst] findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
  return $net
}

# Each held pin gets a buffer of its own beside it, fed from the nearest leaf of its clock
# that has room under the fanout limit. The buffer keeps the edge at the pin sharp where the
# wire from the leaf has to go round another macro.
set held_count 0
foreach {iterm root} $held {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set sinks [llength [$net getITerms]]
    if {$sinks > $cts_cluster_size || [clock_root $net] ne $root} continue
    set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of [$root getName] has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $held_clock_buffer] "held_clock_buffer_$held_count"]
  set net [odb::dbNet_create $block "held_clock_$held_count"]
  incr held_count
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  $iterm connect $net
  puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [um $best_distance]]
}
if {$held_count} {
  global_connect
  detailed_placement
}

# Port budgets count from the tree's mean arrival once clock_tree_built is set, so the
# constraints are read again before the repair.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_test_ports
estimate_parasitics -placement

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corners cts
report_clock_skew >> $reports/cts_skew.rpt
report_design_area
save_stage 6_cts
