#!/usr/bin/env python3
"""usage: scripts/gls/excuse.py REGISTERS CLOCK_GATES GROUPS ARRIVALS TIMING PROBE VIOLATIONS SCOPE

Sorts the timing-check violations of one gate-level run by the rules on resets, from the run's own
reset probe, and prints each rule's instances with their counts, every violation that no rule
excuses, and a last line 'excuse: N violations, E excused, U not excused'. Exits 1 if any
violation is not excused or an input can't be read.

Rules, in order:
  reset low      a setup or hold violation on a register whose RESET_B is low and still across
                 the whole window around its reference edge, as wide on each side as the larger
                 of the limit and the data event's distance from the edge
  reset falls    a setup or hold violation on a register whose RESET_B falls within that window or
                 after it, before one clk period has passed from the edge
  unreset window a setup or hold violation on a register without a reset, in a don't-care group,
                 at an edge no later than its first edge after a reset port's fall plus the timer's
                 latest arrival at its D or SCD from that port, of a change made after the fall;
                 a clock gate all of whose flip-flops are registers without a reset, in groups of one
                 guard and clock, counts as such a register, with the arrival at its GATE or SCE,
                 and an SRAM is matched by its group like a register without a reset
A clock gate all of whose flip-flops have a reset is excused by the first two rules if every one
of them meets one.
Every other violation, and every recovery, removal, width or period violation, is not excused.
"""
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

DATA_CHECKS = {"setup", "hold", "setuphold"}
TABLE_HEADER = "# time_ps\tinstance\tcheck\treference_ps\tevent_ps\tlimit_ps"


class ExcuseError(Exception):
    pass


def rows(path, columns):
    result = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != columns:
            raise ExcuseError(f"{path}:{number}: {len(fields)} fields, expected {columns}")
        result.append(fields)
    return result


def read_registers(path):
    """{path below the routed top: (number, cell, has a reset)}"""
    registers = {}
    for number, name, cell, reset in rows(path, 4):
        registers[name] = (int(number), cell, reset == "1")
    if not registers:
        raise ExcuseError(f"{path}: no registers")
    return registers


def read_clock_gates(path):
    """{clock gate below the routed top: [flip-flops that it clocks]}"""
    gates = {}
    for gate, _, clocked in rows(path, 3):
        gates[gate] = clocked.split()
    if not gates:
        raise ExcuseError(f"{path}: no clock gates")
    return gates


def read_groups(path):
    """[(compiled pattern, level, clock, guard)] of the don't-care groups"""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:5] != ["pattern", "level", "clock", "guard", "guard_reset"]:
        raise ExcuseError(f"{path}: no header line")
    groups = []
    for fields in rows(path, 6)[1:]:
        pattern, level, clock, guard = fields[:4]
        if level not in ("top", "tile") or clock not in ("clk", "ring_clk"):
            raise ExcuseError(f"{path}: group {pattern} has level {level} and clock {clock}")
        groups.append((re.compile(pattern), level, clock, guard))
    return groups


def read_arrivals(path):
    """{(register below the routed top, port): latest arrival in ps}"""
    arrivals = {}
    for register, port, delay, _ in rows(path, 4):
        arrivals[(register.replace("/", ".", 1), port)] = round(float(delay) * 1000)
    if not arrivals:
        raise ExcuseError(f"{path}: no arrivals")
    return arrivals


def read_periods(path):
    periods = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 8 and fields[0] == "clock" and fields[1] == "func":
            periods[fields[2]] = round(float(fields[6]) * 1000)
    for clock in ("clk", "ring_clk"):
        if clock not in periods:
            raise ExcuseError(f"{path}: no period of {clock}")
    return periods


def read_probe(path):
    """({register number: [(time, value)]}, {port: [fall times]}) from the run's probe"""
    resets = defaultdict(list)
    falls = defaultdict(list)
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# reset probe"):
        raise ExcuseError(f"{path}: not a reset probe")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("R", "F") or fields[3].lower() not in ("0", "1", "x", "z"):
            raise ExcuseError(f"{path}:{number}: not read: {line}")
        time, value = int(fields[1]), fields[3].lower()
        if fields[0] == "R":
            resets[int(fields[2])].append((time, value))
        elif value == "0":
            falls[fields[2]].append(time)
    if not falls.get("rst_n"):
        raise ExcuseError(f"{path}: no fall of rst_n")
    return resets, falls


def read_violations(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != TABLE_HEADER:
        raise ExcuseError(f"{path}: no violation table header")
    violations = []
    for time, instance, check, reference, event, limit in rows(path, 6):
        violations.append((int(time), instance, check, int(reference), int(event), int(limit)))
    return violations


def value_at(changes, time):
    value = "x"
    for change_time, change_value in changes:
        if change_time > time:
            break
        value = change_value
    return value


def reset_rule(changes, reference, event, limit, clock_period):
    """'reset low', 'reset falls' or None for a register with a reset"""
    span = max(limit, abs(event - reference))
    start, end = reference - span, reference + span
    if value_at(changes, start) == "0" and all(not start < time <= end for time, _ in changes):
        return "reset low"
    previous = "x"
    for time, value in changes:
        if value == "0" and previous != "0" and start <= time < reference + clock_period:
            return "reset falls"
        previous = value
    return None


def group_of(name, groups):
    tile = re.match(r"u_tile[0-3]\.(.*)$", name)
    level, inner = ("tile", tile.group(1)) if tile else ("top", name)
    inner = re.sub(r"\$\S*$", "", inner)
    for pattern, group_level, clock, guard in groups:
        if group_level == level and pattern.fullmatch(inner):
            return pattern.pattern, clock, guard
    return None


def main():
    if len(sys.argv) != 9:
        sys.exit(__doc__)
    (registers_path, gates_path, groups_path, arrivals_path, timing_path, probe_path, violations_path,
     scope) = sys.argv[1:]
    registers = read_registers(registers_path)
    gates = read_clock_gates(gates_path)
    groups = read_groups(groups_path)
    arrivals = read_arrivals(arrivals_path)
    periods = read_periods(timing_path)
    resets, falls = read_probe(probe_path)
    violations = read_violations(violations_path)

    excused = defaultdict(Counter)
    refused = []
    for time, instance, check, reference, event, limit in violations:
        row = f"{time}\t{instance}\t{check}\t{reference}\t{event}\t{limit}"
        if not instance.startswith(scope + "."):
            refused.append(f"{row}\toutside {scope}")
            continue
        name = instance[len(scope) + 1:]
        if name not in registers and name not in gates:
            refused.append(f"{row}\tnot a flip-flop, a clock gate or an SRAM")
            continue
        if check not in DATA_CHECKS:
            refused.append(f"{row}\ta {check} violation")
            continue
        if name in gates and all(registers[flop][2] for flop in gates[name]):
            rules = {reset_rule(resets.get(registers[flop][0], []), reference, event, limit, periods["clk"])
                     for flop in gates[name]}
            if None in rules:
                refused.append(f"{row}\ta clock gate of registers with a reset, not all low or falling")
            else:
                excused["reset falls" if "reset falls" in rules else "reset low"][name] += 1
            continue
        if name in gates:
            clocked = [group_of(flop, groups) if not registers[flop][2] else None for flop in gates[name]]
            guards = {group[2] for group in clocked if group}
            clocks = {group[1] for group in clocked if group}
            if None in clocked or len(guards) != 1 or len(clocks) != 1 or "none" in guards:
                refused.append(f"{row}\ta clock gate of registers with and without a reset, outside the groups or of "
                               "several guards")
                continue
            group = (f"clock gate of groups guarded by {guards.pop()}", clocks.pop(), None)
        else:
            number, _, has_reset = registers[name]
            if has_reset:
                rule = reset_rule(resets.get(number, []), reference, event, limit, periods["clk"])
                if rule:
                    excused[rule][name] += 1
                else:
                    refused.append(f"{row}\tRESET_B neither low across the window nor falling before the next edge")
                continue
            group = group_of(name, groups)
        if not group:
            refused.append(f"{row}\tno reset and in no don't-care group")
            continue
        pattern, clock, _ = group
        window = None
        for port, port_falls in sorted(falls.items()):
            arrival = arrivals.get((name, port))
            if arrival is None:
                continue
            for fall in port_falls:
                if fall <= event and reference < fall + arrival + periods[clock]:
                    window = (port, fall)
        if window:
            excused["unreset window"][f"{name}\t{pattern}"] += 1
        else:
            refused.append(f"{row}\tno reset, outside every window after a reset's fall")

    for rule in ("reset low", "reset falls", "unreset window"):
        print(f"rule {rule}: {sum(excused[rule].values())} violations on {len(excused[rule])} instances")
        for name, count in sorted(excused[rule].items()):
            print(f"  {count}\t{name}")
    for row in refused:
        print(f"not excused: {row}")
    total = len(violations)
    print(f"excuse: {total} violations, {total - len(refused)} excused, {len(refused)} not excused")
    sys.exit(1 if refused else 0)


if __name__ == "__main__":
    try:
        main()
    except (ExcuseError, OSError, ValueError, re.error) as error:
        sys.exit(f"excuse: {error}")
