# Drivers that the timer found without parasitics, from report_parasitic_annotation:
# {loaded unloaded partial}, the loaded ones by name. A driver whose net has no load, as the FIFO
# SRAM's unused read port, needs none. A report that can't be read stops the check.
proc annotation_gaps {check} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    error "$check: no count of unannotated drivers in\n$text"
  }
  set loaded {}
  set unloaded 0
  set partial {}
  set section ""
  foreach line [split $text \n] {
    set driver [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $driver -> section]} continue
    if {$driver eq ""} continue
    if {$section ne ""} {
      lappend partial $driver
      continue
    }
    # a port's net bears the port's name, which the timer can't find from the port itself
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    } else {
      error "$check: unannotated driver $driver is neither a pin nor a port"
    }
    # a spare gate's open output has no net at all
    if {$net eq "" || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unloaded
    } else {
      lappend loaded $driver
    }
  }
  if {$unloaded + [llength $loaded] != $listed} {
    error "$check: read [expr {$unloaded + [llength $loaded]}] of $listed unannotated drivers"
  }
  return [list $loaded $unloaded $partial]
}

# Both routed netlists linked as ctp_core, the tile placed at each of the tile instances, with
# the top's extraction and the tile's below each instance. Liberty must be read before.
proc read_flat {check tiles} {
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design ctp_core
  foreach tile $tiles {
    if {[get_cells -quiet $tile] eq ""} {
      error "$check: ctp_core has no instance $tile"
    }
  }
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}
