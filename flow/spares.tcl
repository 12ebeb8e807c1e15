# Spare cells for metal-only changes, in groups named spare_<group>_<kind>_<k>. Flip-flops and
# their clock gates come first, so that the scan chains and the scan_en tree take them in as
# registers. Gates, diodes and their tie cells come after the chains and the tie nets are rebuilt,
# fixed and kept from repair.

set spare_groups {}

proc spare_box_free {x0 y0 x1 y1} {
  foreach box $::spare_taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# the rows that cover x0..x1 at y, as {row_bottom row_top orient}
proc spare_row_at {x0 x1 y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return [list [$box yMin] [$box yMax] [$row getOrient]]
    }
  }
  return ""
}

# Slots for the cells of one group, row by row from a bottom row, each row at most the group's
# width. Returns {distance slots}, or "" where the rows there can't hold the group.
proc spare_slots_at {row x_target y_target} {
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set width [dbu $::spare_group_width]
  set x [expr {$x_target - $width / 2}]
  set x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - $width)}]
  set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}]
  if {$x < [$row_box xMin]} {
    return ""
  }
  set y [$row_box yMin]
  set slots {}
  set left $x
  set rows 1
  set row_info [spare_row_at $x [expr {$x + $width}] $y]
  foreach master_name $::spare_masters {
    set master [[ord::get_db] findMaster $master_name]
    if {$left + [$master getWidth] > $x + $width} {
      set y [lindex $row_info 1]
      set row_info [spare_row_at $x [expr {$x + $width}] $y]
      set left $x
      incr rows
    }
    if {$row_info eq ""} {
      return ""
    }
    lappend slots [list $left $y [lindex $row_info 2]]
    set left [expr {$left + [$master getWidth]}]
  }
  set top [lindex $row_info 1]
  if {![spare_box_free $x [$row_box yMin] [expr {$x + $width}] $top]} {
    return ""
  }
  set distance [expr {hypot($x + $width / 2 - $x_target, ([$row_box yMin] + $top) / 2 - $y_target)}]
  return [list $distance $slots [list $x [$row_box yMin] [expr {$x + $width}] $top]]
}

# the free place for a group nearest a point, among rows within span of it
proc spare_site {x_target y_target span} {
  set best ""
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - $y_target) > $span} continue
    if {[$row_box xMax] - [$row_box xMin] < [dbu $::spare_group_width]} continue
    set found [spare_slots_at $row $x_target $y_target]
    if {$found ne "" && ($best eq "" || [lindex $found 0] < [lindex $best 0])} {
      set best $found
    }
  }
  return $best
}

proc spare_reserve {found} {
  lassign $found distance slots box
  lappend ::spare_taken $box
  lappend ::spare_groups [dict create slots $slots \
    x [expr {([lindex $box 0] + [lindex $box 2]) / 2}] y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
  return [expr {[llength $::spare_groups] - 1}]
}

# Points that spares must reach: every row, sampled at half a bin, and the ports. Cells that
# later steps add or move (the clock tree, repair, legal placement) then stay within reach. Rows
# narrower than a group (the top's channels between tiles) are left out, since no group fits
# there and placement leaves them empty.
proc spare_points {} {
  set step [expr {[dbu $::spare_bin] / 2}]
  set points {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box dx] < [dbu $::spare_group_width]} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
      lappend points [list $x $y]
    }
    lappend points [list [$box xMax] $y]
  }
  foreach bterm [$::block getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# the released reset of the nearest register on a clock, past any synchronizer
proc spare_reset_net {clock x y} {
  set best NULL
  set best_distance 0
  foreach inst $::spare_domain_flops($clock) {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL" || [string match $::spare_reset_exclude [$inst getName]]} continue
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $::tie_cells [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "spares: no released reset on $clock"
  }
  return $best
}

# Groups are chosen from places on a grid, each time the place that reaches the most of the rows
# and ports still out of reach, until none is left. Points are counted in square bins, a bin
# reached when all of its points are, with a margin for the group's own size.
proc spare_plan {} {
  set core [$::block getCoreArea]
  set bin [dbu $::spare_bin]
  set inner [expr {[dbu $::spare_reach] - [dbu $::spare_reach_margin]}]
  foreach point [spare_points] {
    lassign $point x y
    set key [expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]
    if {[info exists bounds($key)]} {
      lassign $bounds($key) x0 y0 x1 y1
      set bounds($key) [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    } else {
      set bounds($key) [list $x $y $x $y]
    }
  }

  # places on the grid where a group fits near by, and the bins that each reaches
  set pitch [dbu $::spare_pitch]
  set candidates {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set found [spare_site $x $y $pitch]
      if {$found eq "" || [lindex $found 0] > $pitch} continue
      set box [lindex $found 2]
      set cx [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
      set cy [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
      set index [llength $candidates]
      lappend candidates [list $x $y]
      set count($index) 0
      foreach key [array names bounds] {
        lassign $bounds($key) x0 y0 x1 y1
        if {hypot(max(abs($cx - $x0), abs($cx - $x1)), max(abs($cy - $y0), abs($cy - $y1))) <= $inner} {
          lappend reaches($key) $index
          incr count($index)
        }
      }
    }
  }
  foreach key [array names bounds] {
    if {![info exists reaches($key)]} {
      lassign $bounds($key) x0 y0
      error "spares: no place on the grid reaches the cells near [um $x0] [um $y0] um"
    }
  }

  # the place that reaches most, until every bin is reached
  set left [array size bounds]
  while {$left} {
    set best ""
    foreach index [array names count] {
      if {$best eq "" || $count($index) > $count($best) || ($count($index) == $count($best) && $index < $best)} {
        set best $index
      }
    }
    lassign [lindex $candidates $best] x y
    set found [spare_site $x $y $pitch]
    if {$found eq ""} {
      error "spares: the place at [um $x] [um $y] um is taken"
    }
    spare_reserve $found
    set cx [dict get [lindex $::spare_groups end] x]
    set cy [dict get [lindex $::spare_groups end] y]
    unset count($best)
    set reached 0
    foreach key [array names bounds] {
      lassign $bounds($key) x0 y0 x1 y1
      if {hypot(max(abs($cx - $x0), abs($cx - $x1)), max(abs($cy - $y0), abs($cy - $y1))) > $inner} continue
      foreach index $reaches($key) {
        if {[info exists count($index)]} {
          incr count($index) -1
        }
      }
      unset bounds($key)
      incr left -1
      incr reached
    }
    if {!$reached} {
      error "spares: the group at [um $cx] [um $cy] um reaches no bin left"
    }
  }
  puts "spares: [llength $::spare_groups] groups, from [llength $candidates] places on a $::spare_pitch um grid"
}

# Groups and their flip-flops, after global placement and before the chains are stitched.
proc spare_flops {} {
  set core [$::block getCoreArea]
  set ::spare_taken {}
  foreach inst [$::block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  spare_plan

  # registers by clock port, for their released reset and for the ring's reach
  foreach clock [dict values $::spare_flop_kinds] {
    set ::spare_domain_flops($clock) {}
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {[info exists ::spare_domain_flops($clock)]} {
      lappend ::spare_domain_flops($clock) $inst
    }
  }

  set reach [dbu $::spare_reach]
  set scan_enable [[$::block findBTerm scan_en] getNet]
  set flops 0
  set gates 0
  for {set group 0} {$group < [llength $::spare_groups]} {incr group} {
    set record [lindex $::spare_groups $group]
    set gx [dict get $record x]
    set gy [dict get $record y]
    set tie ""
    set count 0
    array unset gate
    foreach kind $::spare_kinds master_name $::spare_masters slot [dict get $record slots] {
      if {![dict exists $::spare_flop_kinds $kind]} continue
      set clock [dict get $::spare_flop_kinds $kind]

      # flip-flops of a clock other than the first only near that clock's registers
      if {$clock ne [lindex [dict values $::spare_flop_kinds] 0]} {
        set near 0
        foreach inst $::spare_domain_flops($clock) {
          lassign [$inst getLocation] fx fy
          if {hypot($fx - $gx, $fy - $gy) <= $reach} {
            set near 1
            break
          }
        }
        if {!$near} continue
      }
      if {$tie eq ""} {
        set tie_slot [lindex [lmap tie_kind $::spare_kinds place [dict get $record slots] { expr {$tie_kind eq "tie" ? $place : [continue]} }] 0]
        set tie [spare_cell $group tie $::spare_tie_master $tie_slot FIRM]
        set tie_net [odb::dbNet_create $::block "[$tie getName]_net"]
        [$tie findITerm $::spare_tie_pin] connect $tie_net
      }
      set clock_net [[$::block findBTerm $clock] getNet]

      # Flip-flops of a gated clock take it through the group's own clock gate, which SCE opens
      # for the chains to shift. GATE reads the first flip-flop's Q, which the reset and the tied D
      # hold low, so the gate shuts itself one cycle after a shift at the latest. A constant on GATE
      # would stop the clock at the gate for the timer in every mode, and the shift paths through
      # the spares would go untimed. A change opens the gate by tying GATE high in metal.
      set gate_kind ""
      dict for {candidate gated_clock} $::spare_clock_gates {
        if {$gated_clock eq $clock} {
          set gate_kind $candidate
        }
      }
      if {$gate_kind ne "" && ![info exists gate($clock)]} {
        set index [lsearch -exact $::spare_kinds $gate_kind]
        set gate($clock) [spare_cell $group $gate_kind [lindex $::spare_masters $index] [lindex [dict get $record slots] $index] FIRM]
        [$gate($clock) findITerm CLK] connect $clock_net
        [$gate($clock) findITerm SCE] connect $scan_enable
        set gated_net [odb::dbNet_create $::block "[$gate($clock) getName]_clock"]
        $gated_net setSigType CLOCK
        [$gate($clock) findITerm GCLK] connect $gated_net
        incr gates
      }

      set flop [spare_cell $group $kind $master_name $slot FIRM]
      [$flop findITerm RESET_B] connect [spare_reset_net $clock $gx $gy]
      [$flop findITerm D] connect $tie_net
      [$flop findITerm SCE] connect $scan_enable
      if {$gate_kind eq ""} {
        [$flop findITerm CLK] connect $clock_net
      } else {
        [$flop findITerm CLK] connect [[$gate($clock) findITerm GCLK] getNet]
        if {[[$gate($clock) findITerm GATE] getNet] eq "NULL"} {
          [$gate($clock) findITerm GATE] connect [output_net $flop]
        }
      }
      incr flops
    }
    if {$tie ne ""} {
      set ::spare_flop_tie($group) $tie_net
    }
  }
  puts "spares: $flops flip-flops, $gates clock gates"
}

proc spare_cell {group kind master_name slot status} {
  lassign $slot x y orient
  set index 0
  while {[$::block findInst "spare_${group}_${kind}_$index"] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] "spare_${group}_${kind}_$index"]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  return $inst
}

# Gates and diodes, after the chains and the tie nets, with inputs tied low and outputs open but
# for the tie-high cell's. The inputs fill the tie net of the group's flip-flops up to the fanout
# limit first, then tie cells of their own. They and their tie nets are fixed and kept from repair.
proc spare_gates {} {
  set gates 0
  set high_nets 0
  for {set group 0} {$group < [llength $::spare_groups]} {incr group} {
    set slots [dict get [lindex $::spare_groups $group] slots]
    set inputs {}
    set kept {}
    foreach kind $::spare_kinds master_name $::spare_masters slot $slots {
      if {[dict exists $::spare_flop_kinds $kind] || [dict exists $::spare_clock_gates $kind] || $kind eq "tie"} continue
      set gate [spare_cell $group $kind $master_name $slot FIRM]
      lappend kept $gate
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      incr gates

      # The tie-high cell drives a net of its own with no load. A change that opens the group's
      # clock gate then joins GATE to that net, and the frozen base holds the cell as connected.
      if {$kind eq "tiehi"} {
        set net [odb::dbNet_create $::block "[$gate getName]_net"]
        foreach iterm [$gate getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        $net setDoNotTouch 1
        incr high_nets
      }
    }

    # tie nets with room, the flip-flops' first
    set tie_slots [lmap kind $::spare_kinds slot $slots { expr {$kind eq "tie" ? $slot : [continue]} }]
    set nets {}
    if {[info exists ::spare_flop_tie($group)]} {
      lappend nets $::spare_flop_tie($group)
      set tie_slots [lrange $tie_slots 1 end]
    }
    foreach iterm $inputs {
      set net [lindex $nets end]
      if {$net eq "" || [llength [$net getITerms]] > $::fanout_limit} {
        set tie_slots [lassign $tie_slots slot]
        if {$slot eq ""} {
          error "spares: group $group has too few tie slots"
        }
        set tie [spare_cell $group tie $::spare_tie_master $slot FIRM]
        lappend kept $tie
        set net [odb::dbNet_create $::block "[$tie getName]_net"]
        [$tie findITerm $::spare_tie_pin] connect $net
        lappend nets $net
      }
      $iterm connect $net
    }
    foreach net $nets {
      $net setDoNotTouch 1
    }
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
  }
  puts "spares: $gates gates, diodes and tie-high cells, $high_nets tie-high nets"
}
