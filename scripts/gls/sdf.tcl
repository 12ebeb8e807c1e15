set corner $::env(CORNER)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
file mkdir [file dirname $::env(SDF_FILE)] [file dirname $::env(TIMING_FILE)]
file delete $::env(SDF_FILE) $::env(TIMING_FILE)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# both netlists, the tile placed four times, with their parasitics
source [file join [file dirname [info script]] .. annotation.tcl]
read_flat "gls sdf" $tiles
lassign [annotation_gaps "gls sdf"] unannotated unloaded partial
if {[llength $unannotated] + [llength $partial]} {
  error "gls sdf: [expr {[llength $unannotated] + [llength $partial]}] drivers without parasitics,\
    first [lindex [concat $unannotated $partial] 0]"
}

# the functional constraints, with the tree built
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# delays and checks of the whole hierarchy; arcs that case analysis turns off are written too,
# since the scan runs use the same file
write_sdf -digits 4 -compute_unused_arcs $::env(SDF_FILE)

# The port delays of a mode as the timer resolved them, bit by bit, joined into one row for the
# bits of a port that share a clock. Rows: direction mode port low high clock minimum maximum.
proc port_delays {mode} {
  set written [file rootname $::env(TIMING_FILE)].$mode.sdc
  write_sdc -no_timestamp $written
  set source [open $written]
  set lines [split [read $source] \n]
  close $source
  file delete $written
  set delays {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay\M} $line]} continue
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}\[]+)(?:\[(\d+)\])?\}\]$} \
            $line -> direction value clock side port bit]} {
      error "gls sdf: port delay not read: $line"
    }
    if {$bit eq ""} {
      set bit 0
    }
    set key [list $direction $port $clock]
    if {[dict exists $delays $key $bit $side]} {
      error "gls sdf: $port\[$bit\] has two $side $direction delays"
    }
    dict set delays $key $bit $side $value
  }
  set rows {}
  dict for {key bits} $delays {
    lassign $key direction port clock
    set indices [lsort -integer [dict keys $bits]]
    set low [lindex $indices 0]
    set high [lindex $indices end]
    if {$high - $low + 1 != [llength $indices]} {
      error "gls sdf: the $clock bits of $port are not one range"
    }
    set values {}
    dict for {bit sides} $bits {
      if {![dict exists $sides min] || ![dict exists $sides max]} {
        error "gls sdf: $port\[$bit\] lacks a minimum or a maximum $direction delay"
      }
      dict set values [format "%.4f %.4f" [dict get $sides min] [dict get $sides max]] 1
    }
    if {[dict size $values] != 1} {
      error "gls sdf: the $clock bits of $port have different delays: [dict keys $values]"
    }
    lappend rows [format "%s %s %s %d %d %s %s" $direction $mode $port $low $high $clock [lindex [dict keys $values] 0]]
  }
  if {![llength $rows]} {
    error "gls sdf: no port delays in mode $mode"
  }
  return [lsort $rows]
}

# Mean arrival of each clock, as the constraints count the port budgets, and the band of its
# registers from the earliest to the latest arrival. Case analysis leaves the trees alone, so
# both modes take the same figures.
set rows {}
foreach clock {clk ring_clk} {
  set mean [mean_clock_arrival $clock]
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell ref_name] in $clock_gate_cells} continue
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $early] || $mean <= 0} {
    error "gls sdf: no arrival of $clock at its registers"
  }
  set arrival($clock) [format "%.4f" $mean]
  set spread($clock) [format "%.4f %.4f" [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

foreach mode {func shift} {
  if {$mode ne "func"} {
    read_sdc -mode $mode $::env([string toupper $mode]_SDC)
    set_mode $mode
  }
  foreach clock {clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    lappend rows [format "clock %s %s 0 0 %s %.4f %s" $mode $clock $clock $period $arrival($clock)]
    lappend rows [format "band %s %s 0 0 %s %s" $mode $clock $clock $spread($clock)]
  }
  lappend rows {*}[port_delays $mode]
}

set table [open $::env(TIMING_FILE) w]
puts $table "# written by scripts/gls/sdf.tcl at the $corner corner: kind mode port low high clock minimum maximum"
puts $table "# clock rows give the period and the mean arrival, band rows the earliest and latest arrival"
foreach row $rows {
  puts $table $row
  if {[regexp {^(clock|band)} $row]} {
    puts "gls sdf: $row"
  }
}
close $table
puts "gls sdf: $corner, [llength $rows] rows, SDF [file size $::env(SDF_FILE)] bytes"
