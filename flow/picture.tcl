set design $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set stage $::env(STAGE)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $level_dir/$stage.def

# cells and macros only, the whole die 1000 pixels wide
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}]
gui::fit
foreach nets {Power Ground Signal Clock} {
  gui::set_display_controls "Nets/$nets" visible false
}
gui::set_display_controls "Misc/Instances/Pins" visible false
set picture [expr {$stage eq "final" ? "${design}_final.png" : "$design.png"}]
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
save_image -area $area -width $width $level_dir/$picture
