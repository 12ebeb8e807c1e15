set design $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports
set platform $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/$design/settings.tcl

# a layout study changes some settings of one level
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $::env(FLOW_VARIANT)
}

# capacitance of the slow and the fast extraction against nominal, as sign-off takes it
set rc_corners {slow 1.12 fast 0.88}

# One extraction at nominal, written as NAME_typ.spef and again for the slow and the fast corner
# with the capacitance unit scaled by rc_corners, and read for those two. Resistance stays
# nominal.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef ${name}_typ.spef
  set nominal [open ${name}_typ.spef]
  set text [read $nominal]
  close $nominal
  foreach {corner factor} $::rc_corners {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled]} {
      error "no capacitance unit of 1 PF in the extraction"
    }
    set spef [open ${name}_$corner.spef w]
    puts -nonewline $spef $scaled
    close $spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${name}_$corner.spef
  }
}

# The same extraction read again with its resistance scaled, or back at nominal with 1.
proc read_resistance {name factor} {
  foreach corner {slow fast} {
    set file [open ${name}_$corner.spef]
    set text [read $file]
    close $file
    if {![regsub -line {^\*R_UNIT 1 OHM$} $text "*R_UNIT $factor OHM" scaled]} {
      error "no resistance unit of 1 OHM in the extraction"
    }
    set spef [open ${name}_${corner}_r.spef w]
    puts -nonewline $spef $scaled
    close $spef
    read_spef -corner $corner ${name}_${corner}_r.spef
  }
}

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# From the tree on, every stage times the slow and the fast corner in one session.
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

proc load_stage {name {corners slow}} {
  if {$corners eq "both"} {
    read_corners
  } else {
    read_libraries
  }
  read_db $::level_dir/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
}

# The constraints hold scan_en and test_mode at 0. Freed, the chains' paths from Q to SCD and
# the reset ports' paths past the synchronizers are timed as well, so that repair covers the
# shift mode too: hold on the same edge and uncertainty, the resets by the same bound.
proc free_test_ports {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc report_corners {stage} {
  set summary [open $::reports/${stage}_timing.rpt w]
  foreach corner {slow fast} {
    foreach {side check} {-max setup -min hold} {
      set line [format "%s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $check \
        [sta::worst_slack $side -scene $corner] [sta::total_negative_slack $side -scene $corner]]
      puts "$stage: $line"
      puts $summary $line
    }
  }
  close $summary
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $::reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $::reports/${stage}_hold.rpt
}

proc save_stage {name} {
  write_db $::level_dir/$name.odb
  write_def $::level_dir/$name.def
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# cell and macro area, fill left out: {cells cell_area macro_area}
proc placed_areas {block} {
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    incr cells
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cells $cell_area $macro_area]
}
