set design $::env(DESIGN)
set mode $::env(MODE)
set sdc_file $::env(SDC_FILE)
set out_file $::env(OUT_FILE)
set corners {slow typ fast}

# routed netlist at the three corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $design
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# the project's constraints, with the tree built
set clock_tree_built 1
read_sdc $sdc_file
set written $out_file.written
write_sdc -no_timestamp $written

# body of the written file, its banner left out
set source [open $written]
set lines [split [string trimright [read $source] \n] \n]
close $source
file delete $written
set start [lsearch -regexp $lines {^current_design\M}]
if {$start < 0} {
  error "resolve sdc: no current_design in the written constraints"
}
set body [lrange $lines $start end]

# The driving cell is named without its library, so that the file reads with one corner's
# Liberty alone.
set body [lmap line $body {
  if {[regexp {^set_driving_cell\M} $line]} {
    regsub { -library \S+} $line {} line
  }
  set line
}]

# every port delay must count from a register of the tree
set references {}
set delays 0
foreach line $body {
  if {![regexp {^set_(input|output)_delay\M} $line]} continue
  incr delays
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    error "resolve sdc: a port delay without a reference pin: $line"
  }
  dict set references $clock $pin 1
}
if {!$delays} {
  error "resolve sdc: no port delays in the written constraints"
}

# offset of each reference pin from the mean arrival of its clock, corner by corner
set offsets {}
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    set row [format "#   %-9s %s:" $clock $pin]
    set clock_rise [lindex [[get_clocks $clock] waveform] 0]
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "resolve sdc: no rising clock arrival at $pin in\n$text"
      }
      set arrival [expr {($early + $late) / 2 - $clock_rise}]
      set mean [mean_clock_arrival $clock $corner]
      set offset [expr {1000 * ($arrival - $mean)}]
      if {abs($offset) < 0.05} {
        set offset 0.0
      }
      append row [format " %s %+.1f ps" $corner $offset]
    }
    lappend offsets $row
  }
}

# worst slacks, which the read-back of the file must repeat
set slacks [open $::env(SLACK_FILE) w]
foreach corner $corners {
  puts $slacks [format "%s %.4f %.4f" $corner [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
close $slacks

set out [open $out_file w]
puts $out "# $design, mode $mode: $sdc_file with every computed value written out"
puts $out "# resolved by scripts/handoff/resolve_sdc.tcl at commit $::env(BUILD_COMMIT) ($::env(BUILD_TREE)),"
puts $out "# on the routed netlist with its parasitics at the slow, typ and fast corners"
puts $out "# Port delays count from the clock arrival at one register of each clock, the one nearest"
puts $out "# the mean arrival at the three corners together, so that this file serves every corner."
puts $out "# Each corner alone may pick another register. Offsets from each corner's mean:"
foreach row $offsets {
  puts $out $row
}
puts $out [join $body \n]
close $out
puts "resolve sdc: $out_file, $delays port delays, [llength $offsets] reference pins"
