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
