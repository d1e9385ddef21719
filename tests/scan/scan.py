import argparse
import json
import re
import sys

# Chain clocks by level, chain index order
CHAIN_CLOCKS = {
    "pos_port": ["clk"] * 4,
    "pos_top": ["clk"] * 17 + ["pclk"],
}

# Inputs held at 1 in shift mode, all other data inputs at 0
HELD_HIGH = {"scan_en", "rst_n", "presetn"}
CLOCKS = {"clk", "pclk"}


class NetlistError(Exception):
    pass


# LIBERTY

def read_liberty(path):
    cells = {}
    stack = []
    group_open = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    with open(path) as handle:
        for line in handle:
            line = re.sub(r'/\*.*?\*/', '', line)
            opened = group_open.match(line)
            if opened:
                kind, argument = opened.group(1), opened.group(2).strip().strip('"')
                record = {"kind": kind, "name": argument, "attributes": {}}
                path_kinds = [entry["kind"] for entry in stack]
                if kind == "cell" and path_kinds == ["library"]:
                    record.update(pins={}, ff=None, latch=None)
                    cells[argument] = record
                elif len(stack) == 2 and stack[1]["kind"] == "cell":
                    cell = stack[1]
                    if kind == "pin":
                        cell["pins"][argument] = record
                    elif kind in ("ff", "latch"):
                        record["states"] = [name.strip() for name in argument.split(",")]
                        cell[kind] = record
                stack.append(record)
                depth = line.count("{") - 1 - line.count("}")
                if depth < 0:
                    stack.pop()
                continue
            assigned = attribute.match(line)
            if assigned and stack:
                stack[-1]["attributes"][assigned.group(1)] = assigned.group(2).strip()
            for _ in range(line.count("}") - line.count("{")):
                if stack:
                    stack.pop()
    if not cells:
        raise NetlistError(f"{path}: no cells read")
    return cells


def cell_directions(cell):
    return {pin: record["attributes"].get("direction", "") for pin, record in cell["pins"].items()}


# LIBERTY FUNCTIONS

def function_tokens(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    joined = "".join(tokens)
    if joined != re.sub(r"\s+", "", text):
        raise NetlistError(f"cannot read function {text!r}")
    result = []
    for token in tokens:
        ends = result and (re.match(r"\w", result[-1]) or result[-1] in (")", "'"))
        starts = re.match(r"\w", token) or token in ("(", "!")
        if ends and starts:
            result.append("*")
        result.append(token)
    return result


def function_verilog(text):
    tokens = function_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None or (expected and token != expected):
            raise NetlistError(f"cannot read function {text!r}")
        position += 1
        return token

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        terms = [parse_xor()]
        while peek() in ("*", "&"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "(~" + parse_unary() + ")"
        token = take()
        if token == "(":
            value = parse_or()
            take(")")
        elif token in ("0", "1"):
            value = "1'b" + token
        elif re.match(r"\w", token):
            value = token
        else:
            raise NetlistError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            value = "(~" + value + ")"
        return value

    value = parse_or()
    if position != len(tokens):
        raise NetlistError(f"cannot read function {text!r}")
    return value


def function_inputs(text):
    return sorted({token for token in function_tokens(text) if re.match(r"[A-Za-z_]", token)})


# CELL MODELS

# The kit's integrated clock gates have a state table and no plain function, so their model is
# written here. A latch that is open while CLK is low holds GATE or SCE, and GCLK is CLK and the latch.
def clock_gate_model(name, pins):
    enable = "GATE | SCE" if "SCE" in pins else "GATE"
    inputs = [pin for pin in ("CLK", "GATE", "SCE") if pin in pins]
    lines = [f"module {name} ({', '.join(inputs + ['GCLK'])});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += ["  output GCLK;", "  reg enable_q;", ""]
    lines += ["  always_latch begin", "    if (!CLK)", f"      enable_q = {enable};", "  end", ""]
    lines += ["  assign GCLK = CLK & enable_q;", "endmodule", ""]
    return "\n".join(lines)


def cell_model(name, cell):
    directions = cell_directions(cell)
    if cell["attributes"].get("clock_gating_integrated_cell"):
        return clock_gate_model(name, directions)
    ports = [pin for pin, direction in directions.items() if direction in ("input", "output")]
    if not ports:
        return f"module {name};\nendmodule\n"
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  {directions[pin]} {pin};" for pin in ports]
    for kind in ("ff", "latch"):
        storage = cell[kind]
        if not storage:
            continue
        state, inverse = (storage["states"] + ["", ""])[:2]
        attributes = storage["attributes"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        # Clear wins over preset. A cell without either term gets no trigger for it.
        events = []
        branches = []
        for term, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if term in attributes:
                lines.append(f"  wire {state}_{term} = {function_verilog(attributes[term])};")
                events.append(f"posedge {state}_{term}")
                branches.append((f"{state}_{term}", value))
        if kind == "ff":
            lines += [f"  wire {state}_clock = {function_verilog(attributes['clocked_on'])};", ""]
            lines.append(f"  always @({' or '.join([f'posedge {state}_clock'] + events)}) begin")
            branches.append(("", function_verilog(attributes["next_state"])))
            assign = "<="
        else:
            lines += ["", "  always_latch begin"]
            branches.append((function_verilog(attributes["enable"]), function_verilog(attributes["data_in"])))
            assign = "="
        for number, (condition, value) in enumerate(branches):
            prefix = "if" if number == 0 else "else if"
            if condition:
                lines.append(f"    {prefix} ({condition})")
            elif number:
                lines.append("    else")
            lines.append(f"      {state} {assign} {value};")
        lines += ["  end", ""]
    for pin in ports:
        attributes = cell["pins"][pin]["attributes"]
        if directions[pin] != "output":
            continue
        if "function" not in attributes:
            raise NetlistError(f"cell {name} output {pin} has no function")
        value = function_verilog(attributes["function"])
        if "three_state" in attributes:
            value = f"{function_verilog(attributes['three_state'])} ? 1'bz : {value}"
        lines.append(f"  assign {pin} = {value};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def sram_ports(path):
    ports = []
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        raise NetlistError(f"{path}: no module header")
    for match in re.finditer(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(2)):
        direction, msb, lsb, name = match.groups()
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, width, name))
    if not ports:
        raise NetlistError(f"{path}: no ports read")
    return header.group(1), ports


# The macros are on no chain, so an empty model with its outputs at 0 stands in for each.
def sram_stub(name, ports):
    lines = [f"module {name} ({', '.join(port[2] for port in ports)});"]
    for direction, width, port in ports:
        lines.append(f"  {direction} [{width - 1}:0] {port};")
    for direction, width, port in ports:
        if direction == "output":
            lines.append(f"  assign {port} = {width}'d0;")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def write_models(liberty, srams, used, out):
    text = []
    for name in sorted(used):
        if name in srams:
            text.append(sram_stub(name, srams[name]))
        elif name in liberty:
            text.append(cell_model(name, liberty[name]))
        else:
            raise NetlistError(f"no model for cell {name}")
    with open(out, "w") as handle:
        handle.write("// Generated by tests/scan/scan.py from the kit's Liberty; do not edit.\n")
        handle.write("\n".join(text))


# VERILOG NETLIST

TOKEN = re.compile(r"""
  (?P<space>\s+) | (?P<comment>//[^\n]*|/\*.*?\*/) | (?P<attribute>\(\*.*?\*\)) |
  (?P<escaped>\\\S+) | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+) |
  (?P<name>[A-Za-z_][A-Za-z0-9_$]*) | (?P<symbol>[()\[\]{}.,;:=#]) | (?P<other>.)
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment", "attribute"):
            line += value.count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
        if kind == "escaped":
            plain = value[1:]
            value = plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else value
            kind = "name"
        tokens.append((kind, value, line))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d+)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
    if not match:
        raise NetlistError(f"constant {text} is not supported")
    width = int(match.group(1))
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.declared = {}   # name -> (direction, msb, lsb)
        self.instances = []  # (type, name, {pin: expression}, line)
        self.assigns = []    # (left expression, right expression, line)

    def bits(self, expression):
        result = []
        for item in expression:
            if item[0] == "const":
                result.extend(constant_bits(item[1]))
            elif item[0] == "name":
                _, name, msb, lsb = item
                declared = self.declared.get(name)
                if msb is None and declared and declared[1] is not None:
                    msb, lsb = declared[1], declared[2]
                if msb is None:
                    result.append(name)
                else:
                    step = -1 if msb >= lsb else 1
                    result.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        return result

    def port_bits(self, port):
        return self.bits([("name", port, None, None)])


def parse_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    modules = {}
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        raise NetlistError(f"{path}:{line}: {message}")

    def peek(offset=0):
        index = position + offset
        return tokens[index][1] if index < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        kind, value, _ = tokens[position]
        if expected is not None and value != expected:
            fail(f"expected {expected!r}, found {value!r}")
        position += 1
        return value

    def take_name():
        if position >= len(tokens) or tokens[position][0] != "name":
            fail(f"expected a name, found {peek()!r}")
        return take()

    def take_range():
        if peek() != "[":
            return None, None
        take("[")
        msb = int(take())
        lsb = msb
        if peek() == ":":
            take(":")
            lsb = int(take())
        take("]")
        return msb, lsb

    def expression():
        if peek() == "{":
            take("{")
            items = []
            while True:
                items.extend(expression())
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return items
        kind = tokens[position][0] if position < len(tokens) else None
        if kind == "number":
            return [("const", take())]
        name = take_name()
        msb, lsb = take_range()
        return [("name", name, msb, lsb)]

    while position < len(tokens):
        take("module")
        module = Module(take_name())
        if module.name in modules:
            fail(f"module {module.name} defined twice")
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                module.ports.append(take_name())
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = peek()
            line = tokens[position][2]
            if keyword in ("input", "output", "inout", "wire"):
                take()
                msb, lsb = take_range()
                while True:
                    name = take_name()
                    if keyword != "wire" or name not in module.declared:
                        module.declared[name] = (keyword, msb, lsb)
                    if peek() != ",":
                        break
                    take(",")
                take(";")
            elif keyword == "assign":
                take()
                left = expression()
                take("=")
                right = expression()
                take(";")
                module.assigns.append((left, right, line))
            else:
                cell = take_name()
                if peek() == "#":
                    fail(f"parameters on instance of {cell} are not supported")
                name = take_name()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take_name()
                    take("(")
                    pins[pin] = [] if peek() == ")" else expression()
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins, line))
        take("endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def link(paths):
    modules = {}
    for path in paths:
        for name, module in parse_netlist(path).items():
            empty = not module.instances and not module.assigns
            if name in modules:
                earlier_empty = not modules[name].instances and not modules[name].assigns
                if empty:
                    continue
                if not earlier_empty:
                    raise NetlistError(f"module {name} is defined with contents in two netlists")
            modules[name] = module
    return modules


# FLATTENED CONNECTIVITY

class Design:
    def __init__(self, modules, top, cells):
        self.parent = {}
        self.leaves = []     # (path, type, {pin: net})
        self.cells = cells   # type -> {pin: direction}
        if top not in modules:
            raise NetlistError(f"module {top} is in none of the netlists")
        self.top = modules[top]
        self.flatten(modules, self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, modules, module, prefix, outside, depth=0):
        if depth > 8:
            raise NetlistError("hierarchy deeper than 8 levels")
        if prefix and not module.instances and not module.assigns:
            raise NetlistError(f"module {module.name} is a black box; give its netlist too")

        def local(bit):
            return bit if bit.startswith("1'b") else outside.get(bit, prefix + bit)

        for left, right, line in module.assigns:
            left_bits, right_bits = module.bits(left), module.bits(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"module {module.name} line {line}: assign of unequal widths")
            for target, source in zip(left_bits, right_bits):
                self.union(local(source), local(target))
        for cell, name, pins, line in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                mapping = {}
                for pin, expression in pins.items():
                    if pin not in child.declared:
                        raise NetlistError(f"{path}: module {cell} has no port {pin}")
                    inner = child.port_bits(pin)
                    connected = [local(bit) for bit in module.bits(expression)]
                    if connected and len(connected) != len(inner):
                        raise NetlistError(f"{path}: port {pin} is {len(inner)} bits, connected to {len(connected)}")
                    for bit, net in zip(inner, connected):
                        self.union(net, path + "/" + bit)
                        mapping[bit] = path + "/" + bit
                self.flatten(modules, child, path + "/", mapping, depth + 1)
            elif cell in self.cells:
                connections = {}
                for pin, expression in pins.items():
                    bits = [local(bit) for bit in module.bits(expression)]
                    if not bits:
                        continue
                    if len(bits) == 1 and pin in self.cells[cell]:
                        connections[pin] = bits[0]
                    else:
                        width = len(bits)
                        for index, bit in enumerate(bits):
                            connections[f"{pin}[{width - 1 - index}]"] = bit
                self.leaves.append((path, cell, connections))
            else:
                raise NetlistError(f"{path}: no model or netlist for {cell} (line {line})")

    def connect(self):
        self.drivers = {}
        self.readers = {}
        for name, (direction, _, _) in self.top.declared.items():
            if direction == "input":
                for bit in self.top.port_bits(name):
                    self.drivers[self.find(bit)] = ("port", bit)
        for bit in ("1'b0", "1'b1"):
            self.drivers[self.find(bit)] = ("const", bit)
        self.by_path = {}
        for leaf in self.leaves:
            path, cell, connections = leaf
            self.by_path[path] = leaf
            directions = self.cells[cell]
            for pin, net in connections.items():
                root = self.find(net)
                direction = directions.get(pin.split("[")[0], "")
                if direction == "output":
                    if root in self.drivers:
                        raise NetlistError(f"net {net} has two drivers: {self.drivers[root]} and {path}/{pin}")
                    self.drivers[root] = ("cell", path, pin)


# CHAIN TRACING

class Tracer:
    def __init__(self, design, liberty):
        self.design = design
        self.liberty = liberty
        self.enable_cache = {}

    def kind(self, cell):
        record = self.liberty.get(cell)
        if record is None:
            return "macro"
        if record["attributes"].get("clock_gating_integrated_cell"):
            return "gate"
        if record["ff"]:
            return "flop"
        if record["latch"]:
            return "latch"
        return "logic"

    # A single-input cell that passes or inverts its input: buffers, inverters, delay cells
    def follow(self, cell, pin):
        record = self.liberty.get(cell)
        if not record or record["ff"] or record["latch"]:
            return None
        attributes = record["pins"][pin]["attributes"]
        if "three_state" in attributes or "function" not in attributes:
            return None
        inputs = function_inputs(attributes["function"])
        if len(inputs) != 1:
            return None
        function = attributes["function"].replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return inputs[0], False
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            return inputs[0], True
        return None

    def driver(self, net):
        return self.design.drivers.get(self.design.find(net))

    def to_port(self, net, through_gates=False):
        inverted = False
        gates = []
        seen = set()
        while True:
            root = self.design.find(net)
            if root in seen:
                return None, inverted, gates, f"loop at net {net}"
            seen.add(root)
            source = self.driver(net)
            if source is None:
                return None, inverted, gates, f"net {net} has no driver"
            if source[0] == "port":
                return source[1], inverted, gates, None
            if source[0] == "const":
                return None, inverted, gates, f"net {net} is tied to {source[1]}"
            _, path, pin = source
            cell = self.design.by_path[path][1]
            connections = self.design.by_path[path][2]
            if through_gates and self.kind(cell) == "gate":
                gates.append(path)
                net = connections.get("CLK")
                if net is None:
                    return None, inverted, gates, f"clock gate {path} has no CLK"
                continue
            step = self.follow(cell, pin)
            if step is None:
                return None, inverted, gates, f"net {net} is driven by {cell} {path}"
            net = connections.get(step[0])
            if net is None:
                return None, inverted, gates, f"{cell} {path} has no {step[0]}"
            inverted ^= step[1]

    def scan_enable_problem(self, path, pin):
        net = self.design.by_path[path][2].get(pin)
        if net is None:
            return f"{path} has no {pin}"
        root = self.design.find(net)
        if root not in self.enable_cache:
            port, inverted, _, problem = self.to_port(net)
            if problem is None and (port != "scan_en" or inverted):
                problem = f"comes from {'inverted ' if inverted else ''}{port}"
            self.enable_cache[root] = problem
        problem = self.enable_cache[root]
        return f"{pin} of {path}: {problem}" if problem else None

    def clock_of(self, path):
        net = self.design.by_path[path][2].get("CLK")
        if net is None:
            return None, [f"register {path} has no CLK"], []
        port, inverted, gates, problem = self.to_port(net, through_gates=True)
        problems = []
        if problem:
            problems.append(f"clock of {path}: {problem}")
        if inverted:
            problems.append(f"clock of {path} is inverted")
        for gate in gates:
            problem = self.scan_enable_problem(gate, "SCE")
            if problem:
                problems.append(f"clock gate: {problem}")
        return port, problems, gates

    # Walk back from a net along SCD pins and buffers, to a port or to the first problem.
    # A walk from an unchained register also stops at a register of a chain.
    def chain(self, net, chained=None):
        registers = []
        inverted = False
        where = f"net {net}"
        seen = set()
        while True:
            root = self.design.find(net)
            if root in seen:
                return None, registers, inverted, [f"SCD loop at {where}"]
            seen.add(root)
            source = self.driver(net)
            if source is None:
                return None, registers, inverted, [f"{where} has no driver"]
            if source[0] == "port":
                return source[1], registers, inverted, []
            if source[0] == "const":
                return None, registers, inverted, [f"{where} is tied to {source[1]}"]
            _, path, pin = source
            cell, connections = self.design.by_path[path][1], self.design.by_path[path][2]
            if self.kind(cell) == "flop":
                if chained is not None and path in chained:
                    return None, registers, inverted, [f"hangs off chain {chained[path]} at {path}"]
                if "SCD" not in self.liberty[cell]["pins"]:
                    return None, registers, inverted, [f"{where} is driven by non-scan register {cell} {path}"]
                if "SCD" not in connections:
                    return None, registers + [path], inverted, [f"SCD of {path} is unconnected"]
                function = self.liberty[cell]["pins"][pin]["attributes"].get("function", "")
                inverted ^= function == self.liberty[cell]["ff"]["states"][1]
                registers.append(path)
                net = connections["SCD"]
                where = f"SCD of {path}"
                continue
            step = self.follow(cell, pin)
            if step is None or step[0] not in connections:
                return None, registers, inverted, [f"{where} is driven by {cell} {path}"]
            inverted ^= step[1]
            net = connections[step[0]]


def trace(args):
    liberty = read_liberty(args.liberty)
    srams = dict(sram_ports(path) for path in args.sram)
    cells = {name: cell_directions(cell) for name, cell in liberty.items()}
    for name, ports in srams.items():
        cells[name] = {port: direction for direction, _, port in ports}
    modules = link(args.netlist)
    design = Design(modules, args.level, cells)
    design.connect()
    tracer = Tracer(design, liberty)

    expected_clocks = CHAIN_CLOCKS[args.level]
    top = design.top
    report = {"level": args.level, "netlists": args.netlist, "chains": [], "problems": []}
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in top.declared:
            raise NetlistError(f"module {args.level} has no port {port}")
    outputs = top.port_bits("scan_out")
    if len(outputs) != len(expected_clocks):
        report["problems"].append(f"scan_out has {len(outputs)} bits, {len(expected_clocks)} chains expected")

    on_chain = {}
    gated = 0
    gates = set()
    for output in reversed(outputs):
        index = int(re.search(r"\[(\d+)\]$", output).group(1)) if "[" in output else 0
        start, registers, inverted, problems = tracer.chain(output)
        expected_input = f"scan_in[{index}]"
        if start is not None and start != expected_input:
            problems.append(f"chain starts at {start}, not {expected_input}")
        clocks = {}
        for path in registers:
            if path in on_chain:
                problems.append(f"register {path} is also on chain {on_chain[path]}")
            on_chain[path] = index
            clock, clock_problems, clock_gates = tracer.clock_of(path)
            gated += bool(clock_gates)
            gates.update(clock_gates)
            clocks[clock] = clocks.get(clock, 0) + 1
            problems.extend(clock_problems)
            enable_problem = tracer.scan_enable_problem(path, "SCE")
            if enable_problem:
                problems.append(enable_problem)
        expected_clock = expected_clocks[index] if index < len(expected_clocks) else None
        if list(clocks) != [expected_clock]:
            found = ", ".join(f"{clock} ({count})" for clock, count in clocks.items()) or "none"
            problems.append(f"registers on clock {found}, {expected_clock} expected")
        if len(problems) > 12:
            problems = problems[:12] + [f"{len(problems) - 12} more problems"]
        report["chains"].append({
            "index": index,
            "name": f"{expected_input} -> {output}",
            "clock": "/".join(str(clock) for clock in clocks) or "none",
            "length": len(registers) if start is not None else None,
            "registers_traced": len(registers),
            "inverted": inverted,
            "first": registers[-1] if registers else None,
            "last": registers[0] if registers else None,
            "problems": problems,
        })
    report["chains"].sort(key=lambda chain: chain["index"])

    flops = [leaf for leaf in design.leaves if tracer.kind(leaf[1]) == "flop"]
    scan_registers = [leaf[0] for leaf in flops if "SCD" in liberty[leaf[1]]["pins"]]
    other_registers = [leaf[0] for leaf in flops if "SCD" not in liberty[leaf[1]]["pins"]]
    unchained = sorted(set(scan_registers) - set(on_chain))
    report["scan_registers"] = len(scan_registers)
    report["non_scan_registers"] = len(other_registers)
    report["unchained"] = len(unchained)
    report["gated"] = gated
    report["gates"] = len(gates)

    # Group the registers left out by where their SCD path leads
    groups = {}
    for path in unchained:
        scan_data = design.by_path[path][2].get("SCD")
        if scan_data is None:
            groups.setdefault("is unconnected", []).append(path)
            continue
        start, _, _, problems = tracer.chain(scan_data, on_chain)
        if start:
            reason = f"leads back to {start} but reaches no scan_out"
        elif "loop" in problems[0]:
            reason = "is a loop"
        else:
            match = re.search(r"(is tied to \S+|hangs off chain \d+|has no driver|is driven by .*)", problems[0])
            reason = match.group(1) if match else problems[0]
        groups.setdefault(reason, []).append(path)
    for reason, paths in groups.items():
        report["problems"].append(f"{len(paths)} scan registers are on no chain: SCD path {reason}, first {paths[0]}")
    used = sorted({leaf[1] for leaf in design.leaves})
    report["cells"] = used
    report["leaves"] = len(design.leaves)
    with open(args.out, "w") as handle:
        json.dump(report, handle, indent=1)
    write_shell(top, args.level, args.shell)
    write_models(liberty, srams, used, args.models)
    held = sorted(port for port in top.declared if port in HELD_HIGH)
    print(f"scan: {args.level}: {len(design.leaves)} cells, {len(scan_registers)} scan registers, "
          f"{len(other_registers)} other registers, {len(outputs)} chains traced")
    print(f"scan: {gated} chain registers behind {len(gates)} clock gates")
    print(f"scan: held at 1: {', '.join(held)}, every other data input at 0")


def write_shell(top, level, path):
    width = len(top.port_bits("scan_in"))
    lines = ["// Generated by tests/scan/scan.py; do not edit.",
             f"module scan_shell (clk, pclk, scan_en, scan_in, scan_out);",
             "  input clk;", "  input pclk;", "  input scan_en;",
             f"  input [{width - 1}:0] scan_in;", f"  output [{width - 1}:0] scan_out;", "",
             f"  {level} u_dut ("]
    connections = []
    for port in top.ports:
        direction, msb, lsb = top.declared[port]
        bits = 1 if msb is None else abs(msb - lsb) + 1
        if port in ("scan_in", "scan_out") or port in CLOCKS or port == "scan_en":
            value = port
        elif direction == "output":
            value = ""
        elif port in HELD_HIGH:
            value = f"{bits}'h" + format((1 << bits) - 1, "x")
        elif direction == "input":
            value = f"{bits}'h0"
        else:
            raise NetlistError(f"port {port} of {level} is {direction}")
        connections.append(f"    .{port}({value})")
    lines += [",\n".join(connections), "  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# STREAM CHECK

def check(args):
    with open(args.chains) as handle:
        report = json.load(handle)
    inputs, outputs = [], []
    with open(args.stream) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise NetlistError(f"{args.stream}: unreadable line {line.strip()!r}")
            inputs.append(int(fields[0], 16))
            outputs.append(int(fields[1], 16))
    cycles = len(inputs)
    failed = 0
    print(f"{'chain':<28} {'clock':<6} {'traced':>7} {'measured':>9}  result")
    for chain in report["chains"]:
        index = chain["index"]
        sent = [(value >> index) & 1 for value in inputs]
        seen = [(value >> index) & 1 for value in outputs]
        polarity = 1 if chain["inverted"] else 0
        length = chain["length"]
        notes = list(chain["problems"])
        if length is not None:
            if cycles < 2 * length:
                notes.append(f"only {cycles} cycles for a chain of {length}")
            wrong = sum(1 for cycle in range(length, cycles) if seen[cycle] != sent[cycle - length] ^ polarity)
            if wrong:
                first = next(cycle for cycle in range(length, cycles)
                             if seen[cycle] != sent[cycle - length] ^ polarity)
                notes.append(f"{wrong} of {cycles - length} bits differ after the flush, first at cycle {first}")
        measured = None
        for delay in range(0, cycles - args.window + 1):
            for flip in (0, 1):
                if all(seen[cycle] == sent[cycle - delay] ^ flip for cycle in range(delay, cycles)):
                    measured = (delay, flip)
                    break
            if measured:
                break
        if measured is None:
            notes.append("no latency matches the stream")
        elif length is None or measured != (length, polarity):
            notes.append(f"stream matches latency {measured[0]}{' inverted' if measured[1] else ''}")
        passed = not notes
        failed += not passed
        traced = "-" if length is None else str(length) + ("i" if polarity else "")
        shown = "-" if measured is None else str(measured[0]) + ("i" if measured[1] else "")
        print(f"{chain['name']:<28} {chain['clock']:<6} {traced:>7} {shown:>9}  {'PASS' if passed else 'FAIL'}")
        for note in notes:
            print(f"    {note}")
    for problem in report["problems"]:
        print(f"scan: {problem}")
        failed += 1
    print(f"scan: {report['level']}: {report['scan_registers']} scan registers, "
          f"{report['scan_registers'] - report['unchained']} on chains, "
          f"{report['non_scan_registers']} other registers, {cycles} shift cycles")
    return 1 if failed else 0


# SELF-TEST INPUT

# Break three chains of a partition netlist, each in its own way, and leave the fourth intact:
# chain 0 has two SCD nets swapped, chain 1 has one SCD tied low, chain 2 has one register held
# in clear, which only the simulation can see.
def break_netlist(args):
    with open(args.chains) as handle:
        report = json.load(handle)
    liberty = read_liberty(args.liberty)
    srams = dict(sram_ports(path) for path in args.sram)
    cells = {name: cell_directions(cell) for name, cell in liberty.items()}
    for name, ports in srams.items():
        cells[name] = {port: direction for direction, _, port in ports}
    design = Design(link([args.netlist]), report["level"], cells)
    design.connect()
    tracer = Tracer(design, liberty)
    chains = {}
    for chain in report["chains"][:3]:
        _, registers, _, _ = tracer.chain(f"scan_out[{chain['index']}]")
        if len(registers) < 40:
            raise NetlistError(f"chain {chain['name']} is too short to break")
        chains[chain["index"]] = list(reversed(registers))

    with open(args.netlist) as handle:
        text = handle.read()

    def instance_span(path):
        name = path.split("/")[-1]
        written = re.escape(name + " " if name.startswith("\\") else name)
        match = re.search(r"\n\s*\w+\s+" + written + r"\s*\(.*?\);", text, re.S)
        if not match:
            raise NetlistError(f"instance {path} not found in {args.netlist}")
        return match.start(), match.end()

    def pin_net(span, pin):
        match = re.search(r"\." + pin + r"\((.*?)\)\s*[,)]", text[span[0]:span[1]], re.S)
        if not match:
            raise NetlistError(f"pin {pin} not found")
        return match

    edits = []
    first, second = chains[0][10], chains[0][30]
    first_span, second_span = instance_span(first), instance_span(second)
    first_net, second_net = pin_net(first_span, "SCD"), pin_net(second_span, "SCD")
    edits.append((first_span[0] + first_net.start(1), first_span[0] + first_net.end(1), second_net.group(1)))
    edits.append((second_span[0] + second_net.start(1), second_span[0] + second_net.end(1), first_net.group(1)))
    tied = chains[1][20]
    tied_span = instance_span(tied)
    tied_net = pin_net(tied_span, "SCD")
    edits.append((tied_span[0] + tied_net.start(1), tied_span[0] + tied_net.end(1), "1'b0"))
    held = chains[2][20]
    held_span = instance_span(held)
    held_net = pin_net(held_span, "RESET_B")
    edits.append((held_span[0] + held_net.start(1), held_span[0] + held_net.end(1), "1'b0"))
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"scan: chain 0 SCD of {first} and {second} swapped")
    print(f"scan: chain 1 SCD of {tied} tied low")
    print(f"scan: chain 2 RESET_B of {held} tied low")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    traced = commands.add_parser("trace")
    traced.add_argument("--level", required=True, choices=sorted(CHAIN_CLOCKS))
    traced.add_argument("--liberty", required=True)
    traced.add_argument("--sram", action="append", default=[])
    traced.add_argument("--out", required=True)
    traced.add_argument("--shell", required=True)
    traced.add_argument("--models", required=True)
    traced.add_argument("netlist", nargs="+")
    checked = commands.add_parser("check")
    checked.add_argument("--chains", required=True)
    checked.add_argument("--stream", required=True)
    checked.add_argument("--window", type=int, default=64)
    broken = commands.add_parser("break")
    broken.add_argument("--chains", required=True)
    broken.add_argument("--liberty", required=True)
    broken.add_argument("--sram", action="append", default=[])
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "trace":
            trace(args)
            return 0
        if args.command == "check":
            return check(args)
        break_netlist(args)
        return 0
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
