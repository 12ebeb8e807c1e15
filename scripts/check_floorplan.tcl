# usage: LEVEL=ctp_tile|ctp_core [DEF=placed.def] [TILE_LEF=ctp_tile.lef] [SETTINGS=settings.tcl] \
#          openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
# Prints PASS or FAIL for each item and exits 1 on any FAIL, 2 if an input can't be read.

set failures 0

proc report {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc some {names {count 5}} {
  set shown [lrange $names 0 [expr {$count - 1}]]
  if {[llength $names] > $count} {
    lappend shown "and [expr {[llength $names] - $count}] more"
  }
  return [join $shown ", "]
}

proc name_of {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc level_of {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "unknown layer $layer_name"
  }
  return [$layer getRoutingLevel]
}

proc setting {name} {
  if {![$::settings eval [list info exists $name]]} {
    error "$::settings_file sets no $name"
  }
  return [$::settings eval [list set $name]]
}

# targets of each level
set targets {
  ctp_tile {
    utilization 58.0 tolerance 2.0 top_layer Metal5 supply_layer Metal5
    chains {0 clk 1 clk 2 clk 3 clk 4 ring_clk}
    stitched {0 clk 1 clk 2 clk 3 clk 4 ring_clk}
  }
  ctp_core {
    top_layer TopMetal1 supply_layer TopMetal2
    chains {
      0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 clk 9 clk 10 clk 11 clk 12 clk 13 clk
      14 clk 15 clk 16 clk 17 clk 18 clk 19 clk 20 ring_clk
    }
    stitched {16 clk 17 clk 18 clk 19 clk 20 ring_clk}
    sram_channel 40.0
  }
}
set pin_edges {
  ctp_core {
    west {tower_*}
    east {result_* readout_*}
    north {accept_* ring_shift ring_update ring_in ring_out ring_clk ring_rst_n}
    south {clk rst_n scan_en test_mode scan_in* scan_out*}
  }
}
set flop_pattern {sg13g2_*df*}
set scan_pattern {sg13g2_sdf*}
set pass_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set gate_cells {sg13g2_slgcp_* sg13g2_lgcp_*}
set sram_pattern {RM_IHPSG13_*}

# a file that can't be read, or a crash, fails the whole check
if {[catch {
  # inputs
  set level $::env(LEVEL)
  if {![dict exists $targets $level]} {
    error "LEVEL must be ctp_tile or ctp_core, not $level"
  }
  set target [dict get $targets $level]
  set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$level/5_place.def"}]
  set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/settings.tcl"}]
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
  set sram_lefs "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

  set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
  if {$level eq "ctp_core"} {
    lappend lefs $sram_lefs/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $sram_lefs/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    lappend lefs [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "build/ctp_tile/views/ctp_tile.lef"}]
  }
  foreach file [concat $lefs [list $def_file $settings_file]] {
    if {![file readable $file]} {
      error "can't read $file"
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def_file

  set settings [interp create]
  $settings eval [list source $settings_file]

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }
  puts "$level: [llength $cells] cells, [llength $macros] macros, die [um [$die dx]] x [um [$die dy]] um"

  # utilization
  if {[dict exists $target utilization]} {
    set cell_area 0.0
    foreach inst $cells {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match {sg13g2_decap*} [$master getName]]} continue
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
    foreach inst $macros {
      set box [$inst getBBox]
      set free_area [expr {$free_area - [um [$box getDX]] * [um [$box getDY]]}]
    }
    set utilization [expr {100.0 * $cell_area / $free_area}]
    # before the clock tree, the tree's share of the growth is still to come
    set goal [dict get $target utilization]
    set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "routed"}]
    if {$stage eq "placed"} {
      set goal [expr {$goal / [setting tree_growth]}]
    }
    set tolerance [dict get $target tolerance]
    report [expr {abs($utilization - $goal) <= $tolerance}] utilization \
      [format "%.1f%% of the core (%.0f of %.0f um2), target %.1f +- %.0f points when %s" $utilization $cell_area $free_area $goal $tolerance $stage]
    set planned [expr {100.0 * [setting core_utilization]}]
    report [expr {abs($planned - [dict get $target utilization]) < 0.05}] utilization_setting "the flow sizes the core at [format %.1f $planned]%"
  }

  # pins on their edges
  proc pin_edge {bterm} {
    set edges {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] <= [$::die yMin]} { lappend edges south }
        if {[$box yMax] >= [$::die yMax]} { lappend edges north }
        if {[$box xMin] <= [$::die xMin]} { lappend edges west }
        if {[$box xMax] >= [$::die xMax]} { lappend edges east }
      }
    }
    return [lsort -unique $edges]
  }

  set signal_pins [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]
  if {$level eq "ctp_tile"} {
    set wrong [lmap bterm $signal_pins { expr {[pin_edge $bterm] eq "south" ? [continue] : [$bterm getName]} }]
    report [expr {![llength $wrong]}] pins "[expr {[llength $signal_pins] - [llength $wrong]}] of [llength $signal_pins] signal pins on the spine (south) edge[expr {[llength $wrong] ? ", not: [some $wrong]" : ""}]"
  } else {
    set unplaced {}
    foreach bterm $signal_pins { dict set unplaced [$bterm getName] 1 }
    dict for {edge patterns} [dict get $pin_edges $level] {
      set found 0
      set wrong {}
      foreach bterm $signal_pins {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
        incr found
        dict unset unplaced $name
        if {[pin_edge $bterm] ne $edge} { lappend wrong "$name ([pin_edge $bterm])" }
      }
      report [expr {$found && ![llength $wrong]}] pins/$edge "$found pins ([join $patterns " "])[expr {[llength $wrong] ? ", off the edge: [some $wrong]" : ""}]"
    }
    report [expr {![dict size $unplaced]}] pins/assigned "every signal pin has its edge[expr {[dict size $unplaced] ? ", not: [some [dict keys $unplaced]]" : ""}]"
  }

  # tiles, SRAMs and keep-outs
  if {$level eq "ctp_core"} {
    set tiles {}
    foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no instance $name" }
      dict set tiles $name $inst
    }
    set upper_bottom [expr {min([[[dict get $tiles u_tile0] getBBox] yMin], [[[dict get $tiles u_tile1] getBBox] yMin])}]
    set lower_top [expr {max([[[dict get $tiles u_tile2] getBBox] yMax], [[[dict get $tiles u_tile3] getBBox] yMax])}]
    set spine [expr {($upper_bottom + $lower_top) / 2}]
    report [expr {$upper_bottom > $lower_top}] spine [format "tiles 0 and 1 above tiles 2 and 3, spine %.1f um high at y = %.1f um" [um [expr {$upper_bottom - $lower_top}]] [um $spine]]

    # outline of about 2:1
    set aspect [expr {double([$die dx]) / [$die dy]}]
    report [expr {$aspect >= 1.8 && $aspect <= 2.2}] outline [format "die %.1f x %.1f um, aspect %.2f, target about 2:1 (1.8 to 2.2)" [um [$die dx]] [um [$die dy]] $aspect]

    # tower pins at the spine, accept and ring pins over the east block
    set east_block [tcl::mathfunc::max {*}[lmap inst [dict values $tiles] { [$inst getBBox] xMax }]]
    set off_spine {}
    set off_east {}
    foreach bterm $signal_pins {
      set name [$bterm getName]
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[string match {tower_*} $name] && ([$box yMin] < $lower_top || [$box yMax] > $upper_bottom)} { lappend off_spine $name }
          if {[string match {accept_*} $name] || [string match {ring_*} $name]} {
            if {[$box xMin] < $east_block} { lappend off_east $name }
          }
        }
      }
    }
    report [expr {![llength $off_spine]}] pins/spine "tower pins between y = [format %.1f [um $lower_top]] and [format %.1f [um $upper_bottom]] um[expr {[llength $off_spine] ? ", not: [some $off_spine]" : ""}]"
    report [expr {![llength $off_east]}] pins/east_block "accept and ring pins east of x = [format %.1f [um $east_block]] um[expr {[llength $off_east] ? ", not: [some $off_east]" : ""}]"

    foreach {name orient} {u_tile0 R0 u_tile1 R0 u_tile2 MX u_tile3 MX} {
      set actual [[dict get $tiles $name] getOrient]
      report [expr {$actual eq $orient}] orientation/$name "$actual, target $orient"
    }

    foreach {left right} {u_tile0 u_tile1 u_tile2 u_tile3} {
      set a [[dict get $tiles $left] getBBox]
      set b [[dict get $tiles $right] getBBox]
      set gap [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
      report [expr {$gap >= 0 && $gap <= 25.0}] channel/$left-$right [format "%.1f um between the tiles, at most 25" $gap]
    }

    set srams [lmap inst $macros { expr {[string match $sram_pattern [[$inst getMaster] getName]] ? $inst : [continue]} }]
    report [expr {[llength $srams] == 6}] srams "[llength $srams] SRAMs, target 6"
    foreach inst $srams {
      set box [$inst getBBox]
      set above [expr {([$box yMin] + [$box yMax]) / 2 > $spine}]
      set orient [expr {$above ? "R0" : "MX"}]
      report [expr {[$inst getOrient] eq $orient}] orientation/[name_of $inst] \
        "[$inst getOrient] [expr {$above ? "above" : "below"}] the spine, target $orient (pin edge toward the spine)"
    }

    # every SRAM keeps its halo free of rows and cells
    set halo [setting macro_halo]
    report [expr {$halo > 0}] keepout_setting "the flow keeps rows $halo um from a macro"
    foreach inst $srams {
      set box [$inst getBBox]
      set margin [expr {round($halo * $dbu)}]
      set x0 [expr {[$box xMin] - $margin}]
      set y0 [expr {[$box yMin] - $margin}]
      set x1 [expr {[$box xMax] + $margin}]
      set y1 [expr {[$box yMax] + $margin}]
      set inside {}
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
          lappend inside [$row getName]
        }
      }
      foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
          lappend inside [name_of $cell]
        }
      }
      report [expr {![llength $inside]}] keepout/[name_of $inst] \
        "$halo um around the SRAM[expr {[llength $inside] ? " holds [some $inside]" : " is free of rows and cells"}]"
    }

    # stacked SRAMs stand a channel apart
    set channel [dict get $target sram_channel]
    foreach side {above below} {
      set stack [lmap inst $srams {
        set box [$inst getBBox]
        expr {(([$box yMin] + [$box yMax]) / 2 > $spine) == ($side eq "above") ? $inst : [continue]}
      }]
      set stack [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $stack]
      set gaps {}
      for {set index 1} {$index < [llength $stack]} {incr index} {
        lappend gaps [format %.1f [um [expr {[[[lindex $stack $index] getBBox] yMin] - [[[lindex $stack [expr {$index - 1}]] getBBox] yMax]}]]]
      }
      set short [lmap gap $gaps { expr {$gap < $channel ? $gap : [continue]} }]
      report [expr {[llength $gaps] && ![llength $short]}] sram_channels/$side "[llength $stack] SRAMs $side the spine, channels {$gaps} um, at least $channel"
    }
  } else {
    report [expr {![llength $macros]}] keepouts "the tile holds no macro, so it needs no halo"
  }

  # routing layers
  set top_layer [dict get $target top_layer]
  set top_level [level_of $top_layer]
  set supply_level [level_of [dict get $target supply_layer]]
  set planned [lindex [split [setting signal_layers] -] end]
  report [expr {[level_of $planned] <= $top_level}] layers_setting "the flow routes signals up to $planned, at most $top_layer"

  set high {}
  foreach bterm $signal_pins {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high "[$bterm getName] ([[$box getTechLayer] getName])" }
      }
    }
  }
  report [expr {![llength $high]}] layers_pins "signal pins at most on $top_layer[expr {[llength $high] ? ", not: [some $high]" : ""}]"

  set high {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} { dict set high [$layer getName] 1 }
      }
    }
  }
  report [expr {![dict size $high]}] layers_supply "the grid at most on [dict get $target supply_layer][expr {[dict size $high] ? ", not: [dict keys $high]" : ""}]"

  set handle [open $def_file]
  set text [read $handle]
  close $handle
  set routes {}
  set start [string first "\nNETS " $text]
  if {$start >= 0} {
    set stop [string first "\nEND NETS" $text $start]
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)} [string range $text $start $stop]] {
      dict incr routes $layer
    }
  }
  unset text
  set high [lmap layer [dict keys $routes] { expr {[level_of $layer] > $top_level ? $layer : [continue]} }]
  report [expr {![llength $high]}] layers_routes "[tcl::mathop::+ 0 {*}[dict values $routes]] routed segments, none above $top_layer[expr {[llength $high] ? ", but on: $high" : ""}]"

  # scan flip-flops
  set flops [lmap inst $cells { expr {[string match $flop_pattern [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set plain [lmap inst $flops { expr {[string match $scan_pattern [[$inst getMaster] getName]] ? [continue] : [name_of $inst]} }]
  report [expr {[llength $flops] && ![llength $plain]}] scan_flops "[expr {[llength $flops] - [llength $plain]}] of [llength $flops] flip-flops are scan flip-flops[expr {[llength $plain] ? ", not: [some $plain]" : ""}]"

  # the clock port that reaches a pin through buffers and clock gates
  proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set next NULL
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[llength [lmap pattern $::gate_cells { expr {[string match $pattern $master] ? 1 : [continue]} }]]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[llength [lmap pattern $::pass_cells { expr {[string match $pattern $master] ? 1 : [continue]} }]]} {
          set next [[$inst findITerm A] getNet]
        }
      }
      set net $next
    }
    return ?
  }

  # what a chain net reaches through buffers: scan inputs of flip-flops and tiles, and scan outputs
  proc chain_sinks {net} {
    set sinks {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} { lappend sinks [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match $::scan_pattern $master] && $pin eq "SCD"} {
          lappend sinks [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
          lappend sinks [list tile $inst $chain]
        } elseif {[llength [lmap pattern $::pass_cells { expr {[string match $pattern $master] ? 1 : [continue]} }]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} { lappend nets [$out getNet] }
          }
        }
      }
    }
    return $sinks
  }

  set chain_of {}
  set chains [dict get $target chains]
  set traced 0
  set sync_pattern [setting sync_first_stage]
  foreach {chain clock} $chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
      report 0 chain/$chain "no port scan_in\[$chain\]"
      continue
    }
    set net [$input getNet]
    set members {}
    set tiles {}
    set problems {}
    set end ""
    for {set step 0} {$end eq "" && ![llength $problems]} {incr step} {
      set sinks [chain_sinks $net]
      if {[llength $sinks] != 1} {
        lappend problems "step $step reaches [llength $sinks] scan inputs"
        break
      }
      lassign [lindex $sinks 0] kind object pin
      switch $kind {
        port {
          set end $object
        }
        flop {
          if {[dict exists $chain_of [name_of $object]]} {
            lappend problems "[name_of $object] is already on chain [dict get $chain_of [name_of $object]]"
            break
          }
          dict set chain_of [name_of $object] $chain
          lappend members $object
          if {[llength $tiles]} { lappend problems "[name_of $object] follows a tile" }
          set net [[$object findITerm Q] getNet]
        }
        tile {
          lappend tiles "[name_of $object]:$pin"
          set net [[$object findITerm "scan_out\[$pin\]"] getNet]
        }
      }
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} { lappend problems "ends at $end" }
    set foreign [lmap inst $members { expr {[clock_source [$inst findITerm CLK]] eq $clock ? [continue] : [name_of $inst]} }]
    if {[llength $foreign]} { lappend problems "not on $clock: [some $foreign 3]" }
    if {[llength $members] && [string match $sync_pattern [name_of [lindex $members end]]]} {
      lappend problems "ends on the synchronizer stage [name_of [lindex $members end]]"
    }
    if {$level eq "ctp_core"} {
      set expected [expr {$chain < 16 ? [list "u_tile[expr {$chain / 4}]:[expr {$chain % 4}]"] : ($chain == 20 ? {u_tile0:4 u_tile1:4 u_tile2:4 u_tile3:4} : {})}]
      if {$tiles ne $expected} { lappend problems "passes tiles {$tiles}, target {$expected}" }
    }
    if {$end ne ""} { incr traced }
    report [expr {![llength $problems]}] chain/$chain "scan_in\[$chain\] to [expr {$end eq "" ? "?" : $end}] on $clock, [llength $members] flip-flops[expr {[llength $tiles] ? " and tiles $tiles" : ""}][expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"
  }

  set planned {}
  foreach {clock input output} [setting scan_chains] {
    if {![regexp {^scan_in\[(\d+)\]$} $input -> chain]} { error "scan_chains starts a chain at $input" }
    lappend planned $chain $clock
  }
  set stitched [dict get $target stitched]
  report [expr {$traced == [dict size $chains] && $planned eq $stitched}] chain_count \
    "$traced of [dict size $chains] chains traced; the flow stitches {$planned}, target {$stitched}"
  set loose [lmap inst $flops { expr {[dict exists $chain_of [name_of $inst]] ? [continue] : [name_of $inst]} }]
  report [expr {![llength $loose]}] chain_members "[dict size $chain_of] of [llength $flops] flip-flops on a chain[expr {[llength $loose] ? ", not: [some $loose]" : ""}]"
} message]} {
  puts "FAIL inputs: $message"
  exit 2
}

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: every item passed"
