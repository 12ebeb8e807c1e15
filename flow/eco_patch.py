#!/usr/bin/env python3
import argparse
import csv
import hashlib
import itertools
import re
import shutil
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
EXHAUSTIVE_LEAVES = 20
SPARE_SCALE_UM = 150.0
BUFFER_SPAN_UM = 300.0
# pins of the kit's clock gate (sg13g2_slgcp_1)
GATE_CLOCK = "CLK"
GATE_ENABLE = "GATE"
GATE_OUTPUT = "GCLK"


def fail(text):
    sys.exit(f"eco_patch: {text}")


def plain(name):
    return name.replace("\\", "")


def register_name(name):
    # synthesis appends the register's kind ($_DFF_P_, $_DFFE_PP0P_), which a changed enable changes
    return plain(name).split("$_")[0]


# cell views

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"name": words[1], "pins": {}, "size": (0.0, 0.0)}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin["name"]:
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = None
    return macros


def parse_function(text):
    """A Liberty function as a tree, by Liberty's precedence: ! over ^ over * over +."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = either()
            take()
            return inner
        return ("const", token == "1") if token in "01" else ("pin", token)

    def chain(operator, symbols, lower):
        node = lower()
        while peek() in symbols:
            take()
            node = (operator, node, lower())
        return node

    def exclusive():
        return chain("xor", ("^",), factor)

    def both():
        return chain("and", ("*", "&"), exclusive)

    def either():
        return chain("or", ("+", "|"), both)

    return either()


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in tree[1:]))


def python_function(tree):
    """Bitwise over words of any width: the result has no width, and each caller masks it."""
    def write(node):
        if node[0] == "pin":
            return f"v[{node[1]!r}]"
        if node[0] == "const":
            return "-1" if node[1] else "0"
        if node[0] == "not":
            return f"(~{write(node[1])})"
        symbol = {"and": "&", "or": "|", "xor": "^"}[node[0]]
        return f"({write(node[1])} {symbol} {write(node[2])})"

    return eval(f"lambda v: {write(tree)}")


def smt_function(tree):
    def write(node, pins):
        if node[0] == "pin":
            return pins[node[1]]
        if node[0] == "const":
            return "true" if node[1] else "false"
        if node[0] == "not":
            return f"(not {write(node[1], pins)})"
        return f"({node[0]} {write(node[1], pins)} {write(node[2], pins)})"

    return lambda pins: write(tree, pins)


def read_fanout_limit(path):
    with open(path) as lib:
        for line in lib:
            found = re.match(r"\s*default_max_fanout\s*:\s*([0-9.]+)", line)
            if found:
                return int(float(found.group(1)))
    fail(f"{path} gives no default_max_fanout")


def read_liberty(path):
    cells = {}
    stack = []
    with open(path) as lib:
        for line in lib:
            text = line.strip()
            start = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', text)
            if start:
                group, name = start.group(1), start.group(2).strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "state": False}
                    cells[name] = cell
                elif group == "pin" and len(stack) == 3 and stack[1] == "cell":
                    pin = cell["pins"].setdefault(name, {})
                elif group in ("ff", "latch", "statetable") and len(stack) == 3:
                    cell["state"] = True
            else:
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if attribute and len(stack) == 3 and stack[2] == "pin":
                    pin[attribute.group(1)] = attribute.group(2)
            for _ in range(text.count("}")):
                stack.pop()
    logic = {}
    for name, cell in cells.items():
        inputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "input"]
        outputs = {pin: attributes.get("function") for pin, attributes in cell["pins"].items()
                   if attributes.get("direction") == "output"}
        if cell["state"] or not outputs or any(function is None for function in outputs.values()):
            continue
        trees = {pin: parse_function(function) for pin, function in outputs.items()}
        if all(pins_of(tree) <= set(inputs) for tree in trees.values()):
            logic[name] = {"inputs": inputs, "functions": outputs,
                           "outputs": {pin: python_function(tree) for pin, tree in trees.items()},
                           "smt": {pin: smt_function(tree) for pin, tree in trees.items()}}
    return logic


# gate-level netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#=]")


def tokenize(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path, macros):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.widths = {}
        tokens = tokenize(path)
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                fail(f"{path}: '{value}' expected near token {position}, found '{tokens[position]}'")
            position += 1

        def bits(name, select=None):
            if select is not None:
                return [f"{name}[{index}]" for index in select]
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                result = []
                while tokens[position] != "}":
                    result += expression()
                    if tokens[position] == ",":
                        position += 1
                position += 1
                return result
            if token == ")":
                return []
            if "'" in token:
                position += 1
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
            name = plain(token)
            position += 1
            if tokens[position] == "[":
                position += 1
                first = int(tokens[position])
                position += 1
                last = first
                if tokens[position] == ":":
                    last = int(tokens[position + 1])
                    position += 2
                expect("]")
                step = -1 if first >= last else 1
                return bits(name, range(first, last + step, step))
            return bits(name)

        while position < len(tokens) and tokens[position] != "module":
            position += 1
        position += 1
        self.name = plain(tokens[position])
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = plain(tokens[position])
                    position += 1
                    if width:
                        self.widths[name] = width
                    if keyword != "wire":
                        for bit in bits(name):
                            self.ports[bit] = keyword
                    if tokens[position] == ";":
                        break
                    expect(",")
                position += 1
                continue
            if keyword == "assign":
                fail(f"{path}: assign statements are not read")
            master = keyword
            instance = plain(tokens[position + 1])
            position += 2
            expect("(")
            connections = {}
            while tokens[position] != ")":
                expect(".")
                pin = plain(tokens[position])
                position += 1
                expect("(")
                nets = expression()
                expect(")")
                if len(nets) == 1 and (master not in macros or pin in macros[master]["pins"]):
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - index}]"] = net
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            self.instances[instance] = (master, connections)


class Circuit:
    """Word-parallel random simulation of a netlist, cut at registers, macros and ports."""

    def __init__(self, netlist, macros, logic):
        self.netlist = netlist
        self.macros = macros
        self.logic = logic
        self.driver = {}
        self.loads = defaultdict(list)
        self.by_register = {}
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for instance, (master, connections) in netlist.instances.items():
            if master not in macros:
                fail(f"{netlist.path}: no LEF view of {master}")
            self.by_register[register_name(instance)] = instance
            pins = macros[master]["pins"]
            for pin, net in connections.items():
                if pin not in pins:
                    fail(f"{netlist.path}: {master} has no pin {pin}")
                if pins[pin]["direction"] == "OUTPUT":
                    if net in self.driver:
                        fail(f"{netlist.path}: {net} has several drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.value = {}
        self.key = {}
        for net, (instance, pin) in self.driver.items():
            if instance == "port":
                self.key[net] = ("port", pin)
                self.value[net] = random_word(self.key[net])
            elif netlist.instances[instance][0] not in logic:
                self.key[net] = ("pin", register_name(instance), pin)
                self.value[net] = random_word(self.key[net])
        for bit in ("1'b0", "1'b1"):
            self.value[bit] = MASK if bit == "1'b1" else 0
        self.order = self.sort()
        for instance in self.order:
            master, connections = netlist.instances[instance]
            cell = logic[master]
            inputs = {pin: self.value.get(connections.get(pin), 0) for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                if pin in connections:
                    self.value[connections[pin]] = function(inputs) & MASK

    def combinational(self, instance):
        return self.netlist.instances[instance][0] in self.logic

    def sort(self):
        pending = {}
        ready = []
        for instance, (master, connections) in self.netlist.instances.items():
            if master not in self.logic:
                continue
            count = 0
            for pin in self.logic[master]["inputs"]:
                source = self.driver.get(connections.get(pin))
                if source and source[0] != "port" and self.combinational(source[0]):
                    count += 1
            pending[instance] = count
            if not count:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            master, connections = self.netlist.instances[instance]
            for pin in self.logic[master]["outputs"]:
                for load, _ in self.loads.get(connections.get(pin), []):
                    if load != "port" and load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(pending):
            fail(f"{self.netlist.path}: a combinational loop")
        return order

    def sinks(self):
        result = {}
        for instance, (master, connections) in self.netlist.instances.items():
            if master in self.logic:
                continue
            for pin, view in self.macros[master]["pins"].items():
                if view["direction"] == "INPUT" and view["use"] in ("SIGNAL", "CLOCK"):
                    result[("pin", register_name(instance), pin)] = connections.get(pin)
        for bit, direction in self.netlist.ports.items():
            if direction == "output":
                result[("port", bit)] = bit
        return result

    def signature(self, net):
        return self.value.get(net, 0) if net is not None else 0

    def support(self, net, limit):
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current is None or current.startswith("1'b"):
                continue
            seen.add(current)
            if current in self.key:
                leaves.add(self.key[current])
                if len(leaves) > limit:
                    return None
                continue
            source = self.driver.get(current)
            if source is None:
                continue
            master, connections = self.netlist.instances[source[0]]
            stack += [connections.get(pin) for pin in self.logic[master]["inputs"]]
        return leaves

    def evaluate(self, net, leaves, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current is None or current not in self.driver and current not in ("1'b0", "1'b1"):
                memo[current] = 0
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                memo[current] = leaves["ones"] if current == "1'b1" else 0
                stack.pop()
                continue
            if current in self.key:
                memo[current] = leaves.get(self.key[current], 0)
                stack.pop()
                continue
            master, connections = self.netlist.instances[self.driver[current][0]]
            cell = self.logic[master]
            missing = [connections.get(pin) for pin in cell["inputs"] if connections.get(pin) not in memo]
            if missing:
                stack += missing
                continue
            stack.pop()
            inputs = {pin: memo[connections.get(pin)] for pin in cell["inputs"]}
            memo[current] = cell["outputs"][self.driver[current][1]](inputs) & leaves["ones"]
        return memo[net]


def random_word(key):
    seed = repr(key).encode()
    data = b"".join(hashlib.blake2b(seed + bytes([index]), digest_size=64).digest() for index in range(WIDTH // 512))
    return int.from_bytes(data, "little")


def enumeration(index, size):
    """The column of input index in a truth table of size rows: ones in the upper half of every
    block of 2 ** (index + 1) rows."""
    period = 1 << index
    block = ((1 << period) - 1) << period
    return block * (((1 << size) - 1) // ((1 << 2 * period) - 1))


def cone_smt(circuit, net, prefix, leaf_names, lines):
    names = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in names:
            stack.pop()
            continue
        if current in ("1'b0", "1'b1"):
            names[current] = "true" if current == "1'b1" else "false"
        elif current is None or current not in circuit.driver:
            names[current] = "false"
        elif current in circuit.key:
            key = circuit.key[current]
            if key not in leaf_names:
                leaf_names[key] = f"leaf{len(leaf_names)}"
                lines.append(f"(declare-const {leaf_names[key]} Bool)")
            names[current] = leaf_names[key]
        else:
            master, connections = circuit.netlist.instances[circuit.driver[current][0]]
            cell = circuit.logic[master]
            missing = [connections.get(pin) for pin in cell["inputs"] if connections.get(pin) not in names]
            if missing:
                stack += missing
                continue
            name = f"{prefix}{len(names)}"
            body = cell["smt"][circuit.driver[current][1]]({pin: names[connections.get(pin)] for pin in cell["inputs"]})
            lines.append(f"(define-fun {name} () Bool {body})")
            names[current] = name
        stack.pop()
    return names[net]


def solver_same(first, first_net, second, second_net, inverted):
    """Exact comparison by the SMT solver, where it is installed; None where it is not or gives no answer."""
    solver = shutil.which("z3")
    if solver is None:
        return None
    lines = []
    leaf_names = {}
    left = cone_smt(first, first_net, "a", leaf_names, lines)
    right = cone_smt(second, second_net, "b", leaf_names, lines)
    if inverted:
        right = f"(not {right})"
    lines += [f"(assert (distinct {left} {right}))", "(check-sat)"]
    result = subprocess.run([solver, "-T:60", "-in"], input="\n".join(lines), capture_output=True, text=True)
    answer = result.stdout.strip()
    return {"unsat": True, "sat": False}.get(answer)


def same_function(first, first_net, second, second_net, inverted):
    """Exact comparison over every assignment of the joint support where that support is small,
    else by the solver."""
    leaves_first = first.support(first_net, EXHAUSTIVE_LEAVES)
    leaves_second = second.support(second_net, EXHAUSTIVE_LEAVES)
    if leaves_first is None or leaves_second is None:
        return solver_same(first, first_net, second, second_net, inverted)
    joint = sorted(leaves_first | leaves_second)
    if len(joint) > EXHAUSTIVE_LEAVES:
        return solver_same(first, first_net, second, second_net, inverted)
    size = 1 << len(joint)
    ones = (1 << size) - 1
    leaves = {"ones": ones}
    for index, key in enumerate(joint):
        leaves[key] = enumeration(index, size)
    value_first = first.evaluate(first_net, leaves, {})
    value_second = second.evaluate(second_net, leaves, {})
    if inverted:
        value_second ^= ones
    return value_first == value_second


# placement of the routed level

def read_def(path):
    places = {}
    units = 1000.0
    section = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name = plain(words[1])
                if "(" in words:
                    at = words.index("(")
                    places[name] = (float(words[at + 1]) / units, float(words[at + 2]) / units, words[2])
            elif section == "PINS":
                if words[0] == "-":
                    pin_name = plain(words[1])
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(", words.index("PLACED") if "PLACED" in words else words.index("FIXED"))
                    places[("port", pin_name)] = (float(words[at + 1]) / units, float(words[at + 2]) / units, None)
    return places


# the patch

class Patch:
    def __init__(self, arguments):
        self.arguments = arguments
        self.macros = read_lef(arguments.lef)
        self.logic = {}
        for path in arguments.liberty:
            self.logic.update(read_liberty(path))
        self.fanout_limit = read_fanout_limit(arguments.liberty[0])
        print("eco_patch: reading netlists")
        self.base = Circuit(Netlist(arguments.base, self.macros), self.macros, self.logic)
        self.patched = Circuit(Netlist(arguments.patched, self.macros), self.macros, self.logic)
        self.mapped = Circuit(Netlist(arguments.mapped, self.macros), self.macros, self.logic)
        self.layout = Circuit(Netlist(arguments.layout, self.macros), self.macros, self.logic)
        self.places = read_def(arguments.def_file)
        self.spares = []
        with open(arguments.spares) as table:
            for row in csv.DictReader(table):
                row["x"] = float(row["x_um"])
                row["y"] = float(row["y_um"])
                self.spares.append(row)
        self.kinds = {row["master"]: row["kind"] for row in self.spares}
        self.notes = []
        self.gates = []
        self.new_nets = 0

    def log(self, text):
        print(f"eco_patch: {text}")
        self.notes.append(text)

    def compare(self):
        base_sinks = self.base.sinks()
        patched_sinks = self.patched.sinks()
        layout_sinks = self.layout.sinks()
        removed = [key for key in base_sinks if key not in patched_sinks]
        if removed:
            fail(f"{len(removed)} pins of the base netlist are gone from the patched one, first {removed[0]}")
        self.changed = []
        for key, net in patched_sinks.items():
            if key not in base_sinks:
                self.changed.append(key)
            elif self.patched.signature(net) != self.base.signature(base_sinks[key]):
                self.changed.append(key)
        self.changed.sort()
        mismatched = [key for key in base_sinks if key in layout_sinks
                      and self.base.signature(base_sinks[key]) != self.layout.signature(layout_sinks[key])]
        self.log(f"{len(self.changed)} pins change, {len(mismatched)} pins differ between the base netlist "
                 f"and the layout ({', '.join(str(key) for key in mismatched[:4])})")
        untrusted = [key for key in self.changed if key in mismatched]
        if untrusted:
            fail(f"changed pins that already differ in the layout: {untrusted[:4]}")
        self.new_registers = sorted({key[1] for key in self.changed if key[0] == "pin" and key[1] not in self.base.by_register})
        for name in self.new_registers:
            instance = self.patched.by_register[name]
            if self.patched.netlist.instances[instance][0] in self.logic:
                fail(f"{name} is new and not a register")
        self.log(f"new registers: {', '.join(self.new_registers) or 'none'}")
        self.layout_sinks = layout_sinks
        self.mapped_sinks = self.mapped.sinks()
        for key in self.changed:
            if key not in self.mapped_sinks:
                fail(f"the netlist of spare kinds has no pin {key}")
            if self.mapped.signature(self.mapped_sinks[key]) != self.patched.signature(patched_sinks[key]):
                fail(f"the netlist of spare kinds differs from the patched one at {key}")

    def index_layout(self):
        self.by_signature = defaultdict(list)
        for net, (instance, pin) in self.layout.driver.items():
            if instance != "port":
                master = self.layout.netlist.instances[instance][0]
                if master in self.kinds and instance.startswith("spare_"):
                    continue
                if master.startswith("sg13g2_tie"):
                    continue
            self.by_signature[self.layout.signature(net)].append(net)

    def new_net(self):
        self.new_nets += 1
        return ("new", self.new_nets)

    def reuse(self, net):
        signature = self.mapped.signature(net)
        for inverted, wanted in ((False, signature), (True, signature ^ MASK)):
            candidates = sorted(self.by_signature.get(wanted, []), key=lambda name: (len(self.layout.loads[name]), name))
            for candidate in candidates[:8]:
                exact = same_function(self.mapped, net, self.layout, candidate, inverted)
                if exact is None:
                    self.unproved += 1
                if exact:
                    return candidate, inverted
        return None

    def build(self, net):
        if net in self.built:
            return self.built[net]
        if net in ("1'b0", "1'b1"):
            result = self.constant(int(net[-1]))
        else:
            key = self.mapped.key.get(net)
            source = self.mapped.driver.get(net)
            if source is None:
                fail(f"{net} of the netlist of spare kinds has no driver")
            if key and key[0] == "port":
                result = ("layout", key[1])
            elif key and key[1] in self.new_registers:
                result = ("register", key[1], key[2])
            elif key:
                instance = self.layout.by_register.get(key[1])
                if instance is None:
                    fail(f"{key[1]} is not in the layout")
                connected = self.layout.netlist.instances[instance][1].get(key[2])
                if connected is None:
                    fail(f"{instance}/{key[2]} is open in the layout")
                result = ("layout", connected)
            else:
                result = self.reuse_or_gate(net, source)
        self.built[net] = result
        return result

    def reuse_or_gate(self, net, source):
        master, connections = self.mapped.netlist.instances[source[0]]
        cell = self.logic[master]
        function = cell["functions"][source[1]]
        if function in ("0", "1"):
            return self.constant(int(function))
        if self.unary(master) == 0 and master in self.kinds:
            return self.build(connections[cell["inputs"][0]])
        found = self.reuse(net)
        if found:
            candidate, inverted = found
            if not inverted:
                self.reused.append(candidate)
                return ("layout", candidate)
            output = self.new_net()
            self.reused.append(candidate)
            self.gates.append({"kind": self.kinds_of("sg13g2_inv_1"), "master": "sg13g2_inv_1",
                               "pins": {"A": ("layout", candidate), "Y": output}})
            return output
        if master not in self.kinds:
            fail(f"{master} in the netlist of spare kinds is no spare kind")
        output = self.new_net()
        gate = {"kind": self.kinds[master], "master": master, "pins": {source[1]: output}}
        self.gates.append(gate)
        for pin in cell["inputs"]:
            gate["pins"][pin] = self.build(connections.get(pin))
        return output

    def constant(self, value):
        """A 0 from the spare group's tie cell; the groups have no tie cell for a 1, which an
        inverter makes."""
        if not value:
            return ("const", 0)
        if "one" not in self.built:
            output = self.new_net()
            self.gates.append({"kind": self.kinds_of("sg13g2_inv_1"), "master": "sg13g2_inv_1",
                               "pins": {"A": ("const", 0), "Y": output}})
            self.built["one"] = output
        return self.built["one"]

    def kinds_of(self, master):
        if master not in self.kinds:
            fail(f"no spare of {master}")
        return self.kinds[master]

    def derive(self):
        self.built = {}
        self.reused = []
        self.unproved = 0
        self.sink_nets = {}
        for key in self.changed:
            if key[0] == "port":
                fail(f"output port {key[1]} changes, which the stage does not rewire")
            if key[1] in self.new_registers:
                continue
            if key[2] == "CLK":
                fail(f"the clock of {key[1]} changes, which the stage does not rewire")
            self.sink_nets[key] = self.build(self.mapped_sinks[key])
        self.registers = {}
        for name in self.new_registers:
            instance = self.patched.by_register[name]
            master = self.patched.netlist.instances[instance][0]
            pins = {}
            for pin, view in self.macros[master]["pins"].items():
                if view["direction"] == "INPUT" and view["use"] in ("SIGNAL", "CLOCK"):
                    pins[pin] = self.mapped_sinks[("pin", name, pin)]
            if set(pins) != {"D", "CLK", "RESET_B"}:
                fail(f"{name} is a {master}, which no spare flip-flop replaces")
            self.registers[name] = {"pins": pins, "D": self.build(pins["D"])}
        self.lift()

    def lift(self):
        """Moves a change up through the buffers and inverters that fed the changed pins alone, so that
        the repair's buffer trees stay in place and drive the new logic as they drove the old."""
        instances = self.layout.netlist.instances
        groups = defaultdict(dict)
        for key, ref in self.sink_nets.items():
            groups[ref][(self.layout.by_register[key[1]], key[2])] = 0
        self.connections = {}
        lifted = 0
        # a net that the new logic reads stays as it is, or the lift would close a loop
        read = {ref[1] for gate in self.gates for ref in gate["pins"].values() if ref[0] == "layout"}
        read |= {register["D"][1] for register in self.registers.values() if register["D"][0] == "layout"}
        for ref, pins in groups.items():
            moved = True
            while moved:
                moved = False
                by_net = defaultdict(list)
                for (instance, pin), polarity in pins.items():
                    by_net[instances[instance][1].get(pin)].append(((instance, pin), polarity))
                for net, members in by_net.items():
                    loads = set(self.layout.loads.get(net, []))
                    polarities = {polarity for _, polarity in members}
                    source = self.layout.driver.get(net)
                    if net is None or net in read or loads != {pin for pin, _ in members} or len(polarities) != 1 \
                            or not source:
                        continue
                    if source[0] == "port" or instances[source[0]][0] not in self.logic:
                        continue
                    inverting = self.unary(instances[source[0]][0])
                    if inverting is None:
                        continue
                    for pin, _ in members:
                        del pins[pin]
                    pins[(source[0], self.logic[instances[source[0]][0]]["inputs"][0])] = polarities.pop() ^ inverting
                    lifted += 1
                    moved = True
                    break
            inverse = None
            for pin, polarity in pins.items():
                if polarity and inverse is None:
                    inverse = self.new_net()
                    self.gates.append({"kind": self.kinds_of("sg13g2_inv_1"), "master": "sg13g2_inv_1",
                                       "pins": {"A": ref, "Y": inverse}})
                self.connections[pin] = inverse if polarity else ref
        if lifted:
            self.log(f"{lifted} buffers and inverters of the old logic drive the new, "
                     f"{len(self.connections)} pins moved for {len(self.sink_nets)} changed pins")

    def busy(self, ref):
        return len(self.layout.loads.get(ref[1], [])) if ref[0] == "layout" else 0

    def unary(self, master):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        cell = self.logic.get(master)
        if cell is None or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            return None
        value = next(iter(cell["outputs"].values()))({cell["inputs"][0]: 1}) & 1
        return 1 - value

    def output_pin(self, master):
        return next(pin for pin, view in self.macros[master]["pins"].items() if view["direction"] == "OUTPUT")

    def remap(self):
        """Covers the new logic again with the fewest spare gates, by cuts of up to four nets."""
        driver = {}
        for index, gate in enumerate(self.gates):
            driver[gate["pins"][self.output_pin(gate["master"])]] = index
        fanout = defaultdict(int)
        for gate in self.gates:
            for pin, ref in gate["pins"].items():
                if pin != self.output_pin(gate["master"]):
                    fanout[ref] += 1
        roots = [ref for ref in self.connections.values() if ref in driver]
        roots += [register["D"] for register in self.registers.values() if register["D"] in driver]
        for ref in roots:
            fanout[ref] += 1

        def inputs_of(ref):
            gate = self.gates[driver[ref]]
            return [ref for pin, ref in sorted(gate["pins"].items()) if pin != self.output_pin(gate["master"])]

        order = []
        seen = set()

        def visit(ref):
            if ref in seen or ref not in driver:
                return
            seen.add(ref)
            for child in inputs_of(ref):
                visit(child)
            order.append(ref)

        for ref in roots:
            visit(ref)

        cuts = {}
        for ref in order:
            found = {frozenset([ref])}
            combined = [frozenset()]
            for child in inputs_of(ref):
                options = cuts[child] if child in driver else [frozenset([child])]
                combined = [cut | option for cut in combined for option in options if len(cut | option) <= 4]
                combined = sorted(set(combined), key=lambda cut: (len(cut), sorted(map(str, cut))))[:40]
            cuts[ref] = list(found | set(combined))

        def table(ref, leaves):
            size = 1 << len(leaves)
            ones = (1 << size) - 1
            values = {leaf: enumeration(index, size) for index, leaf in enumerate(leaves)}

            def value(node):
                if node in values:
                    return values[node]
                if node[0] == "const":
                    return ones if node[1] else 0
                gate = self.gates[driver[node]]
                cell = self.logic[gate["master"]]
                result = cell["outputs"][self.output_pin(gate["master"])](
                    {pin: value(gate["pins"][pin]) for pin in cell["inputs"]}) & ones
                values[node] = result
                return result

            return value(ref)

        library = {}
        # the smallest gate that fits is taken
        masters = sorted((master for master in self.kinds if master in self.logic),
                         key=lambda master: (len(self.logic[master]["inputs"]), master))
        for master in masters:
            kind = self.kinds[master]
            if kind == "buf" or self.is_tie(master):
                continue
            pins = self.logic[master]["inputs"]
            for count in range(1, 5):
                size = 1 << count
                ones = (1 << size) - 1
                sources = [enumeration(index, size) for index in range(count)]
                choices = list(range(count)) + ["tie"]
                for assignment in itertools.product(choices, repeat=len(pins)):
                    values = {pin: 0 if choice == "tie" else sources[choice] for pin, choice in zip(pins, assignment)}
                    result = self.logic[master]["outputs"][self.output_pin(master)](values) & ones
                    matches = library.setdefault((count, result), {})
                    matches.setdefault(master, []).append(dict(zip(pins, assignment)))

        tables = {}
        for ref in order:
            for cut in cuts[ref]:
                if cut != frozenset([ref]):
                    leaves = sorted(cut, key=str)
                    tables[(ref, cut)] = (leaves, library.get((len(leaves), table(ref, leaves)), {}))

        def cover_all(weights):
            best = {}
            for ref in order:
                options = []
                for cut in cuts[ref]:
                    if cut == frozenset([ref]):
                        continue
                    leaves, matches = tables[(ref, cut)]
                    inputs = sum(best[leaf][0] / fanout[leaf] for leaf in leaves if leaf in driver)
                    for master, assignments in matches.items():
                        # a leaf on two pins (a mux as an OR gate) is best the one with fewer loads
                        assignment = min(assignments, key=lambda pins: sum(
                            self.busy(leaves[choice]) for choice in pins.values() if choice != "tie"))
                        cost = weights[self.kinds[master]] + inputs
                        options.append((cost, len(leaves), master, [str(leaf) for leaf in leaves], leaves, assignment))
                if not options:
                    fail(f"no spare gate covers {ref}")
                best[ref] = min(options, key=lambda option: option[:4])
            gates = []
            placed = set()

            def cover(ref):
                if ref in placed or ref not in driver:
                    return
                placed.add(ref)
                _, _, master, _, leaves, assignment = best[ref]
                pins = {pin: ("const", 0) if choice == "tie" else leaves[choice] for pin, choice in assignment.items()}
                pins[self.output_pin(master)] = ref
                gates.append({"kind": self.kinds[master], "master": master, "pins": pins})
                for leaf in leaves:
                    if leaf in pins.values():
                        cover(leaf)

            for ref in roots:
                cover(ref)
            return gates

        # A gate costs one, plus the distance of the free spare of its kind that it would take, in
        # units of the spare reach, so that a kind that the nearby groups run out of gives way to
        # others. The cover is repeated with the costs of its own demand.
        centre = self.patch_centre()
        distances = defaultdict(list)
        for row in self.spares:
            if row["name"] not in self.taken:
                distances[row["kind"]].append(abs(row["x"] - centre[0]) + abs(row["y"] - centre[1]))
        for values in distances.values():
            values.sort()

        def price(kind, count):
            values = distances.get(kind, [])
            return 1 + values[count] / SPARE_SCALE_UM if count < len(values) else 1e6

        def total(gates):
            demand = defaultdict(int)
            for gate in gates:
                demand[gate["kind"]] += 1
            return sum(price(kind, index) for kind, count in demand.items() for index in range(count)), demand

        weights = {kind: price(kind, 0) for kind in set(self.kinds.values())}
        gates = cover_all(weights)
        score, demand = total(gates)
        for _ in range(8):
            weights = {kind: price(kind, demand.get(kind, 0)) for kind in weights}
            trial = cover_all(weights)
            trial_score, trial_demand = total(trial)
            if trial_score >= score:
                break
            gates, score, demand = trial, trial_score, trial_demand
        self.log(f"gates {len(self.gates)} as synthesized, {len(gates)} once covered again")
        self.gates = gates

    def is_tie(self, master):
        cell = self.logic.get(master)
        return cell is not None and not cell["inputs"]

    def tie_value(self, net):
        """0 or 1 for a net that a tie cell drives, else None."""
        source = self.layout.driver.get(net)
        if not source or source[0] == "port":
            return None
        master = self.layout.netlist.instances[source[0]][0]
        if not self.is_tie(master):
            return None
        return int(self.logic[master]["functions"][source[1]])

    def is_clock_gate(self, master):
        pins = self.macros[master]["pins"]
        return all(pin in pins for pin in (GATE_CLOCK, GATE_ENABLE, GATE_OUTPUT)) and master not in self.logic

    def check_spares(self):
        """A spare gate is free while its output is open, a spare flip-flop while its D is tied. A
        spare clock gate is shut while its GATE reads a flip-flop behind it or a tie-low cell, open
        once tied high, and in use on any other net, which takes its flip-flops out of the spares."""
        self.taken = set()
        self.gate_of = {}
        self.gate_state = {}
        layout_instances = self.layout.netlist.instances
        for row in self.spares:
            if row["name"] not in layout_instances:
                fail(f"spare {row['name']} is not in the layout")
            master, connections = layout_instances[row["name"]]
            if master != row["master"]:
                fail(f"spare {row['name']} is a {master}, the list says {row['master']}")
            if row["kind"] in ("flop", "ringflop"):
                if self.tie_value(connections.get("D")) is None:
                    self.taken.add(row["name"])
            elif self.is_clock_gate(master):
                loads = [instance for instance, _ in self.layout.loads.get(connections.get(GATE_OUTPUT), [])
                         if instance != "port"]
                for instance in loads:
                    self.gate_of[instance] = row
                enable = connections.get(GATE_ENABLE)
                value = self.tie_value(enable)
                source = self.layout.driver.get(enable)
                if value == 1:
                    self.gate_state[row["name"]] = "open"
                elif value == 0 or source and source[0] in loads:
                    self.gate_state[row["name"]] = "shut"
                else:
                    self.gate_state[row["name"]] = "in use"
            elif not self.is_tie(master):
                outputs = [pin for pin, view in self.macros[master]["pins"].items() if view["direction"] == "OUTPUT"]
                if any(connections.get(pin) for pin in outputs):
                    self.taken.add(row["name"])
        if self.taken:
            self.log(f"{len(self.taken)} spares already in use")
        states = defaultdict(int)
        for state in self.gate_state.values():
            states[state] += 1
        if self.gate_state:
            self.log(f"spare clock gates: {', '.join(f'{count} {state}' for state, count in sorted(states.items()))}")

    def spare_clock(self, row):
        """The clock of a spare flip-flop, taken through its clock gate unless the gate is in use."""
        connections = self.layout.netlist.instances[row["name"]][1]
        gate = self.gate_of.get(row["name"])
        if gate and self.gate_state[gate["name"]] != "in use":
            return self.layout.signature(self.layout.netlist.instances[gate["name"]][1].get(GATE_CLOCK))
        return self.layout.signature(connections.get("CLK"))

    def location(self, ref):
        if ref[0] != "layout":
            return None
        source = self.layout.driver.get(ref[1])
        if source is None:
            return None
        place = self.places.get(("port", source[1]) if source[0] == "port" else source[0])
        return place[:2] if place else None

    def patch_centre(self):
        points = [self.location(ref) for gate in self.gates for ref in gate["pins"].values()]
        points += [self.places.get(instance, (None, None))[:2] for instance, _ in self.connections]
        points = [point for point in points if point and point[0] is not None]
        if not points:
            fail("the patch touches no placed cell")
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def place_and_assign(self):
        taken = set(self.taken)
        layout_instances = self.layout.netlist.instances

        # flops: the spare's clock, read through its clock gate, and its reset are the new register's
        self.flop_of = {}
        for name, register in self.registers.items():
            clock = self.mapped.signature(register["pins"]["CLK"])
            reset = self.mapped.signature(register["pins"]["RESET_B"])
            fitting = []
            clocked = 0
            for row in self.spares:
                if row["kind"] not in ("flop", "ringflop") or row["name"] in taken:
                    continue
                same_reset = self.layout.signature(layout_instances[row["name"]][1].get("RESET_B")) == reset
                if self.spare_clock(row) == clock:
                    clocked += 1
                    if same_reset:
                        fitting.append(row)
            if not fitting:
                if clocked:
                    self.log(f"{name}: {clocked} free spare flip-flops have its clock, none of them its reset")
                else:
                    self.log(f"{name}: no free spare flip-flop has its clock")
                fail(f"no free spare flip-flop has the clock and reset of {name}")
            self.flop_of[name] = fitting

        nodes = [("gate", index) for index in range(len(self.gates))] + [("register", name) for name in self.registers]
        anchors = defaultdict(list)
        links = defaultdict(set)
        driver_of = {}
        for index, gate in enumerate(self.gates):
            for pin, ref in gate["pins"].items():
                if ref[0] == "new":
                    if self.macros[gate["master"]]["pins"][pin]["direction"] == "OUTPUT":
                        driver_of[ref] = ("gate", index)
        for (instance, _), ref in self.connections.items():
            location = self.places.get(instance)
            if ref[0] == "new" and location:
                anchors[driver_of[ref]].append(location[:2])
        for index, gate in enumerate(self.gates):
            node = ("gate", index)
            for pin, ref in gate["pins"].items():
                self.link(node, ref, anchors, links, driver_of)
        for name, register in self.registers.items():
            self.link(("register", name), register["D"], anchors, links, driver_of)
        for index, gate in enumerate(self.gates):
            for ref in gate["pins"].values():
                if ref[0] == "register":
                    links[("gate", index)].add(("register", ref[1]))
                    links[("register", ref[1])].add(("gate", index))
        for (instance, _), ref in self.connections.items():
            if ref[0] == "register":
                location = self.places.get(instance)
                if location:
                    anchors[("register", ref[1])].append(location[:2])

        everything = [point for points in anchors.values() for point in points]
        if not everything:
            fail("the patch touches no placed cell")
        middle = (sum(x for x, _ in everything) / len(everything), sum(y for _, y in everything) / len(everything))
        position = {node: middle for node in nodes}
        for _ in range(50):
            for node in nodes:
                points = list(anchors[node]) + [position[other] for other in links[node]]
                if points:
                    position[node] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        self.assigned = {}
        order = sorted(nodes, key=lambda node: (node[0] != "register", -len(anchors[node]), str(node)))
        for node in order:
            x, y = position[node]
            if node[0] == "register":
                rows = self.flop_of[node[1]]
            else:
                kind = self.gates[node[1]]["kind"]
                rows = [row for row in self.spares if row["kind"] == kind]
            rows = [row for row in rows if row["name"] not in taken]
            if not rows:
                kind = "flip-flop" if node[0] == "register" else self.gates[node[1]]["kind"]
                fail(f"no free spare of kind {kind} left")
            best = min(rows, key=lambda row: (abs(row["x"] - x) + abs(row["y"] - y), row["name"]))
            taken.add(best["name"])
            self.assigned[node] = best
            best["distance"] = abs(best["x"] - x) + abs(best["y"] - y)
        self.open_gates()

    def open_gates(self):
        """The clock gate of each spare flip-flop taken is opened by joining its GATE to the net of
        its group's tie-high cell. That net is in the base layout, so the cell keeps its
        connection and only GATE moves."""
        self.opened = []
        for name in self.registers:
            row = self.assigned[("register", name)]
            gate = self.gate_of.get(row["name"])
            if gate is None:
                continue
            state = self.gate_state[gate["name"]]
            if state == "open" or gate["name"] in (opened["name"] for opened, _, _, _ in self.opened):
                self.log(f"clock gate {gate['name']} of {row['name']} for {name} is open already")
                continue
            if state != "shut":
                fail(f"clock gate {gate['name']} of {row['name']} is {state}")
            ones = [spare for spare in self.spares if spare["group"] == gate["group"] and self.is_tie(spare["master"])
                    and self.logic[spare["master"]]["functions"][self.output_pin(spare["master"])] == "1"]
            if not ones:
                fail(f"spare group {gate['group']} has no tie-high cell to open {gate['name']}")
            one = ones[0]
            pin = self.output_pin(one["master"])
            net = self.layout.netlist.instances[one["name"]][1].get(pin)
            if net is None:
                fail(f"{one['name']}/{pin} has no net in the layout, so opening {gate['name']} would connect "
                     f"a cell that the base holds unconnected; the base needs a net on each spare tie-high cell")
            self.opened.append((gate, one, name, net))
            self.log(f"clock gate {gate['name']} opened for {name} on {row['name']}, GATE on {net} "
                     f"of {one['name']}")

    def buffer_loads(self):
        """A net that the patch loads over the library's fanout limit gets spare buffers, each
        taking a run of its new loads in order along the die, no longer than BUFFER_SPAN_UM."""
        taken = set(self.taken) | {row["name"] for row in self.assigned.values()}
        buffers = [row for row in self.spares if row["kind"] == "buf"]
        if not buffers:
            return
        buffer_master = buffers[0]["master"]
        buffer_input = self.logic[buffer_master]["inputs"][0]
        loads = defaultdict(list)
        for index, gate in enumerate(self.gates):
            row = self.assigned[("gate", index)]
            for pin, ref in gate["pins"].items():
                if pin in self.logic[gate["master"]]["inputs"]:
                    loads[ref].append((("gate", index, pin), (row["x"], row["y"])))
        for name, register in self.registers.items():
            row = self.assigned[("register", name)]
            loads[register["D"]].append((("register", name, "D"), (row["x"], row["y"])))
        for (instance, pin), ref in self.connections.items():
            place = self.places.get(instance, (0.0, 0.0, None))
            loads[ref].append((("connection", instance, pin), place[:2]))
        moved_off = defaultdict(int)
        for (instance, pin) in self.connections:
            old = self.layout.netlist.instances[instance][1].get(pin)
            if old is not None:
                moved_off[old] += 1
        self.buffered = 0
        for ref, new_loads in list(loads.items()):
            if ref[0] == "const":
                continue
            kept = 0
            if ref[0] == "layout":
                kept = len(self.layout.loads.get(ref[1], [])) - moved_off[ref[1]]
            elif ref[0] == "register":
                connections = self.layout.netlist.instances[self.assigned[ref[:2]]["name"]][1]
                kept = len(self.layout.loads.get(connections.get("Q"), []))
                kept -= sum(1 for gate, _, _, _ in self.opened
                            if self.layout.netlist.instances[gate["name"]][1].get(GATE_ENABLE) == connections.get("Q"))
            if kept + len(new_loads) <= self.fanout_limit:
                continue
            new_loads.sort(key=lambda load: (load[1][0], load[1][1]))
            runs = [[]]
            for load in new_loads:
                run = runs[-1]
                if run and (len(run) == self.fanout_limit or abs(load[1][0] - run[0][1][0]) > BUFFER_SPAN_UM):
                    runs.append([])
                runs[-1].append(load)
            if kept + len(runs) > self.fanout_limit:
                fail(f"{ref} would keep {kept + len(runs)} loads with a buffer for each run of its new ones")
            for run in runs:
                x = sum(place[0] for _, place in run) / len(run)
                y = sum(place[1] for _, place in run) / len(run)
                free = [row for row in buffers if row["name"] not in taken]
                if not free:
                    fail("no free spare buffer left")
                row = min(free, key=lambda row: (abs(row["x"] - x) + abs(row["y"] - y), row["name"]))
                taken.add(row["name"])
                row["distance"] = abs(row["x"] - x) + abs(row["y"] - y)
                output = self.new_net()
                self.gates.append({"kind": "buf", "master": buffer_master, "pins": {buffer_input: ref,
                                   self.output_pin(buffer_master): output}})
                self.assigned[("gate", len(self.gates) - 1)] = row
                for where, _ in run:
                    if where[0] == "gate":
                        self.gates[where[1]]["pins"][where[2]] = output
                    elif where[0] == "register":
                        self.registers[where[1]]["D"] = output
                    else:
                        self.connections[where[1:]] = output
                self.buffered += 1
        if self.buffered:
            self.log(f"{self.buffered} spare buffers keep new loads within the fanout limit of {self.fanout_limit}")

    def link(self, node, ref, anchors, links, driver_of):
        if ref[0] == "layout":
            source = self.layout.driver.get(ref[1])
            if source:
                name = source[1] if source[0] == "port" else source[0]
                location = self.places.get(("port", name) if source[0] == "port" else name)
                if location:
                    anchors[node].append(location[:2])
        elif ref[0] == "new" and ref in driver_of and driver_of[ref] != node:
            links[node].add(driver_of[ref])
            links[driver_of[ref]].add(node)

    def net_name(self, ref, spare, pin=None):
        if ref[0] == "layout":
            return ref[1]
        if ref[0] == "new":
            return f"eco_net_{ref[1]}"
        if ref[0] == "register":
            row = self.assigned[("register", ref[1])]
            connected = self.layout.netlist.instances[row["name"]][1].get("Q")
            if connected is None:
                fail(f"spare {row['name']} has no net on Q")
            return connected
        if ref[0] == "const":
            if ref[1] != 0 or spare is None:
                fail("a constant on a pin that no spare gate holds")

            # a pin tied low stays on its tie cell, else it takes the group's least loaded one
            current = self.layout.netlist.instances[spare["name"]][1].get(pin)
            if self.tie_value(current) == 0:
                return current
            group = spare["group"]
            nets = [self.layout.netlist.instances[row["name"]][1].get(self.output_pin(row["master"]))
                    for row in self.spares if row["group"] == group and self.is_tie(row["master"])]
            nets = [net for net in nets if net is not None and self.tie_value(net) == 0]
            if not nets:
                fail(f"spare group {group} has no tie-low cell")
            return min(nets, key=lambda net: (len(self.layout.loads.get(net, [])), net))
        fail(f"unknown reference {ref}")

    def write(self):
        lines = [f"# generated by flow/eco_patch.py from {self.arguments.patched} and {self.arguments.mapped}"]
        for key in self.sink_nets:
            lines.append(f"# changed pin {{{self.layout.by_register[key[1]]}}} {key[2]}")
        for name in self.registers:
            lines.append(f"# changed pin {{{self.assigned[('register', name)]['name']}}} D")
        for number in range(1, self.new_nets + 1):
            lines.append(f"eco_net eco_net_{number}")
        for index, gate in enumerate(self.gates):
            row = self.assigned[("gate", index)]
            for pin, ref in sorted(gate["pins"].items()):
                lines.append(f"eco_connect {{{row['name']}}} {pin} {{{self.net_name(ref, row, pin)}}}")
        for name, register in self.registers.items():
            row = self.assigned[("register", name)]
            lines.append(f"eco_connect {{{row['name']}}} D {{{self.net_name(register['D'], row, 'D')}}}")
        for gate, _, _, net in self.opened:
            lines.append(f"eco_connect {{{gate['name']}}} {GATE_ENABLE} {{{net}}}")

        # a cell whose net keeps no load is taken off it and left in place
        loads = defaultdict(int)
        for net, items in self.layout.loads.items():
            loads[net] = len(items)
        for gate in self.gates:
            for ref in gate["pins"].values():
                if ref[0] == "layout":
                    loads[ref[1]] += 1
        for register in self.registers.values():
            if register["D"][0] == "layout":
                loads[register["D"][1]] += 1
        released = set()
        for (instance, pin), ref in sorted(self.connections.items()):
            old = self.layout.netlist.instances[instance][1].get(pin)
            new = self.net_name(ref, None)
            lines.append(f"eco_connect {{{instance}}} {pin} {{{new}}}")
            if ref[0] == "layout":
                loads[ref[1]] += 1
            if old is not None:
                loads[old] -= 1
                released.add(old)
        removed = []
        for net in sorted(released):
            source = self.layout.driver.get(net)
            if loads[net] == 0 and source and source[0] != "port" and self.layout.combinational(source[0]):
                removed.append(source[0])
                lines.append(f"eco_disconnect {{{source[0]}}} {source[1]}")
        with open(self.arguments.patch, "w") as patch:
            patch.write("\n".join(lines) + "\n")

        kinds = defaultdict(int)
        for gate in self.gates:
            kinds[gate["kind"]] += 1
        distances = [row["distance"] for row in self.assigned.values()]
        summary = list(self.notes)
        summary.append(f"changed pins: {' '.join(f'{key[1]}/{key[2]}' for key in self.changed)}")
        summary.append(f"gates {len(self.gates)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        summary.append(f"flip-flops {len(self.registers)}")
        opened = ", ".join(f"{gate['name']} for {name} on {net} of {one['name']}" for gate, one, name, net in self.opened)
        summary.append(f"clock gates opened {len(self.opened)}" + (f": {opened}" if opened else ""))
        summary.append(f"layout nets reused {len(self.reused)}, each proved equal; {self.unproved} candidates left "
                       f"unproved and not used")
        summary.append(f"cells taken off their nets {len(removed)}: {' '.join(removed)}")
        if distances:
            summary.append(f"spare distance from the ideal place: mean {sum(distances) / len(distances):.1f} um, "
                           f"largest {max(distances):.1f} um")
        used = [(row, node[1] if node[0] == "register" else self.gates[node[1]]["kind"]) for node, row in self.assigned.items()]
        for gate, one, name, _ in self.opened:
            used += [(gate, f"clock gate of {name}, opened"), (one, f"tie-high of {gate['name']}")]
        for row, what in sorted(used, key=lambda item: item[0]["name"]):
            summary.append(f"spare {row['name']} ({row['x']:.1f}, {row['y']:.1f}): {what}")
        with open(self.arguments.summary, "w") as text:
            text.write("\n".join(summary) + "\n")
        for line in summary[:8]:
            print(f"eco_patch: {line}")


def dont_use(arguments):
    logic = {}
    for path in arguments.liberty:
        logic.update(read_liberty(path))
    with open(arguments.spares) as table:
        spare_masters = {row["master"] for row in csv.DictReader(table)}
    # tie cells stay: a constant of the patch is taken from the spare group's own tie cell
    constant = {master for master, cell in logic.items() if set(cell["functions"].values()) <= {"0", "1"}}
    print(" ".join(sorted(master for master in logic if master not in spare_masters | constant)))


def derive(arguments):
    patch = Patch(arguments)
    patch.compare()
    patch.index_layout()
    patch.check_spares()
    patch.derive()
    patch.remap()
    patch.place_and_assign()
    patch.buffer_loads()
    patch.write()


def main():
    parser = argparse.ArgumentParser(description="Spare-cell patches of a routed level.")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("dont-use", help="print the combinational cells that are no spare kind")
    listing.add_argument("--liberty", nargs="+", required=True)
    listing.add_argument("--spares", required=True, help="spare list: name,kind,master,group,x_um,y_um")
    listing.set_defaults(run=dont_use)
    patching = commands.add_parser("derive", help="derive the patch from the resynthesized netlists")
    patching.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    patching.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    patching.add_argument("--mapped", required=True, help="the patched RTL synthesized with spare kinds alone")
    patching.add_argument("--layout", required=True, help="netlist of the routed level")
    patching.add_argument("--def", dest="def_file", required=True, help="DEF of the routed level")
    patching.add_argument("--spares", required=True, help="spare list: name,kind,master,group,x_um,y_um")
    patching.add_argument("--lef", nargs="+", required=True)
    patching.add_argument("--liberty", nargs="+", required=True)
    patching.add_argument("--patch", required=True, help="Tcl patch to write")
    patching.add_argument("--summary", required=True)
    patching.set_defaults(run=derive)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
