import argparse
import collections
import re
import sys

from klayout import db, lay

# units by level, matched on the hierarchical instance names that synthesis keeps
UNITS = {
    "ctp_core": [
        ("feeder", "#1f77b4", r"u_feeder\."),
        ("sort network", "#ff7f0e", r"u_sort\."),
        ("result port", "#2ca02c", r"u_result_out\."),
        ("latency buffer", "#d62728", r"u_latency_buffer\."),
        ("accept", "#9467bd", r"u_accept\."),
        ("readout", "#17becf", r"u_readout\."),
        ("ring, configuration, resets", "#e377c2", r"u_(ring|config|\w*reset)\."),
    ],
    "ctp_tile": [
        ("elements", "#1f77b4", r"g_y\[\d+\]\.g_x\[\d+\]\.g_element\."),
        ("halo", "#ff7f0e", r"g_y\[\d+\]\.g_x\[\d+\]\.g_halo\."),
        ("input staging", "#2ca02c", r"u_input\."),
        ("sequencer", "#d62728", r"u_sequencer\."),
        ("code output", "#9467bd", r"u_output\."),
        ("ring segment", "#17becf", r"u_ring\."),
    ],
}
OWN_LABEL = {
    "ctp_core": ("top-level registers", "#bcbd22"),
    "ctp_tile": ("port registers, clock gates", "#bcbd22"),
}

# Cells that the layout flow added are drawn in greys. Their names carry neither a hierarchical
# path nor the register suffix ($_DFF...) that synthesis gives.
CLOCK = ("clock tree", "#404040", r"(clkbuf|clkload|held_clock_buffer)_")
ADDED = ("repair, buffers, ties, diodes", "#9a9a9a")
SPARE = ("spare cells", "#8c564b", r"spare_\d+_")
SYNTHESIS_NAME = re.compile(r"[.$]")
UNTRACED = ("logic linked to no unit", "#d0d0d0")
FILL = re.compile(r"FILLER_")
UNNAMED = re.compile(r"_\d+_$")

# pins that do not carry data, so connectivity is not followed through them
SKIPPED_PINS = {"CLK", "GATE", "SCD", "SCE"}

MACRO_FILL = "#eeeeee"
TEXT = "#000000"


def read_lef(paths):
    sizes, classes, outputs = {}, {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] in ("OUTPUT", "INOUT"):
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, classes, outputs


def read_def(path):
    units = 1000
    die = None
    components = []
    nets = []
    section = None
    net = None
    complete = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if section is None:
                complete = words[:2] == ["END", "DESIGN"]
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                place = words.index("(")
                components.append((words[1].replace("\\", ""), words[2],
                                   int(words[place + 1]), int(words[place + 2]), words[place + 4]))
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    nets.append(net)
                    words = words[2:]
                if net is None:
                    continue
                # connections end at the first property or the semicolon
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        net = None
                        break
                    if word == "(" and words[index + 1] != "PIN":
                        net.append((words[index + 1].replace("\\", ""), words[index + 2]))
    if die is None or not complete:
        sys.exit(f"{path}: no DIEAREA or no END DESIGN, the file may still be written")
    return units, die, components, nets


def classify(design, components, classes):
    units = [(name, colour, re.compile(pattern)) for name, colour, pattern in UNITS[design]]
    own = len(units)
    clock, added, untraced = own + 1, own + 2, own + 3
    clock_pattern = re.compile(CLOCK[2])
    spare_pattern = re.compile(SPARE[2])
    spare = own + 4
    kind = {}
    for name, master, *_ in components:
        if FILL.match(name):
            continue
        if classes.get(master) == "BLOCK":
            kind[name] = -1
        elif spare_pattern.match(name):
            kind[name] = spare
        elif clock_pattern.match(name):
            kind[name] = clock
        elif UNNAMED.match(name):
            kind[name] = None
        else:
            kind[name] = next((index for index, (_, _, pattern) in enumerate(units) if pattern.match(name)),
                              own if SYNTHESIS_NAME.search(name) else added)
    legend = [(name, colour) for name, colour, _ in units]
    legend += [OWN_LABEL[design], CLOCK[:2], ADDED, UNTRACED, SPARE[:2]]
    return kind, legend, (own, clock, added, untraced)


def trace(kind, nets, outputs, masters, units):
    # logic without a name takes the unit of the first registers it feeds, else of what feeds it
    drivers, sinks = {}, collections.defaultdict(list)
    for net_index, net in enumerate(nets):
        for name, pin in net:
            if name not in kind or pin in SKIPPED_PINS:
                continue
            if pin in outputs[masters[name]]:
                drivers.setdefault(net_index, []).append(name)
            else:
                sinks[net_index].append(name)
    inputs, fanout = collections.defaultdict(list), collections.defaultdict(list)
    for net_index, names in drivers.items():
        for driver in names:
            fanout[driver].extend(sinks[net_index])
            for sink in sinks[net_index]:
                inputs[sink].append(driver)

    own, clock, added, _ = units
    unit = {name: value for name, value in kind.items() if value is not None and 0 <= value < own}
    for edges in (inputs, fanout):
        frontier = collections.deque(unit)
        while frontier:
            name = frontier.popleft()
            for other in edges[name]:
                if other not in unit and kind[other] in (None, clock, added):
                    unit[other] = unit[name]
                    frontier.append(other)
    return {name: unit.get(name) for name, value in kind.items() if value is None}


def label(string, x, y, centred):
    text = db.Text(string, db.Trans(db.Vector(int(x), int(y))))
    text.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, choices=sorted(UNITS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes, classes, outputs = read_lef(args.lef)
    def_units, die, components, nets = read_def(args.def_file)
    missing = sorted({master for _, master, *_ in components if master not in sizes})
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing)}")
    kind, legend, units = classify(args.design, components, classes)
    own, clock, added, untraced = units
    masters = {name: master for name, master, *_ in components}
    traced = trace(kind, nets, outputs, masters, units)

    # layout in DEF units, one layer a legend entry
    layout = db.Layout()
    layout.dbu = 1.0 / def_units
    top = layout.create_cell(args.design)
    layers = [layout.layer(index + 1, 0) for index in range(len(legend))]
    macro_layer, backing_layer, text_layer, die_layer = (layout.layer(100 + index, 0) for index in range(4))
    named_count = collections.Counter()
    traced_count = collections.Counter()
    macros = []
    for name, master, x, y, orient in components:
        if name not in kind:
            continue
        value = kind[name]
        width, height = (round(size * def_units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if value == -1:
            macros.append((name, box))
            top.shapes(macro_layer).insert(box)
            continue
        if value is None:
            value = traced[name] if traced[name] is not None and traced[name] < own else untraced
            traced_count[value] += 1
        else:
            named_count[value] += 1
        top.shapes(layers[value]).insert(box)

    print(f"{args.design}: {len(components)} components, {len(macros)} macros")
    for index, (name, _) in enumerate(legend):
        print(f"  {name:32s} {named_count[index]:7d} named {traced_count[index]:7d} traced")
    prefixes = collections.defaultdict(collections.Counter)
    for name, value in kind.items():
        if value in (own, clock, added):
            prefixes[value][re.sub(r"[\d\[].*", "", name)] += 1
    for value, counts in sorted(prefixes.items()):
        common = ", ".join(f"{prefix} {count}" for prefix, count in counts.most_common(8))
        print(f"  {legend[value][0]} by name: {common}")
    empty = [name for index, (name, _) in enumerate(legend[:own]) if not named_count[index]]
    if empty:
        sys.exit(f"{args.def_file}: no instance names match the units {', '.join(empty)}")

    # labels and legend in pixels of the picture, for the viewer's bitmap font of 8 by 13
    die_box = db.Box(*die)
    top.shapes(die_layer).insert(die_box)
    margin = die_box.width() // 100
    pixel = (die_box.width() + 2 * margin) / args.width
    notes = ["fill not drawn, logic without a hierarchical name takes the unit of the registers it feeds"]
    for name, box in macros:
        # the SRAM wrappers add two levels that are both called u_sram
        parts = re.sub(r"(\.u_sram)+$", "", name).split(".")
        for first in range(len(parts)):
            string = ("..." if first else "") + ".".join(parts[first:])
            if (len(string) * 8 + 4) * pixel < box.width():
                break
        if first:
            notes.append("macros carry their instance path, cut at the front where it does not fit")
        width = (len(string) * 8 + 2) * pixel
        center = box.center()
        backing = db.DBox(center.x - width / 2, center.y - 8 * pixel, center.x + width / 2, center.y + 8 * pixel)
        top.shapes(backing_layer).insert(backing.to_itype(1))
        top.shapes(text_layer).insert(label(string, center.x, center.y, True))

    entries = [(index, name) for index, (name, _) in enumerate(legend) if named_count[index] + traced_count[index]]
    rows = -(-len(entries) // 3)
    row_height = 18 * pixel
    legend_top = die_box.bottom - 16 * pixel
    x = die_box.left - margin + 8 * pixel
    for column in range(0, len(entries), rows):
        for row, (index, name) in enumerate(entries[column:column + rows]):
            y = legend_top - row * row_height
            top.shapes(layers[index]).insert(db.DBox(x, y - 6 * pixel, x + 16 * pixel, y + 6 * pixel).to_itype(1))
            top.shapes(text_layer).insert(label(name, x + 22 * pixel, y, False))
        x += (22 + 8 * max(len(name) for _, name in entries[column:column + rows]) + 40) * pixel
    bottom = legend_top - rows * row_height
    for note in dict.fromkeys(notes):
        top.shapes(text_layer).insert(label(note, die_box.left - margin + 8 * pixel, bottom, False))
        bottom -= row_height
    view_box = db.DBox(die_box.left - margin, bottom + 6 * pixel, die_box.right + margin, die_box.top + margin)

    # later layers are drawn over earlier ones
    styles = [(die_layer, "#ffffff", "#000000", 1)]
    styles += [(layers[index], colour, colour, 0) for index, (_, colour) in enumerate(legend)]
    # the viewer marks the origin of a text in the frame colour, so that is white
    styles += [(macro_layer, MACRO_FILL, "#000000", 0), (backing_layer, MACRO_FILL, MACRO_FILL, 0),
               (text_layer, TEXT, "#ffffff", 1)]
    save_picture(layout, styles, view_box, args.width, args.out)


# layers drawn in the order given, each as (layer, fill, frame, dither pattern), on white
def save_picture(layout, styles, view_box, width, out):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", TEXT)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, fill, frame, pattern in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    height = round(view_box.height() / view_box.width() * width)
    view.save_image_with_options(out, width, height, 0, 0, 0, view_box * layout.dbu, False)

if __name__ == "__main__":
    main()
