#!/usr/bin/env python3
# ============================================================================
# liberty_models.py  -  Verilog cell models from Liberty and LEF
# ============================================================================

import argparse
import gzip
import re
import sys

GROUP_RE = re.compile(r'^\s*(cell|pin|pg_pin|ff|latch|statetable|[A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE_RE = re.compile(r'^\s*([A-Za-z_]\w*)\s*:\s*"?([^";]*)"?\s*;')
WANTED = {
    'direction', 'function', 'state_function', 'internal_node', 'clocked_on', 'next_state',
    'clear', 'preset', 'clear_preset_var1', 'clear_preset_var2', 'enable', 'data_in',
    'clock_gating_integrated_cell', 'clock_gate_enable_pin', 'clock_gate_test_pin',
    'clock_gate_clock_pin', 'clock_gate_out_pin',
}


# ============================================================================
# Liberty reading
# ============================================================================
def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_liberty(path, cells):
    """Collect pins and state groups of every cell, by brace depth per line."""
    stack = []
    cell = None
    with open_text(path) as handle:
        for line in handle:
            if '/*' in line:
                line = re.sub(r'/\*.*?\*/', '', line)
            group = GROUP_RE.match(line)
            if group:
                kind, args = group.group(1), group.group(2).strip().strip('"')
                record = None
                if kind == 'cell':
                    cell = {'name': args, 'pins': {}, 'states': [], 'attributes': {}}
                    cells.setdefault(args, cell)
                    record = cell['attributes']
                elif cell is not None and kind == 'pin' and stack and stack[-1][0] == 'cell':
                    record = cell['pins'].setdefault(args, {})
                elif cell is not None and kind in ('ff', 'latch', 'statetable') and stack \
                        and stack[-1][0] == 'cell':
                    record = {'kind': kind, 'variables': [v.strip().strip('"') for v in args.split(',')]}
                    cell['states'].append(record)
                stack.append((kind, record))
                line = line[group.end():]
            elif stack and stack[-1][1] is not None:
                attribute = ATTRIBUTE_RE.match(line)
                if attribute and attribute.group(1) in WANTED:
                    stack[-1][1][attribute.group(1)] = attribute.group(2).strip()
            depth = line.count('{') - line.count('}')
            for _ in range(-depth):
                if stack:
                    kind, _record = stack.pop()
                    if kind == 'cell':
                        cell = None
            for _ in range(depth):
                stack.append(('', None))


def read_lef_macros(path):
    """Macros of a LEF file with their signal pins."""
    macros = {}
    name = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                macros[name] = []
            elif words[0] == 'PIN' and name:
                pin = words[1]
                macros[name].append(pin)
            elif words[0] == 'USE' and pin and words[1].rstrip(';') in ('POWER', 'GROUND'):
                macros[name].remove(pin)
                pin = None
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


# ============================================================================
# Expressions
# ============================================================================
TOKEN_RE = re.compile(r'\s*([A-Za-z_][\w\[\]]*|[01]|[!*&+|^()\'])')


def expression(text):
    """Liberty boolean expression to Verilog, with space meaning AND."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            raise ValueError(f'cannot read expression "{text}"')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    output = []
    previous = None
    for token in tokens:
        operand_start = token not in ('*', '&', '+', '|', '^', ')', "'")
        operand_end = previous is not None and previous not in ('!', '*', '&', '+', '|', '^', '(')
        if operand_start and operand_end:
            output.append('&')
        if token == "'":
            raise ValueError(f'postfix negation in "{text}" is not supported')
        output.append({'!': '~', '*': '&', '+': '|', '0': "1'b0", '1': "1'b1"}.get(token, token))
        previous = token
    return ' '.join(output).replace('( ', '(').replace(' )', ')').replace('~ ', '~')


def edge(text):
    text = text.strip()
    match = re.fullmatch(r'!\s*(\w+)', text)
    if match:
        return 'negedge ' + match.group(1), '!' + match.group(1)
    if re.fullmatch(r'\w+', text):
        return 'posedge ' + text, text
    raise ValueError(f'cannot take an edge of "{text}"')


# ============================================================================
# Models
# ============================================================================
def model(cell):
    name = cell['name']
    pins = cell['pins']
    inputs = [p for p, a in pins.items() if a.get('direction') == 'input']
    outputs = [p for p, a in pins.items() if a.get('direction') == 'output']
    lines = [f'module {name} ({", ".join(outputs + inputs)});']
    lines += [f'  input {p};' for p in inputs]
    lines += [f'  output {p};' for p in outputs]

    gate_kind = cell['attributes'].get('clock_gating_integrated_cell')
    if gate_kind:
        if gate_kind != 'latch_posedge_precontrol':
            raise ValueError(f'{name}: clock gate type {gate_kind} is not supported')
        clock = next(p for p, a in pins.items() if a.get('clock_gate_clock_pin') == 'true')
        enables = [p for p, a in pins.items()
                   if a.get('clock_gate_enable_pin') == 'true' or a.get('clock_gate_test_pin') == 'true']
        gated = next(p for p, a in pins.items() if a.get('clock_gate_out_pin') == 'true')
        lines += ['  reg IQ;',
                  f'  always @* if (!{clock}) IQ = {" | ".join(enables)};',
                  f'  assign {gated} = {clock} & IQ;',
                  'endmodule', '']
        return '\n'.join(lines)

    for state in cell['states']:
        variables = state['variables']
        if state['kind'] == 'statetable':
            raise ValueError(f'{name}: statetable outside a clock gate is not supported')
        lines.append(f'  reg {variables[0]};')
        if len(variables) > 1:
            lines.append(f'  wire {variables[1]} = ~{variables[0]};')
        if state['kind'] == 'ff':
            clock_event, _ = edge(state['clocked_on'])
            events = [clock_event]
            branches = []
            clear = state.get('clear')
            preset = state.get('preset')
            if clear and preset:
                both = state.get('clear_preset_var1', 'L')
                value = {'L': "1'b0", 'H': "1'b1"}.get(both, "1'bx")
                branches.append((f'({expression(clear)}) & ({expression(preset)})', value))
            if clear:
                events.append(edge(clear)[0])
                branches.append((expression(clear), "1'b0"))
            if preset:
                events.append(edge(preset)[0])
                branches.append((expression(preset), "1'b1"))
            lines.append(f'  always @({" or ".join(events)})')
            keyword = 'if'
            for condition, value in branches:
                lines.append(f'    {keyword} ({condition}) {variables[0]} <= {value};')
                keyword = 'else if'
            prefix = '    else ' if branches else '    '
            lines.append(f'{prefix}{variables[0]} <= {expression(state["next_state"])};')
        else:
            lines.append(f'  always @* if ({expression(state["enable"])}) '
                         f'{variables[0]} = {expression(state["data_in"])};')

    for pin in outputs:
        function = pins[pin].get('function') or pins[pin].get('state_function')
        if function is None:
            raise ValueError(f'{name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {expression(function)};')
    lines += ['endmodule', '']
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--cells', default='.*', help='pattern of the cell names to write')
    parser.add_argument('--out', required=True)
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)

    text = ['// Cell models generated from the kit\'s Liberty views; zero delay.', '']
    for name in sorted(cells):
        if re.fullmatch(arguments.cells, name):
            text.append(model(cells[name]))

    physical = 0
    for path in arguments.lef:
        for name, signal_pins in sorted(read_lef_macros(path).items()):
            if name in cells or signal_pins or not re.fullmatch(arguments.cells, name):
                continue
            cells[name] = None
            text += [f'module {name} ();', 'endmodule', '']
            physical += 1

    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(text))
    written = len(text) - 2 - 3 * physical
    print(f'liberty_models: {written} cell models, {physical} physical-only cells')
    return 0


if __name__ == '__main__':
    sys.exit(main())
