set clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
read_corners
read_db $::env(BASE_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# names as the netlist writes them, without the escapes of the database
foreach inst [$block getInsts] {
  set instance_of([string map {\\ {}} [$inst getName]]) $inst
}
foreach net [$block getNets] {
  set net_of([string map {\\ {}} [$net getName]]) $net
}

# the patch: new nets, pins moved onto nets, drivers taken off nets
set touched {}
set connected 0
proc find {table name} {
  upvar #0 $table objects
  if {![info exists objects($name)]} {
    error "eco_metal: no $table entry for $name in the base layout"
  }
  return $objects($name)
}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}
proc eco_net {name} {
  set ::net_of($name) [odb::dbNet_create $::block $name]
}
# Spares are dont_touch, and so may be the nets they sit on: the flag is lifted for the edit and
# set again after it.
proc edit_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      set net_held($other) [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
  }
  foreach {other flag} [array get net_held] {
    $other setDoNotTouch $flag
  }
  $inst setDoNotTouch $held
  incr ::connected
}
proc eco_connect {instance pin net_name} {
  set iterm [[find instance_of $instance] findITerm $pin]
  set net [find net_of $net_name]
  if {[$iterm getNet] ne $net} {
    edit_pin $iterm $net
  }
}
proc eco_disconnect {instance pin} {
  edit_pin [[find instance_of $instance] findITerm $pin] NULL
}

foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route
global_route -start_incremental
source $::env(ECO_PATCH)

# A net left without pins goes. Every other touched net loses its wires and is routed again.
set rerouted {}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend rerouted $net
  }
}
global_route -end_incremental
puts "eco_metal: $connected pins moved, [llength $rerouted] nets routed again"
detailed_route -output_drc $reports/eco_metal_drc.rpt -verbose 1 {*}$::env(ROUTE_OPTIONS)

# spare diodes
# A rerouted net over the antenna ratio gets the free spare diode nearest to the pin that the
# check names, and is routed again.
proc net_tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set free_diodes {}
set spares [open $::env(SPARE_LIST)]
gets $spares
while {[gets $spares line] >= 0} {
  lassign [split $line ,] name kind
  if {$kind eq "diode"} {
    set diode [find instance_of $name]
    if {[net_tied_low [[$diode findITerm A] getNet]]} {
      lappend free_diodes $diode
    }
  }
}
close $spares

set antennas [check_antennas -report_file $reports/eco_metal_antenna.rpt]
for {set round 1} {$antennas > 0 && $round <= $antenna_rounds} {incr round} {
  puts "eco_metal: $antennas antenna violations, diode round $round"
  set pins {}
  set report [open $reports/eco_metal_antenna.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set current $pin
    } elseif {[string match *VIOLATED* $line]} {
      dict set pins $current 1
    }
  }
  close $report
  global_route -start_incremental
  foreach pin [dict keys $pins] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_metal: no pin $pin in the layout"
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach diode $free_diodes {
      lassign [$diode getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $diode]
      }
    }
    if {$best eq ""} {
      error "eco_metal: no free spare diode for $pin"
    }
    set diode [lindex $best 1]
    set free_diodes [lsearch -all -inline -not -exact $free_diodes $diode]
    set tie [[$diode findITerm A] getNet]
    edit_pin [$diode findITerm A] [$iterm getNet]
    foreach net [list $tie [$iterm getNet]] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco_metal: [$diode getName] on [[$iterm getNet] getName] for $pin"
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_metal_drc.rpt -verbose 1 {*}$::env(ROUTE_OPTIONS)
  set antennas [check_antennas -report_file $reports/eco_metal_antenna.rpt]
}
puts "eco_metal: $antennas antenna violations"

save_stage 9_eco
