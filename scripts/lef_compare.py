#!/usr/bin/env python3
"""Compares the outline and the pins of two abstracts of the same macro.

usage: lef_compare.py BASE.lef NEW.lef

Reads the macro's SIZE and ORIGIN, and each pin's DIRECTION, USE and port
shapes (layers, rectangles and polygons). Antenna figures, obstructions and
the order of pins are not compared. Prints what differs and exits 1 when
anything does, 2 when a file can't be read.
"""
import re
import sys
from pathlib import Path


class LefError(Exception):
    pass


def read_abstract(path):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected one")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise LefError(f"{path}: no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
        ports = re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
        if not direction or not ports:
            raise LefError(f"{path}: pin {name} has no direction or no port")
        shapes = []
        for port in ports:
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    if layer is None:
                        raise LefError(f"{path}: pin {name} has a shape before its layer")
                    shapes.append((layer, words[0], tuple(float(value) for value in words[1:])))
                else:
                    raise LefError(f"{path}: pin {name}: unread port line '{line.strip()}'")
        pins[name] = (direction.group(1), use.group(1) if use else None, tuple(sorted(shapes)))
    if not pins:
        raise LefError(f"{path}: no pins")
    return macros[0], (float(size.group(1)), float(size.group(2))), origin.groups() if origin else None, pins


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        sys.exit(2)
    try:
        base = read_abstract(sys.argv[1])
        new = read_abstract(sys.argv[2])
    except (OSError, LefError, ValueError) as error:
        print(f"lef compare: {error}")
        sys.exit(2)
    differences = []
    for label, first, second in (("macro", base[0], new[0]), ("size", base[1], new[1]), ("origin", base[2], new[2])):
        if first != second:
            differences.append(f"{label}: {first} against {second}")
    base_pins, new_pins = base[3], new[3]
    for name in sorted(set(base_pins) - set(new_pins)):
        differences.append(f"pin {name} only in {sys.argv[1]}")
    for name in sorted(set(new_pins) - set(base_pins)):
        differences.append(f"pin {name} only in {sys.argv[2]}")
    for name in sorted(set(base_pins) & set(new_pins)):
        if base_pins[name] != new_pins[name]:
            differences.append(f"pin {name}: {base_pins[name]} against {new_pins[name]}")
    print(f"lef compare: {base[0]}, size {base[1][0]} x {base[1][1]} um, {len(base_pins)} pins in {sys.argv[1]}, "
          f"{len(new_pins)} in {sys.argv[2]}")
    for line in differences[:20]:
        print(f"lef compare: {line}")
    if differences:
        print(f"lef compare: {len(differences)} differences")
        sys.exit(1)
    print("lef compare: outline and every pin's direction, use and shapes are the same")


if __name__ == "__main__":
    main()
