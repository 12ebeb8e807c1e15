#!/usr/bin/env python3
"""usage: scripts/gls/verdict.py KIND LOG SUMMARY EXCUSED STATUS SECONDS, KIND bench, scan, ring or race

Judges one gate-level run from its log, the summary of the simulator's own lines (annotation,
timing-check violations, errors), the report of the reset rules on its violations (bench and race runs)
and its exit status, and prints one line, PASS or FAIL with the reasons. Exits 1 unless PASS.
"""
import re
import sys
from pathlib import Path

PASS_LINES = {
    "bench": ["BENCH PASS", "GLS HARNESS PASS"],
    "scan": ["SCAN PASS"],
    "ring": ["RING PASS"],
    "race": ["RACE PASS"],
}
FAIL_LINE = re.compile(r"^(ERROR cycle|GLS ERROR|BENCH FAIL|SCAN FAIL|RING FAIL|RACE FAIL|GLS HARNESS FAIL)\b.*$", re.M)
ANNOTATION = re.compile(r"^annotation: (\d+) of (\d+) cells, (\d+) wires unresolved, (\d+) parse errors$", re.M)
VIOLATIONS = re.compile(r"^violations: (\d+) counted, (\d+) reported$", re.M)
ERRORS = re.compile(r"^errors: (\d+)$", re.M)
EXCUSE = re.compile(r"^excuse: (\d+) violations, (\d+) excused, (\d+) not excused$", re.M)
RULE = re.compile(r"^rule ([a-z ]+): (\d+) violations on (\d+) instances$", re.M)


def judge(kind, log, summary, excused, status):
    reasons = []
    if status != 0:
        reasons.append(f"exit status {status}")
    reasons += [line[len("unread: "):] for line in summary.splitlines() if line.startswith("unread: ")]

    annotation = ANNOTATION.search(summary)
    if not annotation:
        reasons.append("no annotation summary")
    else:
        matched, cells, unresolved, errors = map(int, annotation.groups())
        if matched != cells or unresolved or errors:
            reasons.append(f"SDF annotation: {matched} of {cells} cells, {unresolved} wires unresolved, "
                           f"{errors} parse errors")
    violations = VIOLATIONS.search(summary)
    if not violations:
        reasons.append("no violation summary")
    elif violations.group(1) != violations.group(2):
        reasons.append(f"{violations.group(1)} timing-check violations, {violations.group(2)} reported")
    elif kind not in ("bench", "race"):
        if violations.group(1) != "0":
            reasons.append(f"{violations.group(1)} timing-check violations")
    else:
        excuse = EXCUSE.search(excused)
        if not excuse:
            reasons.append("no report of the reset rules")
        elif excuse.group(1) != violations.group(1) or excuse.group(3) != "0":
            reasons.append(f"{violations.group(1)} timing-check violations, {excuse.group(2)} excused by the reset rules")
    errors = ERRORS.search(summary)
    if not errors:
        reasons.append("no error count")
    elif errors.group(1) != "0":
        reasons.append(f"{errors.group(1)} errors from the simulator")

    for line in PASS_LINES[kind]:
        if not re.search(rf"^{re.escape(line)}$", log, re.M):
            reasons.append(f"no '{line}'")
    failures = FAIL_LINE.findall(log)
    if failures:
        reasons.append(f"{len(failures)} failure lines, first: {FAIL_LINE.search(log).group(0)[:160]}")
    return reasons


def main():
    if len(sys.argv) != 7 or sys.argv[1] not in PASS_LINES:
        sys.exit(__doc__)
    kind, log_path, summary_path, excused_path, status, seconds = sys.argv[1:]
    log = Path(log_path).read_text(errors="replace") if Path(log_path).is_file() else ""
    summary = Path(summary_path).read_text() if Path(summary_path).is_file() else ""
    excused = Path(excused_path).read_text() if Path(excused_path).is_file() else ""
    reasons = judge(kind, log, summary, excused, int(status))
    if not log:
        reasons.insert(0, "no log")
    verdict = "PASS" if not reasons else "FAIL"
    run = Path(log_path).parent
    line = f"{verdict}  {run.parent.name:<5} {run.name:<12} {int(seconds):>5} s"
    rules = RULE.findall(excused)
    if rules:
        line += "  excused: " + ", ".join(f"{count} {rule}" for rule, count, _ in rules)
    if reasons:
        line += "  " + "; ".join(reasons)
    print(line)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
