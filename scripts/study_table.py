#!/usr/bin/env python3
"""Table of a layout study from sign-off's slack runs.

usage: study_table.py TABLE NAME=RUN_DIR ...

For each layout: worst setup slack of the func mode at the slow corner with its
path, worst hold slack at the fast corner, the worst setup slack into an SRAM
input (address, select, enables, data and byte masks), and whether the layout
keeps the setup margin; then the worst setup slack into each group of registers, from
the timer's endpoint table of the same run. Exits 1 when a run left no report,
figure or group, or a layout misses.
"""
import json
import re
import sys
from pathlib import Path

SETUP_MARGIN_NS = 0.60
SETUP = "setup_slack_func_slow_1p08V_125C_ns"
HOLD = "hold_slack_func_fast_1p32V_m40C_ns"
GROUPS = {
    "top list": "u_sort.top_list[",
    "sorted list": "u_sort.sorted_list[",
    "part list": "u_sort.part_list[",
    "feeder partial": "u_feeder.partial[",
    "readout fetch": "u_readout.fetch_data[",
    "latency read": "u_latency_buffer.read_data[",
}


def group_slacks(table):
    """Worst setup slack into each group, and the start of that path."""
    worst = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] != ["slack", "max", "setup"] or len(fields) < 7:
            continue
        slack, end, start = float(fields[4]), fields[5], fields[6]
        for group, prefix in GROUPS.items():
            if end.startswith(prefix) and (group not in worst or slack < worst[group][0]):
                worst[group] = (slack, start.rsplit("/", 1)[0])
    missing = [group for group in GROUPS if group not in worst]
    if missing:
        raise ValueError(f"no setup slack into {', '.join(missing)} in {table}")
    return worst


def sram_input_slack(table):
    """Worst setup slack into an SRAM input pin, and that pin."""
    worst = None
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] != ["slack", "max", "setup"] or len(fields) < 7:
            continue
        if re.search(r"u_sram/[AB]_", fields[5]) and (worst is None or float(fields[4]) < worst[0]):
            worst = (float(fields[4]), fields[5])
    if worst is None:
        raise ValueError(f"no setup slack into an SRAM input in {table}")
    return worst


def worst_path(report):
    """Start, end, slack and cell count of the worst path in a setup report."""
    best = None
    for block in re.split(r"\n(?=Startpoint: )", report.read_text()):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            continue
        # cells after the start point: output pins of the data path
        data = block.split("data arrival time")[0]
        data = data[data.find(start.group(1) + "/"):]
        cells = len(re.findall(r"^\s+\d+\s+\S+\s+\S+\s+\S+\s+\S+ [v^] \S+/\S+ \(", data, re.M)) - 1
        entry = (float(slack.group(1)), start.group(1), end.group(1), cells)
        if best is None or entry[0] < best[0]:
            best = entry
    if best is None:
        raise ValueError(f"no path with a slack in {report}")
    return best


def main():
    table = Path(sys.argv[1])
    rows = []
    group_rows = []
    sram_rows = []
    failed = False
    for argument in sys.argv[2:]:
        name, run = argument.split("=", 1)
        run = Path(run)
        try:
            figures = json.loads((run / "report.json").read_text())["figures"]
            setup = figures[SETUP]
            hold = figures[HOLD]
            slack, start, end, cells = worst_path(run / "timing/func/slow_1p08V_125C/setup.rpt")
            groups = group_slacks(run / "timing/func/slow_1p08V_125C/sta.tsv")
            sram, sram_pin = sram_input_slack(run / "timing/func/slow_1p08V_125C/sta.tsv")
        except (OSError, KeyError, ValueError) as error:
            print(f"study: {name}: {error}")
            failed = True
            continue
        if abs(slack - setup) > 0.001:
            print(f"study: {name}: the setup report's worst path ({slack:.4f}) is not the run's figure ({setup:.4f})")
            failed = True
        kept = setup >= SETUP_MARGIN_NS and sram >= SETUP_MARGIN_NS and hold >= 0
        failed |= not kept
        rows.append(f"{name:<18} {setup:>+8.3f} {hold:>+8.3f} {sram:>+8.3f} {cells:>6}  {start} -> {end}  "
                    f"{'kept' if kept else 'MISSED'}")
        sram_rows.append(f"{name:<18} {sram:>+8.3f}  {sram_pin}")
        group_rows.append(f"{name:<18} " + " ".join(f"{groups[group][0]:>+14.3f}" for group in GROUPS))
    header = (f"{'layout':<18} {'setup':>8} {'hold':>8} {'sram in':>8} {'cells':>6}  worst setup path (func, slow)  "
              f"margin {SETUP_MARGIN_NS:.2f} ns")
    group_header = f"{'layout':<18} " + " ".join(f"{group:>14}" for group in GROUPS)
    text = "\n".join([header] + rows + ["", "worst setup slack into an SRAM input (func, slow)"] + sram_rows
                     + ["", "worst setup slack into each group (func, slow)", group_header] + group_rows) + "\n"
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
