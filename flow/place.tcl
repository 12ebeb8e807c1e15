source $::env(FLOW_DIR)/common.tcl
load_stage 4_pdn
set_routing_layers -signal $signal_layers
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]

# global placement
global_placement -timing_driven -density $place_density

# scan chains by location
proc clock_port {iterm} {
  set start [$iterm getNet]
  if {[info exists ::clock_of_net($start)]} {
    return $::clock_of_net($start)
  }
  set port ""
  set net $start
  while {$net ne "NULL" && $port eq ""} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return [set ::clock_of_net($start) $port]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# The chain's end is taken off its net. What drove that net alone (the tie cell that held a
# scan output low, or buffers that placement put behind an input) is removed.
proc release_target {target} {
  if {[string first / $target] >= 0} {
    lassign [split $target /] inst_name pin
    set term [[$::block findInst $inst_name] findITerm $pin]
  } else {
    set term [$::block findBTerm $target]
  }
  set net [$term getNet]
  if {$net ne "NULL"} {
    $term disconnect
  }
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks]} break
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    odb::dbNet_destroy $net
    set net NULL
    foreach driver $drivers {
      set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $inputs] > 1} {
        error "$target was driven by [$driver getName], which is no tie cell or buffer"
      }
      if {[llength $inputs]} {
        set net [[lindex $inputs 0] getNet]
      }
      odb::dbInst_destroy $driver
    }
  }
  return $term
}

set domains [dict create]
foreach inst [$block getInsts] {
  # timing-driven placement may have resized some of them
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
set chain_clocks [lsort -unique [lmap {clock input output} $scan_chains { set clock }]]
dict for {clock insts} $domains {
  puts "scan: [llength $insts] flip-flops on clock port '$clock'"
  if {$clock ni $chain_clocks} {
    error "no scan chain for the flip-flops on clock port '$clock'"
  }
}

foreach clock $chain_clocks {
  if {![dict exists $domains $clock]} {
    error "no scan flip-flops on $clock"
  }

  # vertical bands, up and down in turn
  set band [dbu $scan_band]
  set ordered [lsort -command [list apply {{band a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    set column_a [expr {$ax / $band}]
    set column_b [expr {$bx / $band}]
    if {$column_a != $column_b} { return [expr {$column_a - $column_b}] }
    if {$column_a % 2} { return [expr {$by - $ay}] }
    return [expr {$ay - $by}]
  }} $band] [dict get $domains $clock]]

  set chains [lmap {chain_clock input output} $scan_chains { expr {$chain_clock eq $clock ? [list $input $output] : [continue]} }]
  set count [llength $chains]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] input output
    set members [lrange $ordered [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    # a synchronizer's first stage may go metastable, so it never ends a chain
    set names [lmap inst $members { string map {\\ {}} [$inst getName] }]
    for {set last [expr {[llength $members] - 1}]} {[string match $sync_first_stage [lindex $names $last]]} {incr last -1} {}
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set end [release_target $output]
    set scan_input [$block findBTerm $input]
    set previous [$scan_input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $input]
      $scan_input connect $previous
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    $end connect $previous
    puts "scan: chain $input to $output on $clock, [llength $members] flip-flops"
  }
}

# legal placement
# The constraints hold scan_en at 0, and repair leaves a constant net as it is. It is released
# for the repair so that its thousands of scan enables get a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

source $::env(FLOW_DIR)/checks.tcl

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_paths.rpt
lassign [placed_areas $block] cells cell_area macro_area
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set summary [open $reports/place_summary.rpt w]
foreach line [list \
  [format "worst setup slack %.3f ns" [sta::worst_slack -max]] \
  [format "total negative slack %.3f ns" [sta::total_negative_slack -max]] \
  [format "instances %d" [llength [$block getInsts]]] \
  [format "standard cell area %.0f um2" $cell_area] \
  [format "macro area %.0f um2" $macro_area] \
  [format "core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]] \
  [format "utilization %.1f%% of the core beside the macros" [expr {100 * $cell_area / ($core_area - $macro_area)}]]] {
  puts "place: $line"
  puts $summary $line
}
close $summary

save_stage 5_place
