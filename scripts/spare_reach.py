#!/usr/bin/env python3
"""Distance from every placed standard cell of a layout to the nearest complete spare group.

usage: spare_reach.py DEF CELL_LEF REACH_UM KINDS RING_KIND RING_PORT [REPORT]

A group is the cells named spare_<group>_<kind>_<k>; it is complete when it holds every kind in
KINDS (comma separated). Its place is the centre of its cells' bounding box. Every placed cell but
fill and the spares themselves must lie within REACH_UM of a complete group, and every register
clocked from RING_PORT within REACH_UM of a group whose RING_KIND flip-flop is clocked from
RING_PORT. Clocks are traced through buffers and clock gates, the spares' own included, and every
spare flip-flop must reach a clock port. Exit 1 when a cell is out of reach or a spare flip-flop
has no clock, 2 when the inputs can't be read.
"""

import math
import re
import sys
from collections import defaultdict

from lef_cells import read_cells

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
FILL = re.compile(r"^sg13g2_(fill|decap)_")
CLOCK_INPUTS = {"A", "CLK"}
REGISTERS = ("sg13g2_sdf", "sg13g2_df")


def fail(message):
    print(f"spare reach: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef(path):
    cells = read_cells(path)
    sizes = {name: cell["size"] for name, cell in cells.items() if cell["size"]}
    outputs = {name: {pin for pin, direction in cell["pins"].items() if direction == "OUTPUT"}
               for name, cell in cells.items()}
    if not sizes:
        fail(f"no cell sizes in {path}")
    return sizes, outputs


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                text, statement = statement, ""
                if section == "components":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                    if match:
                        name, master, _, x, y, orient = match.groups()
                        components[name.replace("\\", "")] = (master, int(x), int(y), orient)
                    elif not re.match(r"\s*-\s+\S+\s+\S+.*\+\s+(UNPLACED|COVER)", text):
                        fail(f"unparsed component: {text[:120]}")
                else:
                    head = text.split("+")[0]
                    match = re.match(r"\s*-\s+(\S+)(.*)", head)
                    if not match:
                        fail(f"unparsed net: {text[:120]}")
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
                    nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    if units is None or not components:
        fail(f"no units or components in {path}")
    return units, components, nets


def main():
    if len(sys.argv) not in (7, 8):
        fail(__doc__.strip().splitlines()[2])
    def_path, lef_path, reach, kinds, ring_kind, ring_port = sys.argv[1:7]
    reach = float(reach)
    kinds = set(kinds.split(","))
    sizes, outputs = read_lef(lef_path)
    units, components, nets = read_def(def_path)

    def centre(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    # registers by clock port, traced from each clock pin through buffers and clock gates
    driver_of = {}
    ports_of = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                ports_of[net].append(pin)
            elif inst in components and pin in outputs.get(components[inst][0], ()):
                driver_of[net] = inst
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def clock_port(net):
        for _ in range(64):
            if ports_of.get(net):
                return ports_of[net][0]
            driver = driver_of.get(net)
            if driver is None:
                return None
            inputs = [net_of.get((driver, pin)) for pin in CLOCK_INPUTS]
            inputs = [item for item in inputs if item]
            if not inputs:
                return None
            net = inputs[0]
        return None

    def is_register(name):
        return (name, "CLK") in net_of and components[name][0].startswith(REGISTERS)

    groups = defaultdict(list)
    cells = []
    spare_flops = []
    for name, (master, *_rest) in components.items():
        if master not in sizes:
            continue
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))].append((match.group(2), centre(name), name))
            if master.startswith(REGISTERS):
                spare_flops.append(name)
        elif not FILL.match(master):
            cells.append(name)

    # each spare flip-flop's clock, and whether a spare clock gate gives it
    unclocked = []
    gated = 0
    clock_of = {}
    for name in spare_flops:
        net = net_of.get((name, "CLK"))
        clock_of[name] = clock_port(net) if net else None
        if clock_of[name] is None:
            unclocked.append(name)
        if SPARE.match(driver_of.get(net, "")):
            gated += 1

    places = {}
    ring_places = {}
    incomplete = []
    for group, members in sorted(groups.items()):
        held = {kind for kind, _, _ in members}
        xs = [point[0] for _, point, _ in members]
        ys = [point[1] for _, point, _ in members]
        place = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        if kinds <= held:
            places[group] = place
            if any(kind == ring_kind and clock_of.get(name) == ring_port for kind, _, name in members):
                ring_places[group] = place
        else:
            incomplete.append(f"{group} lacks {','.join(sorted(kinds - held))}")
    if not places:
        print("spare reach: FAIL no complete spare group")
        return 1

    def nearest(point, candidates):
        best = None
        for group, place in candidates.items():
            distance = math.dist(point, place)
            if best is None or distance < best[0]:
                best = (distance, group)
        return best

    worst = (0.0, None, None)
    beyond = []
    for name in cells:
        distance, group = nearest(centre(name), places)
        if distance > worst[0]:
            worst = (distance, name, group)
        if distance > reach:
            beyond.append((distance, name, group))

    ring_registers = 0
    ring_beyond = []
    for name in cells:
        if not is_register(name):
            continue
        if clock_port(net_of[(name, "CLK")]) != ring_port:
            continue
        ring_registers += 1
        found = nearest(centre(name), ring_places) if ring_places else None
        if found is None or found[0] > reach:
            ring_beyond.append((found[0] if found else math.inf, name))

    lines = [
        f"spare groups: {len(groups)}, complete: {len(places)}, with {ring_kind} on {ring_port}: {len(ring_places)}",
        f"spare cells: {sum(len(members) for members in groups.values())}",
        f"spare flip-flops: {len(spare_flops)}, behind a spare clock gate: {gated}, without a clock: {len(unclocked)}",
        f"cells checked: {len(cells)}, reach {reach:.1f} um",
        f"farthest: {worst[1]} at {worst[0]:.1f} um from group {worst[2]}",
        f"beyond reach: {len(beyond)}",
        f"{ring_port} registers: {ring_registers}, beyond reach of a {ring_kind}: {len(ring_beyond)}",
    ]
    for item in incomplete:
        lines.append(f"incomplete group {item}")
    for name in unclocked[:10]:
        lines.append(f"no clock port reaches {name}")
    for distance, name, group in sorted(beyond, reverse=True)[:10]:
        lines.append(f"out of reach: {name} at {distance:.1f} um from group {group}")
    for distance, name in sorted(ring_beyond, reverse=True)[:10]:
        lines.append(f"out of reach of a {ring_kind}: {name} at {distance:.1f} um")
    if ring_registers == 0:
        lines.append(f"no register traced to {ring_port}")
    failed = bool(beyond or ring_beyond or incomplete or unclocked or ring_registers == 0)
    lines.append(f"spare reach: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if len(sys.argv) == 8:
        with open(sys.argv[7], "w") as report:
            report.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
