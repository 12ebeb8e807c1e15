#!/usr/bin/env python3
"""usage: scripts/ir_sum.py LIMIT_PCT REPORT DEF [REPORT DEF ...]"""
import hashlib
import json
import re
import sys
from pathlib import Path


class ReportError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def drops(report_path, def_path):
    """{net: percent} of one level's last sign-off run, which must be of this layout."""
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"{report_path}: {error}")
    name = report.get("name", report_path)

    # the run must have read the layout that is there now
    layout = [digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")]
    if not layout:
        raise ReportError(f"{name}: the report lists no layout among its inputs")
    if sha256(def_path) not in layout:
        raise ReportError(f"{name}: the report is of another layout than {def_path}")

    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ReportError(f"{name}: the report has no ir check (not run: {report.get('not_run')})")
    found = {}
    for item in ir.get("items", []):
        net = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not net:
            continue
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not value:
            raise ReportError(f"{name}: can't read the drop of {net.group(1)} in '{item.get('text')}'")
        found[net.group(1)] = float(value.group(1))

    # Without items per net, the worst figure stands for every rail.
    if not found:
        figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
        if figure is None:
            figure = report.get("figures", {}).get("ir_drop_pct")
        if figure is None:
            raise ReportError(f"{name}: the report has no ir_drop_pct")
        found["*"] = float(figure)
    return name, ir.get("status"), found


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        sys.exit(__doc__)
    limit = float(sys.argv[1])
    levels = [drops(report, layout) for report, layout in zip(sys.argv[2::2], sys.argv[3::2])]

    nets = sorted({net for _, _, found in levels for net in found} - {"*"}) or ["*"]
    width = max(len(name) for name, _, _ in levels) + 2
    print(f"{'rail':<8}" + "".join(f"{name:>{width}}" for name, _, _ in levels) + f"{'sum':>8}{'limit':>8}")
    failed = []
    for net in nets:
        values = []
        for name, _, found in levels:
            value = found.get(net, found.get("*"))
            if value is None:
                raise ReportError(f"{name}: no drop on {net}")
            values.append(value)
        total = sum(values)
        print(f"{net:<8}" + "".join(f"{value:>{width}.4f}" for value in values) + f"{total:>8.4f}{limit:>8.2f}")
        if total > limit:
            failed.append(net)
    for name, status, _ in levels:
        print(f"{name}: ir {status}")
    if failed:
        sys.exit(f"ir sum: {', '.join(failed)} over {limit}% of the supply")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        sys.exit(f"ir sum: {error}")
