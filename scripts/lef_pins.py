#!/usr/bin/env python3
"""Pin table of a macro's LEF, as reStructuredText: python3 scripts/lef_pins.py LEF TECH_LEF [OUT]

For each input the table gives the metal that the chip may add to its net before the net
reaches the technology LEF's smallest cumulative antenna ratio at the macro's gates, or
"any" where the pin carries diffusion area.
"""
import re
import sys
from collections import defaultdict


def tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def block_end(words, start, name):
    """Index of the END that closes the block NAME opened at start."""
    for index in range(start, len(words) - 1):
        if words[index] == "END" and words[index + 1] == name:
            return index
    raise ValueError(f"no END {name}")


def statement(words, index):
    """The words of the statement at index, up to its semicolon, and the index after it."""
    end = words.index(";", index)
    return words[index:end], end + 1


def read_pin(words, name):
    pin = {"name": name, "direction": "", "use": "SIGNAL", "shapes": [], "metal": 0.0, "gate": 0.0, "diffusion": 0.0}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PORT":
            layer = None
            index += 1
            while words[index] != "END":
                parts, index = statement(words, index)
                if parts[0] == "LAYER":
                    layer = parts[1]
                elif parts[0] in ("RECT", "POLYGON"):
                    values = parts[3:] if parts[1] == "MASK" else parts[1:]
                    numbers = [float(value) for value in values]
                    xs, ys = numbers[0::2], numbers[1::2]
                    if layer is None or len(xs) < 2 or len(xs) != len(ys):
                        raise ValueError(f"pin {name}: unreadable shape {' '.join(parts)}")
                    pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            index += 1
        else:
            parts, index = statement(words, index)
            if parts[0] == "DIRECTION":
                pin["direction"] = parts[1].lower()
            elif parts[0] == "USE":
                pin["use"] = parts[1].upper()
            elif parts[0] == "ANTENNAPARTIALMETALAREA":
                pin["metal"] += float(parts[1])
            elif parts[0] == "ANTENNAGATEAREA":
                pin["gate"] = max(pin["gate"], float(parts[1]))
            elif parts[0] == "ANTENNADIFFAREA":
                pin["diffusion"] = max(pin["diffusion"], float(parts[1]))
    if not pin["shapes"]:
        raise ValueError(f"pin {name} has no shapes")
    return pin


def read_lef(text):
    words = tokens(text)
    if "MACRO" not in words:
        raise ValueError("no MACRO")
    start = words.index("MACRO")
    design = words[start + 1]
    end = block_end(words, start + 2, design)
    body = words[start + 2:end]
    size = None
    pins = []
    index = 0
    while index < len(body):
        word = body[index]
        if word == "PIN":
            name = body[index + 1]
            close = block_end(body, index + 2, name)
            pins.append(read_pin(body[index + 2:close], name))
            index = close + 2
        elif word == "OBS":
            index = body.index("END", index) + 1
        else:
            parts, index = statement(body, index)
            if parts[0] == "SIZE":
                size = (float(parts[1]), float(parts[3]))
    if size is None:
        raise ValueError(f"macro {design} has no SIZE")
    if not pins:
        raise ValueError(f"macro {design} has no pins")
    return design, size, pins


def shape_edges(shape, size):
    width, height = size
    _, left, bottom, right, top = shape
    found = set()
    if left <= 0:
        found.add("west")
    if right >= width:
        found.add("east")
    if bottom <= 0:
        found.add("south")
    if top >= height:
        found.add("north")
    return found


def edge_names(found):
    order = ("north", "south", "east", "west")
    return ", ".join(edge for edge in order if edge in found) or "inside"


def edges(pin, size):
    found = set()
    for shape in pin["shapes"]:
        found |= shape_edges(shape, size)
    return edge_names(found)


def straps(pin, size):
    """Shapes of a pin that reaches several edges, such as a supply, layer by layer."""
    width, height = size
    parts = []
    for layer in layers([pin]).split(", "):
        shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
        across = [shape for shape in shapes if shape[1] <= 0 and shape[3] >= width]
        down = [shape for shape in shapes if shape[2] <= 0 and shape[4] >= height]
        if across:
            places = [(shape[2] + shape[4]) / 2 for shape in across]
            parts.append(f"{layer}: {len(across)} straps across, y {min(places):.2f} to {max(places):.2f}")
        if down:
            places = [(shape[1] + shape[3]) / 2 for shape in down]
            parts.append(f"{layer}: {len(down)} straps down, x {min(places):.2f} to {max(places):.2f}")
        if across or down:
            continue
        found = set()
        for shape in shapes:
            found |= shape_edges(shape, size)
        if found and found <= {"north", "south"}:
            places = [(shape[1] + shape[3]) / 2 for shape in shapes]
            parts.append(f"{layer}: {len(shapes)} on {edge_names(found)}, x {min(places):.2f} to {max(places):.2f}")
        elif found and found <= {"east", "west"}:
            places = [(shape[2] + shape[4]) / 2 for shape in shapes]
            parts.append(f"{layer}: {len(shapes)} on {edge_names(found)}, y {min(places):.2f} to {max(places):.2f}")
        else:
            parts.append(f"{layer}: {len(shapes)} shapes")
    return "; ".join(parts)


def position(pin, edge):
    """Centre of the pin's shapes along its edge."""
    _, left, bottom, right, top = pin["shapes"][0]
    if edge in ("north", "south"):
        return (left + right) / 2
    return (bottom + top) / 2


def span(pins, edge, size):
    if edge not in ("north", "south", "east", "west"):
        return straps(pins[0], size)
    axis = "x" if edge in ("north", "south") else "y"
    places = sorted(position(pin, edge) for pin in pins)
    if len(places) == 1:
        return f"{axis} {places[0]:.2f}"
    return f"{axis} {places[0]:.2f} to {places[-1]:.2f}"


def groups(pins, size):
    """Pins of one bus with the same direction and edge, in runs of consecutive bits."""
    buses = defaultdict(list)
    singles = []
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        if match:
            buses[match.group(1)].append((int(match.group(2)), pin))
        else:
            singles.append((pin["name"], [pin]))
    rows = list(singles)
    for base, bits in buses.items():
        bits.sort(key=lambda bit: bit[0])
        run = [bits[0]]
        for bit in bits[1:]:
            last = run[-1]
            if bit[0] == last[0] + 1 and key(bit[1], size) == key(last[1], size):
                run.append(bit)
            else:
                rows.append((bus_name(base, run), [pin for _, pin in run]))
                run = [bit]
        rows.append((bus_name(base, run), [pin for _, pin in run]))
    return rows


def key(pin, size):
    return pin["direction"], pin["use"], edges(pin, size), pin["diffusion"] > 0


def antenna_limit(text):
    """Smallest cumulative area ratio of the routing layers in a technology LEF."""
    limits = []
    layer = kind = None
    for line in text.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer, kind = words[1], None
        elif layer and words[:1] == ["TYPE"]:
            kind = words[1]
        elif layer and kind == "ROUTING" and words[:1] == ["ANTENNACUMAREARATIO"]:
            limits.append(float(words[1]))
        elif layer and words == ["END", layer]:
            layer = None
    if not limits:
        raise ValueError("no ANTENNACUMAREARATIO on a routing layer")
    return min(limits)


def chip_metal(pins, limit):
    """Metal the chip may add to an input's net, the least over the pins, or any with a diode."""
    if pins[0]["direction"] != "input" or pins[0]["use"] != "SIGNAL":
        return "-"
    if all(pin["diffusion"] > 0 for pin in pins):
        return "any"
    if all(pin["gate"] <= 0 and pin["metal"] <= 0 for pin in pins):
        return "any, no gate"
    if any(pin["gate"] <= 0 for pin in pins):
        raise ValueError(f"input {pins[0]['name']} has metal but no gate area and no diffusion area")
    return f"{min(limit * pin['gate'] - pin['metal'] for pin in pins):.1f}"


def bus_name(base, run):
    if len(run) == 1:
        return f"{base}[{run[0][0]}]"
    return f"{base}[{run[0][0]}:{run[-1][0]}]"


def layers(pins):
    names = {shape[0] for pin in pins for shape in pin["shapes"]}
    return ", ".join(sorted(names, key=lambda name: (name.startswith("Top"), name)))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scripts/lef_pins.py LEF TECH_LEF [OUT]")
    lef, tech_lef = sys.argv[1:3]
    try:
        with open(tech_lef) as source:
            limit = antenna_limit(source.read())
        with open(lef) as source:
            design, size, pins = read_lef(source.read())
    except (OSError, ValueError, IndexError) as fault:
        sys.exit(f"lef pins: {fault}")

    # power first, then by edge and position, as an integrator walks the outline
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows = []
    for name, members in groups(pins, size):
        edge = edges(members[0], size)
        rank = (members[0]["use"] == "SIGNAL", order.get(edge, 4), position(members[0], edge) if edge in order else 0, name)
        rows.append((rank, name, members, edge))
    rows.sort(key=lambda row: row[0])

    lines = [
        f".. Generated by scripts/lef_pins.py from {lef}.",
        "",
        f".. list-table:: Pins of ``{design}`` ({size[0]:.2f} x {size[1]:.2f} um)",
        "   :header-rows: 1",
        "",
        "   * - Pin",
        "     - Direction",
        "     - Edge",
        "     - Layer",
        "     - Position (um)",
        "     - Chip metal (um2)",
    ]
    for _, name, members, edge in rows:
        try:
            allowance = chip_metal(members, limit)
        except ValueError as fault:
            sys.exit(f"lef pins: {lef}: {fault}")
        direction = members[0]["direction"]
        if members[0]["use"] in ("POWER", "GROUND"):
            direction = members[0]["use"].lower()
        lines += [
            f"   * - ``{name}``",
            f"     - {direction}",
            f"     - {edge}",
            f"     - {layers(members)}",
            f"     - {span(members, edge, size)}",
            f"     - {allowance}",
        ]
    output = "\n".join(lines) + "\n"
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as out:
            out.write(output)
    else:
        sys.stdout.write(output)


if __name__ == "__main__":
    main()
