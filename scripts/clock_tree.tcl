set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set name ${level}_${corner}
file mkdir $out_dir
file delete $out_dir/$name.table $out_dir/$name.skew.rpt

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# the routed database of one level, or both netlists read flat
source [file join [file dirname [info script]] annotation.tcl]
if {$level eq "flat"} {
  read_flat "clock tree" $tiles
} else {
  read_db $::env(DB_FILE)
  read_spef $::env(SPEF_FILE)
}

# every driver that has a load must have parasitics
lassign [annotation_gaps "clock tree"] loaded unloaded partial
if {[llength $loaded] + [llength $partial]} {
  error "clock tree: [expr {[llength $loaded] + [llength $partial]}] drivers without parasitics"
}

set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# insertion delay of each register, midway between early and late
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock tree: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# The timer marks the tile as a macro but not the SRAMs, which its Liberty calls memories.
proc is_register {cell} {
  set ref [get_property $cell ref_name]
  expr {![get_property $cell is_macro] && ![string match RM_IHPSG13_* $ref] && $ref ni $::clock_gate_cells}
}

proc statistics {values} {
  set count [llength $values]
  if {!$count} {
    error "clock tree: an empty group of registers"
  }
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  list $count $minimum [expr {[tcl::mathop::+ {*}$values] / $count}] $maximum
}

# registers on port paths, as the port budgets count them
set port_registers {}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    lappend data_inputs $port
  }
}
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

# Sign-off holds port registers within 2% of the period or 300 ps of the mean, and within
# 3% or 500 ps at a level with macros, which the top has.
set has_macros [expr {$level ne "ctp_tile"}]
set rows {}
set failed {}
foreach clock {clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  if {$has_macros} {
    set limit [expr {max(0.03 * $period, 0.5)}]
  } else {
    set limit [expr {max(0.02 * $period, 0.3)}]
  }

  # the top's delay to each tile's clock pin
  set tile_pins {}
  if {$level ne "ctp_tile"} {
    foreach tile $tiles {
      set pin [get_pins -quiet $tile/$clock]
      if {$pin eq ""} {
        error "clock tree: no pin $tile/$clock"
      }
      dict set tile_pins $tile [insertion $pin]
    }
  }

  # registers of the clock, without clock gates, SRAMs and tiles
  set groups [dict create all {}]
  set ports {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![is_register $cell]} continue
    set cell_name [get_full_name $cell]
    set delay [insertion $pin]
    dict lappend groups all $delay
    if {$level eq "flat"} {
      set group top
      regexp {^(u_tile[0-3])/} $cell_name -> group
      dict lappend groups $group $delay
    }
    if {[dict exists $port_registers $cell_name]} {
      lappend ports $delay
    }
  }
  foreach {group values} $groups {
    lassign [statistics $values] count minimum mean maximum
    set row [format "%-8s %-5s %-8s %-8s %6d %7.3f %7.3f %7.3f %7.3f" \
      $level $corner $clock $group $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
    if {[dict exists $tile_pins $group]} {
      set pin_delay [dict get $tile_pins $group]
      append row [format "   pin %.3f, inside %.3f" $pin_delay [expr {$mean - $pin_delay}]]
    }
    lappend rows $row
  }
  if {$level eq "ctp_core"} {
    dict for {tile pin_delay} $tile_pins {
      lappend rows [format "%-8s %-5s %-8s %-8s %6s %7.3f" $level $corner $clock $tile pin $pin_delay]
    }
  }

  # Read flat, the top's constraints take the mean of the tiles' registers too, so the
  # port registers are held there against the flat mean.
  lassign [statistics [dict get $groups all]] count minimum mean maximum
  set deviation 0.0
  foreach delay $ports {
    set deviation [expr {max($deviation, abs($delay - $mean))}]
  }
  set verdict report
  if {$level eq "flat"} {
    set verdict [expr {$deviation <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      lappend failed $clock
    }
  }
  lappend rows [format "%-8s %-5s %-8s %-8s %6d  off the mean %.3f, limit %.3f, %s" \
    $level $corner $clock ports [llength $ports] $deviation $limit $verdict]
}

# SRAM clock pins against the mean of their clock's registers
if {$level eq "ctp_core"} {
  foreach clock {clk ring_clk} {
    set delays {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {![is_register $cell]} continue
      lappend delays [insertion $pin]
    }
    lassign [statistics $delays] count minimum mean maximum
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
      set delay [insertion $pin]
      lappend rows [format "%-8s %-5s %-8s sram %7.3f, %+.3f from the mean  %s" \
        $level $corner $clock $delay [expr {$delay - $mean}] [get_full_name $pin]]
    }
  }
}

# tree cells by depth from the clock port
if {$level ne "flat"} {
  set block [ord::get_db_block]
  foreach clock {clk ring_clk} {
    set nets [list [[$block findBTerm $clock] getNet]]
    for {set depth 1} {[llength $nets] && $depth < 40} {incr depth} {
      set next {}
      set cells [dict create]
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master] || [string match spare_* [$inst getName]]} continue
          dict incr cells $master
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      if {![dict size $cells]} break
      set summary [join [lmap {master count} $cells { format "%d %s" $count [string map {sg13g2_ {}} $master] }] ", "]
      lappend rows [format "%-8s %-5s %-8s depth %2d: %s" $level $corner $clock $depth $summary]
      set nets $next
    }
  }
}

# path skew as the timer gives it, with uncertainty and CRPR
report_clock_skew -setup -digits 3 > $out_dir/$name.skew.rpt
report_clock_skew -hold -digits 3 >> $out_dir/$name.skew.rpt
set skews {}
set clock ""
set report [open $out_dir/$name.skew.rpt]
while {[gets $report line] >= 0} {
  regexp {^Clock (\S+)} $line -> clock
  if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> value check]} {
    lappend skews "$clock $check $value"
  }
}
close $report
if {[llength $skews] != 4} {
  error "clock tree: read [llength $skews] of 4 skews from report_clock_skew"
}
lappend rows "$level $corner skew (ns): [join $skews {, }]"

set table [open $out_dir/$name.table w]
foreach row $rows {
  puts $table $row
  puts "clock tree: $row"
}
close $table
if {[llength $failed]} {
  error "clock tree: port registers of $failed off the flat mean by more than the limit"
}
