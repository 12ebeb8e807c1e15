#!/usr/bin/env python3
"""Registers of a flat netlist that nothing reads in the functional mode.

usage: unread_registers.py NETLIST TOP CELL_LEF SPARE_PATTERN [PORT ...]

A register is read when its output reaches, through buffers and inverters, an input pin other
than a scan data input (SCD), or an output port other than those named. Registers whose names
match SPARE_PATTERN (a regular expression) are the spares, which only the scan chains read; they
are listed and let off. Exit 1 when any other register is unread, 2 when the netlist can't be read.
"""

import re
import sys
from collections import defaultdict

from lef_cells import read_cells

REGISTER = re.compile(r"^sg13g2_(sdf|df)")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SCAN_DATA = {"SCD"}


def fail(message):
    print(f"unread registers: {message}", file=sys.stderr)
    sys.exit(2)


def directions(lef_path):
    return {name: cell["pins"] for name, cell in read_cells(lef_path).items()}


def main():
    if len(sys.argv) < 5:
        fail(__doc__.strip().splitlines()[2])
    netlist, top, lef_path, spare_pattern = sys.argv[1:5]
    ignored_ports = set(sys.argv[5:])
    spare = re.compile(spare_pattern)
    pins = directions(lef_path)
    text = open(netlist).read()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"no module {top} in {netlist}")
    body = module.group(1)

    outputs = set()
    for declaration in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in declaration.group(2).split(","):
            outputs.add(name.strip())

    loads = defaultdict(list)
    drives = {}
    registers = []
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    count = 0
    for match in instance.finditer(body):
        master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master not in pins:
            fail(f"{name}: no cell {master} in {lef_path}")
        count += 1
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", connections):
            net = net.strip().lstrip("\\")
            direction = pins[master].get(pin)
            if direction is None:
                fail(f"{name}: cell {master} has no pin {pin}")
            if direction == "OUTPUT":
                drives[(name, pin)] = net
            else:
                loads[net].append((name, master, pin))
        if REGISTER.match(master):
            registers.append(name)
    if not count or not registers:
        fail(f"no cells or no registers in {top}")

    def port_of(net):
        return net.split("[")[0]

    def read(net, seen):
        if net in seen:
            return False
        seen.add(net)
        if port_of(net) in outputs and port_of(net) not in ignored_ports:
            return True
        for name, master, pin in loads.get(net, ()):
            if pin in SCAN_DATA:
                continue
            if PASS_THROUGH.match(master):
                following = [drives[(name, out)] for out in pins[master] if pins[master][out] == "OUTPUT" and (name, out) in drives]
                if any(read(item, seen) for item in following):
                    return True
                continue
            return True
        return False

    unread = []
    for name in registers:
        outputs_of = [drives[(name, pin)] for pin in ("Q", "Q_N") if (name, pin) in drives]
        if not any(read(net, set()) for net in outputs_of):
            unread.append(name)
    spares = [name for name in unread if spare.search(name)]
    others = [name for name in unread if not spare.search(name)]
    print(f"unread registers: {len(registers)} registers, {len(spares)} unread spares let off, {len(others)} other unread")
    for name in others[:20]:
        print(f"unread registers: FAIL {name} is read by nothing but the scan chain")
    return 1 if others else 0


if __name__ == "__main__":
    sys.exit(main())
