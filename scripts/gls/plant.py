#!/usr/bin/env python3
"""usage: scripts/gls/plant.py VIOLATIONS PROBE REGISTERS SCOPE REGISTER OUT

Copies a run's violation table to OUT with one removal violation planted on REGISTER, a register
with a reset, 1 ns after the probe shows its RESET_B low in the first core reset after power-up.
The reset rules must refuse it, since no rule excuses a removal violation.
"""
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    violations, probe, registers, scope, register, out = sys.argv[1:]
    number = None
    for line in Path(registers).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 4 and fields[1] == register and fields[3] == "1":
            number = fields[0]
    if number is None:
        sys.exit(f"plant: {register} is not a register with a reset")

    port = []
    changes = []
    for line in Path(probe).read_text().splitlines()[1:]:
        kind, time, name, value = line.split()
        if kind == "F" and name == "rst_n":
            port.append((int(time), value))
        elif kind == "R" and name == number:
            changes.append((int(time), value))
    releases = [time for time, value in port if value == "1"]
    falls = [time for time, value in port if value == "0" and releases and time > releases[0]]
    if not falls:
        sys.exit("plant: the run has no fall of rst_n after power-up")
    lows = [time for time, value in changes if value == "0" and time > falls[0]]
    if not lows:
        sys.exit(f"plant: RESET_B of {register} is never low after the first fall of rst_n after power-up")
    time = lows[0] + 1000
    if any(lows[0] < change <= time for change, _ in changes):
        sys.exit(f"plant: RESET_B of {register} does not stay low for 1 ns")

    lines = Path(violations).read_text().splitlines()
    lines.append(f"{time}\t{scope}.{register}\tremoval\t{time}\t{time - 20}\t100")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"plant: removal violation on {register} at {time} ps, RESET_B low since {lows[0]} ps")


if __name__ == "__main__":
    main()
