#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

BENCH = 'pos_top_xcheck_tb.dut'
PORTS = [f'{BENCH}.u_port{port}' for port in range(4)]

# NETLISTS

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)', re.S)


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return (text[1:].strip(), None)
    constant = re.match(r"^1'b([01])$", text)
    if constant:
        return ('', constant.group(1))
    match = re.match(r'^([A-Za-z_][\w$]*)\s*\[(\d+)\]$', text)
    if match:
        return (match.group(1), int(match.group(2)))
    if not re.match(r'^[A-Za-z_][\w$]*$', text):
        raise SystemExit(f'gate_x: cannot read the connection "{text}"')
    return (text, None)


def label(net):
    return net[0] if net[1] is None else f'{net[0]}[{net[1]}]'


class Module:
    def __init__(self, name, text):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        for direction, names in re.findall(r'^\s*(input|output)\s*(?:\[\d+:\d+\])?\s*([^;]*);', text, re.M):
            for port in names.split(','):
                (self.inputs if direction == 'input' else self.outputs).add(port.strip())
        for match in INSTANCE.finditer(text):
            kind, name, pins = match.group(1), match.group(2).strip(), match.group(3)
            if kind in ('module', 'input', 'output', 'wire'):
                continue
            connections = {}
            for pin, expression in PIN.findall(pins):
                if expression.startswith('{'):
                    parts = expression[1:-1].split(',')
                    for index, part in enumerate(parts):
                        connections[(pin, len(parts) - 1 - index)] = net_name(part)
                elif expression:
                    connections[(pin, None)] = net_name(expression)
            self.instances[name] = (kind, connections)


def read_module(path, name):
    text = open(path).read()
    for chunk in re.split(r'^module ', text, flags=re.M)[1:]:
        if re.match(rf'{name}\b', chunk):
            return Module(name, chunk)
    raise SystemExit(f'gate_x: {path} has no module {name}')


# CELL MODELS
# Read from the models that tests/gatebist/liberty_cells.py generated for this run.

def read_cells(path):
    cells = {}
    for chunk in re.split(r'^module ', open(path).read(), flags=re.M)[1:]:
        name = chunk.split()[0]
        cell = dict(inputs=re.findall(r'^\s*input (\w+);', chunk, re.M),
                    outputs=re.findall(r'^\s*output (\w+);', chunk, re.M),
                    functions=dict(re.findall(r'^\s*assign (\w+) = (.*);', chunk, re.M)),
                    kind='comb')
        if 'enable_latched' in chunk:
            cell['kind'] = 'clock gate'
        elif re.search(r'always @\(posedge CLK\b', chunk):
            cell['kind'] = 'flop'
            state = re.search(r'^\s*reg (\w+);', chunk, re.M).group(1)
            cell['state'] = state
            cell['next'] = re.search(rf'^\s*else begin\n\s*{state} <= (.*);', chunk, re.M).group(1)
        elif 'always' in chunk:
            cell['kind'] = 'latch'
        cells[name] = cell
    return cells


COMPILED = {}


def evaluate(expression, values, mask):
    # Bit-parallel: each value holds one bit per assignment of the unknown leaves
    if expression not in COMPILED:
        COMPILED[expression] = compile(expression.replace("1'b0", '0').replace("1'b1", 'ONE'), expression, 'eval')
    return eval(COMPILED[expression], {'ONE': mask}, values) & mask


# WAVES

class Waves:
    def __init__(self, path):
        self.codes = {}
        self.changes = {}
        self.end = 0
        scopes = []
        time = 0
        dumping = True
        with open(path) as handle:
            for line in handle:
                first = line[:1]
                if first == '#':
                    time = int(line[1:])
                    self.end = time
                elif first in '01xz' and dumping:
                    self.store(line[1:].strip(), first, time)
                elif first == 'b' and dumping:
                    value, code = line[1:].split()
                    self.store(code, value, time)
                elif line.startswith('$scope'):
                    scopes.append(line.split()[2])
                elif line.startswith('$upscope'):
                    scopes.pop()
                elif line.startswith('$var'):
                    self.declare('.'.join(scopes), line.split())
                elif line.startswith('$dumpoff'):
                    dumping = False
                elif line.startswith('$dumpon'):
                    raise SystemExit('gate_x: the waves have a gap')

    def declare(self, scope, parts):
        width, code, name = int(parts[2]), parts[3], parts[4].lstrip('\\')
        if width == 1 and parts[5] == '$end':
            self.codes[(scope, name, None)] = (code, None)
        else:
            msb, lsb = map(int, re.match(r'\[(\d+):(\d+)\]', parts[5]).groups())
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                self.codes[(scope, name, bit)] = (code, abs(bit - lsb))
        self.changes.setdefault(code, ([], []))

    def store(self, code, value, time):
        times, values = self.changes[code]
        if times and times[-1] == time:
            values[-1] = value
        else:
            times.append(time)
            values.append(value)

    def bit(self, word, bit):
        if bit is None:
            return word[-1]
        if bit >= len(word):
            return '0' if word[0] == '1' else word[0]
        return word[len(word) - 1 - bit]

    def value(self, scope, net, time, before=False):
        if net[0] == '':
            return net[1]
        if time > self.end:
            raise SystemExit(f'gate_x: {time} ps is after the end of the waves')
        found = self.codes.get((scope, net[0], net[1]))
        if found is None:
            raise SystemExit(f'gate_x: {scope} {label(net)} is not in the waves')
        code, bit = found
        times, values = self.changes[code]
        index = (bisect.bisect_left if before else bisect.bisect_right)(times, time)
        return 'x' if index == 0 else self.bit(values[index - 1], bit)

    def last_rise(self, scope, net, time):
        # Last rising edge strictly before time, and the value that it rose to
        code, bit = self.codes[(scope, net[0], net[1])]
        times, values = self.changes[code]
        index = bisect.bisect_left(times, time)
        for position in range(index - 1, 0, -1):
            now = self.bit(values[position], bit)
            then = self.bit(values[position - 1], bit)
            if now != '0' and then != '1' and now != then:
                return times[position], now
        return None, None


# DESIGN

class Design:
    def __init__(self, top_path, port_path, cells):
        self.cells = cells
        self.modules = {BENCH: read_module(top_path, 'pos_top')}
        port = read_module(port_path, 'pos_port')
        for scope in PORTS:
            self.modules[scope] = port
        self.drivers = {}
        for module in (self.modules[BENCH], port):
            drivers = {}
            for name, (kind, connections) in module.instances.items():
                if kind in cells:
                    outputs = set(cells[kind]['outputs'])
                elif kind == 'pos_port':
                    outputs = port.outputs
                elif kind.startswith('RM_IHPSG13_'):
                    outputs = {'A_DOUT', 'B_DOUT'}
                else:
                    raise SystemExit(f'gate_x: no model of {kind} ({name})')
                if kind in cells and cells[kind]['kind'] == 'latch':
                    raise SystemExit(f'gate_x: latch {name} ({kind}) has no handling here')
                for (pin, bit), net in connections.items():
                    if pin in outputs:
                        drivers[net] = (name, pin, bit)
            self.drivers[module.name] = drivers

    def driver(self, scope, net):
        module = self.modules[scope]
        found = self.drivers[module.name].get(net)
        if found is None:
            return None
        name, pin, bit = found
        kind, connections = module.instances[name]
        return name, kind, pin, bit, connections

    def flops(self, scope):
        for name, (kind, connections) in self.modules[scope].instances.items():
            if kind in self.cells and self.cells[kind]['kind'] == 'flop':
                yield name, kind, connections


# PESSIMISM AT THE RESET EDGE
# A register that is X at the analysis time is resolved only when its next state, taken over the
# cone of logic back to registers, macros and ports, is the same for every 0/1 assignment of the
# unknown nets at that cone's boundary. That value is what every start state gives.

MAX_LEAVES = 16
MAX_CONE = 4000


def next_state(design, waves, scope, kind, connections, edge):
    cell = design.cells[kind]
    leaves = {}
    known = {}
    order = []
    seen = set()

    def visit(net):
        if net in seen:
            return True
        seen.add(net)
        value = waves.value(scope, net, edge, before=True)
        if value in '01':
            known[net] = int(value)
            return True
        found = design.driver(scope, net)
        if found is None or found[1] not in design.cells or design.cells[found[1]]['kind'] != 'comb':
            leaves[net] = len(leaves)
            return len(leaves) <= MAX_LEAVES
        if len(order) >= MAX_CONE:
            return False
        name, gate_kind, pin, _, gate_connections = found
        for input_pin in design.cells[gate_kind]['inputs']:
            if not visit(gate_connections[(input_pin, None)]):
                return False
        order.append((net, gate_kind, pin, gate_connections))
        return True

    inputs = [pin for pin in cell['inputs'] if pin not in ('CLK', 'RESET_B')]
    for pin in inputs:
        if not visit(connections[(pin, None)]):
            return None, len(leaves), len(order)
    count = 1 << len(leaves)
    mask = (1 << count) - 1
    values = {}
    for net, value in known.items():
        values[net] = mask if value else 0
    for net, index in leaves.items():
        # Leaf i is 1 in the assignments whose bit i is set
        pattern = 0
        for assignment in range(count):
            if assignment >> index & 1:
                pattern |= 1 << assignment
        values[net] = pattern
    for net, gate_kind, pin, gate_connections in order:
        names = {input_pin: values[gate_connections[(input_pin, None)]] for input_pin in design.cells[gate_kind]['inputs']}
        values[net] = evaluate(design.cells[gate_kind]['functions'][pin], names, mask)
    result = evaluate(cell['next'], {pin: values[connections[(pin, None)]] for pin in inputs}, mask)
    if result == 0:
        return 0, len(leaves), len(order)
    if result == mask:
        return 1, len(leaves), len(order)
    return 'x', len(leaves), len(order)


def resolve(options):
    cells = read_cells(options.cells)
    design = Design(options.top, options.port, cells)
    waves = Waves(options.waves)
    at = options.at
    lines = []
    counts = dict(resolved=0, depends=0, undecided=0, unclocked=0)
    for scope in [BENCH] + PORTS:
        short = scope.split('.')[-1] if scope != BENCH else 'top'
        for name, kind, connections in design.flops(scope):
            if waves.value(scope, connections[('Q', None)], at) in '01':
                continue
            edge, level = waves.last_rise(scope, connections[('CLK', None)], at)
            if edge is None or level != '1':
                counts['unclocked'] += 1
                print(f'gate_x: {short} {name} X at {at} ps and not clocked by a known edge before it')
                continue
            value, leaves, cone = next_state(design, waves, scope, kind, connections, edge)
            if value is None:
                counts['undecided'] += 1
            elif value == 'x':
                counts['depends'] += 1
            else:
                counts['resolved'] += 1
                state = cells[kind]['state']
                lines.append((edge, f'    {scope}.{name} .{state} = 1\'b{value};',
                              f'gate_x: {short} {name} next state {value} at the edge at {edge} ps over all '
                              f'{1 << leaves} values of its {leaves} unknown cone inputs ({cone} gates)'))
    lines.sort(key=lambda line: line[0])
    with open(options.out, 'w') as handle:
        handle.write('// Generated by tests/fourstate/gate_x.py resolve from a four-state run of the netlists.\n')
        handle.write('`timescale 1ns/1ps\n\nmodule xcheck_resolve;\n\n  initial begin\n')
        now = 0
        for edge, statement, _ in lines:
            if edge + 1 != now:
                handle.write(f'    #({edge + 1 - now} * 1ps);\n')
                now = edge + 1
            handle.write(statement + '\n')
        handle.write('  end\n\nendmodule\n')
    with open(options.report, 'w') as handle:
        for _, _, note in lines:
            handle.write(note + '\n')
    print(f'gate_x: registers X at {at} ps: {counts["resolved"]} resolved, {counts["depends"]} depend on their '
          f'unknown inputs, {counts["undecided"]} undecided (over {MAX_LEAVES} unknown inputs or {MAX_CONE} gates), '
          f'{counts["unclocked"]} not clocked')


# CAUSE OF AN UNKNOWN OUTPUT
# Walks back from an unknown output through every gate input and register input that can change
# the value, and names the registers at which it stops: one that holds its own X (a loop), one
# never clocked, a macro output or a port.

class Tracer:
    def __init__(self, design, waves, depth):
        self.design = design
        self.waves = waves
        self.depth = depth
        self.seen = {}
        self.roots = []
        self.lines = []

    def add(self, level, scope, net, time, text):
        short = scope.split('.')[-1] if scope != BENCH else 'top'
        self.lines.append(f'{"  " * level}{short} {label(net)} X at {time} ps: {text}')

    def relevant(self, function, values, unknown):
        # Inputs whose flip changes the output for some assignment of the other unknown inputs
        count = 1 << len(unknown)
        mask = (1 << count) - 1
        names = {}
        for pin, value in values.items():
            names[pin] = mask if value == '1' else 0
        for index, pin in enumerate(unknown):
            names[pin] = sum(1 << assignment for assignment in range(count) if assignment >> index & 1)
        output = evaluate(function, names, mask)
        found = []
        for index, pin in enumerate(unknown):
            flipped = dict(names)
            flipped[pin] = names[pin] ^ mask
            if evaluate(function, flipped, mask) != output:
                found.append(pin)
        return found, output in (0, mask)

    def trace(self, scope, net, time, before, level):
        value = self.waves.value(scope, net, time, before)
        if value in '01':
            return
        if (scope, net) in self.seen:
            self.add(level, scope, net, time, 'seen above')
            found = self.design.driver(scope, net)
            if found and found[1] in self.design.cells and self.design.cells[found[1]]['kind'] == 'flop' \
                    and time < self.seen[(scope, net)]:
                self.roots.append((scope, net, 'register already X at an earlier edge'))
            return
        self.seen[(scope, net)] = time
        if level > self.depth:
            self.add(level, scope, net, time, 'depth limit')
            self.roots.append((scope, net, 'depth limit'))
            return
        found = self.design.driver(scope, net)
        if found is None:
            if scope in PORTS and net[0] in self.design.modules[scope].inputs:
                _, connections = self.design.modules[BENCH].instances[scope.split('.')[-1]]
                self.add(level, scope, net, time, 'partition input')
                self.trace(BENCH, connections[net], time, before, level + 1)
            else:
                self.add(level, scope, net, time, 'top input')
                self.roots.append((scope, net, 'input'))
            return
        name, kind, pin, bit, connections = found
        if kind == 'pos_port':
            self.add(level, scope, net, time, f'{name} output')
            self.trace(f'{BENCH}.{name}', (pin, bit), time, before, level + 1)
            return
        if kind not in self.design.cells:
            self.add(level, scope, net, time, f'{kind} {name} {pin}')
            self.roots.append((scope, net, f'macro {name} {pin}'))
            return
        cell = self.design.cells[kind]
        if cell['kind'] == 'flop':
            edge, level_value = self.waves.last_rise(scope, connections[('CLK', None)], time if before else time + 1)
            if edge is None:
                self.add(level, scope, net, time, f'{name} never clocked')
                self.roots.append((scope, net, 'never clocked'))
                return
            if level_value != '1':
                self.add(level, scope, net, time, f'{name} clocked by an X edge at {edge} ps')
                self.roots.append((scope, net, 'X clock'))
                self.trace(scope, connections[('CLK', None)], edge, False, level + 1)
                return
            pins = [pin for pin in cell['inputs'] if pin not in ('CLK', 'RESET_B')]
            self.step(scope, net, time, level, name, kind, cell['next'], pins, connections, edge, True)
        elif cell['kind'] == 'clock gate':
            self.add(level, scope, net, time, f'clock gate {name}')
            for pin in cell['inputs']:
                self.trace(scope, connections[(pin, None)], time, before, level + 1)
        else:
            self.step(scope, net, time, level, name, kind, cell['functions'][pin], cell['inputs'], connections,
                      time, before)

    def step(self, scope, net, time, level, name, kind, function, pins, connections, at, before):
        values = {pin: self.waves.value(scope, connections[(pin, None)], at, before) for pin in pins}
        unknown = [pin for pin, value in values.items() if value not in '01']
        relevant, constant = self.relevant(function, values, unknown)
        text = f'{kind} {name}' + (f' at the edge at {at} ps' if at != time or before else '')
        text += ' (' + ' '.join(f'{pin}={values[pin]}' for pin in pins) + ')'
        if constant:
            text += ', the same for every value of its unknown inputs'
            self.roots.append((scope, net, f'gate pessimism at {name}'))
        self.add(level, scope, net, time, text)
        if constant:
            return
        for pin in relevant:
            self.trace(scope, connections[(pin, None)], at, before, level + 1)


def cause(options):
    cells = read_cells(options.cells)
    design = Design(options.top, options.port, cells)
    waves = Waves(options.waves)
    for request in options.outputs:
        name, time = request.rsplit('@', 1)
        tracer = Tracer(design, waves, options.depth)
        time = int(time)
        nets = sorted((key[1:] for key in waves.codes if key[0] == BENCH and key[1] == name),
                      key=lambda net: -1 if net[1] is None else net[1])
        if not nets:
            raise SystemExit(f'gate_x: no output {name} in the waves')
        for net in nets:
            tracer.trace(BENCH, net, time, False, 0)
        print(f'gate_x: cause of {name} X at {time} ps')
        for line in tracer.lines[:options.lines]:
            print(f'gate_x:   {line}')
        if len(tracer.lines) > options.lines:
            print(f'gate_x:   ({len(tracer.lines) - options.lines} more lines)')
        roots = {}
        for scope, net, reason in tracer.roots:
            short = scope.split('.')[-1] if scope != BENCH else 'top'
            places = roots.setdefault(reason, [])
            if f'{short} {label(net)}' not in places:
                places.append(f'{short} {label(net)}')
        for reason, places in sorted(roots.items()):
            print(f'gate_x:   stops at {len(places)} {reason}: {" ".join(places[:8])}' + (' ...' if len(places) > 8 else ''))


# KNOWN CLOCKS AND MACRO ENABLES
# The flop models load on any rise, 0 to X included, and the SRAM models skip an access whose
# enable is X. Either would hide an unknown, so every register clock and every SRAM clock and
# enable must be known once the resets have reached the partitions.

def clocks(options):
    cells = read_cells(options.cells)
    design = Design(options.top, options.port, cells)
    waves = Waves(options.waves)
    watched = {}
    for scope in [BENCH] + PORTS:
        for name, (kind, connections) in design.modules[scope].instances.items():
            for (pin, bit), net in connections.items():
                if net[0] == '':
                    continue
                if kind in cells and cells[kind]['kind'] == 'flop' and pin == 'CLK':
                    watched.setdefault((scope, net), f'clock of {name}')
                elif kind.startswith('RM_IHPSG13_') and re.search(r'(CLK|MEN|WEN|REN|BIST_EN)$', pin):
                    watched.setdefault((scope, net), f'{pin} of {name}')
    unknown = 0
    for (scope, net), role in sorted(watched.items()):
        code, bit = waves.codes[(scope, net[0], net[1])]
        times, values = waves.changes[code]
        start = bisect.bisect_right(times, options.after) - 1
        for position in range(max(start, 0), len(times)):
            if waves.bit(values[position], bit) not in '01':
                unknown += 1
                short = scope.split('.')[-1] if scope != BENCH else 'top'
                print(f'gate_x: {short} {label(net)} ({role}) is X at {max(times[position], options.after)} ps')
                break
    print(f'gate_x: {len(watched)} clock and SRAM enable nets, {unknown} of them X after {options.after} ps')
    return unknown == 0


# RESET CUT
# The self-test's bad netlist: a register that holds its value while the reset is asserted,
# through a multiplexer in front of its D pin, instead of loading its reset value.

def cut(options):
    text = open(options.netlist).read()
    start = re.search(rf'^module {options.module}\b', text, re.M)
    if start is None:
        raise SystemExit(f'gate_x: {options.netlist} has no module {options.module}')
    end = text.index('\nendmodule', start.start())
    body = text[start.start():end]
    if not re.search(rf'\b{re.escape(options.reset)}\b', body):
        raise SystemExit(f'gate_x: {options.module} has no net {options.reset}')
    pattern = re.compile(r'^(\s*sg13g2_s?dfrbpq_\d+\s+\\' + re.escape(options.register)
                         + r'(?:\[\d+\])?_reg\s*\()(.*?\);)', re.M | re.S)
    added = []

    def replace(match):
        instance = match.group(2)
        data = re.search(r'\.D\(([^()]*?)\)', instance).group(1)
        output = re.search(r'\.Q\(([^()]*?)\)', instance).group(1)
        wire = f'reset_cut_{len(added)}'
        added.append((f' wire {wire};\n',
                      f' sg13g2_mux2_1 {wire}_mux (.A0({output}), .A1({data}), .S({options.reset}), .X({wire}));\n'))
        return match.group(1) + instance.replace(f'.D({data})', f'.D({wire})', 1)

    body = pattern.sub(replace, body)
    if not added:
        raise SystemExit(f'gate_x: no register {options.register} in {options.module}')
    header = body.index(');') + 2
    body = body[:header] + '\n' + ''.join(wire for wire, _ in added) + body[header:]
    with open(options.out, 'w') as handle:
        handle.write(text[:start.start()] + body + '\n' + ''.join(mux for _, mux in added) + text[end:])
    print(f'gate_x: {len(added)} bits of {options.register} hold while {options.reset} is low, in {options.out}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cells', help='cell models written by liberty_cells.py')
    parser.add_argument('--top')
    parser.add_argument('--port')
    parser.add_argument('--waves', help='VCD of the bench, pos_top and every pos_port at depth 1')
    commands = parser.add_subparsers(dest='command', required=True)
    cut_command = commands.add_parser('cut')
    cut_command.add_argument('--netlist', required=True)
    cut_command.add_argument('--module', required=True)
    cut_command.add_argument('--register', required=True, help='RTL name, such as u_apb_slave.state')
    cut_command.add_argument('--reset', required=True, help='active-low reset net of that module')
    cut_command.add_argument('--out', required=True)
    clocks_command = commands.add_parser('clocks')
    clocks_command.add_argument('--after', type=int, required=True, help='time in ps')
    resolve_command = commands.add_parser('resolve')
    resolve_command.add_argument('--at', type=int, required=True, help='analysis time in ps, inside both resets')
    resolve_command.add_argument('--out', required=True)
    resolve_command.add_argument('--report', required=True)
    cause_command = commands.add_parser('cause')
    cause_command.add_argument('--depth', type=int, default=200)
    cause_command.add_argument('--lines', type=int, default=40)
    cause_command.add_argument('outputs', nargs='+', help='OUTPUT@TIME_PS')
    options = parser.parse_args()
    sys.setrecursionlimit(100000)
    if options.command == 'cut':
        cut(options)
        return
    if not (options.cells and options.top and options.port and options.waves):
        parser.error(f'{options.command} needs --cells, --top, --port and --waves')
    if options.command == 'resolve':
        resolve(options)
    elif options.command == 'clocks':
        if not clocks(options):
            sys.exit(1)
    else:
        cause(options)


if __name__ == '__main__':
    main()
