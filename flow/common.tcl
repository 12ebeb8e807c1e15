set design $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports
set platform $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/$design/settings.tcl

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::level_dir/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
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
