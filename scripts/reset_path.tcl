set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set bound $::env(RESET_BOUND_NS)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
file mkdir $out_dir
file delete $out_dir/$corner.rpt $out_dir/$corner.paths.rpt $out_dir/${corner}_arrivals.tsv

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source [file join [file dirname [info script]] annotation.tcl]
read_flat "reset path" $tiles

# The clear arcs are opened in this session only. The constraints of the layout leave them shut,
# since with them open the reset ports' bound would cover paths that never occur in operation.
set sta_preset_clear_arcs_enabled 1
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report [open $out_dir/$corner.rpt w]
puts $report "reset path, corner $corner, clear arcs open, bound $bound ns at the output ports"

# registers of a path whose clear arc it passes through
proc cleared_registers {path} {
  set cleared {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    if {$previous ne "" && $cell ne "" && [get_full_name $cell] eq [lindex $previous 0]
        && [lindex $previous 1] eq "RESET_B" && [get_property $pin lib_pin_name] eq "Q"} {
      lappend cleared [get_full_name $cell]
    }
    if {$cell ne ""} {
      set previous [list [get_full_name $cell] [get_property $pin lib_pin_name]]
    } else {
      set previous ""
    }
  }
  return $cleared
}

# The delays count from the fall at the port's pin, behind the driving cell of the constraints.
proc port_fall {port} {
  set found [find_timing_paths -fall_from [get_ports $port] -path_delay max -unconstrained -group_path_count 1]
  if {![llength $found]} {
    error "reset path: no path from $port"
  }
  set point [lindex [get_property [lindex $found 0] points] 0]
  if {[get_full_name [get_property $point pin]] ne $port} {
    error "reset path: the path from $port does not start at its pin"
  }
  return [get_property $point arrival]
}

# from each reset port's fall to every output port that a clear reaches
set failed 0
set longest [dict create]
set expected {rst_n {u_core_reset.* u_core_ring_reset.*} ring_rst_n {u_ring_reset.*}}
foreach port {rst_n ring_rst_n} {
  set fall [port_fall $port]
  set reached 0
  set worst 0.0
  foreach output [get_ports -quiet * -filter "direction == output"] {
    set found [find_timing_paths -fall_from [get_ports $port] -to $output -path_delay max -unconstrained \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $found]} {
      continue
    }
    set path [lindex $found 0]
    set delay [expr {[get_property $path arrival] - $fall}]
    set figure($port,[get_full_name $output]) [list $delay [cleared_registers $path]]
  }
  foreach key [lsort -dictionary [array names figure $port,*]] {
    set output [lindex [split $key ,] 1]
    lassign $figure($key) latest cleared
    if {$latest > $worst} {
      set worst $latest
      set worst_output $output
    }
    incr reached
    set first [lindex $cleared 0]
    set last [lindex $cleared end]
    set route ok
    set synchronized 0
    foreach pattern [dict get $expected $port] {
      if {[string match $pattern $first]} {
        set synchronized 1
      }
    }
    # ring_out is masked by both released resets, so the synchronizer's clear alone reaches it
    if {$output eq "ring_out" && [llength $cleared] == 1 && $synchronized} {
      set route "ok, through the mask of ring_out"
    } elseif {[llength $cleared] < 2 || !$synchronized} {
      set route "not through the synchronizer and a register's clear"
      set failed 1
    }
    puts $report [format "%s -> %s: latest %.3f ns, through the clears of %s ... %s (%d), %s" \
      $port $output $latest $first $last [llength $cleared] $route]
    if {$port eq "rst_n" && $latest > $bound} {
      puts $report [format "%s -> %s: %.3f ns above the bound of %.3f ns" $port $output $latest $bound]
      set failed 1
    }
  }
  puts $report "$port reaches $reached output ports through a clear"
  if {$reached} {
    puts $report [format "%s: latest at an output %.3f ns (%s), bound %.3f ns" $port $worst $worst_output $bound]
    dict set longest $port $worst_output
  }
  if {$port eq "rst_n" && !$reached} {
    puts $report "rst_n reaches no output port through a clear"
    set failed 1
  }
}

# the longest path of each reset port to an output, in full
close [open $out_dir/$corner.paths.rpt w]
dict for {port output} $longest {
  set paths [open $out_dir/$corner.paths.rpt a]
  puts $paths "== $port to $output, the longest path to an output"
  close $paths
  report_checks -fall_from [get_ports $port] -to [get_ports $output] -path_delay max -unconstrained \
    -format full -fields {slew cap fanout} >> $out_dir/$corner.paths.rpt
}

# registers without a reset, clock gates and SRAMs: the latest arrival at their data and enable
# pins of a change launched by each port's fall
set tied {}
foreach cell [all_registers -cells] {
  set reset [get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESET_B"]
  if {$reset eq ""} {
    continue
  }
  set net [get_nets -of_objects $reset]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne "" && [string match "sg13g2_tiehi*" [get_property [get_cells -of_objects $driver] ref_name]]} {
    lappend tied $cell
  }
}
puts $report "registers without a reset: [llength $tied]"
if {![llength $tied]} {
  puts $report "no register without a reset found"
  set failed 1
}
set arrivals [open $out_dir/${corner}_arrivals.tsv w]
puts $arrivals "# written by scripts/reset_path.tcl at the $corner corner with the clear arcs open"
puts $arrivals "# register, clock gate or SRAM\treset port\tlatest arrival at a data or enable pin after the port's fall (ns)\tpin"
set data_pins {}
foreach cell $tied {
  foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D || lib_pin_name == SCD"] {
    lappend data_pins $pin
  }
}

# clock gates, whose enables a clear can change at any phase as well
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp*" *]
puts $report "clock gates: [llength $gates]"
if {![llength $gates]} {
  puts $report "no clock gate found"
  set failed 1
}
foreach cell $gates {
  foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GATE || lib_pin_name == SCE"] {
    lappend data_pins $pin
  }
}

# SRAMs, whose address, data and enables a clear can change at any phase too
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13*" *]
puts $report "SRAMs: [llength $memories]"
if {[llength $memories] != 6} {
  puts $report "[llength $memories] SRAMs found, expected 6"
  set failed 1
}
foreach cell $memories {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {![string match "*_CLK" [get_property $pin lib_pin_name]]} {
      lappend data_pins $pin
    }
  }
}
foreach port {rst_n ring_rst_n} {
  set fall [port_fall $port]
  set latest [dict create]
  foreach path [find_timing_paths -fall_from [get_ports $port] -to $data_pins -path_delay max -unconstrained \
                  -group_path_count [llength $data_pins] -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set cell [get_full_name [get_cells -of_objects $pin]]
    set delay [expr {[get_property $path arrival] - $fall}]
    if {![dict exists $latest $cell] || $delay > [lindex [dict get $latest $cell] 0]} {
      dict set latest $cell [list $delay [get_property $pin lib_pin_name]]
    }
  }
  set worst 0.0
  dict for {cell best} $latest {
    puts $arrivals [format "%s\t%s\t%.4f\t%s" $cell $port {*}$best]
    if {[lindex $best 0] > $worst} {
      set worst [lindex $best 0]
    }
  }
  puts $report [format "%s reaches %d registers without a reset, clock gates and SRAMs, latest %.3f ns" $port \
    [dict size $latest] $worst]
}
close $arrivals

if {$failed} {
  puts $report "reset path: FAIL"
} else {
  puts $report "reset path: PASS"
}
close $report
puts [exec cat $out_dir/$corner.rpt]
if {$failed} {
  exit 1
}
