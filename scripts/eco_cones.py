#!/usr/bin/env python3
# run as: python3 scripts/eco_cones.py RELEASED.v PATCHED.v PATCH.tcl REPORT.txt --units PREFIX... [--rectify PREFIX...] --liberty LIBERTY...
import argparse
import copy
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

SWITCHED_MODULE = "ec_sw"
SWITCHED_INSTANCE = "u_sw"
CLAMP = re.compile(r"^u_iso\.g_(low|high)\[\d+\]\.u_clamp$")
FLOP = re.compile(r"^sg13g2_dfrbpq?_\d+$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
# cones with at most this many anchors are compared by their truth tables
FUNCTION_LIMIT = 20

# inputs that a cell's function does not tell apart, in groups
SYMMETRIC = {
    "a21o": [["A1", "A2"]], "a21oi": [["A1", "A2"]], "o21ai": [["A1", "A2"]],
    "a22oi": [["A1", "A2"], ["B1", "B2"]], "a221oi": [["A1", "A2"], ["B1", "B2"]],
}
FULLY_SYMMETRIC = re.compile(r"^(n?and|n?or|xn?or)[234]$")


def read_liberty(paths):
    """{cell: {pin: direction}}, bus pins by their bus name, and {cell: {output pin: function}}."""
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        depth = 0
        pin_depth = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    pin_depth = depth
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and pin not in directions[cell]:
                    directions[cell][pin] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin_depth is not None and depth <= pin_depth:
                    pin = pin_depth = None
    return directions, functions


def compile_function(text):
    """A Liberty function as a Python function of {pin: truth table} and the all-ones mask."""
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"values['{match.group(0)}']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "mask", expression)
    return eval(f"lambda values, mask: ({expression}) & mask")


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdo][0-9a-fA-FxzXZ_]+)|(\d+)|([\[\]{},:])")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, plain_name, constant, number, mark = match.groups()
        if escaped is not None or plain_name is not None:
            yield ("name", escaped if escaped is not None else plain_name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.cells = []


def read_netlist(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        module = Module(match.group(1))
        module.ports = [port.strip().lstrip("\\") for port in match.group(2).replace("\n", " ").split(",")]
        body = match.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?\\?(\S+)$", statement)
            if declared:
                kind, _, high, low, name = declared.groups()
                if high is not None:
                    module.ranges[name] = (int(high), int(low))
                if kind != "wire":
                    module.directions[name] = kind
                continue
            instance = re.match(r"^(\S+)\s+\\?(\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise SystemExit(f"eco_cones: cannot read {statement[:80]} in {path}")
            master, name, connections = instance.groups()
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin_match.group(1)] = pin_match.group(2).strip()
            module.cells.append((master, name, pins))
        modules[module.name] = module
    return modules


def expression_bits(module, text):
    """Bits of a connection, most significant first; a bit is a wire name with its index or None, or a constant."""
    items = list(tokens(text))
    bits = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        if kind == "name":
            if position + 1 < len(items) and items[position + 1] == ("mark", "["):
                index = items[position + 2][1]
                if items[position + 3] == ("mark", ":"):
                    high, low = index, items[position + 4][1]
                    step = -1 if high >= low else 1
                    bits += [(value, i) for i in range(high, low + step, step)]
                    position += 6
                else:
                    bits.append((value, index))
                    position += 4
                continue
            if value in module.ranges:
                high, low = module.ranges[value]
                step = -1 if high >= low else 1
                bits += [(value, i) for i in range(high, low + step, step)]
            else:
                bits.append((value, None))
        elif kind == "const":
            width, digits = value.split("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0]])
            bits += [("const", (number >> i) & 1) for i in range(int(width) - 1, -1, -1)]
        position += 1
    return bits


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_source(value):
    """A source as a Tcl list, every word braced: names hold backslashes."""
    kind, *rest = value
    if kind == "pin":
        rest = [db_name(rest[0]), rest[1]]
    return "{" + " ".join([kind] + [f"{{{word}}}" for word in rest]) + "}"


class Design:
    """The flat netlist: cells by flat name, and each bit net with its driver and loads."""

    def __init__(self, modules, liberty, top):
        self.liberty = liberty
        self.parent = {}
        self.cells = {}
        self.inputs = {}
        self.outputs = {}
        top_module = modules[top]
        pending = []
        for master, name, pins in top_module.cells:
            if master == SWITCHED_MODULE:
                inner = modules[SWITCHED_MODULE]
                for port, text in pins.items():
                    outer_bits = expression_bits(top_module, text)
                    inner_bits = expression_bits(inner, f"\\{port} " if port not in inner.ranges else port)
                    if len(outer_bits) != len(inner_bits):
                        raise SystemExit(f"eco_cones: {name}.{port} has {len(outer_bits)} bits for {len(inner_bits)}")
                    for outer, inner_bit in zip(outer_bits, inner_bits):
                        self.union(self.key(top, outer), self.key(SWITCHED_MODULE, inner_bit))
                for inner_master, inner_name, inner_pins in inner.cells:
                    pending.append((SWITCHED_MODULE, inner, inner_master, f"{SWITCHED_INSTANCE}/{inner_name}", inner_pins))
            else:
                pending.append((top, top_module, master, name, pins))
        for port in top_module.ports:
            direction = top_module.directions.get(port)
            for bit in expression_bits(top_module, port):
                label = port if bit[1] is None else f"{port}[{bit[1]}]"
                (self.inputs if direction == "input" else self.outputs)[label] = self.key(top, bit)
        self.drivers = {}
        self.loads = defaultdict(list)
        for module_name, module, master, name, pins in pending:
            directions = liberty.get(master)
            if directions is None:
                raise SystemExit(f"eco_cones: no Liberty for {master} ({name})")
            connections = {}
            for pin, text in pins.items():
                bits = expression_bits(module, text)
                direction = directions.get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: {master} has no pin {pin}")
                names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                for pin_name, bit in zip(names, bits):
                    net = self.find(self.key(module_name, bit))
                    connections[pin_name] = (net, direction)
            self.cells[name] = (master, connections)
        for name, (master, connections) in self.cells.items():
            for pin, (net, direction) in connections.items():
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.named = {self.identity(name): name for name in self.cells}
        self.input_nets = {self.find(net): port for port, net in self.inputs.items()}
        self.output_nets = {port: self.find(net) for port, net in self.outputs.items()}

    def key(self, module, bit):
        if bit[0] == "const":
            return ("const", bit[1])
        return (module, bit[0], bit[1])

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            key, self.parent[key] = self.parent.get(key, key), root
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a[0] == "const":
                a, b = b, a
            self.parent[a] = b

    def identity(self, name):
        """Registers go by their name before Yosys' cell type suffix ($_DFFE_PN0P_ and the like), which
        follows the enable's mapping and may differ between two syntheses of the same register."""
        if FLOP.match(self.cells[name][0]):
            return name.split("$_", 1)[0]
        return name

    def kind(self, name):
        master = self.cells[name][0]
        if FLOP.match(master):
            return "flop"
        if master.startswith("RM_IHPSG13"):
            return "macro"
        if CLAMP.match(name):
            return "clamp"
        if master in TIE:
            return "tie"
        if BUFFER.match(master):
            return "buffer"
        if CLOCK_GATE.match(master):
            return "gate"
        return "logic"

    def input_pins(self, name):
        master, connections = self.cells[name]
        return {pin: net for pin, (net, direction) in connections.items() if direction != "output"}


class Signatures:
    """A number for each net that depends only on the cells before it back to registers, ports, macros and
    clamps, and on their names; buffers drop out. Both netlists share one table, so equal numbers mean
    equal cones."""

    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def key_of(self, number):
        if not hasattr(self, "keys") or len(self.keys) != len(self.table):
            self.keys = {value: key for key, value in self.table.items()}
        return self.keys[number]

    def of(self, design):
        numbers = {}

        def anchor(net):
            if net[0] == "const":
                return self.number(("const", net[1]))
            if net in design.input_nets:
                return self.number(("port", design.input_nets[net]))
            if net not in design.drivers:
                return self.number(("undriven",) + net)
            name, pin = design.drivers[net]
            kind = design.kind(name)
            if kind in ("flop", "macro", "clamp"):
                return self.number((kind, design.identity(name), pin))
            if kind == "tie":
                return self.number(("const", TIE[design.cells[name][0]]))
            return None

        def inputs_of(name):
            return design.input_pins(name)

        def combine(name, pin, values):
            master = design.cells[name][0]
            if design.kind(name) == "buffer":
                return values["A"]
            base = re.sub(r"^sg13g2_", "", re.sub(r"_\d+$", "", master))
            if FULLY_SYMMETRIC.match(base):
                ordered = tuple(sorted(values.values()))
            else:
                grouped = []
                placed = set()
                for group in SYMMETRIC.get(base, []):
                    grouped.append(tuple(sorted(values[p] for p in group)))
                    placed.update(group)
                if base in ("a22oi", "a221oi"):
                    grouped[:2] = sorted(grouped[:2])
                ordered = tuple(grouped) + tuple((p, values[p]) for p in sorted(values) if p not in placed)
            return self.number((base, pin, ordered))

        for start in list(design.drivers) + list(design.input_nets):
            if start in numbers:
                continue
            # depth first, each net entered once and finished after its inputs
            stack = [(start, False)]
            entered = set()
            while stack:
                net, finish = stack.pop()
                if net in numbers:
                    continue
                if not finish:
                    value = anchor(net)
                    if value is not None:
                        numbers[net] = value
                        continue
                    if net in entered:
                        raise SystemExit(f"eco_cones: combinational loop through {design.drivers[net][0]}")
                    entered.add(net)
                    stack.append((net, True))
                    name, pin = design.drivers[net]
                    stack.extend((other, False) for other in inputs_of(name).values() if other not in numbers)
                    continue
                name, pin = design.drivers[net]
                numbers[net] = combine(name, pin, {p: numbers[other] for p, other in inputs_of(name).items()})
        return numbers


class Functions:
    """Truth tables of nets over anchor variables (signature numbers shared by both netlists), for cones
    whose anchors are few enough to be enumerated; a clock gate counts as CLK and (GATE or SCE)."""

    def __init__(self, design, numbers, functions, limit):
        self.design = design
        self.numbers = numbers
        self.functions = functions
        self.limit = limit
        self.compiled = {}

    def is_anchor(self, net):
        if net[0] == "const" or net in self.design.input_nets or net not in self.design.drivers:
            return True
        return self.design.kind(self.design.drivers[net][0]) in ("flop", "macro", "clamp", "tie")

    def support(self, net, found):
        """Adds the anchors of a net's cone to found; False once they are over the limit."""
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.is_anchor(net):
                if net[0] != "const" and (net not in self.design.drivers
                                          or self.design.kind(self.design.drivers[net][0]) != "tie"):
                    found.add(self.numbers[net])
                    if len(found) > self.limit:
                        return False
                continue
            name, pin = self.design.drivers[net]
            stack.extend(self.design.input_pins(name).values())
        return True

    def table(self, net, variables, mask, memo):
        stack = [(net, False)]
        while stack:
            net, finish = stack.pop()
            if net in memo:
                continue
            if self.is_anchor(net):
                if net[0] == "const":
                    memo[net] = mask if net[1] else 0
                elif net in self.design.drivers and self.design.kind(self.design.drivers[net][0]) == "tie":
                    memo[net] = mask if TIE[self.design.cells[self.design.drivers[net][0]][0]] else 0
                else:
                    memo[net] = variables[self.numbers[net]]
                continue
            name, pin = self.design.drivers[net]
            inputs = self.design.input_pins(name)
            if not finish:
                stack.append((net, True))
                stack.extend((other, False) for other in inputs.values() if other not in memo)
                continue
            values = {p: memo[other] for p, other in inputs.items()}
            master = self.design.cells[name][0]
            if CLOCK_GATE.match(master):
                # scan_en is held at 0 in the functional mode, which is what is compared
                memo[net] = values["CLK"] & values["GATE"]
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.functions[master][pin])
            memo[net] = self.compiled[key](values, mask)
        return memo[net]


class Simulation:
    """Values of every net under the same random values of the anchors in both netlists, many patterns
    at once: nets whose values differ compute different functions."""

    WIDTH = 4096

    def __init__(self, functions, signatures):
        self.functions = functions
        self.signatures = signatures
        self.mask = (1 << self.WIDTH) - 1

    def anchor_value(self, number):
        key = repr(self.signatures.key_of(number)).encode()
        words = [hashlib.blake2b(key + bytes([index]), digest_size=64).digest() for index in range(self.WIDTH // 512)]
        return int.from_bytes(b"".join(words), "big")

    def of(self, design, numbers):
        values = {}
        evaluator = Functions(design, numbers, self.functions, 0)
        anchors = {}
        for net, number in numbers.items():
            if evaluator.is_anchor(net) and number not in anchors:
                anchors[number] = self.anchor_value(number)
        for net in numbers:
            if net not in values:
                evaluator.table(net, anchors, self.mask, values)
        return values


def equal_functions(old, new, old_end, new_end, limit):
    """True when both endpoints compute the same function of the same anchors, by enumeration; None when
    the anchors are too many to enumerate."""
    found = set()
    for functions, end in ((old, old_end), (new, new_end)):
        for net in end.nets():
            if not functions.support(net, found):
                return None
    count = len(found)
    size = 1 << count
    mask = (1 << size) - 1
    variables = {}
    for index, number in enumerate(sorted(found)):
        period = 1 << index
        pattern = ((1 << period) - 1) << period
        length = 2 * period
        while length < size:
            pattern |= pattern << length
            length *= 2
        variables[number] = pattern & mask
    return old_end.value(old, variables, mask) == new_end.value(new, variables, mask)


class Endpoint:
    """What a register, macro, clamp or output port takes. A register's next state is its D under the
    enables of the clock gates before it, or else its own output; its clock port and reset go apart."""

    def __init__(self, net, enables=(), state=None):
        self.net = net
        self.enables = tuple(enables)
        self.state = state

    def nets(self):
        return [self.net, *self.enables] + ([self.state] if self.state is not None else [])

    def value(self, functions, variables, mask, memo=None):
        memo = {} if memo is None else memo
        data = functions.table(self.net, variables, mask, memo)
        if self.state is None:
            return data
        enable = mask
        for net in self.enables:
            enable &= functions.table(net, variables, mask, memo)
        state = functions.table(self.state, variables, mask, memo)
        return (enable & data) | (~enable & state & mask)

    def structure(self, numbers):
        return tuple(numbers[net] for net in self.nets())


def clock_path(design, net):
    """The clock port behind a clock net and the enables of the clock gates on the way."""
    enables = []
    while net not in design.input_nets:
        if net not in design.drivers:
            sys.exit(f"eco_cones: clock net {net} has no driver")
        name, pin = design.drivers[net]
        kind = design.kind(name)
        inputs = design.input_pins(name)
        if kind == "gate":
            enables.append(inputs["GATE"])
            net = inputs["CLK"]
        elif kind == "buffer":
            net = inputs["A"]
        else:
            sys.exit(f"eco_cones: clock net {net} is driven by {name}, neither a gate nor a buffer")
    return design.input_nets[net], enables


def endpoints(design):
    """{key: Endpoint} of every register, macro and clamp input and output port; a register's keys are
    its name with next, clock and RESET_B."""
    ends = {}
    for name, (master, connections) in design.cells.items():
        kind = design.kind(name)
        if kind == "flop":
            identity = design.identity(name)
            inputs = design.input_pins(name)
            root, enables = clock_path(design, inputs["CLK"])
            ends[(identity, "next")] = Endpoint(inputs["D"], enables, connections["Q"][0])
            ends[(identity, "clock")] = root
            ends[(identity, "RESET_B")] = Endpoint(inputs["RESET_B"])
        elif kind in ("macro", "clamp"):
            for pin, net in design.input_pins(name).items():
                ends[(name, pin)] = Endpoint(net)
    for port, net in design.output_nets.items():
        ends[("port", port)] = Endpoint(net)
    return ends


class Blif:
    """Cones of one netlist as a BLIF model, for ABC's equivalence check."""

    def __init__(self, design, numbers, functions, inputs):
        self.design = design
        self.numbers = numbers
        self.functions = functions
        self.inputs = inputs
        self.lines = []
        self.written = set()
        self.compiled = {}

    def node(self, net):
        evaluator = Functions(self.design, self.numbers, self.functions, 0)
        stack = [net]
        while stack:
            net = stack.pop()
            if net in self.written:
                continue
            self.written.add(net)
            name = self.name(net)
            if evaluator.is_anchor(net):
                if net[0] == "const":
                    self.lines.append(f".names {name}" + ("\n1" if net[1] else ""))
                elif net in self.design.drivers and self.design.kind(self.design.drivers[net][0]) == "tie":
                    value = TIE[self.design.cells[self.design.drivers[net][0]][0]]
                    self.lines.append(f".names {name}" + ("\n1" if value else ""))
                else:
                    self.lines.append(f".names a{self.numbers[net]} {name}\n1 1")
                continue
            cell, pin = self.design.drivers[net]
            inputs = self.design.input_pins(cell)
            master = self.design.cells[cell][0]
            if CLOCK_GATE.match(master):
                pins = ["CLK", "GATE"]
                rows = ["11 1"]
            else:
                pins = sorted(inputs)
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(self.functions[master][pin])
                rows = []
                for row in range(1 << len(pins)):
                    values = {p: (row >> index) & 1 for index, p in enumerate(pins)}
                    if self.compiled[key](values, 1):
                        rows.append("".join(str(values[p]) for p in pins) + " 1")
            self.lines.append(f".names {' '.join(self.name(inputs[p]) for p in pins)} {name}" + "".join("\n" + row for row in rows))
            stack.extend(inputs[p] for p in pins)

    def name(self, net):
        return "n_" + re.sub(r"[^\w]", "_", "_".join(str(part) for part in net))

    def output(self, label, end):
        for net in end.nets():
            self.node(net)
        if end.state is None:
            self.lines.append(f".names {self.name(end.net)} {label}\n1 1")
            return
        enable = f"{label}_enable"
        if end.enables:
            self.lines.append(f".names {' '.join(self.name(net) for net in end.enables)} {enable}\n{'1' * len(end.enables)} 1")
        else:
            self.lines.append(f".names {enable}\n1")
        self.lines.append(f".names {enable} {self.name(end.net)} {self.name(end.state)} {label}\n11- 1\n0-1 1")

    def write(self, path, outputs):
        with open(path, "w") as out:
            out.write(".model cones\n")
            out.write(".inputs " + " ".join(f"a{number}" for number in self.inputs) + "\n")
            out.write(".outputs " + " ".join(outputs) + "\n")
            out.write("\n".join(self.lines) + "\n.end\n")


def substitute_design(released, patched, old_numbers, new_numbers, substitutions):
    """The released netlist in which the loads of each released net of a substitution read a copy of the
    patched net's whole cone back to registers, ports and macros, for the proof of a rectification."""
    anchor_nets = {}
    for net, number in old_numbers.items():
        if net[0] == "const" or net in released.input_nets or net not in released.drivers:
            anchor_nets.setdefault(number, net)
        elif released.kind(released.drivers[net][0]) in ("flop", "macro", "clamp"):
            anchor_nets.setdefault(number, net)
    design = copy.copy(released)
    design.cells = dict(released.cells)
    copied = set()

    def mapped(net):
        if net[0] == "const":
            return net
        if net in patched.drivers and patched.kind(patched.drivers[net][0]) == "tie":
            return ("const", TIE[patched.cells[patched.drivers[net][0]][0]])
        if (net in patched.input_nets or net not in patched.drivers
                or patched.kind(patched.drivers[net][0]) in ("flop", "macro", "clamp")):
            if new_numbers[net] not in anchor_nets:
                sys.exit(f"eco_cones: the rectification reads {net}, which the released netlist lacks")
            return anchor_nets[new_numbers[net]]
        stack = [net]
        while stack:
            item = stack.pop()
            name = patched.drivers[item][0]
            if name in copied:
                continue
            inputs = patched.input_pins(name)
            waiting = [other for other in inputs.values() if other[0] != "const" and other in patched.drivers
                       and patched.kind(patched.drivers[other][0]) not in ("flop", "macro", "clamp", "tie")
                       and patched.drivers[other][0] not in copied]
            if waiting:
                stack.append(item)
                stack.extend(waiting)
                continue
            copied.add(name)
            master, connections = patched.cells[name]
            design.cells["rectify/" + name] = (master, {
                pin: ((("rectify",) + other) if direction == "output" else mapped(other), direction)
                for pin, (other, direction) in connections.items()})
        return ("rectify",) + net

    for old_net, new_net in substitutions:
        value = mapped(new_net)
        for cell, pin in released.loads.get(old_net, ()):
            master, connections = design.cells[cell]
            connections = dict(connections)
            connections[pin] = (value, connections[pin][1])
            design.cells[cell] = (master, connections)
    design.drivers = {}
    design.loads = defaultdict(list)
    for name, (master, connections) in design.cells.items():
        for pin, (net, direction) in connections.items():
            if direction == "output":
                design.drivers[net] = (name, pin)
            else:
                design.loads[net].append((name, pin))
    design.named = {design.identity(name): name for name in design.cells}
    return design


def prove_with_abc(released, patched, old_numbers, new_numbers, functions, pairs, folder, stem):
    """ABC's equivalence check of endpoint pairs: one miter with an output for each pair, swept by SAT;
    returns the labels whose miter output ABC reduces to zero."""
    found = set()
    for design, numbers, index in ((released, old_numbers, 0), (patched, new_numbers, 1)):
        evaluator = Functions(design, numbers, functions, 1 << 30)
        for pair in pairs.values():
            for net in pair[index].nets():
                evaluator.support(net, found)
    inputs = sorted(found)
    labels = sorted(pairs)
    for design, numbers, index, side in ((released, old_numbers, 0, "released"), (patched, new_numbers, 1, "patched")):
        blif = Blif(design, numbers, functions, inputs)
        for label in labels:
            blif.output(label, pairs[label][index])
        blif.write(f"{folder}/{stem}_{side}.blif", labels)
    script = (f"miter -m {folder}/{stem}_released.blif {folder}/{stem}_patched.blif; fraig -C 100000; "
              f"write_blif {folder}/{stem}_miter.blif")
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    with open(f"{folder}/{stem}_abc.log", "w") as log:
        log.write(script + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(f"{folder}/{stem}_miter.blif"):
        sys.exit(f"eco_cones: ABC failed, see {folder}/{stem}_abc.log")
    # the miter's outputs follow the pairs' order; a proved one is a constant zero
    text = open(f"{folder}/{stem}_miter.blif").read().replace("\\\n", " ")
    outputs = re.search(r"^\.outputs\s+(.*)$", text, re.M).group(1).split()
    constant = set()
    for name, row in re.findall(r"^\.names\s+(\S+)[ \t]*\n(?![ \t]*[01-]+[ \t]+[01])[ \t]*([01]?)[ \t]*$", text, re.M):
        if row != "1":
            constant.add(name)
    if len(outputs) != len(labels):
        sys.exit(f"eco_cones: the miter has {len(outputs)} outputs for {len(labels)} pairs")
    return [label for label, output in zip(labels, outputs) if output in constant]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("patch")
    parser.add_argument("report")
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rectify", nargs="*", default=[])
    arguments = parser.parse_args()
    released_path, patched_path, patch_path, report_path = (arguments.released, arguments.patched, arguments.patch,
                                                            arguments.report)
    units = arguments.units
    rectify_units = arguments.rectify
    folder = os.path.dirname(os.path.abspath(patch_path))
    liberty, functions = read_liberty(arguments.liberty)
    released = Design(read_netlist(released_path), liberty, "incana_ec")
    patched = Design(read_netlist(patched_path), liberty, "incana_ec")
    signatures = Signatures()
    old_numbers = signatures.of(released)
    new_numbers = signatures.of(patched)
    old_ends = endpoints(released)
    new_ends = endpoints(patched)
    simulation = Simulation(functions, signatures)
    old_values = simulation.of(released, old_numbers)
    new_values = simulation.of(patched, new_numbers)
    old_functions = Functions(released, old_numbers, functions, FUNCTION_LIMIT)
    new_functions = Functions(patched, new_numbers, functions, FUNCTION_LIMIT)

    def simulated(end, numbers_values, evaluator):
        return end.value(evaluator, numbers_values[1], simulation.mask, numbers_values[0])

    # what the released netlist already computes, by its first driver past buffers; an always-on cell may
    # read only an always-on driver or a port, since a switched one reaches it through a clamp alone
    def switched_name(name):
        return name.startswith(SWITCHED_INSTANCE + "/")

    # Of several released drivers of one function (each lane's copy of a configuration bit, say), a cell
    # takes the one nearest to it in the hierarchy, so that lane 1's new logic never reads lane 2's
    def nearness(first, second):
        shared = os.path.commonprefix([first, second])
        return len(re.sub(r"[^./]*$", "", shared))

    reusable = defaultdict(list)
    for net, number in sorted(old_numbers.items(), key=lambda item: str(item[0])):
        if net[0] == "const":
            continue
        if net in released.input_nets:
            reusable[number].append(("port", released.input_nets[net]))
            continue
        name, pin = released.drivers[net]
        if released.kind(name) in ("buffer", "tie"):
            continue
        reusable[number].append(("pin", name, pin))

    # released nets after a rectification's substitutions change their function, so no copy reads them
    forbidden = set()

    def nearest_reusable(number, consumer, switched):
        best = None
        for item in reusable.get(number, ()):
            if item[0] == "port":
                return item
            if released.cells[item[1]][1][item[2]][0] in forbidden:
                continue
            if not switched and switched_name(item[1]):
                continue
            if best is None or nearness(consumer, item[1]) > nearness(consumer, best[1]):
                best = item
        return best

    # each endpoint of both netlists: the same structure, else the same simulated values and a proof by
    # truth tables (few anchors) or by ABC (the rest), else changed
    old_anchors = {number: simulation.anchor_value(number) for number in set(old_numbers.values())}
    new_anchors = {number: simulation.anchor_value(number) for number in set(new_numbers.values())}
    changed = []
    proved = []
    to_abc = {}
    moved_clocks = []
    for key in sorted(new_ends):
        if key not in old_ends:
            continue
        old_end, new_end = old_ends[key], new_ends[key]
        if key[1] == "clock":
            if old_end != new_end:
                moved_clocks.append(key[0])
            continue
        if old_end.structure(old_numbers) == new_end.structure(new_numbers):
            continue
        if simulated(old_end, (old_values, old_anchors), old_functions) != simulated(new_end, (new_values, new_anchors), new_functions):
            changed.append(key)
            continue
        verdict = equal_functions(old_functions, new_functions, old_end, new_end, FUNCTION_LIMIT)
        if verdict:
            proved.append(key)
        elif verdict is None:
            to_abc[f"e{len(to_abc)}"] = (old_end, new_end, key)
        else:
            changed.append(key)
    if moved_clocks:
        sys.exit(f"eco_cones: registers change their clock port, which the ECO does not take: {moved_clocks[:5]}")
    abc_proved = []
    if to_abc:
        labels = prove_with_abc(released, patched, old_numbers, new_numbers, functions, to_abc, folder, "endpoints")
        abc_proved = [to_abc[label][2] for label in labels]
        if len(labels) != len(to_abc):
            changed += [to_abc[label][2] for label in sorted(to_abc) if label not in labels]
    changed.sort()

    added_cells = sorted({patched.named[name] for name, _ in new_ends if name != "port" and name not in released.named})
    removed_cells = sorted({name for name, _ in old_ends if name != "port" and name not in patched.named})
    changed_ports = [key[1] for key in changed if key[0] == "port"]
    if changed_ports:
        sys.exit(f"eco_cones: output ports change, which the ECO does not take: {changed_ports[:5]}")
    if removed_cells:
        sys.exit(f"eco_cones: registers, macros or clamps go, which the ECO does not take: {removed_cells[:5]}")

    # a changed register keeps its clock gates, so its enables must be the released ones
    def same_enables(old_end, new_end):
        if len(old_end.enables) != len(new_end.enables):
            return False
        for old_net, new_net in zip(old_end.enables, new_end.enables):
            if old_numbers[old_net] == new_numbers[new_net]:
                continue
            old_enable, new_enable = Endpoint(old_net), Endpoint(new_net)
            if simulated(old_enable, (old_values, old_anchors), old_functions) != simulated(new_enable, (new_values, new_anchors), new_functions):
                return False
            verdict = equal_functions(old_functions, new_functions, old_enable, new_enable, FUNCTION_LIMIT)
            if verdict is None:
                verdict = bool(prove_with_abc(released, patched, old_numbers, new_numbers, functions,
                                              {"enable": (old_enable, new_enable, None)}, folder, "enable"))
            if not verdict:
                return False
        return True

    # the units whose logic the patch changes are copied; elsewhere a difference comes from synthesis
    # choices in states that the RTL leaves open, and must not reach a new register or clamp
    def in_scope(name):
        return any(name.startswith(unit) for unit in units)

    new_anchor_numbers = {new_numbers[net] for net in patched.drivers
                          if patched.kind(patched.drivers[net][0]) in ("flop", "clamp")
                          and patched.identity(patched.drivers[net][0]) not in released.named}
    kept = [key for key in changed if not in_scope(key[0])]
    changed = [key for key in changed if in_scope(key[0])]
    unbounded = Functions(patched, new_numbers, functions, 1 << 30)
    for key in kept:
        found = set()
        for net in new_ends[key].nets():
            unbounded.support(net, found)
        if found & new_anchor_numbers:
            sys.exit(f"eco_cones: {key[0]} lies outside the units {units} but reads a new register or clamp")
    differing = {name for name, pin in kept + changed if pin == "next"}

    # a changed register whose gating differs takes the patched enable into its D through a mux, which
    # only works where the released register is clocked without a gate
    regated = []
    for name, pin in changed:
        if pin == "next" and not same_enables(old_ends[(name, pin)], new_ends[(name, pin)]):
            if old_ends[(name, pin)].enables or len(new_ends[(name, pin)].enables) != 1:
                sys.exit(f"eco_cones: {name} changes its clock gating, which the ECO does not take")
            regated.append(name)

    # nets of the cones to copy that compute what a released net computes, by simulated values, each
    # proved by ABC before the released net is reused in its place
    released_by_value = defaultdict(list)
    for net, value in sorted(old_values.items(), key=lambda item: str(item[0])):
        if net[0] == "const" or net in released.input_nets:
            continue
        if released.kind(released.drivers[net][0]) in ("buffer", "tie", "gate"):
            continue
        released_by_value[value].append(net)

    def nearest_released(value, name):
        switched = switched_name(name)
        best = None
        for net in released_by_value[value]:
            driver = released.drivers[net][0]
            if not switched and switched_name(driver):
                continue
            if net in forbidden:
                continue
            if best is None or nearness(name, driver) > nearness(name, released.drivers[best][0]):
                best = net
        return best
    roots = [patched.cells[patched.named[name]][1]["D" if pin == "next" else pin][0] for name, pin in changed]
    for name in added_cells:
        roots += list(patched.input_pins(name).values())
    candidates = {}
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net[0] == "const" or net in patched.input_nets:
            continue
        if nearest_reusable(new_numbers[net], patched.drivers[net][0], True) is not None:
            continue
        seen.add(net)
        name, pin = patched.drivers[net]
        if patched.kind(name) in ("flop", "macro", "clamp", "tie"):
            if patched.identity(name) in released.named or patched.kind(name) == "tie":
                continue
        elif new_values[net] in released_by_value and nearest_released(new_values[net], name) is not None:
            candidates[f"n{len(candidates)}"] = (Endpoint(nearest_released(new_values[net], name)), Endpoint(net), net)
        stack.extend(patched.input_pins(name).values())
    matched = {}
    if candidates:
        for label in prove_with_abc(released, patched, old_numbers, new_numbers, functions, candidates, folder, "nets"):
            old_end, new_end, net = candidates[label]
            old_net = old_end.net
            name, pin = released.drivers[old_net]
            matched[net] = ("pin", name, pin)

    # rectification: in the units named by --rectify, a changed register keeps its released cone, and
    # the loads of a few released nets inside it take the function of their patched twins instead. A
    # twin is a patched net that computes what a released net computes under every simulated pattern but
    # that ABC does not prove equal to it: the patch changes it only in rare states (a context rule
    # that few patterns select, say). The twins chosen are the first ones on each path from the
    # registers, those with no other twin before them; the released netlist with their substitutions is
    # then proved equal to the patched one by ABC at every register after them. A unit without twins,
    # or whose proof fails, takes the cone copy as before
    def fanout_nets(net):
        found = set()
        stack = [net]
        while stack:
            item = stack.pop()
            for cell, pin in released.loads.get(item, ()):
                if released.kind(cell) not in ("logic", "buffer"):
                    continue
                for out_pin, (out_net, direction) in released.cells[cell][1].items():
                    if direction == "output" and out_net not in found:
                        found.add(out_net)
                        stack.append(out_net)
        return found

    def cone_nets(design, starts, evaluator):
        found = set()
        stack = list(starts)
        while stack:
            net = stack.pop()
            if net in found or evaluator.is_anchor(net):
                continue
            found.add(net)
            stack.extend(design.input_pins(design.drivers[net][0]).values())
        return found

    ends_of_net = defaultdict(set)
    for key, end in old_ends.items():
        if key[1] == "clock":
            continue
        for net in end.nets():
            ends_of_net[net].add(key)
    twins = {net: old_end.net for label, (old_end, new_end, net) in candidates.items() if net not in matched}
    rectified = {}
    rectify_notes = []
    for prefix in rectify_units:
        group = {key for key in changed if key[1] == "next" and key[0].startswith(prefix) and key[0] not in regated}
        if not group:
            rectify_notes.append(f"{prefix}: no changed register")
            continue
        cone = cone_nets(patched, [net for key in group for net in new_ends[key].nets()], new_functions)
        group_twins = {net for net in cone if net in twins}
        first = []
        for net in sorted(group_twins, key=str):
            before = cone_nets(patched, patched.input_pins(patched.drivers[net][0]).values(), new_functions)
            if not before & group_twins:
                first.append(net)
        if not first:
            rectify_notes.append(f"{prefix}: no twin in the changed registers' cones; cone copy")
            continue
        chosen = [(twins[net], net) for net in first]
        proof = substitute_design(released, patched, old_numbers, new_numbers, chosen)
        proof_numbers = signatures.of(proof)
        proof_ends = endpoints(proof)
        affected = set(group)
        for r, _ in chosen:
            for net in fanout_nets(r) | {r}:
                affected |= ends_of_net.get(net, set())
        pairs = {f"r{index}": (proof_ends[key], new_ends[key], key) for index, key in enumerate(sorted(affected))}
        labels = prove_with_abc(proof, patched, proof_numbers, new_numbers, functions, pairs, folder,
                                "rectify_" + re.sub(r"[^\w]", "_", prefix))
        places = ", ".join(f"{released.drivers[r][0]} <- {patched.drivers[p][0]}" for r, p in chosen)
        if len(labels) != len(pairs):
            rectify_notes.append(f"{prefix}: ABC did not prove {len(pairs) - len(labels)} of {len(pairs)} registers "
                                 f"with the twins at {places}; cone copy")
            continue
        rectified[prefix] = (group, chosen, len(pairs))
        rectify_notes.append(f"{prefix}: {len(group)} changed registers mended at {len(chosen)} nets, "
                             f"{len(pairs)} registers after them proved by ABC")
    rectified_keys = {key for group, _, _ in rectified.values() for key in group}
    changed = [key for key in changed if key not in rectified_keys]
    substitutions = [(r, p) for _, chosen, _ in rectified.values() for r, p in chosen]
    for r, _ in substitutions:
        forbidden.update(fanout_nets(r))

    # cone copy
    read_registers = set()
    new_cells = {}
    new_nets = {}
    order = []

    def source(net, consumer, switched):
        number = new_numbers.get(net)
        if net[0] == "const":
            return ("tie", net[1])
        usable = nearest_reusable(number, consumer, switched)
        if usable is not None:
            kind, *rest = usable
            if kind == "pin" and released.kind(rest[0]) == "flop":
                read_registers.add(released.identity(rest[0]))
            return usable
        if net in patched.input_nets:
            return ("port", patched.input_nets[net])
        if (net in matched and (switched or not switched_name(matched[net][1]))
                and released.cells[matched[net][1]][1][matched[net][2]][0] not in forbidden):
            return matched[net]
        name, pin = patched.drivers[net]
        kind = patched.kind(name)
        if kind == "tie":
            return ("tie", TIE[patched.cells[name][0]])
        if kind in ("flop", "macro", "clamp") and patched.identity(name) in released.named:
            if kind == "flop":
                read_registers.add(patched.identity(name))
            return ("pin", released.named[patched.identity(name)], pin)
        if net not in new_nets:
            new_nets[net] = len(new_nets)
        copy(name)
        return ("net", new_nets[net])

    def copy(name):
        if name in new_cells:
            return
        new_cells[name] = None
        master, connections = patched.cells[name]
        inputs = {}
        kind = patched.kind(name)
        for pin, (net, direction) in sorted(connections.items()):
            if direction == "output":
                continue
            if kind == "flop" and pin == "CLK":
                continue
            inputs[pin] = source(net, name, switched_name(name) or kind == "clamp")
        outputs = {}
        for pin, (net, direction) in sorted(connections.items()):
            if direction == "output" and (patched.loads.get(net) or net in patched.output_nets.values()):
                if net not in new_nets:
                    new_nets[net] = len(new_nets)
                outputs[pin] = new_nets[net]
        clock = reference_register(name) if kind == "flop" else None
        new_cells[name] = (master, kind, inputs, outputs, clock)
        order.append(name)

    def reference_register(name):
        """A released register on the new one's clock net whose clock port and gating are the same, the
        nearest in the hierarchy first, so that the new one takes a clock leaf beside its own unit's."""
        identity = patched.identity(name)
        clock_net = patched.input_pins(name)["CLK"]

        def nearness(load):
            shared = os.path.commonprefix([identity, patched.identity(load[0])])
            return (-len(re.sub(r"[^./]*$", "", shared)), load)

        for other, pin in sorted(patched.loads[clock_net], key=nearness):
            other_identity = patched.identity(other)
            if pin != "CLK" or patched.kind(other) != "flop" or other_identity not in released.named:
                continue
            if (old_ends[(other_identity, "clock")] == new_ends[(identity, "clock")]
                    and same_enables(old_ends[(other_identity, "next")], new_ends[(identity, "next")])):
                return released.named[other_identity]
        sys.exit(f"eco_cones: no released register on the clock net of {name} has its clock and gating")

    for name in added_cells:
        if patched.kind(name) not in ("flop", "clamp"):
            sys.exit(f"eco_cones: new {patched.kind(name)} {name}, which the ECO does not take")
        copy(name)
    reconnections = []
    for name, pin in changed:
        cell_pin = "D" if pin == "next" else pin
        net = patched.cells[patched.named[name]][1][cell_pin][0]
        switched = switched_name(released.named[name])
        value = source(net, released.named[name], switched)
        if pin == "next" and name in regated:
            label = f"{patched.named[name]}/enable"
            inputs = {"A0": ("pin", released.named[name], "Q"), "A1": value,
                      "S": source(new_ends[(name, pin)].enables[0], released.named[name], switched)}
            output = len(new_nets)
            new_nets[("enable", name)] = output
            new_cells[label] = ("sg13g2_mux2_1", "logic", inputs, {"X": output}, None)
            order.append(label)
            value = ("net", output)
        reconnections.append((released.named[name], cell_pin, value))

    # rectifications: the loads of each chosen released net move to the copy of its patched net
    load_moves = []
    for r, p in substitutions:
        name, pin = released.drivers[r]
        value = source(p, name, switched_name(name))
        loads = sorted({cell for cell, _ in released.loads.get(r, ())})
        load_moves.append((name, pin, value, loads))

    with open(patch_path, "w") as out:
        out.write("set eco_cells {\n")
        for name in order:
            master, kind, inputs, outputs, clock = new_cells[name]
            domain = "en" if name.startswith(SWITCHED_INSTANCE + "/") else "ao"
            inputs_text = " ".join(f"{pin} {tcl_source(value)}" for pin, value in inputs.items())
            outputs_text = " ".join(f"{pin} {value}" for pin, value in outputs.items())
            out.write(f"  {{{{{db_name(name)}}} {master} {kind} {domain} {{{inputs_text}}} {{{outputs_text}}} "
                      f"{{{db_name(clock) if clock else ''}}}}}\n")
        out.write("}\n")
        out.write("set eco_reconnections {\n")
        for name, pin, value in reconnections:
            out.write(f"  {{{{{db_name(name)}}} {pin} {tcl_source(value)}}}\n")
        out.write("}\n")
        out.write("set eco_load_moves {\n")
        for name, pin, value, loads in load_moves:
            loads_text = " ".join(f"{{{db_name(load)}}}" for load in loads)
            out.write(f"  {{{{{db_name(name)}}} {pin} {tcl_source(value)} {{{loads_text}}}}}\n")
        out.write("}\n")

    kinds = defaultdict(int)
    for master, kind, *_ in new_cells.values():
        kinds[kind] += 1
    changed_registers = {name for name, pin in changed if pin == "next"}
    # registers that the copy reads and whose next state differs outside the units; a recoded state
    # machine would show here, and its bits would mean other states to the copy
    misread = sorted(name for name in read_registers if name in differing and name not in changed_registers)
    structure = len(proved) + len(abc_proved) + len(changed) + len(kept)
    with open(report_path, "w") as out:
        out.write(f"released netlist {released_path}: {len(released.cells)} cells\n")
        out.write(f"patched netlist {patched_path}: {len(patched.cells)} cells\n")
        out.write(f"endpoints {len(new_ends)}; of other structure {structure}: proved equal by truth tables "
                  f"{len(proved)}, by ABC {len(abc_proved)}, different outside the units {len(kept)}, changed {len(changed)}; "
                  f"new registers and clamps {len(added_cells)}\n")
        out.write(f"units copied: {' '.join(units)}\n")
        out.write(f"units rectified where a substitution set is found: {' '.join(rectify_units) or 'none'}\n")
        out.write(f"nets of the copy that released nets compute: {len(candidates)} by simulation, {len(matched)} proved and reused\n")
        out.write(f"cells to copy {len(new_cells)}: " + ", ".join(f"{kinds[k]} {k}" for k in sorted(kinds)) + "\n")
        out.write(f"nets of the copy {len(new_nets)}\n")
        out.write("\nchanged endpoints\n")
        for name, pin in changed:
            out.write(f"  {name}/{pin}\n")
        out.write("\nrectifications (released net <- its patched twin)\n")
        for note in rectify_notes:
            out.write(f"  {note}\n")
        for prefix, (group, chosen, proved_count) in sorted(rectified.items()):
            for r, p in chosen:
                driver = released.drivers[r]
                out.write(f"  {prefix}: {driver[0]}/{driver[1]} <- {patched.drivers[p][0]}/{patched.drivers[p][1]}\n")
        out.write("\nendpoints outside the units whose function differs (synthesis choices; kept as released)\n")
        for name, pin in kept:
            out.write(f"  {name}/{pin}\n")
        out.write("\nregisters that the copy reads whose next state differs outside the units\n")
        for name in misread:
            out.write(f"  {name}\n")
        out.write("\nchanged registers whose enable goes into D through a mux (clocked without a gate as released)\n")
        for name in regated:
            out.write(f"  {name}\n")
        out.write("\nnew registers and clamps\n")
        for name in added_cells:
            clock = new_cells[name][4]
            out.write(f"  {name}" + (f" (clock as {clock})" if clock else "") + "\n")
        out.write(f"\nendpoints of other structure proved equal by truth tables (at most {FUNCTION_LIMIT} anchors)\n")
        for name, pin in proved:
            out.write(f"  {name}/{pin}\n")
        out.write("\nendpoints of other structure proved equal by ABC (cec.log)\n")
        for name, pin in abc_proved:
            out.write(f"  {name}/{pin}\n")
    print(f"eco_cones: {len(changed)} changed endpoints, {len(added_cells)} new registers and clamps, "
          f"{len(new_cells)} cells to copy ({', '.join(f'{kinds[k]} {k}' for k in sorted(kinds))})")


if __name__ == "__main__":
    main()
