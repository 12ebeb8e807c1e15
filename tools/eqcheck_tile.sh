#!/usr/bin/env bash
# Proves the tile's last flow netlist equal to its RTL with eqcheck.
# usage: tools/eqcheck_tile.sh [NETLIST_OR_ODB]   (default build/ctp_tile/5_place.odb)
# Exits with eqcheck's code, and only 0 is a pass.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${1:-build/ctp_tile/5_place.odb}
threads=${THREADS:-4}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
library=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# eqcheck refuses symbolic links on its paths and inputs in its own folder
work=$(realpath -m "${EQCHECK_DIR:-build/ctp_tile/eqcheck}")
rm -rf "$work"
mkdir -p "$work/in"

# reference, without the scan outputs that only the netlist drives
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/ctp_tile.json"))["files"]))')
gatesyn ref --top ctp_tile --lib "$library" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# netlist of the placed tile
case "$design" in
  *.odb)
    printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$design")" "$work/in/placed.v" > "$work/write_netlist.tcl"
    laypnr -no_init -no_splash -threads "$threads" -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
    ;;
  *.v)
    cp "$design" "$work/in/placed.v"
    ;;
  *)
    echo "eqcheck_tile: $design is neither an .odb nor a .v" >&2
    exit 5
    ;;
esac

# the same netlist with scan_out turned into an inner net
python3 - "$work/in/placed.v" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+ctp_tile\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("eqcheck_tile: no module ctp_tile in " + sys.argv[1])
ports = [name.strip() for name in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck_tile: ctp_tile has no port scan_out")
kept = ", ".join(name for name in ports if name != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("eqcheck_tile: no output declaration of scan_out")
open(sys.argv[2], "w").write(text)
EOF
rm "$work/in/placed.v"

# With PLANT_UNREAD=1, a register that nothing reads is added to the netlist, to show the rule
# below failing on it.
if [ "${PLANT_UNREAD:-0}" = 1 ]; then
  python3 - "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
spare = re.search(r"sg13g2_sdfrbpq_1 spare_\d+_flop_\d+ \((.*?)\);", text, re.S)
if not spare:
    sys.exit("eqcheck_tile: no spare flip-flop to copy the clock and reset from")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", spare.group(1)))
planted = (f" sg13g2_sdfrbpq_1 planted_unread (.Q(), .CLK({pins['CLK']}), .RESET_B({pins['RESET_B']}),"
           f" .SCD(1'b0), .D(feed_valid), .SCE(1'b0));\n")
index = text.rindex("endmodule")
open(sys.argv[1], "w").write(text[:index] + planted + text[index:])
EOF
fi

# Spare flip-flops sit on the scan chains and drive nothing else, so the functional mode that the
# proof compares never reads them. They are let off by name, and any other register that nothing
# reads fails the job.
python3 scripts/unread_registers.py "$work/in/net.v" ctp_tile "$platform/lef/sg13g2_stdcell.lef" \
  '^spare_[0-9]+_(flop|ringflop)_[0-9]+$' || { echo "eqcheck_tile: an unread register that is no spare"; exit 1; }

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ctp_tile'
verilog_design2_top: 'ctp_tile'
liberty_files: ['$library']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "eqcheck_tile: exit $status ($( [ $status -eq 0 ] && echo equivalent || echo 'not a pass'))"
exit $status
