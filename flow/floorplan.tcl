source $::env(FLOW_DIR)/common.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_libraries
read_verilog $level_dir/1_synth.v
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
suppress_message PPL 70

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $row_site]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
lassign $core_margin margin_bottom margin_top margin_left margin_right

proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# die
if {$design eq "ctp_tile"} {
  # every flip-flop is counted at the size of its scan twin, so the core holds the cells after the swap
  set scan_area [master_area [$db findMaster $scan_cell]]
  set cell_area 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $flop_pattern [$master getName]]} {
      set cell_area [expr {$cell_area + $scan_area}]
      incr flops
    } else {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  set core_area [expr {$cell_area * $core_growth / $core_utilization}]
  set core_width [snap [expr {sqrt($core_area * $core_aspect)}] $site_width]
  set core_height [snap [expr {$core_area / $core_width}] $row_height]
  if {[llength $core_size]} {
    puts [format "floorplan: the cells alone would give a core of %.2f x %.2f um" $core_width $core_height]
    lassign $core_size core_width core_height
  }
  puts [format "floorplan: %d cells, %d flip-flops, %.0f um2 after the scan swap" \
    [llength [$block getInsts]] $flops $cell_area]
  puts [format "floorplan: core %.2f x %.2f um at %.1f%%, aspect %.2f" $core_width $core_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
} else {
  set tile [$db findMaster ctp_tile]
  set tile_width [um [$tile getWidth]]
  set tile_height [um [$tile getHeight]]
  set tile_channel [snap $tile_channel $site_width]
  set core_width [snap [expr {2 * $tile_width + $tile_channel + $east_width}] $site_width]
  set spine_height [snap $spine_height $row_height]
  set core_height [expr {2 * $tile_height + $spine_height}]
  puts [format "floorplan: tile %.2f x %.2f um, channel %.2f, spine %.2f, east block %.1f um" \
    $tile_width $tile_height $tile_channel $spine_height $east_width]
  puts [format "floorplan: core %.2f x %.2f um, aspect %.2f" $core_width $core_height \
    [expr {$core_width / $core_height}]]
}
set die_width [expr {$margin_left + $core_width + $margin_right}]
set die_height [expr {$margin_bottom + $core_height + $margin_top}]
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site $row_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]

# tracks
foreach {layer x_pitch y_pitch x_offset y_offset} $tracks {
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

# spine and east block, measured from the core's lower left corner
set core_x [expr {$margin_left}]
set core_y [expr {$margin_bottom}]
if {$design eq "ctp_core"} {
  set spine_bottom [expr {$core_y + $tile_height}]
  set spine_top [expr {$spine_bottom + $spine_height}]
  set east_left [expr {$core_x + 2 * $tile_width + $tile_channel}]
}

# pins: each row is spread evenly along its stretch of one edge
proc place_pin_row {edge from to layers names} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $::die_height] }
      west { set location [list 0 $along] }
      east { set location [list $::die_width $along] }
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

set placed_pins {}
foreach {edge from to layers patterns} [subst $pin_rows] {
  set names [port_names $patterns]
  place_pin_row $edge $from $to $layers $names
  lappend placed_pins {*}$names
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_pins} {
    error "port [$bterm getName] has no place in the pin rows"
  }
}

# tile: spine strip and element array
if {$design eq "ctp_tile"} {
  proc cell_area {inst} {
    set master [$inst getMaster]
    if {[string match $::flop_pattern [$master getName]]} {
      return $::scan_area
    }
    master_area $master
  }

  set strip_cells {}
  set elements {}
  set halo {}
  set controls {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $element_regexp $name -> row column]} {
      dict lappend elements "$row $column" $inst
    } elseif {[regexp $halo_regexp $name -> row column]} {
      dict lappend halo "$row $column" $inst
    } elseif {[regexp $control_regexp $name -> column]} {
      dict lappend controls $column $inst
    } else {
      lappend strip_cells $inst
    }
  }
  if {[dict size $controls] != $columns} {
    error "found control registers for [dict size $controls] columns, expected $columns"
  }
  if {[dict size $elements] != $columns * $rows} {
    error "found [dict size $elements] elements, expected [expr {$columns * $rows}]"
  }

  # A halo position shares the box of the element beside it.
  set first_row [tcl::mathfunc::min {*}[lmap position [dict keys $elements] { lindex $position 0 }]]
  set first_column [tcl::mathfunc::min {*}[lmap position [dict keys $elements] { lindex $position 1 }]]
  dict for {position insts} $halo {
    lassign $position row column
    set row [expr {min(max($row, $first_row), $first_row + $rows - 1)}]
    set column [expr {min(max($column, $first_column), $first_column + $columns - 1)}]
    dict lappend elements "$row $column" {*}$insts
  }

  # Strip height, column widths and row heights follow the cell area that they hold, so that
  # every box is filled alike.
  proc total_area {insts} {
    set area 0.0
    foreach inst $insts {
      set area [expr {$area + [cell_area $inst]}]
    }
    return $area
  }
  set strip_area [total_area $strip_cells]
  set array_area 0.0
  for {set index 0} {$index < $columns} {incr index} { set column_area($index) 0.0 }
  for {set index 0} {$index < $rows} {incr index} { set row_area($index) 0.0 }
  dict for {position insts} $elements {
    lassign $position row column
    set row [expr {$row - $first_row}]
    set column [expr {$column - $first_column}]
    set area [total_area $insts]
    set row_area($row) [expr {$row_area($row) + $area}]
    set column_area($column) [expr {$column_area($column) + $area}]
    set array_area [expr {$array_area + $area}]
  }
  set gap $region_gap
  set inner_width [expr {$core_width - $columns * $gap}]
  set left $core_x
  for {set index 0} {$index < $columns} {incr index} {
    set column_left($index) $left
    set left [expr {$left + $gap + $inner_width * $column_area($index) / $array_area}]
    set column_right($index) $left
  }

  # The control registers of each column form a band between the strip and the array, its
  # height set by the fullest column at the core's utilization.
  set control_height 0.0
  dict for {column insts} $controls {
    set width [expr {$column_right($column) - $column_left($column) - $region_gap}]
    set control_height [expr {max($control_height, [total_area $insts] / $width / $core_utilization)}]
  }
  set control_height [snap [expr {$control_height + $region_gap}] $row_height]

  # The strip loses half a gap of its height and the array a gap on every box, so the strip
  # height that fills both alike is solved for rather than shared out by area.
  set free_height [expr {$core_height - $control_height - $rows * $gap}]
  set strip_height [snap [expr {($strip_area * $inner_width * $free_height + $array_area * $core_width * $gap / 2) \
    / ($array_area * $core_width + $strip_area * $inner_width)}] $row_height]
  set array_height [expr {$core_height - $strip_height - $control_height}]
  puts [format "floorplan: spine strip %.0f um2 in %d cells, %.2f um high; control band %.2f um; array %.0f um2" \
    $strip_area [llength $strip_cells] $strip_height $control_height $array_area]

  set strip [odb::dbRegion_create $block spine_strip]
  odb::dbBox_create $strip [dbu $core_x] [dbu $core_y] \
    [dbu [expr {$core_x + $core_width}]] [dbu [expr {$core_y + $strip_height - $region_gap / 2}]]
  foreach inst $strip_cells {
    $strip addInst $inst
  }

  proc region_box {name left bottom right top insts} {
    set region [odb::dbRegion_create $::block $name]
    set margin [expr {$::region_gap / 2}]
    odb::dbBox_create $region [dbu [expr {$left + $margin}]] [dbu [expr {$bottom + $margin}]] \
      [dbu [expr {$right - $margin}]] [dbu [expr {$top - $margin}]]
    foreach inst $insts {
      $region addInst $inst
    }
  }

  set control_bottom [expr {$core_y + $strip_height}]
  dict for {column insts} $controls {
    region_box "control_$column" $column_left($column) $control_bottom $column_right($column) \
      [expr {$control_bottom + $control_height}] $insts
  }

  set bottom [expr {$control_bottom + $control_height}]
  for {set index 0} {$index < $rows} {incr index} {
    set row_bottom($index) $bottom
    set bottom [expr {$bottom + $gap + ($array_height - $rows * $gap) * $row_area($index) / $array_area}]
    set row_top($index) $bottom
  }
  puts [format "floorplan: strip at %.1f%%, array at %.1f%% of their boxes" \
    [expr {100 * $strip_area / ($core_width * ($strip_height - $gap / 2))}] \
    [expr {100 * $array_area / ($inner_width * ($array_height - $rows * $gap))}]]
  dict for {position insts} $elements {
    lassign $position row column
    set row [expr {$row - $first_row}]
    set column [expr {$column - $first_column}]
    region_box "element_${row}_${column}" $column_left($column) $row_bottom($row) \
      $column_right($column) $row_top($row) $insts
  }
  puts [format "floorplan: element columns %.1f to %.1f um wide, rows %.1f to %.1f um high" \
    [tcl::mathfunc::min {*}[lmap index [array names column_left] { expr {$column_right($index) - $column_left($index)} }]] \
    [tcl::mathfunc::max {*}[lmap index [array names column_left] { expr {$column_right($index) - $column_left($index)} }]] \
    [tcl::mathfunc::min {*}[lmap index [array names row_bottom] { expr {$row_top($index) - $row_bottom($index)} }]] \
    [tcl::mathfunc::max {*}[lmap index [array names row_bottom] { expr {$row_top($index) - $row_bottom($index)} }]]]
}

# top: tiles on both sides of the spine, SRAMs stacked on the spine line in the east block
if {$design eq "ctp_core"} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
  }

  proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
      error "[$inst getName] lands at [um [$box xMin]] [um [$box yMin]], not at $x $y"
    }
    puts [format "floorplan: %s %s at %.2f %.2f" [$inst getName] $orient $x $y]
  }

  set tiles 0
  dict for {name inst} $macros {
    if {![regexp $tile_regexp $name -> index]} continue
    set x [expr {$core_x + ($index % 2) * ($tile_width + $tile_channel)}]
    if {$index < 2} {
      place_macro_at $inst $x $spine_top R0
    } else {
      place_macro_at $inst $x $core_y MX
    }
    incr tiles
  }
  if {$tiles != 4} {
    error "found $tiles tiles"
  }

  set east_right [expr {$core_x + $core_width}]
  foreach side {above below} {
    set offset 0.0
    foreach pattern [dict get $sram_stacks $side] {
      set found [lsearch -all -inline -regexp [dict keys $macros] $pattern]
      if {[llength $found] != 1} {
        error "SRAM pattern $pattern matches [llength $found] macros"
      }
      set inst [dict get $macros [lindex $found 0]]
      set width [um [[$inst getMaster] getWidth]]
      set height [um [[$inst getMaster] getHeight]]
      set x [expr {$core_x + floor(($east_right - $width - $core_x) / $site_width) * $site_width}]
      if {$side eq "above"} {
        set y [expr {$core_y + [snap [expr {$spine_top + $offset - $core_y}] $row_height]}]
        place_macro_at $inst $x $y R0
      } else {
        set y [expr {$core_y + floor(($spine_bottom - $offset - $height - $core_y) / $row_height) * $row_height}]
        place_macro_at $inst $x $y MX
      }
      set offset [expr {$offset + [snap [expr {$height + $sram_channel}] $row_height]}]
    }
  }
  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
}

report_design_area
save_stage 2_floorplan
