#!/usr/bin/env python3
"""Mean clock insertion of the macro against a base release.

usage: clock_insertion.py BASE REPORT LIMIT_NS

BASE holds lines "clock corner mean_ns" (blank lines and lines from '#' on are
skipped). REPORT is the clock report of ``make clock-report``; its flat rows
"flat CORNER CLOCK all SINKS LEAST MEAN GREATEST SPREAD" give the macro's mean
insertion of each clock at each corner, read over every sink of the flat
netlist. Each base row must find its row in the report and differ from it by at
most LIMIT_NS either way. Exits 1 on a miss, and on a base row without a report
row, a malformed line or a report without flat rows.
"""
import sys


def fail(message):
    print(f"clock insertion: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: clock_insertion.py BASE REPORT LIMIT_NS")
    base_path, report_path, limit_text = sys.argv[1:]
    limit = float(limit_text)

    base = {}
    with open(base_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                fail(f"{base_path}:{number}: expected 'clock corner mean_ns', read {line.strip()!r}")
            base[(fields[0], fields[1])] = float(fields[2])
    if not base:
        fail(f"{base_path} holds no row")

    flat = {}
    with open(report_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 9 and fields[0] == "flat" and fields[3] == "all":
                flat[(fields[2], fields[1])] = (int(fields[4]), float(fields[6]))
    if not flat:
        fail(f"{report_path} holds no flat row")

    missed = 0
    for (clock, corner), base_mean in sorted(base.items()):
        if (clock, corner) not in flat:
            fail(f"{report_path} has no flat row of {clock} at the {corner} corner")
        sinks, mean = flat[(clock, corner)]
        change = mean - base_mean
        verdict = "pass" if abs(change) <= limit else "MISS"
        missed += verdict == "MISS"
        print(f"clock insertion: {clock:8s} {corner:4s} mean {mean:.3f} ns over {sinks} sinks, "
              f"base {base_mean:.3f} ns, change {change:+.3f} ns, limit {limit:.2f} ns, {verdict}")
    if missed:
        fail(f"{missed} of {len(base)} means moved more than {limit:.2f} ns")
    print(f"clock insertion: {len(base)} of {len(base)} means within {limit:.2f} ns of the base")


if __name__ == "__main__":
    main()
