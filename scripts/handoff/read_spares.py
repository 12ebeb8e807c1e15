#!/usr/bin/env python3
"""Reads a level's spare cell list back against its routed DEF.

usage: read_spares.py SPARES_CSV DEF KINDS

Every row names a component of the DEF with that master, place and orientation, every spare_*
component of the DEF has a row, and every group holds each kind in KINDS (comma separated).
"""

import csv
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
COLUMNS = ["name", "kind", "master", "group", "x_um", "y_um", "orient"]
# DEF's orientations by the database's names, which the list uses
ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    csv_path, def_path, kinds = sys.argv[1], sys.argv[2], set(sys.argv[3].split(","))
    faults = []

    units = None
    placed = {}
    inside = False
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(spare_\S+)\s+(\S+).*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    placed[name] = (master, int(x), int(y), ORIENTS.get(orient, orient), status)
                elif re.match(r"\s*-\s+spare_", line):
                    faults.append(f"unparsed component: {line.strip()[:100]}")
    if units is None:
        faults.append(f"no units in {def_path}")
        units = 1000.0

    with open(csv_path, newline="") as csv_file:
        reader = csv.DictReader(csv_file)
        if reader.fieldnames != COLUMNS:
            faults.append(f"columns {reader.fieldnames}, not {COLUMNS}")
        rows = list(reader)

    groups = defaultdict(set)
    listed = set()
    for row in rows:
        name = row.get("name", "")
        match = SPARE.match(name)
        if not match:
            faults.append(f"{name}: not a spare cell's name")
            continue
        if match.group(2) != row["kind"] or match.group(1) != row["group"]:
            faults.append(f"{name}: kind {row['kind']} or group {row['group']} differs from its name")
        if name in listed:
            faults.append(f"{name}: listed twice")
        listed.add(name)
        if name not in placed:
            faults.append(f"{name}: not placed in the layout")
            continue
        master, x, y, orient, _status = placed[name]
        if master != row["master"] or orient != row["orient"]:
            faults.append(f"{name}: {row['master']} {row['orient']} in the list, {master} {orient} in the layout")
        if abs(float(row["x_um"]) * units - x) > 1 or abs(float(row["y_um"]) * units - y) > 1:
            faults.append(f"{name}: at {row['x_um']} {row['y_um']} um in the list, {x / units} {y / units} in the layout")
        groups[int(row["group"])].add(row["kind"])
    for name in sorted(set(placed) - listed):
        faults.append(f"{name}: in the layout, not in the list")
    for group, held in sorted(groups.items()):
        if not kinds <= held:
            faults.append(f"group {group} lacks {','.join(sorted(kinds - held))}")
    if not rows:
        faults.append("no spare cells listed")

    for fault in faults[:20]:
        print(f"error: {fault}")
    if faults:
        print(f"read back: {len(faults)} faults in {csv_path}")
        return 1
    print(f"read back: {len(rows)} spare cells in {len(groups)} groups, each with {','.join(sorted(kinds))}, as placed in the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
