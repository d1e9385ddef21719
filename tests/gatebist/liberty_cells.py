#!/usr/bin/env python3
import argparse
import re

# LIBERTY READER

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!*&|^\'\[\]]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def first(self, kind):
        for child in self.children:
            if child.kind == kind:
                return child
        return None

    def all(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise SystemExit(f'liberty_cells: cannot read "{gap.strip()[:40]}"')
        position = match.end()
        yield match.group(0)


def unquote(word):
    if word.startswith('"'):
        return word[1:-1]
    return word


def parse(text):
    stream = list(tokens(text))
    index = 0
    root = Group('root', [])
    stack = [root]
    while index < len(stream):
        word = stream[index]
        if word == '}':
            stack.pop()
            index += 1
            if index < len(stream) and stream[index] == ';':
                index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else ''
        if following == ':':
            value = []
            index += 2
            while stream[index] != ';' and stream[index] != '}' and stream[index + 1:index + 2] != [':']:
                value.append(unquote(stream[index]))
                index += 1
            if stream[index] == ';':
                index += 1
            stack[-1].attributes[word] = ' '.join(value)
        elif following == '(':
            index += 2
            args = []
            while stream[index] != ')':
                if stream[index] != ',':
                    args.append(unquote(stream[index]))
                index += 1
            index += 1
            if index < len(stream) and stream[index] == '{':
                group = Group(word, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            elif index < len(stream) and stream[index] == ';':
                index += 1
        else:
            raise SystemExit(f'liberty_cells: unexpected "{word}" in {stack[-1].kind} {stack[-1].args}')
    return root


# BOOLEAN FUNCTIONS
# Liberty writes AND as *, & or a space, OR as + or |, and NOT as a leading ! or a trailing '.

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^])")


def verilog_expression(function, names):
    parts = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise SystemExit(f'liberty_cells: cannot read function "{function}"')
        parts.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == ' ':
            position += 1

    def operand(word):
        return word not in ('!', "'", '*', '&', '+', '|', '^', '(', ')')

    output = []
    for count, word in enumerate(parts):
        previous = parts[count - 1] if count else None
        opens = operand(word) or word in ('(', '!')
        closes = previous is not None and (operand(previous) or previous in (')', "'"))
        if opens and closes:
            output.append('&')
        if word in ('0', '1'):
            output.append("1'b" + word)
        elif word in ('*', '&'):
            output.append('&')
        elif word in ('+', '|'):
            output.append('|')
        elif word == '!':
            output.append('~')
        elif word == "'":
            output.append("'")
        elif operand(word):
            if word not in names:
                raise SystemExit(f'liberty_cells: function "{function}" names unknown pin {word}')
            output.append(word)
        else:
            output.append(word)

    # A trailing ' complements the operand or bracket before it
    result = []
    for word in output:
        if word != "'":
            result.append(word)
            continue
        if result[-1] == ')':
            depth = 0
            for start in range(len(result) - 1, -1, -1):
                depth += result[start] == ')'
                depth -= result[start] == '('
                if depth == 0:
                    break
            result[start:] = ['~('] + result[start:] + [')']
        else:
            result[-1] = '~' + result[-1]
    return ' '.join(result).replace('~ ', '~')


# CELL MODELS
# By default every storage element starts at a random value, or at 1 with +gatebist_ones. An X
# start would stay X behind reset logic that the synthesis has restructured, so the memory test
# would stop on X that the silicon cannot have. The four-state run asks for the X start.

STARTS = {
    'random': '$test$plusargs("gatebist_ones") ? 1\'b1 : $random',
    'x': "1'bx",
}
START = STARTS['random']

def pin_list(cell):
    pins = []
    for pin in cell.all('pin'):
        direction = pin.attributes.get('direction', '')
        if direction in ('input', 'output', 'inout'):
            pins.append((pin.args[0], direction, pin))
    return pins


def clock_gate_model(cell, pins):
    kind = cell.attributes['clock_gating_integrated_cell']
    if kind not in ('latch_posedge', 'latch_posedge_precontrol'):
        raise SystemExit(f'liberty_cells: {cell.args[0]} is a {kind} clock gate, which has no model here')
    role = {}
    for name, _, pin in pins:
        for attribute in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'):
            if attribute in pin.attributes:
                role[attribute] = name
    enable = role['clock_gate_enable_pin']
    if 'clock_gate_test_pin' in role:
        enable = f"{enable} | {role['clock_gate_test_pin']}"
    clock = role['clock_gate_clock_pin']
    return [
        '  reg enable_latched;',
        '',
        f'  initial enable_latched = {START};',
        f'  always @(*) if (!{clock}) enable_latched = {enable};',
        f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latched;",
    ]


def edge_event(function, names, wire_name, lines):
    # A bare pin or its complement is used as it is, anything else through a wire
    text = function.strip().replace(' ', '')
    if text in names:
        return f'posedge {text}', text
    if text.startswith('!') and text[1:] in names:
        return f'negedge {text[1:]}', f'!{text[1:]}'
    lines.append(f'  wire {wire_name} = {verilog_expression(function, names)};')
    return f'posedge {wire_name}', wire_name


def storage_model(cell, names, used):
    lines = []
    storage = cell.first('ff') or cell.first('latch')
    state, state_negated = storage.args
    names.update({state, state_negated})
    negated = state_negated in used
    clear = storage.attributes.get('clear')
    preset = storage.attributes.get('preset')
    lines.append(f'  reg {state};')
    if negated:
        lines.append(f'  reg {state_negated};')
    lines.append('')
    lines.append('  initial begin')
    lines.append(f'    {state} = {START};')
    if negated:
        lines.append(f'    {state_negated} = ~{state};')
    lines.append('  end')
    lines.append('')

    events = []
    branches = []
    level = {'L': "1'b0", 'H': "1'b1"}
    if storage.kind == 'ff':
        event, _ = edge_event(storage.attributes['clocked_on'], names, 'state_clock', lines)
        events.append(event)
    if clear:
        clear_event, clear_condition = edge_event(clear, names, 'state_clear', lines)
        events.append(clear_event)
    if preset:
        preset_event, preset_condition = edge_event(preset, names, 'state_preset', lines)
        events.append(preset_event)
    if clear and preset:
        both = (storage.attributes.get('clear_preset_var1'), storage.attributes.get('clear_preset_var2'))
        if both[0] not in level or both[1] not in level:
            raise SystemExit(f'liberty_cells: {cell.args[0]} has clear_preset_var {both[0]}/{both[1]}')
        branches.append((f'{clear_condition} && {preset_condition}', level[both[0]], level[both[1]]))
    if clear:
        branches.append((clear_condition, "1'b0", "1'b1"))
    if preset:
        branches.append((preset_condition, "1'b1", "1'b0"))
    next_state = verilog_expression(storage.attributes['next_state' if storage.kind == 'ff' else 'data_in'], names)
    if storage.kind == 'ff':
        branches.append((None, next_state, f'~({next_state})'))
        lines.append(f"  always @({' or '.join(events)}) begin")
        assign = '<='
    else:
        branches.append((verilog_expression(storage.attributes['enable'], names), next_state, f'~({next_state})'))
        lines.append('  always @(*) begin')
        assign = '='

    for count, (condition, value, value_negated) in enumerate(branches):
        if condition is None:
            lines.append('    else begin' if count else '    begin')
        else:
            lines.append(f"    {'else if' if count else 'if'} ({condition}) begin")
        lines.append(f'      {state} {assign} {value};')
        if negated:
            lines.append(f'      {state_negated} {assign} {value_negated};')
        lines.append('    end')
    lines.append('  end')
    lines.append('')

    # The edge list above misses the release of one of clear and preset while the other is held
    if storage.kind == 'ff' and clear and preset:
        release = {'posedge': 'negedge', 'negedge': 'posedge'}
        for held, value, edge in ((clear_condition, 0, preset_event), (preset_condition, 1, clear_event)):
            kind, signal = edge.split()
            lines.append(f'  always @({release[kind]} {signal}) begin')
            lines.append(f'    if ({held}) begin')
            lines.append(f"      {state} <= 1'b{value};")
            if negated:
                lines.append(f"      {state_negated} <= 1'b{1 - value};")
            lines.append('    end')
            lines.append('  end')
            lines.append('')
    return lines


def cell_model(cell):
    name = cell.args[0]
    pins = pin_list(cell)
    names = {pin_name for pin_name, _, _ in pins}
    body = []
    if 'clock_gating_integrated_cell' in cell.attributes:
        body = clock_gate_model(cell, pins)
    else:
        if cell.first('statetable'):
            raise SystemExit(f'liberty_cells: {name} has a state table and no model here')
        if cell.first('ff') or cell.first('latch'):
            used = set()
            for _, direction, pin in pins:
                if direction == 'output':
                    used.update(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', pin.attributes.get('function', '')))
            body += storage_model(cell, names, used)
        for pin_name, direction, pin in pins:
            if direction != 'output':
                continue
            if 'function' not in pin.attributes:
                raise SystemExit(f'liberty_cells: output {name}.{pin_name} has no function')
            value = verilog_expression(pin.attributes['function'], names)
            if 'three_state' in pin.attributes:
                value = f"({verilog_expression(pin.attributes['three_state'], names)}) ? 1'bz : {value}"
            body.append(f'  assign {pin_name} = {value};')

    lines = [f"module {name} ({', '.join(pin_name for pin_name, _, _ in pins)});"]
    lines += [f'  {direction} {pin_name};' for pin_name, direction, _ in pins]
    if body:
        lines.append('')
        lines += body
    while lines[-1] == '':
        lines.pop()
    lines.append('endmodule')
    return lines


# COMPARISON BENCH
# Drives each model and the kit's own model of the same cell with random inputs: data pins first,
# then clock and latch enable pins, then asynchronous clear and preset, so that no two of them
# change together.
# An output is compared whenever the kit's model gives 0 or 1.

def compare_bench(cells, prefix, vectors):
    lines = ['`timescale 1ns/1ps', '', 'module cell_compare_tb;', '']
    phases = ([], [], [])
    checks = []
    for cell in cells:
        name = cell.args[0]
        pins = pin_list(cell)
        outputs = [pin_name for pin_name, direction, _ in pins if direction == 'output']
        if not outputs or any(direction == 'inout' for _, direction, _ in pins):
            continue
        storage = cell.first('ff') or cell.first('latch')
        clock_pins = set()
        async_pins = set()
        if storage:
            clock_pins = set(re.findall(r'\w+', storage.attributes.get('clocked_on', storage.attributes.get('enable', ''))))
            for attribute in ('clear', 'preset'):
                async_pins |= set(re.findall(r'\w+', storage.attributes.get(attribute, '')))
        for pin_name, _, pin in pins:
            if 'clock_gate_clock_pin' in pin.attributes:
                clock_pins.add(pin_name)
        connections = []
        for pin_name, direction, _ in pins:
            signal = f'{name}_{pin_name}'
            if direction == 'input':
                lines.append(f'  reg {signal};')
                phase = 1 if pin_name in clock_pins else 2 if pin_name in async_pins else 0
                phases[phase].append(signal)
                connections.append((pin_name, signal, signal))
            else:
                lines.append(f'  wire {signal}_kit;')
                lines.append(f'  wire {signal}_model;')
                connections.append((pin_name, f'{signal}_kit', f'{signal}_model'))
                checks.append(signal)
        lines.append(f"  {name} u_kit_{name} ({', '.join(f'.{pin}({kit})' for pin, kit, _ in connections)});")
        lines.append(f"  {prefix}{name} u_model_{name} ({', '.join(f'.{pin}({model})' for pin, _, model in connections)});")
        lines.append('')

    lines.append(f'  int compared [{len(checks)}];')
    lines.append('  int mismatches = 0;')
    lines.append('')
    lines.append('  task automatic check();')
    for index, signal in enumerate(checks):
        lines.append(f"    if ({signal}_kit === 1'b0 || {signal}_kit === 1'b1) begin")
        lines.append(f'      compared[{index}]++;')
        lines.append(f'      if ({signal}_model !== {signal}_kit) begin')
        lines.append('        mismatches++;')
        lines.append(f'        if (mismatches <= 20) $display("CELLS MISMATCH {signal} kit %b model %b at %0t", {signal}_kit, {signal}_model, $time);')
        lines.append('      end')
        lines.append('    end')
    lines.append('  endtask')
    lines.append('')
    lines.append('  initial begin')
    lines.append(f'    repeat ({vectors}) begin')
    for phase in phases:
        for signal in phase:
            lines.append(f'      {signal} = $random;')
        lines.append('      #1;')
        lines.append('      check();')
    lines.append('    end')
    for index, signal in enumerate(checks):
        lines.append(f'    if (compared[{index}] < {vectors}) $display("CELLS UNCHECKED {signal} compared %0d times", compared[{index}]);')
    lines.append(f'    $display("CELLS %0d outputs, %0d mismatches", {len(checks)}, mismatches);')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('')
    lines.append('endmodule')
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('liberty')
    parser.add_argument('output')
    parser.add_argument('--prefix', default='', help='put before every module name')
    parser.add_argument('--compare', help='also write a bench against the kit models of the same names')
    parser.add_argument('--vectors', type=int, default=2000)
    parser.add_argument('--start', choices=sorted(STARTS), default='random',
                        help='start value of every flip-flop and latch')
    options = parser.parse_args()
    global START
    START = STARTS[options.start]
    with open(options.liberty) as handle:
        root = parse(handle.read())
    library = root.first('library')
    if library is None:
        raise SystemExit(f'liberty_cells: no library group in {options.liberty}')
    cells = library.all('cell')
    if not cells:
        raise SystemExit(f'liberty_cells: no cell in {options.liberty}')

    starts = {'random': 'random start of every flip-flop and latch, or all ones with +gatebist_ones.',
              'x': 'every flip-flop and latch starts at X.'}
    text = [f'// Generated by tests/gatebist/liberty_cells.py from {options.liberty.split("/")[-1]}: zero delay,',
            f'// {starts[options.start]}',
            '`timescale 1ns/1ps', '']
    for cell in cells:
        model = cell_model(cell)
        model[0] = 'module ' + options.prefix + model[0][len('module '):]
        text += model
        text.append('')
    with open(options.output, 'w') as handle:
        handle.write('\n'.join(text))
    if options.compare:
        with open(options.compare, 'w') as handle:
            handle.write('\n'.join(compare_bench(cells, options.prefix, options.vectors)) + '\n')
    print(f'liberty_cells: {len(cells)} cells written to {options.output}')


if __name__ == '__main__':
    main()
