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
# registers, so the pins named in held_clock_pins wait outside it and join the tree after it.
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
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$cts_options

# The trunk of a clock: the chain of buffers and inverters from its port, each with one load, up
# to the tree's first branching, and the net at its end.
proc trunk_chain {net} {
  set chain {}
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  list $chain $net
}

# The tree builder sizes the trunk by its load and may leave small cells there, which delay every
# register of the clock alike. At full drive the mean insertion falls and the skew stays.
foreach port $clock_ports {
  foreach inst [lindex [trunk_chain [[$block findBTerm $port] getNet]] 0] {
    regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind
    set strong [[ord::get_db] findMaster sg13g2_${kind}_16]
    if {[$inst getMaster] ne $strong} {
      puts "cts: [$inst getName] on the root of $port from [[$inst getMaster] getName] to sg13g2_${kind}_16"
      $inst swapMaster $strong
    }
  }
}

# The tree builder cuts the trunk from a clock port to the tree's first branching at its own
# segment length, which puts more stages on it than the full-drive cells need: a stage costs
# every register of the clock its delay. Where trunk_segment_limit is set, stages of the trunk
# are taken out, inverters in pairs so that the polarity stays, down to the fewest that leave no
# wire between kept stages (from the port's buffer on, Manhattan) longer than the limit; of
# those, the choice whose longest wire is shortest. The first stage, the port's buffer, stays.

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc wire_um {a b} {
  um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

if {$trunk_segment_limit > 0} {
  foreach port $clock_ports {
    lassign [trunk_chain [[$block findBTerm $port] getNet]] chain end_net
    set count [llength $chain]
    if {$count < 3} continue
    set places [lmap inst $chain { inst_centre $inst }]
    set ends [lmap iterm [$end_net getITerms] { expr {[$iterm isInputSignal] ? [inst_centre [$iterm getInst]] : [continue]} }]
    set best {}
    # each choice of the stages after the first, as a bit mask of the kept ones
    for {set mask 0} {$mask < (1 << ($count - 1))} {incr mask} {
      set kept [list 0]
      set dropped_inverters 0
      for {set i 1} {$i < $count} {incr i} {
        if {$mask & (1 << ($i - 1))} {
          lappend kept $i
        } elseif {[string match sg13g2_inv_* [[[lindex $chain $i] getMaster] getName]]} {
          incr dropped_inverters
        }
      }
      if {$dropped_inverters % 2} continue
      set longest 0.0
      for {set k 1} {$k < [llength $kept]} {incr k} {
        set longest [expr {max($longest, [wire_um [lindex $places [lindex $kept [expr {$k - 1}]]] [lindex $places [lindex $kept $k]]])}]
      }
      foreach end $ends {
        set longest [expr {max($longest, [wire_um [lindex $places [lindex $kept end]] $end])}]
      }
      if {$longest > $trunk_segment_limit} continue
      if {![llength $best] || [llength $kept] < [lindex $best 0] ||
          ([llength $kept] == [lindex $best 0] && $longest < [lindex $best 1])} {
        set best [list [llength $kept] $longest $kept]
      }
    }
    if {![llength $best] || [lindex $best 0] == $count} {
      puts "cts: trunk of $port kept at $count stages"
      continue
    }
    set kept [lindex $best 2]
    for {set i 1} {$i < $count} {incr i} {
      if {$i in $kept} continue
      set inst [lindex $chain $i]
      set in_net [[$inst findITerm A] getNet]
      set out_iterm [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      set out_net [$out_iterm getNet]
      set loads [lmap iterm [$out_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      [$inst findITerm A] disconnect
      $out_iterm disconnect
      foreach load $loads {
        $load disconnect
        $load connect $in_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
    }
    puts [format "cts: trunk of %s from %d stages to %d, longest wire %.0f um" $port $count [lindex $best 0] [lindex $best 1]]
  }
  estimate_parasitics -placement
}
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

# Each held pin gets a buffer of its own beside it, fed from a net of its clock within
# held_clock_reach that has room under the fanout limit. The pin aims at the mean arrival at the
# clock's registers less held_clock_advance, at the slow corner. The nets whose own arrival is
# nearest to that, less held_clock_delay for the buffer, are tried in turn, each timed at the
# pin, and the first within held_clock_tolerance, else the nearest, is kept. The buffer keeps the
# edge at the pin sharp where the wire has to go round another macro.
estimate_parasitics -placement

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "no register of $clock for the held clock pins"
  }
  expr {$total / $count}
}

proc pin_arrival {iterm} {
  estimate_parasitics -placement
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set held_count 0
foreach {iterm root} $held {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock [[lindex [$root getBTerms] 0] getName]
  set goal [expr {[mean_register_arrival $clock] - $held_clock_advance}]

  set candidates {}
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    if {[llength [$net getITerms]] > $cts_cluster_size || [clock_root $net] ne $root} continue
    set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {[um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]] > $held_clock_reach} continue
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lappend candidates [list [expr {abs($arrival + $held_clock_delay - $goal)}] $net]
  }
  if {![llength $candidates]} {
    error "no net of [$root getName] within $held_clock_reach um has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $held_clock_buffer] "held_clock_buffer_$held_count"]
  set net [odb::dbNet_create $block "held_clock_$held_count"]
  incr held_count
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  $iterm connect $net

  set best NULL
  set tried 0
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$held_clock_trials - 1}]] {
    set source [lindex $candidate 1]
    [$buffer findITerm A] connect $source
    set arrival [pin_arrival $iterm]
    incr tried
    if {$best eq "NULL" || abs($arrival - $goal) < abs($best_arrival - $goal)} {
      set best $source
      set best_arrival $arrival
    }
    [$buffer findITerm A] disconnect
    if {abs($arrival - $goal) <= $held_clock_tolerance} break
  }
  [$buffer findITerm A] connect $best
  puts [format "cts: %s/%s on %s at %.3f ns, for %.3f, %d nets tried" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] $best_arrival $goal $tried]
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
