#!/usr/bin/env python3
"""usage: scripts/gls/fault.py SDF TIMING PORT PERIODS OUT_SDF

Copies SDF to OUT_SDF with every wire from the top's PORT made PERIODS clk periods long (the
period from the timer's figures in TIMING), to show a gate-level run failing on a slow path.
Since release 1.2 an input's net reaches its diode as well as its buffer.
"""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    sdf, timing, port, periods, out = sys.argv[1:]
    period = None
    for line in Path(timing).read_text().splitlines():
        fields = line.split()
        if fields[:3] == ["clock", "func", "clk"]:
            period = float(fields[6])
    if period is None:
        sys.exit(f"gls fault: no clk period in {timing}")
    delay = float(periods) * period

    name = re.escape(port)
    wire = re.compile(rf"^(\s*\(INTERCONNECT (?:{name} \S+|\S+ {name})) .*\)$")
    found = 0
    with open(sdf) as reader, open(out, "w") as writer:
        for line in reader:
            match = wire.match(line.rstrip("\n"))
            if match:
                found += 1
                raised = f"{match.group(1)} ({delay:.4f}::{delay:.4f}) ({delay:.4f}::{delay:.4f}))\n"
                print(f"gls fault: {line.strip()}\n  becomes {raised.strip()}")
                line = raised
            writer.write(line)
    if not found:
        Path(out).unlink()
        sys.exit(f"gls fault: no wire at {port} in {sdf}")


if __name__ == "__main__":
    main()
