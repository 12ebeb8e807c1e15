import argparse
import sys

from klayout import db

from picture_units import MACRO_FILL, TEXT, label, read_def, read_lef, save_picture

COLOURS = ["#1f77b4", "#d62728", "#2ca02c", "#ff7f0e", "#9467bd", "#17becf", "#8c564b"]
SKIPPED_WORDS = {"TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"}


def read_layers(path):
    layers = {}
    name = routing = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                name, routing = words[1], False
            elif words[0] == "TYPE" and name:
                routing = words[1] == "ROUTING"
            elif words[0] == "WIDTH" and routing and name not in layers:
                layers[name] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return layers


def read_wires(path, widths, def_units):
    # segments of the regular nets, each a box of the layer's default width
    wires = {layer: [] for layer in widths}
    with open(path) as design:
        inside = False
        for line in design:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "NETS"
                continue
            if words[0] == "END" and words[1] == "NETS":
                break
            if "ROUTED" in words:
                words = words[words.index("ROUTED"):]
            elif words[0] != "NEW":
                continue
            layer = words[1]
            half = round(widths[layer] * def_units / 2)
            points, index = [], 2
            while index < len(words):
                word = words[index]
                if word == "RECT":
                    index += 7
                elif word == "(":
                    x = points[-1][0] if words[index + 1] == "*" else int(words[index + 1])
                    y = points[-1][1] if words[index + 2] == "*" else int(words[index + 2])
                    points.append((x, y))
                    index = words.index(")", index) + 1
                elif word in SKIPPED_WORDS:
                    index += 2 if word in ("TAPERRULE", "STYLE", "MASK") else 1
                else:
                    index += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                wires[layer].append(db.Box(min(x1, x2) - half, min(y1, y2) - half,
                                           max(x1, x2) + half, max(y1, y2) + half))
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes, _, _ = read_lef(args.lef)
    widths = {}
    for path in args.lef:
        widths.update(read_layers(path))
    if len(widths) > len(COLOURS):
        sys.exit(f"{len(widths)} routing layers and {len(COLOURS)} colours")
    def_units, die, components, _ = read_def(args.def_file)
    wires = read_wires(args.def_file, widths, def_units)

    # the spine, between the upper and the lower row of the named macros, and a margin
    macros = []
    for name, master, x, y, orient in components:
        if master != args.macro:
            continue
        width, height = (round(size * def_units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append(db.Box(x, y, x + width, y + height))
    middle = (die[1] + die[3]) / 2
    upper = [box for box in macros if box.center().y > middle]
    lower = [box for box in macros if box.center().y <= middle]
    if not upper or not lower:
        sys.exit(f"{args.def_file}: no {args.macro} above and below the middle of the die")
    margin = 60 * def_units
    area = db.Box(min(box.left for box in macros) - margin, max(box.top for box in lower) - margin,
                  max(box.right for box in macros) + margin, min(box.bottom for box in upper) + margin)
    area &= db.Box(*die)

    # one band a layer that has wires in the area, the top layer first
    layout = db.Layout()
    layout.dbu = 1.0 / def_units
    top = layout.create_cell("routing")
    layers = [layout.layer(index + 1, 0) for index in range(len(widths))]
    macro_layer, backing_layer, text_layer = (layout.layer(100 + index, 0) for index in range(3))
    pixel = area.width() / args.width
    step = area.height() + 10 * pixel
    bands = 0
    print(f"{args.def_file}: wire segments by layer, in the whole layout and in the spine")
    for index, (name, boxes) in reversed(list(enumerate(wires.items()))):
        inside = [box & area for box in boxes if box.overlaps(area)]
        print(f"  {name:10s} {len(boxes):8d} {len(inside):8d}")
        if not inside:
            continue
        shift = db.Trans(db.Vector(0, -round(bands * step)))
        for box in inside:
            top.shapes(layers[index]).insert(shift * box)
        for box in macros:
            if box.overlaps(area):
                top.shapes(macro_layer).insert(shift * (box & area))
        corner = shift * area.p1
        top.shapes(backing_layer).insert(db.DBox(corner.x, corner.y + area.height() - 16 * pixel,
                                                 corner.x + (len(name) * 8 + 8) * pixel, corner.y + area.height()).to_itype(1))
        top.shapes(text_layer).insert(label(name, corner.x + 4 * pixel, corner.y + area.height() - 8 * pixel, False))
        bands += 1
    bottom = area.top - bands * step
    notes = [f"wires of the top's signal nets by layer over the outlines of {args.macro}, power grid not drawn",
             f"every wire is at least a pixel ({pixel / def_units:.1f} um) wide, so solid colour is one wire or more a pixel"]
    for row, note in enumerate(notes):
        top.shapes(text_layer).insert(label(note, area.left + 4 * pixel, bottom - (6 + 18 * row) * pixel, False))
    view_box = db.DBox(area.left, bottom - (14 + 18 * (len(notes) - 1)) * pixel, area.right, area.top)

    # the top routes over the tiles, so the wires are drawn over their outlines
    styles = [(macro_layer, MACRO_FILL, "#000000", 0)]
    styles += [(layer, colour, colour, 0) for layer, colour in zip(layers, COLOURS)]
    styles += [(backing_layer, MACRO_FILL, MACRO_FILL, 0), (text_layer, TEXT, "#ffffff", 0)]
    save_picture(layout, styles, view_box, args.width, args.out)

if __name__ == "__main__":
    main()
