set failures {}

proc check_failed {text} {
  puts "check: FAIL $text"
  lappend ::failures $text
}

# every endpoint is timed; the messages of the timer that come with the report are no findings
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
set findings [lsearch -all -inline -not -regexp [split $report \n] {^\s*$|^\[(INFO|WARNING) }]
if {[llength $findings]} {
  puts [join $findings \n]
  check_failed "constraints leave endpoints untimed"
}

# every name in the constraints matches something: the queries refuse an empty match while the
# constraints are read again
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string index $word 0] eq "-"} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    set found [plain_QUERY {*}$args]
    if {"-quiet" in $options} {
      return $found
    }
    if {"-of_objects" in $options} {
      if {![llength $found]} {
        error "QUERY $args matches nothing"
      }
      return $found
    }
    foreach pattern $patterns {
      if {![llength [plain_QUERY -quiet {*}$options $pattern]]} {
        error "QUERY $pattern matches nothing"
      }
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  check_failed "constraints: $message"
}
foreach query $queries {
  rename $query {}
  rename plain_$query $query
}

# macros lie inside the core, on the manufacturing grid and the rows, and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set site [[lindex [$block getRows] 0] getSite]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    check_failed "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_failed "macro $name lies outside the core"
  }
  set x [expr {[$box xMin] - [$core xMin]}]
  set y [expr {[$box yMin] - [$core yMin]}]
  if {[$box xMin] % $grid || [$box yMin] % $grid || $x % [$site getWidth] || $y % [$site getHeight]} {
    check_failed "macro $name is off the grid of sites and rows"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check_failed "macros $name and [$other getName] overlap"
    }
  }
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {[incr open_supplies] <= 10} {
        puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies} {
  check_failed "$open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message] || $message == 0} {
    check_failed "grid of $net is not connected: $message"
  }
}

if {[llength $failures]} {
  error "[llength $failures] checks failed"
}
puts "check: constraints, macros and supplies pass"
