# antenna figures of a block's input pins as its abstract LEF gives them, against the kit's limits

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# the smallest cumulative area ratio of the routing layers and area ratio of the cut layers
proc antenna_limits {tech_lef} {
  set layer ""
  set type ""
  set routing {}
  set cut {}
  foreach line [split [read_text $tech_lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {$type eq "ROUTING" && [regexp {^\s*ANTENNACUMAREARATIO\s+(\S+)\s*;} $line -> ratio]} {
      lappend routing $ratio
    } elseif {$type eq "CUT" && [regexp {^\s*ANTENNAAREARATIO\s+(\S+)\s*;} $line -> ratio]} {
      lappend cut $ratio
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  if {![llength $routing] || ![llength $cut]} {
    error "antenna limits: $tech_lef gives no ANTENNACUMAREARATIO on routing layers or ANTENNAAREARATIO on cut layers"
  }
  return [list [tcl::mathfunc::min {*}$routing] [tcl::mathfunc::min {*}$cut]]
}

# One dict per input pin: pin, metal and cut area inside the block, gate and diffusion area,
# and the metal and cut ratios (-1 where the pin has no gate area).
proc lef_input_antennas {lef} {
  set pins {}
  set pin ""
  foreach line [split [read_text $lef] \n] {
    if {$pin eq "" && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      set pin $name
      set figures [dict create pin $name input 0 metal 0.0 cut 0.0 gate 0.0 diffusion 0.0]
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      dict set figures input 1
    } elseif {[regexp {^\s*ANTENNAPARTIALMETALAREA\s+(\S+)} $line -> area]} {
      dict set figures metal [expr {[dict get $figures metal] + $area}]
    } elseif {[regexp {^\s*ANTENNAPARTIALCUTAREA\s+(\S+)} $line -> area]} {
      dict set figures cut [expr {[dict get $figures cut] + $area}]
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
      dict set figures gate [expr {max([dict get $figures gate], $area)}]
    } elseif {[regexp {^\s*ANTENNADIFFAREA\s+(\S+)} $line -> area]} {
      dict set figures diffusion [expr {max([dict get $figures diffusion], $area)}]
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      if {[dict get $figures input]} {
        set gate [dict get $figures gate]
        foreach kind {metal cut} {
          dict set figures ${kind}_ratio [expr {$gate > 0 ? [dict get $figures $kind] / $gate : -1}]
        }
        lappend pins $figures
      }
      set pin ""
    }
  }
  return $pins
}

# input pins that a route from outside could take over the limit: no diffusion area, and metal
# over the limit or metal without any gate area
proc antenna_exposed_pins {lef tech_lef} {
  lassign [antenna_limits $tech_lef] metal_limit cut_limit
  set exposed {}
  foreach figures [lef_input_antennas $lef] {
    if {[dict get $figures diffusion] > 0} continue
    set over [expr {[dict get $figures metal_ratio] > $metal_limit || [dict get $figures cut_ratio] > $cut_limit}]
    set unjudged [expr {[dict get $figures gate] == 0 && [dict get $figures metal] > 0}]
    if {$over || $unjudged} {
      lappend exposed $figures
    }
  }
  return $exposed
}
