# Standard cells of a routed level by where they came from: those that synthesis made, and
# those that the layout steps added, by class. Instance names tell the class, since each step
# names its cells. The names of the synthesized netlist are read from NAMES_FILE, which the
# same script writes from the floorplan's database when NAMES_FILE does not exist yet.
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set names_file $::env(NAMES_FILE)

proc standard_cells {block} {
  lmap inst [$block getInsts] {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master getType] eq "CORE_SPACER" ? [continue] : $inst}
  }
}

proc is_buffer_name {name} {
  regexp {^(rebuffer|fanout|load_slew|split|wire|max_cap|max_length|scan_enable_buffer_)\d} $name
}

# the first cell up a chain of added buffers that is no added buffer, or the port
proc tree_root {inst} {
  for {set step 0} {$step < 100} {incr step} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [dict exists $::synthesized [$driver getName]] || ![is_buffer_name [$driver getName]]} {
      return $driver
    }
    set inst $driver
  }
  error "cell classes: no root above [$inst getName]"
}

proc write_names {block names_file} {
  set out [open $names_file.part w]
  foreach inst [standard_cells $block] {
    puts $out [$inst getName]
  }
  close $out
  file rename -force $names_file.part $names_file
  puts "cell classes: [llength [standard_cells $block]] synthesized cells written to $names_file"
}

proc classify {block names_file} {
  set ::synthesized [dict create]
  set in [open $names_file]
  while {[gets $in name] >= 0} {
    dict set ::synthesized $name 1
  }
  close $in
  if {![dict size $::synthesized]} {
    error "cell classes: $names_file holds no names"
  }

  set classes {
    "synthesized, kept" "port buffers" "clock tree" "setup, slew and fanout repair"
    "scan_en tree" "tie cells" "hold repair" "antenna diodes" "spare cells" "other"
  }
  set counts [dict create]
  foreach class $classes {
    dict set counts $class 0
  }
  foreach inst [standard_cells $block] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $::synthesized $name]} {
      set class "synthesized, kept"
    } elseif {[regexp {^(input|output)\d+$|^port_buffer_\d+$} $name]} {
      set class "port buffers"
    } elseif {[regexp {^(clkbuf|clkload|held_clock_buffer)} $name]} {
      set class "clock tree"
    } elseif {[regexp {^spare_\d+_} $name]} {
      set class "spare cells"
    } elseif {[regexp {^hold\d} $name]} {
      set class "hold repair"
    } elseif {[string match *antenna* $master]} {
      set class "antenna diodes"
    } elseif {[string match sg13g2_tie* $master]} {
      set class "tie cells"
    } elseif {[is_buffer_name $name] || [regexp {^(remap|clone|gate_clone)\d} $name]} {
      set root [tree_root $inst]
      if {$root eq "port scan_en"} {
        set class "scan_en tree"
      } elseif {$root ne "" && ![string match "port *" $root] && [string match sg13g2_tie* [[$root getMaster] getName]]} {
        set class "tie cells"
      } else {
        set class "setup, slew and fanout repair"
      }
    } else {
      set class "other"
      puts "cell classes: no class for $name ($master)"
    }
    dict incr counts $class
  }

  set removed [expr {[dict size $::synthesized] - [dict get $counts "synthesized, kept"]}]
  puts [format "cell classes: %-32s %7d" "synthesized" [dict size $::synthesized]]
  puts [format "cell classes: %-32s %7d" "synthesized, removed in layout" [expr {-$removed}]]
  foreach class [lrange $classes 1 end] {
    puts [format "cell classes: %-32s %7d" $class [dict get $counts $class]]
  }
  puts [format "cell classes: %-32s %7d" "placed" [llength [standard_cells $block]]]
  if {[dict get $counts other]} {
    error "cell classes: [dict get $counts other] cells have no class"
  }
}

if {[file exists $names_file]} {
  classify $block $names_file
} else {
  write_names $block $names_file
}
