set design $::env(DESIGN)
set view $::env(VIEW)
set file $::env(VIEW_FILE)
set corners {slow typ fast}

proc read_netlist {netlist} {
  read_verilog $netlist
  link_design -no_black_boxes $::design
  if {![llength [get_cells *]]} {
    error "read back: $::design has no instances"
  }
}

source [file join [file dirname [info script]] .. annotation.tcl]

# every driver that has loads is fully annotated; returns the count of those without loads
proc check_annotation {} {
  lassign [annotation_gaps "read back"] loaded unloaded partial
  set missing [expr {[llength $loaded] + [llength $partial]}]
  if {$missing} {
    error "read back: $missing drivers with loads have no or partial parasitics"
  }
  return $unloaded
}

switch $view {
  liberty {
    set library ${design}_$::env(CORNER)
    read_liberty $file
    if {[sta::find_liberty $library] eq "NULL"} {
      error "read back: $file holds no library $library"
    }
    if {![llength [get_lib_pins -quiet $library/$design/*]]} {
      error "read back: $file has no cell $design with pins"
    }
    puts "read back: $file, cell $design with [llength [get_lib_pins $library/$design/*]] pins"
  }
  netlist {
    foreach lib $::env(LIBS_slow) {
      read_liberty $lib
    }
    read_netlist $file
    puts "read back: $file, [llength [get_cells *]] instances"
  }
  spef {
    foreach lib $::env(LIBS_$::env(CORNER)) {
      read_liberty $lib
    }
    set source [open $file]
    set head [read $source 4096]
    close $source
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?\s*$} $head -> named] || $named ne $design} {
      error "read back: $file is no extraction of $design"
    }
    read_netlist $::env(NETLIST)
    read_spef $file
    set unloaded [check_annotation]
    puts "read back: $file, every driver with loads annotated, $unloaded without loads"
  }
  sdc {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $::env(LIBS_$corner) {
        read_liberty -corner $corner $lib
      }
    }
    read_netlist $::env(NETLIST)
    foreach corner $corners {
      read_spef -corner $corner $::env(SPEF_$corner)
    }

    read_sdc $file

    # The slacks must match those of the project's constraints on the routed database. The two
    # sessions read the layout from different files and have agreed to within half a
    # picosecond, so 2 ps is allowed.
    set expected [open $::env(SLACK_FILE)]
    set compared 0
    while {[gets $expected line] >= 0} {
      lassign $line corner setup hold
      set found [list [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
      puts [format "read back: %s setup %.4f ns (layout %.4f), hold %.4f ns (layout %.4f)" \
        $corner [lindex $found 0] $setup [lindex $found 1] $hold]
      foreach value $found reference [list $setup $hold] {
        if {abs($value - $reference) > 0.002} {
          error "read back: $file gives other slacks at the $corner corner than the project's constraints"
        }
      }
      incr compared
    }
    close $expected
    if {$compared != [llength $corners]} {
      error "read back: $compared of [llength $corners] corners in $::env(SLACK_FILE)"
    }
  }
  default {
    error "read back: no view $view"
  }
}
