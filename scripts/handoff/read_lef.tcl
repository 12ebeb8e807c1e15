set design $::env(DESIGN)
set file $::env(VIEW_FILE)

read_lef $::env(TECH_LEF)
read_lef $file

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "read back: $file holds no macro $design"
}
if {![$master isBlock]} {
  error "read back: $design in $file is no block"
}
set pins [llength [$master getMTerms]]
if {!$pins} {
  error "read back: $design in $file has no pins"
}

# the size must be the one that the file states
set source [open $file]
set text [read $source]
close $source
if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
  error "read back: no SIZE in $file"
}
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set read_width [expr {double([$master getWidth]) / $microns}]
set read_height [expr {double([$master getHeight]) / $microns}]
if {abs($read_width - $width) > 0.001 || abs($read_height - $height) > 0.001} {
  error "read back: $design reads as $read_width x $read_height um, the file states $width x $height"
}

# every pin that the file states must have been read
set stated [regexp -all -line {^\s*PIN\s+\S+\s*$} $text]
if {$stated != $pins} {
  error "read back: $file states $stated pins, $pins were read"
}

puts "read back: $file, $design $width x $height um, $pins pins"

# antenna limits of the kit, for the default oxide
set limits {metal {} cut {}}
set layer ""
set source [open $::env(TECH_LEF)]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set type ""
    set model OXIDE1
    continue
  }
  if {$layer eq ""} continue
  if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  }
  regexp {^\s*TYPE\s+(\w+)\s*;} $line -> type
  regexp {^\s*ANTENNAMODEL\s+(\w+)\s*;} $line -> model
  if {$model ne "OXIDE1"} continue
  if {$type eq "ROUTING" && [regexp {^\s*ANTENNACUMAREARATIO\s+([0-9.]+)\s*;} $line -> value]} {
    dict set limits metal $layer $value
  }
  if {$type eq "CUT" && [regexp {^\s*ANTENNAAREARATIO\s+([0-9.]+)\s*;} $line -> value]} {
    dict set limits cut $layer $value
  }
}
close $source
foreach {kind keyword} {metal ANTENNACUMAREARATIO cut ANTENNAAREARATIO} {
  if {![dict size [dict get $limits $kind]]} {
    error "read back: no $keyword in $::env(TECH_LEF)"
  }
}

# antenna areas of each pin
set kinds {ANTENNAGATEAREA gate ANTENNADIFFAREA diff ANTENNAPARTIALMETALAREA metal ANTENNAPARTIALCUTAREA cut}
set pin ""
foreach line [split $text \n] {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    set direction($pin) ""
    set model OXIDE1
    foreach kind [dict values $kinds] {
      set areas($pin,$kind) {}
    }
    continue
  }
  if {$pin eq ""} continue
  if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  }
  regexp {^\s*DIRECTION\s+(\w+)\s*;} $line -> direction($pin)
  regexp {^\s*ANTENNAMODEL\s+(\w+)\s*;} $line -> model
  if {![regexp {^\s*(ANTENNA\w+)\s+([-0-9.eE+]+)(?:\s+LAYER\s+(\S+))?\s*;} $line -> keyword value layer]
      || ![dict exists $kinds $keyword]} continue
  if {$model ne "OXIDE1"} {
    error "read back: $pin gives antenna areas under $model, for which the kit's limits are not read"
  }
  lappend areas($pin,[dict get $kinds $keyword]) [list $value $layer]
}

# An input without diffusion area must keep its metal and cuts within the kit's ratios to its
# gate area, since the chip's antenna repair can't see inside the macro. Of several gate areas
# the smallest is taken. With DIODE_EVERY_INPUT=1, every input must carry diffusion area.
set every_input [expr {[info exists ::env(DIODE_EVERY_INPUT)] && $::env(DIODE_EVERY_INPUT)}]
set checked 0
set with_diff 0
set worst {metal {0.0 none} cut {0.0 none}}
set faults {}
foreach pin [lsort -dictionary [array names direction]] {
  if {$direction($pin) ne "INPUT"} continue
  incr checked
  if {[llength $areas($pin,diff)]} {
    incr with_diff
    continue
  }
  if {$every_input} {
    lappend faults "$pin has no diffusion area"
  }
  if {![llength $areas($pin,metal)] && ![llength $areas($pin,cut)]} continue
  set gate [lindex [lsort -real [lmap pair $areas($pin,gate) {lindex $pair 0}]] 0]
  if {$gate eq "" || $gate <= 0} {
    lappend faults "$pin has metal or cut area but neither gate nor diffusion area"
    continue
  }
  foreach kind {metal cut} {
    if {![llength $areas($pin,$kind)]} continue
    set limit ""
    foreach pair $areas($pin,$kind) {
      set layer [lindex $pair 1]
      if {![dict exists $limits $kind $layer]} {
        error "read back: no antenna limit in $::env(TECH_LEF) for the $kind layer '$layer' of $pin"
      }
      set value [dict get $limits $kind $layer]
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
    set ratio [expr {[tcl::mathop::+ {*}[lmap pair $areas($pin,$kind) {lindex $pair 0}]] / $gate}]
    if {$ratio > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $ratio $pin]
    }
    if {$ratio > $limit} {
      lappend faults [format "%s has a %s ratio of %.1f, over the limit of %s" $pin $kind $ratio $limit]
    }
  }
}
lassign [dict get $worst metal] metal_ratio metal_pin
lassign [dict get $worst cut] cut_ratio cut_pin
puts [format "read back: antennas of %d inputs, %d with diffusion area, largest metal ratio %.1f (%s, limit %s), largest cut ratio %.2f (%s, limit %s)" \
  $checked $with_diff $metal_ratio $metal_pin [join [lsort -unique [dict values [dict get $limits metal]]] /] \
  $cut_ratio $cut_pin [join [lsort -unique [dict values [dict get $limits cut]]] /]]
foreach fault $faults {
  puts "read back: $fault"
}
if {[llength $faults]} {
  error "read back: [llength $faults] antenna faults on the inputs of $design in $file"
}
