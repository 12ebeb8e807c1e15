#!/usr/bin/env python3
"""usage: tools/simulation_summary.py LOG REPORT [TABLE]

Reads poppy's log of a run with SDF and its -tchk_report file, and prints three lines that the
project's verdict reads:

    annotation: M of N cells, U wires unresolved, E parse errors
    violations: C counted, R reported
    errors: K

With TABLE, also writes the report's rows as the project's violation table: time, instance,
check (setup, hold, recovery, removal, width and so on), reference and event times, and limit,
in ps. Exits 1, after the lines it could make, if a summary or the report can't be read.
"""
import re
import sys
from pathlib import Path

ANNOTATION = re.compile(r"^\[sdf\] .*cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\).*"
                        r"INTERCONNECT/PORT \d+ \(\d+ applied, (\d+) unresolved\).*parse errors (\d+)", re.M)
VIOLATIONS = re.compile(r"^\[tchk\] timing checks .*: (\d+) violation\(s\)", re.M)
ERRORS = re.compile(r"^(ERROR|FATAL): |^\S+: error: |^poppy: error: ", re.M)
REPORT_HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"
TABLE_HEADER = "# time_ps\tinstance\tcheck\treference_ps\tevent_ps\tlimit_ps"
REPORT_ROW = re.compile(r"^(\d+)\t(\S+)\t(\S+)\t\$(\w+)\t(-?\d+)\t(-?\d+)\t(-?\d+)\t(-?\d+)$")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    log_path, report_path = map(Path, sys.argv[1:3])
    table_path = Path(sys.argv[3]) if len(sys.argv) == 4 else None
    unread = []
    log = log_path.read_text(errors="replace") if log_path.is_file() else ""
    if not log:
        unread.append(f"no log {log_path}")

    annotations = ANNOTATION.findall(log)
    if len(annotations) == 1:
        matched, cells, missing, mismatched, unresolved, errors = map(int, annotations[0])
        print(f"annotation: {matched - mismatched} of {cells} cells, {unresolved} wires unresolved, {errors} parse errors")
    else:
        unread.append(f"{len(annotations)} SDF summaries in the log")

    counts = VIOLATIONS.findall(log)
    rows = None
    if report_path.is_file():
        lines = report_path.read_text().splitlines()
        if lines and lines[0] == REPORT_HEADER:
            rows = len(lines) - 1
            table = [TABLE_HEADER]
            for line in lines[1:]:
                match = REPORT_ROW.match(line)
                if not match:
                    unread.append(f"violation report row not read: {line[:120]}")
                    continue
                time, instance, _, check, reference, event, limit, _ = match.groups()
                table.append(f"{time}\t{instance}\t{check}\t{reference}\t{event}\t{limit}")
            if table_path:
                table_path.write_text("\n".join(table) + "\n")
    if rows is None:
        unread.append(f"no violation report {report_path}")
    if len(counts) == 1 and rows is not None:
        print(f"violations: {counts[0]} counted, {rows} reported")
    elif len(counts) != 1:
        unread.append(f"{len(counts)} timing-check summaries in the log")

    print(f"errors: {len(ERRORS.findall(log))}")
    for text in unread:
        print(f"unread: {text}")
    sys.exit(1 if unread else 0)


if __name__ == "__main__":
    main()
