set clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
set label $::env(LABEL)
set source_dir $::env(SOURCE_DIR)
read_corners
read_db $source_dir/final.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/final_$corner.spef
}
set block [ord::get_db_block]

# the register pins whose function the patch changes
set endpoints {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  if {[regexp {^# changed pin \{(.+)\} (\S+)$} $line -> name pin]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "eco_paths: no instance $name"
    }
    lappend endpoints [get_pins "[$inst getName]/$pin"]
  }
}
close $patch

set report [open $::env(REPORT) a]
puts $report [format "%s: level, slow setup %.3f ns, fast hold %.3f ns" $label \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
foreach {side corner check} {max slow setup min fast hold} {
  set worst ""
  foreach pin $endpoints {
    foreach path [find_timing_paths -to $pin -path_delay $side -scenes $corner] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
  }
  if {$worst eq ""} {
    puts $report "$label: no timed path to the [llength $endpoints] changed register pins, $corner $check"
  } else {
    puts $report [format "%s: %d changed register pins, %s %s %.3f ns at %s" $label [llength $endpoints] \
      $corner $check {*}$worst]
  }
}
close $report
