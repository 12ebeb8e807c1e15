set corner $::env(CORNER)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
file mkdir [file dirname $::env(RACE_FILE)]
file delete $::env(RACE_FILE)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source [file join [file dirname [info script]] .. annotation.tcl]
read_flat "gls race" $tiles
lassign [annotation_gaps "gls race"] unannotated unloaded partial
if {[llength $unannotated] + [llength $partial]} {
  error "gls race: [expr {[llength $unannotated] + [llength $partial]}] drivers without parasitics"
}

# The clear arcs are opened here only, so that a fall at a reset port reaches the registers
# behind every clear. The ports' bound and false path go, so that both sides are timed.
set sta_preset_clear_arcs_enabled 1
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
unset_path_exceptions -from [get_ports {rst_n ring_rst_n}]

# the data and enable pins of every ring_clk register and clock gate, the synchronizers' own
# stages left out
set pins {}
set skipped 0
foreach cell [all_registers -clock ring_clk -edge_triggered -cells] {
  set name [get_full_name $cell]
  set synchronizer 0
  foreach pattern $::env(SYNCHRONIZERS) {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    incr skipped
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D || lib_pin_name == SCD || lib_pin_name == GATE"] {
    lappend pins $pin
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*" *] {
  set clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  if {"ring_clk" in [get_full_name [get_property $clock clocks]]} {
    lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
  }
}
if {![llength $pins]} {
  error "gls race: no data or enable pin of a ring_clk register"
}
puts "gls race: [llength $pins] data and enable pins of ring_clk registers and gates, $skipped synchronizer stages left out"

# enable (a clock gate's GATE), scan (SCD, which the cell ignores in the functional mode but checks),
# segment (the D of a ring segment's register, clocked only while its gate is open) or control
proc pin_kind {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  switch [get_property $pin lib_pin_name] {
    GATE { return enable }
    SCD { return scan }
  }
  foreach pattern {u_ring.top_config* u_ring.status* */u_ring.segment*} {
    if {[string match $pattern $cell]} {
      return segment
    }
  }
  return control
}

# the library's setup or hold limit at a pin, from its worst timed path
proc limit {pin side} {
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  with_output_to_variable text { report_checks -to $pin -path_delay $side -format full }
  if {![regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $label time" $text -> value]} {
    error "gls race: no library $label time at [get_full_name $pin]"
  }
  return [expr {$side eq "max" ? -$value : $value}]
}

# the port's own fall, from which the arrivals count, taken before the long searches
foreach port {rst_n ring_rst_n} {
  foreach side {min max} {
    set first [lindex [find_timing_paths -fall_from [get_ports $port] -path_delay $side -unconstrained \
                         -group_path_count 1] 0]
    set point [lindex [get_property $first points] 0]
    if {[get_full_name [get_property $point pin]] ne $port} {
      error "gls race: the path from $port does not start at its pin"
    }
    set fall($port,$side) [get_property $point arrival]
  }
}

set rows {}
foreach port {rst_n ring_rst_n} {
  set reached [dict create]
  foreach side {min max} {
    set found [find_timing_paths -fall_from [get_ports $port] -to $pins -path_delay $side -unconstrained \
                 -group_path_count [llength $pins] -endpoint_path_count 1]
    foreach path $found {
      dict set reached [get_full_name [get_property $path endpoint]] $side \
        [expr {[get_property $path arrival] - $fall($port,$side)}]
    }
  }
  dict for {name arrival} $reached {
    if {![dict exists $arrival min] || ![dict exists $arrival max]} {
      error "gls race: $port reaches $name on one side only"
    }
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    lappend rows [format "race %s %s %s %.4f %.4f %.4f %.4f %.4f %.4f" $port $name [pin_kind $pin] \
      [get_property $clock arrival_min_rise] [get_property $clock arrival_max_rise] \
      [dict get $arrival min] [dict get $arrival max] [limit $pin max] [limit $pin min]]
  }
  puts "gls race: $port reaches [dict size $reached] pins"
}

set table [open $::env(RACE_FILE) w]
puts $table "# written by scripts/gls/race.tcl at the $corner corner, clear arcs open"
puts $table "# race port pin kind clock_min clock_max arrival_min arrival_max setup hold (ns): the ring_clk arrival at"
puts $table "# the pin's register and the arrival of the port's fall at the pin, both from the port; kind enable,"
puts $table "# control, segment or scan"
foreach row [lsort $rows] {
  puts $table $row
}
close $table
