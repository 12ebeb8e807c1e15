#!/usr/bin/env python3
"""Power and cells of both routed levels by class and by unit, from the sign-off power tables.

usage: power_classes.py [--table LEVEL=FILE] OUT_DIR TILE_RUN TILE_LAYOUT TOP_RUN TOP_LAYOUT LEF...
"""

import csv
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

from lef_cells import read_cells

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWERS = COLUMNS[2:]
ROUNDING_MW = 0.005

FILL = re.compile(r"^sg13g2_(fill|decap)_")
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")
TIE = re.compile(r"^sg13g2_tie")
SRAM = re.compile(r"^RM_IHPSG13_")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|^port_buffer_\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|held_clock_buffer)")
HOLD = re.compile(r"^hold\d")
REPAIR_BUFFER = re.compile(r"^(rebuffer|fanout|load_slew|split|wire|max_cap|max_length|scan_enable_buffer_)\d")
REMAPPED = re.compile(r"^(remap|clone|gate_clone)\d")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

CLASSES = (
    "flip-flops, free-running clock",
    "flip-flops, gated clock",
    "clock gates",
    "clock tree",
    "SRAMs",
    "tiles",
    "logic",
    "repair buffers",
    "repair, remapped gates",
    "hold buffers",
    "scan enable tree",
    "port buffers",
    "tie cells, SRAM pins",
    "tie cells, other",
    "spare flip-flops",
    "spare cells, other",
    "antenna diodes",
    "fill",
    "unclassified",
)


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


def read_table(path):
    if not os.path.isfile(path):
        raise InputError(f"no power table {path}")
    rows = {}
    with open(path, newline="") as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path} lacks the column {', '.join(missing)} (header: {' '.join(header)})")
        index = {column: header.index(column) for column in COLUMNS}
        for number_of_line, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {number_of_line}"
            if len(fields) != len(header):
                raise InputError(f"{where}: {len(fields)} fields, the header has {len(header)}")
            name = fields[index["instance"]]
            if not name or name in rows:
                raise InputError(f"{where}: empty or repeated instance '{name}'")
            power = [number(fields[index[column]], where) for column in POWERS]
            if abs(sum(power[:3]) - power[3]) > 1e-5 * abs(power[3]) + 1e-15:
                raise InputError(f"{where}: total_w is not the sum of the other three")
            rows[name] = (fields[index["cell"]], power)
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def read_def(path, with_nets=True):
    if not os.path.isfile(path):
        raise InputError(f"no layout {path}")
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "COMPONENTS" and not with_nets:
                    break
                section = net = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    components[words[1].replace("\\", "")] = words[2]
                elif words[0] != "+":
                    raise InputError(f"{path}: unparsed component line: {line.strip()[:100]}")
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    nets[net] = []
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif net is not None:
                    text = line
                else:
                    continue
                head, plus, _ = text.partition("+")
                nets[net] += [(inst.replace("\\", ""), pin)
                              for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                if plus or ";" in head:
                    net = None
    if not components or (with_nets and not nets):
        raise InputError(f"{path}: no components or nets")
    return components, nets


def read_spares(path, components):
    if not os.path.isfile(path):
        raise InputError(f"no spare list {path}")
    with open(path, newline="") as listing:
        reader = csv.DictReader(listing)
        if not reader.fieldnames or not {"name", "kind", "master"} <= set(reader.fieldnames):
            raise InputError(f"{path} lacks the columns name, kind, master")
        spares = {}
        for row in reader:
            if components.get(row["name"]) != row["master"]:
                raise InputError(f"{path}: {row['name']} ({row['master']}) is not in the layout as such")
            spares[row["name"]] = row["kind"]
    unlisted = [name for name in components if name.startswith("spare_") and name not in spares]
    if unlisted:
        raise InputError(f"{path} leaves out {len(unlisted)} spare cells of the layout, first {unlisted[0]}")
    return spares


def read_activity(path):
    if not os.path.isfile(path):
        raise InputError(f"no activity {path}")
    rates = {}
    with open(path) as activity:
        for number_of_line, line in enumerate(activity, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.strip())
            if not match:
                raise InputError(f"{path} line {number_of_line}: unparsed: {line.strip()[:100]}")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            rates[key] = number(match.group(2), f"{path} line {number_of_line}")
    if not rates:
        raise InputError(f"{path} holds no activity")
    return rates


def read_figure(path):
    if not os.path.isfile(path):
        raise InputError(f"no sign-off report {path}")
    try:
        with open(path) as report:
            return float(json.load(report)["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path}: no figures.power_mw")


def unit_of_name(name):
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


def bank_of(name):
    return re.sub(r"\[\d+\]", "[*]", name.split("$")[0])


class Level:
    def __init__(self, name, table, layout, activity, spares_path, floorplan, pins, tile_master):
        self.name = name
        self.table = table
        self.components, self.nets = layout
        self.activity = activity
        self.pins = pins
        self.tile_master = tile_master

        missing = [master for master in set(self.components.values()) if master not in pins]
        if missing:
            raise InputError(f"{name}: no LEF for {', '.join(sorted(missing)[:5])}")
        in_table = {inst for inst, (cell, _) in table.items() if not FILL.match(cell)}
        in_layout = {inst for inst, master in self.components.items() if not FILL.match(master)}
        only = [f"{len(names)} only in the {label}" + (f" ({sorted(names)[0]} first)" if names else "")
                for label, names in (("table", in_table - in_layout), ("layout", in_layout - in_table))]
        if in_table != in_layout:
            raise InputError(f"{name}: table and layout differ, instances {only[0]}, {only[1]}")
        for inst in in_table:
            if table[inst][0] != self.components[inst]:
                raise InputError(f"{name}: {inst} is {table[inst][0]} in the table, {self.components[inst]} in the layout")

        self.spares = read_spares(spares_path, self.components)
        self.synthesized = set(floorplan)

        # connectivity
        self.driver = {}
        self.ports = defaultdict(list)
        self.net_of = {}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.ports[net].append(pin)
                    continue
                direction = pins[self.components[inst]].get(pin)
                self.net_of[(inst, pin)] = net
                if direction == "OUTPUT":
                    self.driver[net] = inst
                    self.outputs[inst].append(net)
                elif direction == "INPUT":
                    self.inputs[inst].append(net)
        self.clock_memo = {}

    def master(self, inst):
        return self.components[inst]

    def loads(self, net):
        return [inst for inst, pin in self.nets.get(net, ())
                if inst != "PIN" and self.pins[self.components[inst]].get(pin) == "INPUT"]

    # the port above a clock net, the nearest clock gate between them and the count of cells
    def clock_source(self, net):
        if net is None:
            return "(unconnected)", None, 0
        chain = []
        for _ in range(200):
            if net in self.clock_memo:
                port, gate, depth = self.clock_memo[net]
                break
            if self.ports.get(net):
                port, gate, depth = self.ports[net][0], None, 0
                break
            driver = self.driver.get(net)
            if driver is None:
                port, gate, depth = "(undriven)", None, 0
                break
            chain.append((net, driver))
            master = self.master(driver)
            if CLOCK_GATE.match(master):
                net = self.net_of.get((driver, "CLK"))
            elif BUFFER.match(master):
                net = self.net_of.get((driver, "A"))
            else:
                port, gate, depth = f"(logic {driver})", None, 0
                chain.pop()
                break
            if net is None:
                port, gate, depth = "(undriven)", None, 0
                break
        else:
            raise InputError(f"{self.name}: clock chain above {chain[0][0]} longer than 200 cells")
        for chain_net, driver in reversed(chain):
            depth += 1
            if CLOCK_GATE.match(self.master(driver)):
                gate = driver
            self.clock_memo[chain_net] = (port, gate, depth)
        return port, gate, depth

    # the first cell up a chain of repair buffers that is not one, or the port
    def buffer_root(self, inst):
        for _ in range(100):
            net = self.net_of.get((inst, "A"))
            if net is None:
                return None
            if self.ports.get(net):
                return "port " + self.ports[net][0]
            driver = self.driver.get(net)
            if driver is None or driver in self.synthesized or not REPAIR_BUFFER.match(driver):
                return driver
            inst = driver
        raise InputError(f"{self.name}: buffer chain above {inst} longer than 100 cells")

    def feeds_sram(self, inst):
        return any(SRAM.match(self.master(load)) for net in self.outputs[inst] for load in self.loads(net))

    def classify(self, inst):
        master = self.master(inst)
        if FILL.match(master):
            return "fill"
        if inst in self.spares:
            return "spare flip-flops" if FLOP.match(master) else "spare cells, other"
        if master == self.tile_master:
            return "tiles"
        if SRAM.match(master):
            return "SRAMs"
        if CLOCK_GATE.match(master):
            return "clock gates"
        if FLOP.match(master):
            port, gate, _ = self.clock_source(self.net_of.get((inst, "CLK")))
            if port.startswith("("):
                return "unclassified"
            return "flip-flops, gated clock" if gate else "flip-flops, free-running clock"
        if PORT_BUFFER.match(inst):
            return "port buffers"
        if CLOCK_TREE.match(inst):
            return "clock tree"
        if HOLD.match(inst):
            return "hold buffers"
        if "antenna" in master:
            return "antenna diodes"
        if TIE.match(master):
            return "tie cells, SRAM pins" if self.feeds_sram(inst) else "tie cells, other"
        if REPAIR_BUFFER.match(inst):
            root = self.buffer_root(inst)
            if root == "port scan_en":
                return "scan enable tree"
            if root and not root.startswith("port ") and TIE.match(self.master(root)):
                return "tie cells, SRAM pins" if self.feeds_sram(inst) else "tie cells, other"
            return "repair buffers"
        if REMAPPED.match(inst):
            return "repair, remapped gates"
        if inst in self.synthesized:
            return "logic"
        return "unclassified"

    # Cells whose name carries no unit take the unit that most of their loads have, else that
    # of their drivers, so that the logic that synthesis flattened stays with its unit. Spares
    # count only where nothing else does, and tiles never, since the top's logic drives them.
    def assign_units(self, classes):
        units = {}
        for inst in self.components:
            if classes[inst] == "fill":
                units[inst] = "(fill)"
            elif classes[inst].startswith("spare"):
                units[inst] = "(spares)"
            elif unit_of_name(inst):
                units[inst] = unit_of_name(inst)
            elif inst in self.synthesized and not SYNTHESIS_NAME.match(inst):
                units[inst] = f"({self.name})" if classes[inst] != "tiles" else inst
        left = [inst for inst in self.components if inst not in units]
        voteless = {"tiles", "fill"}

        def spread(neighbours):
            nonlocal left
            while left:
                found = {}
                for inst in left:
                    voters = [other for other in neighbours(inst) if other in units and classes[other] not in voteless]
                    votes = Counter(units[other] for other in voters if units[other] != "(spares)")
                    votes = votes or Counter(units[other] for other in voters)
                    if votes:
                        found[inst] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
                if not found:
                    break
                units.update(found)
                left = [inst for inst in left if inst not in units]

        spread(lambda inst: [load for net in self.outputs[inst] for load in self.loads(net)])
        spread(lambda inst: [self.driver[net] for net in self.inputs[inst] if net in self.driver])
        for inst in left:
            units[inst] = "(no unit)" if inst in self.synthesized else "(layout)"
        return units

    def summarize(self):
        self.classes = {inst: self.classify(inst) for inst in self.components}
        self.units = self.assign_units(self.classes)
        self.total = [sum(power[i] for _, power in self.table.values()) for i in range(4)]

        def add(sums, key, power):
            entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for i in range(4):
                entry[i + 1] += power[i]

        self.by_class, self.by_unit, self.unit_class = {}, {}, {}
        self.tree, self.clocks, self.banks, self.toggles = {}, {}, {}, {}
        for inst, (_, power) in self.table.items():
            cls = self.classes[inst]
            unit = self.units[inst]
            add(self.by_class, cls, power)
            add(self.by_unit, unit, power)
            add(self.unit_class, (unit, cls), power)
            if cls in ("clock tree", "clock gates"):
                port, _, depth = self.clock_source(self.net_of.get((inst, "A" if cls == "clock tree" else "CLK")))
                add(self.tree, (port, depth + 1, cls), power)
                add(self.clocks, (port, cls), power)
            elif cls.startswith("flip-flops") or cls == "spare flip-flops":
                port, gate, _ = self.clock_source(self.net_of.get((inst, "CLK")))
                add(self.clocks, (port, cls), power)
                if cls.startswith("flip-flops"):
                    key = (bank_of(inst), port, "gated" if gate else "free")
                    add(self.banks, key, power)
                    cycles = self.activity.get(port, 0.0) / 2
                    if cycles > 0:
                        toggles = self.toggles.setdefault(key, [0.0, 0])
                        toggles[0] += self.activity.get(f"{inst}.Q", 0.0) / cycles
                        toggles[1] += 1
        self.unclassified = sorted(inst for inst, cls in self.classes.items() if cls == "unclassified")


def mw(watts):
    return watts * 1e3


def table_text(title, head, rows):
    widths = [max(len(str(row[i])) for row in [head] + rows) for i in range(len(head))]
    lines = [title, ""]
    for row in [head] + rows:
        cells = [str(cell).ljust(widths[0]) if i == 0 else str(cell).rjust(widths[i]) for i, cell in enumerate(row)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines + [""]


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def level_report(level, out_dir, run_dir):
    total = level.total[3]
    lines = [f"{level.name}: power by class and unit, from {run_dir}",
             f"cells {len(level.table)}, of which fill {level.by_class.get('fill', [0])[0]}, "
             f"power {mw(total):.3f} mW", ""]
    tsv = [("kind", "name", "cells") + tuple(column.replace("_w", "_mw") for column in POWERS) + ("share",)]

    def tsv_row(kind, name, entry):
        tsv.append((kind, name, entry[0]) + tuple(f"{mw(value):.6f}" for value in entry[1:5])
                   + (f"{entry[4] / total:.5f}" if total else "0",))

    rows = []
    for cls in CLASSES:
        if cls not in level.by_class:
            continue
        entry = level.by_class[cls]
        rows.append((cls, entry[0], f"{mw(entry[4]):.3f}", share(entry[4], total),
                     f"{mw(entry[1]):.3f}", f"{mw(entry[2]):.3f}", f"{mw(entry[3]) * 1e3:.2f}"))
        tsv_row("class", cls, entry)
    rows.append(("total", len(level.table), f"{mw(total):.3f}", "100.0%", f"{mw(level.total[0]):.3f}",
                 f"{mw(level.total[1]):.3f}", f"{mw(level.total[2]) * 1e3:.2f}"))
    tsv_row("total", level.name, [len(level.table)] + level.total)
    lines += table_text("By class", ("class", "cells", "mW", "share", "internal", "switching", "leakage uW"), rows)

    rows = []
    for unit, entry in sorted(level.by_unit.items(), key=lambda item: -item[1][4]):
        flops = sum(level.unit_class.get((unit, cls), [0] * 5)[4] for cls in CLASSES[:2])
        clock = sum(level.unit_class.get((unit, cls), [0] * 5)[4] for cls in ("clock tree", "clock gates"))
        rows.append((unit, entry[0], f"{mw(entry[4]):.3f}", share(entry[4], total),
                     f"{mw(flops):.3f}", f"{mw(clock):.3f}"))
        tsv_row("unit", unit, entry)
    for (unit, cls), entry in sorted(level.unit_class.items()):
        tsv_row("unit class", f"{unit} {cls}", entry)
    lines += table_text("By unit", ("unit", "cells", "mW", "share", "flip-flops", "clock tree"), rows)

    rows = []
    for (port, cls), entry in sorted(level.clocks.items()):
        rows.append((port, cls, entry[0], f"{mw(entry[4]):.3f}", share(entry[4], total)))
        tsv_row("clock", f"{port} {cls}", entry)
    lines += table_text("By clock", ("clock", "class", "cells", "mW", "share"), rows)

    rows = []
    for (port, depth, cls), entry in sorted(level.tree.items()):
        rows.append((port, depth, cls, entry[0], f"{mw(entry[4]):.3f}"))
        tsv_row("tree", f"{port} level {depth} {cls}", entry)
    lines += table_text("Clock tree by level (1 is driven by the port)", ("clock", "level", "class", "cells", "mW"),
                        rows)

    rows = []
    for (bank, port, gating), entry in sorted(level.banks.items(), key=lambda item: -item[1][4])[:25]:
        toggles = level.toggles.get((bank, port, gating))
        toggles = f"{toggles[0] / toggles[1]:.3f}" if toggles else "-"
        rows.append((bank, f"{port}, {gating}", entry[0], f"{mw(entry[4]):.3f}",
                     f"{mw(entry[4]) * 1e3 / entry[0]:.1f}", toggles))
    for (bank, port, gating), entry in level.banks.items():
        tsv_row("bank", f"{bank} {port} {gating}", entry)
    lines += table_text("Largest flip-flop banks (indices as [*], Q toggles per cycle of the clock port)",
                        ("bank", "clock", "flip-flops", "mW", "uW each", "Q toggles"), rows)

    if level.unclassified:
        lines.append(f"unclassified: {len(level.unclassified)} cells, first "
                     + ", ".join(level.unclassified[:10]))
    else:
        lines.append("unclassified: none")

    with open(os.path.join(out_dir, f"{level.name}.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, f"{level.name}.tsv"), "w") as table:
        for row in tsv:
            table.write("\t".join(str(cell) for cell in row) + "\n")


def macro_report(tile, top, tiles, figure, out_dir):
    macro = tiles * tile.total[3] + top.total[3]
    rows = []
    tsv = [("class", "tile_cells", "tile_mw", "top_cells", "top_mw", "macro_cells", "macro_mw", "share")]
    for cls in CLASSES:
        if cls not in tile.by_class and cls not in top.by_class:
            continue
        cells_tile, power_tile = (tile.by_class.get(cls) or [0, 0, 0, 0, 0])[0::4]
        cells_top, power_top = (top.by_class.get(cls) or [0, 0, 0, 0, 0])[0::4]
        cells = tiles * cells_tile + cells_top
        power = tiles * power_tile + power_top
        rows.append((cls, cells_tile, f"{mw(power_tile):.3f}", cells_top, f"{mw(power_top):.3f}",
                     cells, f"{mw(power):.3f}", share(power, macro)))
        tsv.append((cls, cells_tile, f"{mw(power_tile):.6f}", cells_top, f"{mw(power_top):.6f}",
                    cells, f"{mw(power):.6f}", f"{power / macro:.5f}"))
    cells = tiles * len(tile.table) + len(top.table)
    rows.append(("total", len(tile.table), f"{mw(tile.total[3]):.3f}", len(top.table),
                 f"{mw(top.total[3]):.3f}", cells, f"{mw(macro):.3f}", "100.0%"))
    tsv.append(("total", len(tile.table), f"{mw(tile.total[3]):.6f}", len(top.table),
                f"{mw(top.total[3]):.6f}", cells, f"{mw(macro):.6f}", "1"))
    lines = table_text(f"{top.name} with {tiles} x {tile.name}: power by class",
                       ("class", "tile", "mW", "top", "mW", "macro", "mW", "share"), rows)
    lines.append(f"macro power: {tiles} x {mw(tile.total[3]):.3f} + {mw(top.total[3]):.3f} = {mw(macro):.3f} mW, "
                 f"sign-off power_mw of {top.name} {figure:.3f} mW")
    with open(os.path.join(out_dir, "macro.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, "macro.tsv"), "w") as table:
        for row in tsv:
            table.write("\t".join(str(cell) for cell in row) + "\n")
    return lines, mw(macro)


def main():
    arguments = sys.argv[1:]
    tables = {}
    while arguments and arguments[0] == "--table":
        level, _, path = arguments[1].partition("=")
        tables[level] = path
        arguments = arguments[2:]
    if len(arguments) < 6:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    out_dir, tile_run, tile_layout, top_run, top_layout = arguments[:5]
    lefs = arguments[5:]
    os.makedirs(out_dir, exist_ok=True)

    pins = {}
    for lef in lefs:
        if not os.path.isfile(lef):
            raise InputError(f"no LEF {lef}")
        for cell, content in read_cells(lef).items():
            pins[cell] = content["pins"]

    levels = []
    tile_name = os.path.basename(os.path.normpath(tile_layout))
    for run_dir, layout_dir in ((tile_run, tile_layout), (top_run, top_layout)):
        name = os.path.basename(os.path.normpath(layout_dir))
        table = read_table(tables.get(name, os.path.join(run_dir, "power", "instances.tsv")))
        layout = read_def(os.path.join(layout_dir, "final.def"))
        floorplan, _ = read_def(os.path.join(layout_dir, "2_floorplan.def"), with_nets=False)
        activity = read_activity(os.path.join(run_dir, "activity", "activity.tcl"))
        level = Level(name, table, layout, activity, os.path.join(layout_dir, "spares.csv"), floorplan, pins,
                      tile_name if layout_dir == top_layout else None)
        level.summarize()
        level_report(level, out_dir, run_dir)
        levels.append(level)
        print(f"{name}: {len(table)} cells, {mw(level.total[3]):.3f} mW, "
              f"{len(level.unclassified)} unclassified; {out_dir}/{name}.txt")

    tile, top = levels
    tile_figure = read_figure(os.path.join(tile_run, "report.json"))
    top_figure = read_figure(os.path.join(top_run, "report.json"))
    tiles = sum(1 for master in top.components.values() if master == tile.name)
    lines, macro = macro_report(tile, top, tiles, top_figure, out_dir)
    print("\n".join(lines))
    failed = False
    if abs(mw(tile.total[3]) - tile_figure) > ROUNDING_MW:
        print(f"power classes: FAIL the tile's table sums to {mw(tile.total[3]):.3f} mW, its sign-off figure is "
              f"{tile_figure:.3f} mW")
        failed = True
    if abs(macro - top_figure) > ROUNDING_MW:
        print(f"power classes: FAIL the macro's sum {macro:.3f} mW misses the sign-off figure {top_figure:.3f} mW")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"power classes: FAIL {error}", file=sys.stderr)
        sys.exit(2)
