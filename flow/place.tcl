source $::env(FLOW_DIR)/common.tcl
load_stage 4_pdn
set_routing_layers -signal $signal_layers
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]

# Diodes beside the input ports that the settings name, fixed on the nearest free site of the
# nearest row before the logic is placed.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set pin_diodes 0
set taken {}
if {[llength $pin_diode_ports]} {
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc site_taken {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  if {![llength [lmap pattern $pin_diode_ports { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {min(max($pin_x, [$row_box xMin]), [$row_box xMax] - [$diode_master getWidth])}]
    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}]
    set y [$row_box yMin]
    set distance [expr {abs($x - $pin_x) + abs($y + [$diode_master getHeight] / 2 - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y $site [$row_box xMax] [$row getOrient]]
    }
  }
  lassign $best distance x y site row_end orient
  set diode [odb::dbInst_create $block $diode_master "pin_diode_$pin_diodes"]
  incr pin_diodes
  $diode setOrient $orient
  set width [$diode_master getWidth]
  set height [$diode_master getHeight]
  while {[site_taken $x $y [expr {$x + $width}] [expr {$y + $height}]] && $x + $width + $site <= $row_end} {
    set x [expr {$x + $site}]
  }
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  $diode setLocation $x $y
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect [$bterm getNet]
}
if {$pin_diodes} {
  global_connect
  puts "place: $pin_diodes diodes at input ports"
}

# global placement
global_placement -timing_driven -density $place_density

# scan chains by location
proc clock_port {iterm} {
  set start [$iterm getNet]
  if {[info exists ::clock_of_net($start)]} {
    return $::clock_of_net($start)
  }
  set port ""
  set net $start
  while {$net ne "NULL" && $port eq ""} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return [set ::clock_of_net($start) $port]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# The chain's end is taken off its net. What drove that net alone (the tie cell that held a
# scan output low, or buffers that placement put behind an input) is removed.
proc release_target {target} {
  if {[string first / $target] >= 0} {
    lassign [split $target /] inst_name pin
    set term [[$::block findInst $inst_name] findITerm $pin]
  } else {
    set term [$::block findBTerm $target]
  }
  set net [$term getNet]
  if {$net ne "NULL"} {
    $term disconnect
  }
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks]} break
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    odb::dbNet_destroy $net
    set net NULL
    foreach driver $drivers {
      set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $inputs] > 1} {
        error "$target was driven by [$driver getName], which is no tie cell or buffer"
      }
      if {[llength $inputs]} {
        set net [[lindex $inputs 0] getNet]
      }
      odb::dbInst_destroy $driver
    }
  }
  return $term
}

# spare flip-flops join the chains like the rest
source $::env(FLOW_DIR)/spares.tcl
spare_flops

set domains [dict create]
foreach inst [$block getInsts] {
  # timing-driven placement may have resized some of them
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
set chain_clocks [lsort -unique [lmap {clock input output} $scan_chains { set clock }]]
dict for {clock insts} $domains {
  puts "scan: [llength $insts] flip-flops on clock port '$clock'"
  if {$clock ni $chain_clocks} {
    error "no scan chain for the flip-flops on clock port '$clock'"
  }
}

foreach clock $chain_clocks {
  if {![dict exists $domains $clock]} {
    error "no scan flip-flops on $clock"
  }

  # vertical bands, up and down in turn
  set band [dbu $scan_band]
  set ordered [lsort -command [list apply {{band a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    set column_a [expr {$ax / $band}]
    set column_b [expr {$bx / $band}]
    if {$column_a != $column_b} { return [expr {$column_a - $column_b}] }
    if {$column_a % 2} { return [expr {$by - $ay}] }
    return [expr {$ay - $by}]
  }} $band] [dict get $domains $clock]]

  set chains [lmap {chain_clock input output} $scan_chains { expr {$chain_clock eq $clock ? [list $input $output] : [continue]} }]
  set count [llength $chains]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] input output
    set members [lrange $ordered [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    # a synchronizer's first stage may go metastable, so it never ends a chain
    set names [lmap inst $members { string map {\\ {}} [$inst getName] }]
    for {set last [expr {[llength $members] - 1}]} {[string match $sync_first_stage [lindex $names $last]]} {incr last -1} {}
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set end [release_target $output]
    set scan_input [$block findBTerm $input]
    set previous [$scan_input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $input]
      $scan_input connect $previous
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    $end connect $previous
    puts "scan: chain $input to $output on $clock, [llength $members] flip-flops"
  }
}

# constant and scan enable nets
# A tie cell drives thousands of reset pins of the flip-flops without a reset, and scan_en every
# scan enable. Placement buffered both by its own rules, which left about a third more cells than
# the fanout limit needs (tile: 615 on the tie net and 800 on scan_en, for 438 and 582). Each such
# net is taken back to its loads and rebuilt: a tie cell for each group of loads, and a tree of
# buffers for scan_en, the groups taken in bands by location. Tied inputs of macros are grouped
# apart, by macro and along its pin edge.
proc is_repair_buffer {inst} {
  regexp {^(rebuffer|fanout|load_slew|split)\d} [$inst getName]
}

proc input_iterms {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# the loads behind the buffers of a net, with the buffers removed
proc collapse_buffers {net} {
  set loads {}
  set removed 0
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending current inversions]
    foreach iterm [input_iterms $current] {
      set inst [$iterm getInst]
      if {![is_repair_buffer $inst]} {
        if {$inversions % 2} {
          error "[$inst getName] is behind an odd number of inverters on [$net getName]"
        }
        lappend loads $iterm
        continue
      }
      set inverting [string match *inv* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$inversions + $inverting}]
        }
      }
    }
  }
  foreach iterm $loads {
    set old [$iterm getNet]
    if {$old ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  # buffers left without loads go, with their nets, from the loads up
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$::block getInsts] {
      if {![is_repair_buffer $inst]} continue
      set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      set out_net [$output getNet]
      if {$out_net ne "NULL" && ([llength [input_iterms $out_net]] || [llength [$out_net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$out_net ne "NULL"} {
        odb::dbNet_destroy $out_net
      }
      incr removed
      set changed 1
    }
  }
  return [list $loads $removed]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# loads in vertical bands, up and down in turn, cut into groups of at most group_size
proc location_groups {iterms band group_size} {
  set keyed [lmap iterm $iterms {
    lassign [iterm_location $iterm] x y
    set column [expr {$x / $band}]
    list $column [expr {$column % 2 ? -$y : $y}] $iterm
  }]
  set ordered [lmap row [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $row 2 }]
  set groups {}
  for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
    lappend groups [lrange $ordered $first [expr {$first + $group_size - 1}]]
  }
  return $groups
}

# A new cell in the middle of its loads, which it drives on a net of its own. The net's name
# differs from the cell's, since a reader of the SPEF takes the node name:N for a pin of the cell.
proc drive_group {group master_name output_pin name} {
  set xs [lmap iterm $group { lindex [iterm_location $iterm] 0 }]
  set ys [lmap iterm $group { lindex [iterm_location $iterm] 1 }]
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  $cell setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  [$cell findITerm $output_pin] connect $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  return $cell
}

# A macro's pins all share the middle of the macro as their location in location_groups, so
# these are taken by their own shapes, each macro's pins in order along its edge. The runs are
# cut where they keep the widest run least, since the pins are not evenly spaced: the two-port
# SRAM's 34 tied-high pins are two runs of 16 byte masks, 166 um apart, and its two delay pins
# in the gap.
proc macro_pin_groups {iterms group_size} {
  set pins_of [dict create]
  foreach iterm $iterms {
    dict lappend pins_of [[$iterm getInst] getName] $iterm
  }
  set groups {}
  dict for {macro pins} $pins_of {
    set keyed [lmap iterm $pins {
      set box [$iterm getBBox]
      list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] $iterm
    }]
    set xs [lmap row $keyed { lindex $row 0 }]
    set ys [lmap row $keyed { lindex $row 1 }]
    set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lsort -integer -index $along $keyed]
    set places [lmap row $keyed { lindex $row $along }]
    set total [llength $keyed]
    set count [expr {($total + $group_size - 1) / $group_size}]

    # widest[runs,end]: the least widest run over the first end pins in that many runs
    array unset widest
    array unset first
    set widest(0,0) 0
    for {set runs 1} {$runs <= $count} {incr runs} {
      for {set end $runs} {$end <= $total} {incr end} {
        for {set start [expr {max($runs - 1, $end - $group_size)}]} {$start < $end} {incr start} {
          set before [expr {$runs - 1}],$start
          if {![info exists widest($before)]} continue
          set width [expr {max($widest($before), [lindex $places $end-1] - [lindex $places $start])}]
          if {![info exists widest($runs,$end)] || $width < $widest($runs,$end)} {
            set widest($runs,$end) $width
            set first($runs,$end) $start
          }
        }
      }
    }
    set macro_groups {}
    for {set runs $count; set end $total} {$runs > 0} {incr runs -1} {
      set start $first($runs,$end)
      set macro_groups [linsert $macro_groups 0 [lmap row [lrange $keyed $start $end-1] { lindex $row 2 }]]
      set end $start
    }
    lappend groups {*}$macro_groups
  }
  return $groups
}

# the tie cell just outside the macro's halo, across the nearest edge from the middle of its pins
proc place_at_macro_edge {cell group} {
  set macro [[[lindex $group 0] getInst] getBBox]
  set boxes [lmap iterm $group { $iterm getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set width [[$cell getMaster] getWidth]
  set height [[$cell getMaster] getHeight]
  set x [expr {($x0 + $x1 - $width) / 2}]
  set y [expr {($y0 + $y1 - $height) / 2}]
  set gap [dbu $::macro_halo]
  set edges [list \
    [list [expr {$y0 - [$macro yMin]}] $x [expr {[$macro yMin] - $gap - $height}]] \
    [list [expr {[$macro yMax] - $y1}] $x [expr {[$macro yMax] + $gap}]] \
    [list [expr {$x0 - [$macro xMin]}] [expr {[$macro xMin] - $gap - $width}] $y] \
    [list [expr {[$macro xMax] - $x1}] [expr {[$macro xMax] + $gap}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  $cell setLocation $x $y
}

set tie_count 0
set macro_ties {}
set ties [lmap inst [$block getInsts] { expr {[dict exists $tie_cells [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach inst $ties {
  set master [[$inst getMaster] getName]
  set pin [dict get $tie_cells $master]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} continue
  lassign [collapse_buffers $net] loads removed
  if {[llength $loads] <= $fanout_limit} continue
  set cell_loads {}
  set macro_loads {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_loads $iterm
    } else {
      lappend cell_loads $iterm
    }
  }
  foreach group [location_groups $cell_loads [dbu $tie_band] $fanout_limit] {
    drive_group $group $master $pin "tie_group_$tie_count"
    incr tie_count
  }

  # Repair parts every shared tie cell that reaches a macro into one tie cell a pin, which no
  # limit asks for, so these groups are held from repair.
  foreach group [macro_pin_groups $macro_loads $fanout_limit] {
    set tie [drive_group $group $master $pin "macro_tie_[llength $macro_ties]"]
    place_at_macro_edge $tie $group
    $tie setDoNotTouch 1
    [[$tie findITerm $pin] getNet] setDoNotTouch 1
    lappend macro_ties $tie
  }

  # a port on the net keeps the first tie cell
  if {![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "place: [llength $loads] loads of $master ([llength $macro_loads] at macros), $removed buffers removed,\
    [expr {$tie_count + [llength $macro_ties]}] tie cells so far"
}

set enable_net [[$block findBTerm scan_en] getNet]
lassign [collapse_buffers $enable_net] loads removed
set level 0
set buffers 0
set tree {}
while {[llength $loads] > $fanout_limit} {
  set inputs {}
  foreach group [location_groups $loads [dbu $scan_band] $fanout_limit] {
    set buffer [drive_group $group [expr {$level ? $scan_enable_buffer : $scan_enable_leaf}] X "scan_enable_buffer_$buffers"]
    lappend tree $buffer
    [$buffer findITerm A] connect $enable_net
    lappend inputs [$buffer findITerm A]
    incr buffers
  }
  set loads $inputs
  incr level
}
puts "place: scan_en rebuilt as $buffers buffers in $level levels, $removed buffers removed"
global_connect

# Timing repair removed part of the tree again, and fanout repair then split its groups anew.
foreach buffer $tree {
  [[$buffer findITerm X] getNet] setDoNotTouch 1
  $buffer setDoNotTouch 1
}

spare_gates
global_connect

# legal placement
# The constraints hold scan_en at 0, and repair leaves a constant net as it is. It is released
# for the repair so that its thousands of scan enables get a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# every tied macro input within reach of its tie cell
set farthest 0
foreach tie $macro_ties {
  set box [$tie getBBox]
  set tie_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set tie_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [input_iterms [[$tie findITerm [dict get $tie_cells [[$tie getMaster] getName]]] getNet]] {
    set pin [$iterm getBBox]
    set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $tie_x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $tie_y)}]
    if {$distance > [dbu $macro_tie_reach]} {
      error "[$tie getName] is [format %.1f [um $distance]] um from [[$iterm getInst] getName]/[[$iterm getMTerm] getName],\
        beyond $macro_tie_reach um"
    }
    set farthest [expr {max($farthest, $distance)}]
  }
}
if {[llength $macro_ties]} {
  puts "place: [llength $macro_ties] tie cells at macro inputs, the farthest input [format %.1f [um $farthest]] um away"
}

# later legal placements would move them from their pins
foreach tie $macro_ties {
  $tie setPlacementStatus FIRM
}

source $::env(FLOW_DIR)/checks.tcl

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_paths.rpt
lassign [placed_areas $block] cells cell_area macro_area
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set summary [open $reports/place_summary.rpt w]
foreach line [list \
  [format "worst setup slack %.3f ns" [sta::worst_slack -max]] \
  [format "total negative slack %.3f ns" [sta::total_negative_slack -max]] \
  [format "instances %d" [llength [$block getInsts]]] \
  [format "standard cell area %.0f um2" $cell_area] \
  [format "macro area %.0f um2" $macro_area] \
  [format "core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]] \
  [format "utilization %.1f%% of the core beside the macros" [expr {100 * $cell_area / ($core_area - $macro_area)}]]] {
  puts "place: $line"
  puts $summary $line
}
close $summary

save_stage 5_place
