#!/usr/bin/env python3
# ============================================================================
# liberty_cells.py   Verilog cell models generated from Liberty
# ============================================================================

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INSTANCE = re.compile(r'^\s+(\w+_ASAP7_75t_\w+)\s+\S')
TOKEN = re.compile(r'\s*([A-Za-z_]\w*|[01]|[!*&+|^()])')


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

def read_cells(path, wanted):
    cells = {}
    opener = gzip.open if path.endswith('.gz') else open
    stack = []
    cell = None
    with opener(path, 'rt') as lines:
        for line in lines:
            if '{' not in line and '}' not in line and ':' not in line:
                continue
            group = GROUP.match(line)
            attribute = ATTRIBUTE.match(line)
            if group:
                kind, args = group.group(1), [a.strip().strip('"') for a in group.group(2).split(',')]
                stack.append(kind)
                if kind == 'cell' and len(stack) == 2 and args[0] in wanted:
                    cell = {'name': args[0], 'pins': {}, 'order': [], 'state': None}
                    cells[args[0]] = cell
                elif cell and len(stack) == 3:
                    if kind == 'pin':
                        cell['pins'][args[0]] = {}
                        cell['order'].append(args[0])
                        cell['pin'] = args[0]
                    elif kind in ('ff', 'latch', 'statetable'):
                        cell['state'] = {'kind': kind, 'vars': args}
            elif attribute and cell:
                key, value = attribute.group(1), attribute.group(2).strip()
                if len(stack) == 2:
                    cell[key] = value
                elif len(stack) == 3 and stack[2] == 'pin':
                    cell['pins'][cell['pin']][key] = value
                elif len(stack) == 3 and stack[2] in ('ff', 'latch'):
                    cell['state'][key] = value

            # A group can close on the line of its last attribute
            for _ in range(re.sub(r'"[^"]*"', '', line).count('}')):
                stack.pop()
                if len(stack) < 2:
                    cell = None
    return cells


# ----------------------------------------------------------------------------
# Expressions
# ----------------------------------------------------------------------------

def expression(text):
    tokens = TOKEN.findall(text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        sys.exit(f'liberty_cells: cannot read the function "{text}"')
    out = []
    for token in tokens:
        operand_start = token[0].isalnum() or token[0] == '_' or token in '(!'
        if out and operand_start and (out[-1][0].isalnum() or out[-1][0] == '_' or out[-1] == ')'):
            out.append('&')
        out.append({'!': '~', '*': '&', '+': '|', '0': "1'b0", '1': "1'b1"}.get(token, token))
    return ' '.join(out).replace('( ', '(').replace(' )', ')').replace('~ ', '~')


def level(value):
    return {'L': "1'b0", 'H': "1'b1"}.get(value)


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def model(cell):
    name = cell['name']
    pins = cell['pins']
    inputs = [p for p in cell['order'] if pins[p].get('direction') == 'input']
    outputs = [p for p in cell['order'] if pins[p].get('direction') == 'output']
    lines = [f'module {name} ({", ".join(outputs + inputs)});']
    lines += [f'  output {p};' for p in outputs]
    lines += [f'  input  {p};' for p in inputs]
    state = cell['state']
    gating = cell.get('clock_gating_integrated_cell')

    # Clock gate with its enable latched while the clock is low
    if gating:
        if not gating.startswith('latch_posedge'):
            sys.exit(f'liberty_cells: {name} is a {gating} clock gate')
        clock = next(p for p in inputs if pins[p].get('clock_gate_clock_pin') == 'true')
        enables = [p for p in inputs if p != clock]
        output = outputs[0]
        lines += ['  reg enable_latched;',
                  '  always_latch begin',
                  f'    if (!{clock}) enable_latched = {" | ".join(enables)};',
                  '  end',
                  f'  assign {output} = {clock} & enable_latched;']

    elif state and state['kind'] == 'ff':
        stored, inverse = state['vars']
        lines += [f'  reg {stored};', f'  wire {inverse} = ~{stored};']
        events = [f'posedge {expression(state["clocked_on"])}']
        branches = []
        clear = state.get('clear')
        preset = state.get('preset')
        if clear:
            lines.append(f'  wire clear_active = {expression(clear)};')
            events.append('posedge clear_active')
        if preset:
            lines.append(f'  wire preset_active = {expression(preset)};')
            events.append('posedge preset_active')
        if clear and preset:
            both = level(state.get('clear_preset_var1'))
            if both is None:
                sys.exit(f'liberty_cells: {name} has no fixed value under clear and preset')
            branches.append(f'if (clear_active && preset_active) {stored} <= {both};')
        if clear:
            branches.append(f"if (clear_active) {stored} <= 1'b0;")
        if preset:
            branches.append(f"if (preset_active) {stored} <= 1'b1;")
        branches.append(f'{stored} <= {expression(state["next_state"])};')
        lines.append(f'  always @({" or ".join(events)})')
        lines.append('    ' + '\n    else '.join(branches))

    elif state and state['kind'] == 'latch':
        stored, inverse = state['vars']
        if state.get('clear') or state.get('preset'):
            sys.exit(f'liberty_cells: {name} is a latch with clear or preset')
        lines += [f'  reg {stored};', f'  wire {inverse} = ~{stored};',
                  '  always_latch begin',
                  f'    if ({expression(state["enable"])}) {stored} = {expression(state["data_in"])};',
                  '  end']

    elif state:
        sys.exit(f'liberty_cells: {name} has a {state["kind"]} that is not modelled')

    for output in outputs:
        if gating:
            continue
        function = pins[output].get('function')
        if function is None:
            sys.exit(f'liberty_cells: output {output} of {name} has no function')
        lines.append(f'  assign {output} = {expression(function)};')
    lines.append('endmodule')
    return '\n'.join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    wanted = set()
    with open(arguments.netlist) as netlist:
        for line in netlist:
            instance = INSTANCE.match(line)
            if instance:
                wanted.add(instance.group(1))

    cells = {}
    for path in arguments.liberty:
        cells.update(read_cells(path, wanted))
    missing = sorted(wanted - cells.keys())
    if missing:
        sys.exit(f'liberty_cells: no Liberty cell for {" ".join(missing)}')

    with open(arguments.output, 'w') as output:
        output.write('// Generated from the kit\'s Liberty by liberty_cells.py\n\n')
        for name in sorted(cells):
            output.write(model(cells[name]) + '\n\n')
    print(f'liberty_cells: {len(cells)} cell models')


if __name__ == '__main__':
    main()
