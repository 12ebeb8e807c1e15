# The router's antenna check reads no gate area from a hardened block's pins, so a net that
# reaches a tile input on Metal4 and above can pass it and still break the rule. OpenROAD's
# check reads the tile's abstract in full, and its report guides the diodes of the ECO stage.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
check_antennas -report_file $::env(REPORT_FILE)
