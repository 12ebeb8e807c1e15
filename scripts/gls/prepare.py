#!/usr/bin/env python3
"""usage: scripts/gls/prepare.py RTL_DIR TOP_NETLIST TILE_NETLIST OUT_DIR CORNER...

Writes OUT_DIR/ctp_core_routed.v, the top netlist under the module name ctp_core_routed,
OUT_DIR/excused.txt, the synchronizer registers whose timing checks are switched off,
OUT_DIR/scan/ctp_core_chains.svh, the scan chains as the scan flush check traces them,
OUT_DIR/registers.tsv and OUT_DIR/reset_probe.svh, every flip-flop with its reset and the probe
that writes the reset pins' changes and the synchronizers' clock edges during a run,
OUT_DIR/clock_gates.tsv, the flip-flops that each clock gate clocks, OUT_DIR/shadow_probe.svh, the
configuration shadow registers of the top and of each tile as the race runs read them, and for each
corner OUT_DIR/CORNER/simulation.sdf, the timer's OUT_DIR/CORNER/ctp_core.sdf without the timing
checks of the excused registers.
"""
import importlib.machinery
import importlib.util
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

ROUTED_TOP = "ctp_core_routed"
TILE_MODULE = "ctp_tile"
FLOP = re.compile(r"sg13g2_s?df\w*_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")

# the registers excused in each kind of synchronizer, and why
SYNCHRONIZERS = {
    "ctp_sync": (["stage1"], "first stage of the synchronizer of {data} into {clock}, whose data "
                 "changes at any time against {clock}"),
    "ctp_reset_sync": (["stage1", "stage2"], "reset synchronizer of {reset} into {clock}: both "
                       "registers take the port's reset, which is asserted at any time and whose "
                       "release is only bounded in delay"),
}

# registers without a reset that sample a reset synchronizer's first stage for the ring, and why
SAMPLERS = {
    "ctp_ring": [
        ("keep", "samples the first stage of the ring reset's synchronizer, which falls at any time against "
                 "ring_clk; every ring register and gate reads the ring reset only through it, so that either "
                 "resolution is one outcome for the whole ring"),
        ("core_ok", "samples the first stage of the core reset's ring_clk synchronizer, which falls at any time "
                    "against ring_clk; every ring register and gate reads the core reset only through it, so "
                    "that either resolution is one outcome for the whole ring"),
    ],
}

# configuration shadow registers: level, pattern of the name below the level, bit of the segment
SHADOWS = (
    ("top", r"u_config\.shadow_mask\[(\d+)\]", "{0}"),
    ("top", r"u_config\.accept_enable()", "GRID_TOWERS"),
    ("tile", r"u_sequencer\.program_shadow\[(\d+)\]", "{0}"),
    ("tile", r"u_sequencer\.seed_shadow\[(\d+)\]", "STEPS * INSTRUCTION_W + {0}"),
    ("tile", r"u_sequencer\.isolation_shadow\[(\d+)\]", "STEPS * INSTRUCTION_W + ET_W + {0}"),
)


class PrepareError(Exception):
    pass


def rtl_instances(rtl_dir):
    """{module: [(child module, instance name, {port: net})]} of the RTL's plain instances, and
    {module: text} without comments."""
    modules = {}
    texts = {}
    for path in sorted(Path(rtl_dir).glob("*.sv")):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            children = []
            for child in re.finditer(r"^\s*(ctp_\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(((?:[^()]|\([^()]*\))*)\);",
                                     match.group(2), flags=re.M):
                ports = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", child.group(3)))
                children.append((child.group(1), child.group(2), ports))
            modules[match.group(1)] = children
            texts[match.group(1)] = match.group(2)
    if "ctp_core" not in modules:
        raise PrepareError(f"{rtl_dir}: no module ctp_core")
    return modules, texts


def synchronizer_registers(modules, texts):
    """[(RTL path of the register, reason)] below ctp_core, tiles included."""
    found = []

    def walk(module, path):
        for child, name, ports in modules.get(module, []):
            child_path = f"{path}.{name}" if path else name
            if child in SYNCHRONIZERS:
                stages, reason = SYNCHRONIZERS[child]
                text = reason.format(data=ports.get("async_in", "?"), reset=ports.get("async_rst_n", "?"),
                                     clock=ports.get("clk", "?"))
                if "?" in text:
                    raise PrepareError(f"{child_path}: ports of {child} not read from the RTL")
                for stage in stages:
                    found.append((f"{child_path}.{stage}", text))
            else:
                for register, reason in SAMPLERS.get(child, []):
                    if re.search(rf"^\s*{register}\s*<=", texts.get(child, ""), flags=re.M):
                        found.append((f"{child_path}.{register}", reason))
                walk(child, child_path)

    walk("ctp_core", "")
    if not found:
        raise PrepareError("no synchronizer found in the RTL below ctp_core")
    return found


def module_text(path, module):
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule", Path(path).read_text(), flags=re.S)
    if not match:
        raise PrepareError(f"{path}: no module {module}")
    return match.group(1)


def netlist_cells(path, module):
    """{instance name: cell} of one module of a netlist, names without their escape."""
    cells = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", module_text(path, module), flags=re.M):
        if cell not in ("module", "input", "output", "wire", "assign"):
            cells[name.lstrip("\\")] = cell
    return cells


def netlist_flops(path, module):
    """({flip-flop: (cell, {pin: net})}, tie-high nets, {clock gate: [flip-flops it clocks]},
    {SRAM: cell}) of one module. A gate's clock is followed through buffers and inverters to the
    flip-flops' CLK pins. The SRAMs hold state and take no reset."""
    flops = {}
    gates = {}
    memories = {}
    tied_high = set()
    loads = {}
    for cell, name, pins in re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);",
                                       module_text(path, module), flags=re.M | re.S):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)}
        name = name.lstrip("\\")
        if cell.startswith("RM_IHPSG13_"):
            memories[name] = cell
        elif cell.startswith("sg13g2_tiehi"):
            tied_high.add(connections.get("L_HI", ""))
        elif FLOP.match(cell):
            flops[name] = (cell, connections)
        elif CLOCK_GATE.match(cell):
            gates[name] = (cell, connections)
        for pin in ("A", "CLK"):
            if pin in connections:
                loads.setdefault(connections[pin], []).append((cell, name, pin, connections))
    if not flops:
        raise PrepareError(f"{path}: no flip-flops in {module}")
    clocked = {}
    for gate, (cell, connections) in gates.items():
        pending, seen, found = [connections.get("GCLK")], set(), []
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load_cell, load_name, pin, load_pins in loads.get(net, []):
                if pin == "A" and re.match(r"sg13g2_(buf|inv)_", load_cell):
                    pending.append(load_pins.get("X", load_pins.get("Y")))
                elif pin == "CLK" and load_name in flops:
                    found.append(load_name)
                else:
                    raise PrepareError(f"{path}: clock gate {gate} drives {load_cell} {load_name}.{pin}")
        if not found:
            raise PrepareError(f"{path}: clock gate {gate} clocks no flip-flop")
        clocked[gate] = (cell, sorted(found))
    return flops, tied_high, clocked, memories


def register_table(top_netlist, tile_netlist):
    """[(path below the routed top, simulation path, cell, has a reset)] of every flip-flop and
    SRAM, and [(path of a clock gate, cell, paths of the flip-flops it clocks)]."""
    table = []
    gate_table = []
    top_cells = netlist_cells(top_netlist, "ctp_core")
    for prefixes, netlist, module in (([""], top_netlist, "ctp_core"),
                                      ([f"u_tile{tile}" for tile in range(4)], tile_netlist, TILE_MODULE)):
        flops, tied_high, clocked, memories = netlist_flops(netlist, module)
        for prefix in prefixes:
            if prefix and prefix not in top_cells:
                raise PrepareError(f"{top_netlist}: no tile instance {prefix}")
            path = (lambda name: f"{prefix}.{name}") if prefix else (lambda name: name)
            simulation = (lambda name: f"{prefix}.\\{name} ") if prefix else (lambda name: f"\\{name} ")
            for gate, (cell, found) in sorted(clocked.items()):
                gate_table.append((path(gate), cell, [path(name) for name in found]))
            for name, (cell, connections) in sorted(flops.items()):
                reset = connections.get("RESET_B")
                if reset is None:
                    raise PrepareError(f"{name}: {cell} has no RESET_B connection")
                table.append((path(name), simulation(name), cell, reset not in tied_high))
            for name, cell in sorted(memories.items()):
                table.append((path(name), simulation(name), cell, False))
    return table, gate_table


def clock_gate_table(gate_table, out):
    lines = ["# generated by scripts/gls/prepare.py from the routed netlists",
             "# clock gate below the routed top, cell, the flip-flops that it clocks"]
    lines += [f"{gate}\t{cell}\t{' '.join(found)}" for gate, cell, found in gate_table]
    (out / "clock_gates.tsv").write_text("\n".join(lines) + "\n")
    return len(gate_table)


def reset_probe(table, located, out):
    """The register table, and the probe's source: one line per reset pin, one per clock pin of each
    synchronizer's first stage."""
    lines = ["# generated by scripts/gls/prepare.py from the routed netlists",
             "# probe number, register or SRAM below the routed top, cell, reset (1) or none (0)"]
    probe = ["// generated by scripts/gls/prepare.py from the routed netlists",
             "// a change of each register's RESET_B, and the clock edges of each reset synchronizer's first stage"]
    for number, (path, simulation, cell, has_reset) in enumerate(table):
        lines.append(f"{number}\t{path}\t{cell}\t{int(has_reset)}")
        if has_reset:
            probe.append(f"always @(u_routed.{simulation}.RESET_B) probe_reset({number}, u_routed.{simulation}.RESET_B);")
    synchronizers = 0
    for simulation, _, _, reason in located:
        match = re.match(r"reset synchronizer of (\w+) into (\w+)", reason)
        if match and ".stage1" in simulation:
            port, clock = match.groups()
            probe.append(f"always @(posedge u_routed.{simulation}.CLK) synchronizer_edge({synchronizers});")
            probe.append(f"always @(posedge u_routed.{simulation}.RESET_B) synchronizer_release({synchronizers});")
            probe.append(f"always @(negedge u_routed.{simulation}.RESET_B) synchronizer_fall({synchronizers});")
            probe.append(f"initial synchronizer_name({synchronizers}, \"{simulation.replace(chr(92), '').strip()}\", "
                         f"\"{port}\", \"{clock}\");")
            synchronizers += 1
    if synchronizers != 3:
        raise PrepareError(f"{synchronizers} reset synchronizers found, expected 3")
    probe.append(f"localparam int SYNCHRONIZERS = {synchronizers};")
    (out / "registers.tsv").write_text("\n".join(lines) + "\n")
    (out / "reset_probe.svh").write_text("\n".join(probe) + "\n")
    return sum(1 for *_, has_reset in table if has_reset), sum(1 for _, _, cell, _ in table if FLOP.match(cell))


def shadow_probe(table, out):
    """The probe's source: each shadow register's output into its bit of the bench's copy of the
    top's or a tile's configuration segment. A register that the RTL resets to 1 is built from a
    flip-flop that resets to 0 and holds the complement."""
    lines = ["// generated by scripts/gls/prepare.py from the routed netlists",
             "// the configuration shadow registers, by their bit of the ring segment"]
    count = 0
    for path, simulation, cell, _ in table:
        if not FLOP.match(cell):
            continue
        tile = re.match(r"u_tile([0-3])\.(.*)$", path)
        level, inner = ("tile", tile.group(2)) if tile else ("top", path)
        complement = "~" if re.search(r"\$_\w*DFF\w*_[NP][NP]1[NP]?_$", inner) else ""
        inner = re.sub(r"\$\S*$", "", inner)
        for shadow_level, pattern, bit in SHADOWS:
            match = re.fullmatch(pattern, inner)
            if shadow_level == level and match:
                target = f"shadow_tile[{tile.group(1)}]" if tile else "shadow_top"
                lines.append(f"assign {target}[{bit.format(match.group(1))}] = {complement}u_routed.{simulation}.Q;")
                count += 1
    if not count:
        raise PrepareError("no configuration shadow register found")
    lines.append(f"localparam int SHADOW_BITS = {count};")
    (out / "shadow_probe.svh").write_text("\n".join(lines) + "\n")
    return count


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def locate(registers, top_cells, tile_cells):
    """[(simulation path below the routed top, SDF instance, cell, reason)] for every register."""
    located = []
    for rtl_path, reason in registers:
        parts = rtl_path.split(".")
        if re.fullmatch(r"u_tile\d+", parts[0]):
            prefix, inner, cells = parts[0], ".".join(parts[1:]), tile_cells
        else:
            prefix, inner, cells = "", rtl_path, top_cells
        pattern = re.compile(re.escape(inner) + r"(\[\d+\])?(\$\S*)?$")
        matches = [name for name in cells if pattern.match(name)]
        if len(matches) != 1:
            raise PrepareError(f"{rtl_path}: {len(matches)} netlist instances match, expected one")
        name = matches[0]
        if not FLOP.match(cells[name]):
            raise PrepareError(f"{rtl_path}: {name} is a {cells[name]}, not a flip-flop")
        escaped = f"\\{name} "
        simulation = f"{prefix}.{escaped}" if prefix else escaped
        instance = f"{prefix}/{sdf_name(name)}" if prefix else sdf_name(name)
        located.append((simulation, instance, cells[name], reason))
    return located


def routed_top(netlist, out_path):
    text = Path(netlist).read_text()
    renamed, count = re.subn(r"^module\s+ctp_core\b", f"module {ROUTED_TOP}", text, flags=re.M)
    if count != 1:
        raise PrepareError(f"{netlist}: {count} modules ctp_core, expected one")
    out_path.write_text(f"// generated by scripts/gls/prepare.py from {netlist}, module renamed\n{renamed}")


def simulation_sdf(source, target, instances):
    """Copy the SDF without the TIMINGCHECK entries of the excused instances; returns their count."""
    removed = set()
    cell = None
    skip_depth = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            stripped = line.strip()
            if skip_depth:
                skip_depth += line.count("(") - line.count(")")
                continue
            if stripped.startswith("(INSTANCE"):
                cell = stripped[len("(INSTANCE"):].rstrip(")").strip()
            elif stripped == '(CELLTYPE "ctp_core")':
                line = line.replace('"ctp_core"', f'"{ROUTED_TOP}"')
            elif stripped.startswith("(TIMINGCHECK") and cell in instances:
                removed.add(cell)
                skip_depth = line.count("(") - line.count(")")
                continue
            writer.write(line)
    missing = set(instances) - removed
    if missing:
        raise PrepareError(f"{source}: no timing checks for {sorted(missing)[0]}")
    return len(removed)


def scan_shift_module():
    path = ROOT / "scripts" / "scan_shift"
    loader = importlib.machinery.SourceFileLoader("scan_shift", str(path))
    spec = importlib.util.spec_from_loader("scan_shift", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


def chain_table(top_netlist, tile_netlist, out_path):
    """The chains of the routed top, traced by the scan flush check's own code."""
    scan = scan_shift_module()
    tile = scan.read_netlist(tile_netlist)
    top = scan.read_netlist(top_netlist)
    tile_level, tile_found = scan.trace_level(tile[TILE_MODULE], 5)
    tile_chains = [(flops, inverted) for _, _, flops, inverted, _ in tile_found]
    top_level, found = scan.trace_level(top["ctp_core"], 21, tile_chains)
    flops = top_level.flops + 4 * tile_level.flops
    chained = sum(length for _, _, length, _, _ in found)
    if chained != flops or any(chain != port for chain, port, *_ in found):
        raise PrepareError(f"scan chains: {chained} flops on chains, {flops} in the netlists, or a chain off its scan_in")
    values = lambda column: ", ".join(str(row[column]) for row in found)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text(
        "// generated by scripts/gls/prepare.py with the tracing of scripts/scan_shift\n"
        f"localparam int CHAINS = {len(found)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{values(2)}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{values(3)}}};\n"
        f"localparam int RING_CHAIN = {len(found) - 1};\n"
        f"localparam int EXTRA = {scan.EXTRA_CYCLES};\n")
    return len(found), chained


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    rtl_dir, top_netlist, tile_netlist, out_dir = sys.argv[1:5]
    corners = sys.argv[5:]
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    registers = synchronizer_registers(*rtl_instances(rtl_dir))
    located = locate(registers, netlist_cells(top_netlist, "ctp_core"), netlist_cells(tile_netlist, TILE_MODULE))
    routed_top(top_netlist, out / f"{ROUTED_TOP}.v")
    chains, chained = chain_table(top_netlist, tile_netlist, out / "scan" / "ctp_core_chains.svh")
    print(f"gls prepare: {chains} scan chains, {chained} flip-flops")

    lines = ["# generated by scripts/gls/prepare.py from the RTL and the routed netlists",
             "# registers whose timing checks are switched off: simulation path, SDF instance, cell, reason"]
    lines += [f"{simulation}\t{instance}\t{cell}\t{reason}" for simulation, instance, cell, reason in located]
    (out / "excused.txt").write_text("\n".join(lines) + "\n")
    print(f"gls prepare: {len(located)} excused registers")
    for simulation, _, cell, reason in located:
        print(f"  {simulation.replace(chr(92), '').strip()} ({cell}): {reason.split(':')[0].split(',')[0]}")

    table, gate_table = register_table(top_netlist, tile_netlist)
    with_reset, flops = reset_probe(table, located, out)
    print(f"gls prepare: {flops} flip-flops, {with_reset} with a reset, probed")
    print(f"gls prepare: {clock_gate_table(gate_table, out)} clock gates")
    print(f"gls prepare: {shadow_probe(table, out)} configuration shadow registers probed")

    instances = {instance for _, instance, _, _ in located}
    for corner in corners:
        count = simulation_sdf(out / corner / "ctp_core.sdf", out / corner / "simulation.sdf", instances)
        print(f"gls prepare: {corner}: timing checks of {count} instances left out of simulation.sdf")


if __name__ == "__main__":
    try:
        main()
    except (PrepareError, OSError, KeyError) as error:
        sys.exit(f"gls prepare: {error}")
