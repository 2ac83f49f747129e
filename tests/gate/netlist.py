import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\(\*.*?\*\)|\S", re.S)
IDENTIFIER = re.compile(r'[A-Za-z_][\w$]*')
DECLARATIONS = ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1')

# the kit's functional SRAM models: inner instance, array and read registers
MEMORY_MODELS = {
    'RM_IHPSG13_1P': ('i_SRAM_1P_behavioral_bm_bist', 'memory', ['dr_r']),
    'RM_IHPSG13_2P': ('i_SRAM_2P_behavioral_bm_bist', 'mem_arr', ['dr_a_r', 'dr_b_r']),
}


def fail(message):
    sys.exit(f'netlist: {message}')


def reference(names):
    parts = [name if IDENTIFIER.fullmatch(name) else f'\\{name} ' for name in names]
    return 'dut.' + '.'.join(parts)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Reader:
    def __init__(self, text):
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith('(*')]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ''

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            fail(f'expected {expected!r} but found {token!r} at token {self.position}')
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith('\\') else token

    def number(self):
        return int(self.take())

    def range(self):
        if self.peek() != '[':
            return None
        self.take('[')
        msb = self.number()
        self.take(':')
        lsb = self.number()
        self.take(']')
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek():
            if self.take() == 'module':
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                token = self.take()
                if token != ',':
                    module.ports.append(token[1:] if token.startswith('\\') else token)
            self.take(')')
        self.take(';')
        while self.peek() != 'endmodule':
            keyword = self.peek()
            if keyword in DECLARATIONS:
                self.declaration(module)
            elif keyword == 'assign':
                self.take()
                while True:
                    left = self.expression()
                    self.take('=')
                    module.assigns.append((left, self.expression()))
                    if self.take() == ';':
                        break
            else:
                self.instance(module)
        self.take('endmodule')
        return module

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ('wire', 'reg'):
            self.take()
        width = self.range()
        while True:
            name = self.name()
            if kind in ('input', 'output', 'inout'):
                module.directions[name] = kind
            if width is not None:
                module.ranges[name] = width
            if self.take() == ';':
                break

    def instance(self, module):
        cell = self.name()
        if self.peek() == '#':
            self.take('#')
            depth = 0
            while True:
                token = self.take()
                depth += {'(': 1, ')': -1}.get(token, 0)
                if depth == 0:
                    break
        name = self.name()
        self.take('(')
        pins = {}
        while self.peek() != ')':
            if self.peek() == ',':
                self.take()
                continue
            self.take('.')
            pin = self.name()
            self.take('(')
            pins[pin] = self.expression() if self.peek() != ')' else []
            self.take(')')
        self.take(')')
        self.take(';')
        module.instances.append((cell, name, pins))

    # an expression is a list of bits, most significant first: ('net', name, index) or ('const', value)
    def expression(self):
        token = self.peek()
        if token == '{':
            self.take('{')
            if self.peek().isdigit() and self.tokens[self.position + 1] == '{':
                count = self.number()
                self.take('{')
                bits = self.concatenation() * count
                self.take('}')
            else:
                bits = self.concatenation()
            self.take('}')
            return bits
        if "'" in token:
            return self.constant(self.take())
        if token.isdigit():
            return self.constant(f"32'd{self.take()}")
        name = self.name()
        if self.peek() != '[':
            return [('net', name, 'whole')]
        self.take('[')
        high = self.number()
        low = high
        if self.peek() == ':':
            self.take(':')
            low = self.number()
        self.take(']')
        step = -1 if high >= low else 1
        return [('net', name, index) for index in range(high, low + step, step)]

    def concatenation(self):
        bits = self.expression()
        while self.peek() == ',':
            self.take(',')
            bits = bits + self.expression()
        return bits

    @staticmethod
    def constant(token):
        size, value = token.split("'")
        base = value[0].lower() if value[0].lower() != 's' else value[1].lower()
        digits = value[1:] if value[0].lower() != 's' else value[2:]
        digits = digits.replace('_', '').lower()
        width = int(size)
        if base == 'b':
            bits = digits
        elif base == 'h':
            bits = ''.join(c * 4 if c in 'xz' else format(int(c, 16), '04b') for c in digits)
        elif base == 'o':
            bits = ''.join(c * 3 if c in 'xz' else format(int(c, 8), '03b') for c in digits)
        else:
            bits = format(int(digits), 'b')
        bits = bits[-width:].rjust(width, bits[0] if bits[0] in 'xz' else '0')
        return [('const', bit) for bit in bits]


class Instance:
    def __init__(self, path, cell, pins):
        self.path = path
        self.cell = cell
        self.pins = pins

    @property
    def name(self):
        return '/'.join(self.path)


class Design:
    def __init__(self, path, cells, top):
        with open(path) as handle:
            self.modules = Reader(handle.read()).modules()
        if top not in self.modules:
            fail(f'no module {top} in {path}')
        self.cells = cells
        self.parent = {}
        self.instances = []
        self.top = self.modules[top]
        self.elaborate(self.top, (), {})
        self.index_pins()

    def root(self, key):
        path = []
        while self.parent.setdefault(key, key) != key:
            path.append(key)
            key = self.parent[key]
        for step in path:
            self.parent[step] = key
        return key

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            if first[0] == 'const':
                first, second = second, first
            self.parent[first] = second

    def bits(self, module, path, expression):
        keys = []
        for bit in expression:
            if bit[0] == 'const':
                keys.append(('const', bit[1]))
            elif bit[2] == 'whole' and bit[1] in module.ranges:
                msb, lsb = module.ranges[bit[1]]
                step = -1 if msb >= lsb else 1
                keys += [('net', path, bit[1], index) for index in range(msb, lsb + step, step)]
            else:
                keys.append(('net', path, bit[1], None if bit[2] == 'whole' else bit[2]))
        return keys

    def elaborate(self, module, path, bindings):
        for port, keys in bindings.items():
            for local, outer in zip(self.bits(module, path, [('net', port, 'whole')]), keys):
                self.join(local, outer)
        for left, right in module.assigns:
            left_keys = self.bits(module, path, left)
            right_keys = self.bits(module, path, right)
            for local, outer in zip(left_keys[::-1], right_keys[::-1]):
                self.join(local, outer)
        for cell, name, pins in module.instances:
            keys = {pin: self.bits(module, path, expression) for pin, expression in pins.items()}
            if cell in self.modules:
                self.elaborate(self.modules[cell], path + (name,), keys)
            elif cell in self.cells:
                self.instances.append(Instance(path + (name,), self.cells[cell], keys))
            else:
                fail(f'no model for cell {cell} ({"/".join(path + (name,))})')

    def index_pins(self):
        self.drivers = {}
        self.loads = {}
        for instance in self.instances:
            for pin, keys in instance.pins.items():
                direction = instance.cell.pins.get(pin)
                if direction is None:
                    fail(f'{instance.cell.name} has no pin {pin}')
                for bit, key in enumerate(keys):
                    root = self.root(key)
                    if direction == 'output':
                        self.drivers.setdefault(root, []).append((instance, pin, bit))
                    else:
                        self.loads.setdefault(root, []).append((instance, pin, bit))
        self.port_bits = {}
        for port in self.top.ports:
            keys = self.bits(self.top, (), [('net', port, 'whole')])
            self.port_bits[port] = keys
            for bit, key in enumerate(keys):
                side = self.drivers if self.top.directions.get(port) == 'input' else self.loads
                side.setdefault(self.root(key), []).append((None, port, bit))

    def port_net(self, port, index):
        keys = self.port_bits.get(port)
        if keys is None:
            fail(f'no port {port}')
        msb, lsb = self.top.ranges.get(port, (0, 0))
        position = msb - index if msb >= lsb else index - msb
        return self.root(keys[position])

    def port_index(self, port, bit):
        msb, lsb = self.top.ranges.get(port, (0, 0))
        return msb - bit if msb >= lsb else msb + bit

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if net[0] == 'const':
            return ('const', net[1])
        if len(drivers) != 1:
            return None
        return drivers[0]


def is_switched(instance, switched):
    return instance.name.startswith(switched + '/')


def is_clamp(instance, clamps):
    return re.match(rf'{re.escape(clamps)}[./]', instance.name) is not None


def driven_from(design, net, switched):
    return any(instance is not None and is_switched(instance, switched)
               for instance, _, _ in design.drivers.get(net, []))


# A clamp is a two-input cell: the switched output on one input and the isolation enable on the other.
# Timing repair may swap the two pins of such a cell, so the data input is found by its driver: the one
# input driven from the switched instance while the other is not.
def clamp_data_pin(design, instance, clamps, switched):
    if not is_clamp(instance, clamps):
        return None
    cell = instance.cell
    inputs = [name for name in instance.pins if cell.pins.get(name) == 'input']
    if len(inputs) != 2:
        return None
    switched_inputs = [name for name in inputs if driven_from(design, design.root(instance.pins[name][0]), switched)]
    return switched_inputs[0] if len(switched_inputs) == 1 else None


def net_name(net):
    name = '/'.join(net[1] + (net[2],))
    return name if net[3] is None else f'{name}[{net[3]}]'


# scan chains are traced from each scan_out bit back to its scan_in bit
def trace_chain(design, chain, clamps, switched):
    net = design.port_net('scan_out', chain)
    flops = []
    lockups = 0
    inverted = False
    visited = set()
    while True:
        if net in visited:
            fail(f'chain {chain} loops at {net}')
        visited.add(net)
        driver = design.driver(net)
        if driver is None:
            fail(f'chain {chain}: net {net_name(net)} has {len(design.drivers.get(net, []))} drivers')
        if driver[0] == 'const':
            fail(f'chain {chain} ends on a constant {driver[1]}')
        instance, pin, bit = driver
        if instance is None:
            index = design.port_index(pin, bit)
            if pin != 'scan_in' or index != chain:
                fail(f'chain {chain} starts at port {pin}[{index}]')
            break
        cell = instance.cell
        if cell.flop and 'SCD' in cell.pins:
            flops.append(instance)
            net = design.root(instance.pins['SCD'][0])
            inverted ^= pin in ('Q_N', 'QN')
        elif cell.latch:
            lockups += 1
            net = design.root(instance.pins['D'][0])
        elif clamp_data_pin(design, instance, clamps, switched) is not None:
            net = design.root(instance.pins[clamp_data_pin(design, instance, clamps, switched)][0])
        else:
            inputs = [name for name in instance.pins if cell.pins[name] == 'input']
            if len(inputs) != 1 or cell.is_sequential():
                fail(f'chain {chain} passes {cell.name} {instance.name}, '
                     'which is neither a buffer, a latch nor a scan flop')
            inverted ^= liberty.expression(cell.functions.get(pin, '0')).startswith('~')
            net = design.root(instance.pins[inputs[0]][0])
    flops.reverse()
    return flops, lockups, inverted


def read_report(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 6 and fields[0].isdigit():
                rows[int(fields[0])] = {
                    'domain': fields[1],
                    'length': int(fields[2]),
                    'lockups': int(fields[3]),
                    'first': fields[4].replace('\\', ''),
                    'last': fields[5].replace('\\', ''),
                }
    if not rows:
        fail(f'no chains in {path}')
    return rows


def chains(design, arguments):
    count = len(design.port_bits.get('scan_out', []))
    if count == 0:
        fail('no scan_out port')
    errors = []
    traced = []
    for chain in range(count):
        flops, lockups, inverted = trace_chain(design, chain, arguments.clamps, arguments.switched)
        domains = {is_switched(flop, arguments.switched) for flop in flops}
        if len(domains) > 1:
            errors.append(f'chain {chain} crosses the domain boundary')
        domain = 'en' if domains == {True} else 'ao'
        traced.append((chain, domain, flops, lockups, inverted))
        print(f'netlist: chain {chain} {domain} length {len(flops)} lockups {lockups}'
              + (' inverting' if inverted else ''))

    # full scan
    all_flops = [instance for instance in design.instances if instance.cell.flop]
    scan_flops = {id(instance) for instance in all_flops if 'SCD' in instance.cell.pins}
    plain_flops = [instance for instance in all_flops if 'SCD' not in instance.cell.pins]
    on_chains = [id(flop) for _, _, flops, _, _ in traced for flop in flops]
    if plain_flops:
        errors.append(f'{len(plain_flops)} flops have no scan input, first {plain_flops[0].name}')
    if len(on_chains) != len(set(on_chains)):
        errors.append('a flop lies on two chains')
    missing = len(scan_flops - set(on_chains))
    if missing:
        errors.append(f'{missing} scan flops lie on no chain')
    if any(not flops for _, _, flops, _, _ in traced):
        errors.append('a chain holds no flop')

    # chain report
    if arguments.report:
        if not os.path.exists(arguments.report):
            fail(f'no chain report {arguments.report}')
        rows = read_report(arguments.report)
        if sorted(rows) != list(range(count)):
            errors.append(f'the report lists chains {sorted(rows)}, the netlist has {count}')
        for chain, domain, flops, lockups, _ in traced:
            row = rows.get(chain)
            if row is None:
                continue
            found = {'domain': domain, 'length': len(flops), 'lockups': lockups,
                     'first': flops[0].name if flops else '', 'last': flops[-1].name if flops else ''}
            for field, value in found.items():
                if row[field] != value:
                    errors.append(f'chain {chain}: report {field} {row[field]}, netlist {value}')

    for error in errors:
        print(f'netlist: error: {error}')
    if errors:
        fail(f'{len(errors)} scan structure errors')

    with open(arguments.output, 'w') as handle:
        for chain, _, flops, _, inverted in traced:
            handle.write(f'+length{chain}={len(flops)} +invert{chain}={int(inverted)}\n')


def write_list(handle, task, lines):
    handle.write(f'task automatic {task};\n')
    for line in lines:
        handle.write(f'  {line}\n')
    handle.write('endtask\n\n')


def stored_state(cell):
    return cell.internal[0] if cell.clock_gate else 'iq'


def always_on_state(design, arguments):
    return [(instance, [stored_state(instance.cell)] + liberty.data_pins(instance.cell))
            for instance in design.instances
            if not is_switched(instance, arguments.switched) and instance.cell.is_sequential()]


def memory_models(design):
    memories = []
    for instance in design.instances:
        for prefix, (inner, array, registers) in MEMORY_MODELS.items():
            if instance.cell.name.startswith(prefix):
                memories.append((instance, inner, array, registers))
    return memories


def watched_pins(cells):
    return [(instance, f'{reference(instance.path)}.{name}', name) for instance, names in cells for name in names]


# signals reduced in groups of 16 as they change, and a task that names the unknown ones
def write_watch(handle, vector, task, signals):
    groups = [signals[start:start + 16] for start in range(0, len(signals), 16)]
    handle.write(f'wire [{len(groups) - 1}:0] {vector};\n')
    for index, group in enumerate(groups):
        joined = ', '.join(signal for _, signal, _ in group)
        handle.write(f"assign {vector}[{index}] = (^{{{joined}}}) === 1'bx;\n")
    handle.write('\n')
    lines = ['unknown = 0;']
    for index, group in enumerate(groups):
        lines.append(f'if ({vector}[{index}]) begin')
        for instance, signal, name in group:
            lines.append(f"  if ({signal} === 1'bx) begin")
            lines.append('    if (unknown_reports < 20)')
            lines.append(f'      $display("UNKNOWN %0t {instance.name} {name}", $time);')
            lines.append('    unknown_reports = unknown_reports + 1;')
            lines.append('    unknown = unknown + 1;')
            lines.append('  end')
        lines.append('end')
    write_list(handle, f'{task}(output integer unknown)', lines)


# every net driven from inside the switched instance and read outside it is forced unknown at its
# always-on loads; only clamp data inputs may read such a net. A cell with no output, such as the
# antenna diode sg13g2_antennanp, is a load of no logic: the flow's own isolation check passes it too,
# and the diode holds no state and drives nothing. Its count is printed. The fourth pass placed 36
# such diodes beside clamp inputs outside the region, which this check rejected before it knew them
def isolation(design, arguments):
    forces = []
    errors = []
    boundary = 0
    passive = 0
    for net, drivers in design.drivers.items():
        if not any(instance is not None and is_switched(instance, arguments.switched) for instance, _, _ in drivers):
            continue
        outside = [(instance, pin, bit) for instance, pin, bit in design.loads.get(net, [])
                   if instance is None or not is_switched(instance, arguments.switched)]
        if not outside:
            continue
        boundary += 1
        for instance, pin, bit in outside:
            if instance is not None and not instance.cell.outputs():
                passive += 1
                continue
            if instance is None:
                errors.append(f'{net_name(net)} drives port {pin}[{design.port_index(pin, bit)}] without a clamp')
                continue
            if clamp_data_pin(design, instance, arguments.clamps, arguments.switched) != pin:
                errors.append(f'{net_name(net)} drives {instance.cell.name} {instance.name} pin {pin}, '
                              'which is not a clamp input')
            forces.append(f"force {reference(instance.path)}.{pin} = 1'bx;")
    if not forces:
        fail(f'no net leaves {arguments.switched}')

    state = always_on_state(design, arguments)
    memories = memory_models(design)

    with open(arguments.output, 'w') as handle:
        write_list(handle, 'force_switched_outputs', forces)

        # state and data pins of every always-on sequential cell, reduced in groups of 16 as they change
        handle.write(f'localparam integer ALWAYS_ON_CELLS = {len(state)};\n')
        handle.write('integer unknown_reports = 0;\n')
        write_watch(handle, 'always_on_unknown', 'check_always_on', watched_pins(state))

        lines = ['integer i;']
        for instance, inner, array, registers in memories:
            base = f'{reference(instance.path)}.{inner}'
            lines.append(f'for (i = 0; i < 256; i = i + 1) {base}.{array}[i] = 0;')
            lines += [f'{base}.{register} = 0;' for register in registers]
        write_list(handle, 'clear_memories', lines)
    print(f'netlist: {boundary} nets leave {arguments.switched}, {len(forces)} always-on inputs forced, '
          f'{passive} loads without an output (antenna diodes) passed, '
          f'{len(state)} always-on sequential cells watched, {len(memories)} memories')

    # the simulation still runs on a netlist that fails here, so that it shows where the unknowns go
    for error in errors[:20]:
        print(f'netlist: error: {error}')
    if errors:
        fail(f'{len(errors)} switched outputs reach always-on logic without a clamp')


# the power cycle: the outputs of the switched region, forced unknown at their drivers while its rail is
# down, every state element of the region, and the input pins of the always-on macros. A net that leaves
# the region only to antenna diodes feeds no logic and is counted apart
def power(design, arguments):
    outputs = []
    passive_only = 0
    errors = []
    for net, drivers in design.drivers.items():
        inside = [(instance, pin, bit) for instance, pin, bit in drivers
                  if instance is not None and is_switched(instance, arguments.switched)]
        if not inside:
            continue
        outside = [(instance, pin, bit) for instance, pin, bit in design.loads.get(net, [])
                   if instance is None or not is_switched(instance, arguments.switched)]
        if not outside:
            continue
        active = [(instance, pin, bit) for instance, pin, bit in outside
                  if instance is None or instance.cell.outputs()]
        if not active:
            passive_only += 1
            continue
        for instance, pin, bit in active:
            if instance is None:
                errors.append(f'{net_name(net)} drives port {pin}[{design.port_index(pin, bit)}] without a clamp')
            elif clamp_data_pin(design, instance, arguments.clamps, arguments.switched) != pin:
                errors.append(f'{net_name(net)} drives {instance.cell.name} {instance.name} pin {pin}, '
                              'which is not a clamp input')
        for instance, pin, bit in inside:
            if len(instance.pins[pin]) != 1:
                fail(f'{instance.name} drives {net_name(net)} from bus pin {pin}, which the bench cannot force')
            outputs.append((net, f'{reference(instance.path)}.{pin}'))
    if not outputs:
        fail(f'no net leaves {arguments.switched}')

    # the clamps' enable: with test_mode low it is the synchronised isolation enable
    enable = None
    for key in [('net', (), f'{arguments.clamps}.clamp', None), ('net', (arguments.clamps,), 'clamp', None)]:
        if key in design.parent:
            enable = reference(key[1] + (key[2],))
    if enable is None:
        fail(f'no net {arguments.clamps}.clamp')

    region = [instance for instance in design.instances
              if is_switched(instance, arguments.switched) and instance.cell.is_sequential()]
    memories = memory_models(design)
    region_memories = [memory for memory in memories if is_switched(memory[0], arguments.switched)]
    macros = [(instance, [name for name, direction in instance.cell.pins.items() if direction == 'input'])
              for instance, _, _, _ in memories if not is_switched(instance, arguments.switched)]
    state = always_on_state(design, arguments)

    with open(arguments.output, 'w') as handle:
        handle.write(f'localparam integer SWITCHED_OUTPUTS = {len(outputs)};\n')
        handle.write(f'localparam integer SWITCHED_CELLS = {len(region)};\n')
        handle.write(f'localparam integer ALWAYS_ON_CELLS = {len(state)};\n')
        handle.write(f'localparam integer ALWAYS_ON_MACROS = {len(macros)};\n')
        handle.write(f'wire isolation_held = {enable};\n')
        handle.write('integer unknown_reports = 0;\n')
        write_list(handle, 'force_switched_outputs', [f"force {driver} = 1'bx;" for _, driver in outputs])
        write_list(handle, 'release_switched_outputs', [f'release {driver};' for _, driver in outputs])

        # the cell models clear a flip-flop only when its clear pin changes, so the clear, preset and clock
        # gate enable wires are held unknown while the rail is down: their release at power-up applies a
        # reset that is still held, as the unpowered cells would take it
        down = ['integer i;']
        up = []
        for instance in region:
            cell = instance.cell
            base = reference(instance.path)
            down.append(f"{base}.{stored_state(cell)} = 1'bx;")
            held = ['enable'] if cell.clock_gate else \
                [name for name in ('clear', 'preset') if (cell.flop or cell.latch).get(name)]
            down += [f"force {base}.{name} = 1'bx;" for name in held]
            up += [f'release {base}.{name};' for name in held]
        for instance, inner, array, registers in region_memories:
            base = f'{reference(instance.path)}.{inner}'
            down.append(f"for (i = 0; i < 256; i = i + 1) {base}.{array}[i] = 'x;")
            down += [f"{base}.{register} = 'x;" for register in registers]
        write_list(handle, 'switch_rail_off', down)
        write_list(handle, 'switch_rail_on', up)
        lines = ['unknown = 0;']
        lines += [f"if ({reference(instance.path)}.{stored_state(instance.cell)} === 1'bx) unknown = unknown + 1;"
                  for instance in region]
        write_list(handle, 'count_switched_unknown(output integer unknown)', lines)

        lines = ['integer i;']
        for instance, inner, array, registers in memories:
            if is_switched(instance, arguments.switched):
                continue
            base = f'{reference(instance.path)}.{inner}'
            lines.append(f'for (i = 0; i < 256; i = i + 1) {base}.{array}[i] = 0;')
            lines += [f'{base}.{register} = 0;' for register in registers]
        write_list(handle, 'clear_always_on_memories', lines)

        write_watch(handle, 'always_on_unknown', 'check_always_on', watched_pins(state))
        write_watch(handle, 'macro_unknown', 'check_macros', watched_pins(macros))

    print(f'netlist: {len(outputs)} outputs of {arguments.switched} reach always-on cells or ports and are forced, '
          f'{passive_only} more nets reach only antenna diodes; {len(region)} switched sequential cells and '
          f'{len(region_memories)} switched memories lose their state; {len(state)} always-on sequential cells '
          f'and the input pins of {len(macros)} always-on memories watched')
    for error in errors[:20]:
        print(f'netlist: error: {error}')
    if errors:
        fail(f'{len(errors)} switched outputs reach always-on logic without a clamp')


# named registers for a bench that reaches into their cells: the register's flop is the one cell whose
# name is the register's or starts with it and a yosys type suffix ($_DFF_PN0_ and the like). For each,
# wires that follow its data, clock, clear and output, and a task that overwrites its state
def flops(design, arguments):
    if not arguments.flop:
        fail('no --flop given')
    with open(arguments.output, 'w') as handle:
        for item in arguments.flop:
            role, _, register = item.partition('=')
            if not role or not register:
                fail(f'--flop {item}: expected ROLE=REGISTER')
            found = [instance for instance in design.instances
                     if instance.name == register or instance.name.startswith(register + '$')]
            if len(found) != 1:
                fail(f'register {register}: {len(found)} cells, expected one')
            instance = found[0]
            flop = instance.cell.flop
            # a scan flop takes D while SCE is 0, as the bench holds scan_en
            if (flop is None or flop.get('next_state') not in ('D', "(SCE*SCD)+(SCE'*D)")
                    or flop.get('clocked_on') != 'CLK'):
                fail(f'register {register}: {instance.cell.name} {instance.name} is not a flop clocked on CLK from D')
            base = reference(instance.path)
            handle.write(f'// {register}: {instance.cell.name} {instance.name}\n')
            for signal, pin in (('d', 'D'), ('clk', 'CLK'), ('clear', 'clear'), ('q', 'iq')):
                handle.write(f'wire {role}_{signal} = {base}.{pin};\n')
            write_list(handle, f'{role}_take(input value)', [f'{base}.iq <= value;'])
            print(f'netlist: {role} is {instance.cell.name} {instance.name}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('command', choices=['chains', 'isolation', 'power', 'flops'])
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--top', default='incana_ec')
    parser.add_argument('--switched', default='u_sw')
    parser.add_argument('--clamps', default='u_iso')
    parser.add_argument('--report')
    parser.add_argument('--flop', action='append', help='ROLE=REGISTER, for the flops command')
    arguments = parser.parse_args()

    if not os.path.exists(arguments.netlist):
        fail(f'no netlist {arguments.netlist}')
    design = Design(arguments.netlist, liberty.read_cells(arguments.liberty), arguments.top)
    print(f'netlist: {arguments.netlist}: {len(design.instances)} cells')
    {'chains': chains, 'isolation': isolation, 'power': power, 'flops': flops}[arguments.command](design, arguments)


if __name__ == '__main__':
    main()
