#!/usr/bin/env python3
"""Scan chains of a gate-level netlist: tracing, the shift testbench and the check of its result."""

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_models import read_cells  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[^\s]")
RESET_PORT = re.compile(r'(^|_)t?(rst|reset)(_n|_b|n)$|resetn$')
EXTRA_BITS = 32
SPREAD_ALLOWED = 0.02


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.wires = set()
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


def name_of(token):
    return token[1:] if token.startswith('\\') else token


def parse_netlist(paths):
    modules = {}
    for path in paths:
        tokens = TOKEN.findall(strip_comments(open(path).read()))
        position = 0
        module = None

        def statement_end(start):
            end = start
            while tokens[end] != ';':
                end += 1
            return end

        while position < len(tokens):
            token = tokens[position]
            if token == 'module':
                module = Module(name_of(tokens[position + 1]))
                modules[module.name] = module
                position = statement_end(position) + 1
            elif token == 'endmodule':
                module = None
                position += 1
            elif token in ('input', 'output', 'inout', 'wire'):
                end = statement_end(position)
                items = tokens[position + 1:end]
                width = None
                if items and items[0] == '[':
                    width = (int(items[1]), int(items[3]))
                    items = items[5:]
                for item in items:
                    if item == ',':
                        continue
                    name = name_of(item)
                    module.wires.add(name)
                    if width:
                        module.widths[name] = width
                    if token != 'wire':
                        module.ports.append(name)
                        module.directions[name] = token
                position = end + 1
            elif token == 'assign':
                end = statement_end(position)
                equal = tokens.index('=', position)
                module.assigns.append((tokens[position + 1:equal], tokens[equal + 1:end]))
                position = end + 1
            elif module is not None and re.match(r'[A-Za-z_\\]', token):
                end = statement_end(position)
                cell = name_of(token)
                instance = name_of(tokens[position + 1])
                connections = {}
                index = position + 3
                while index < end:
                    if tokens[index] == '.':
                        pin = name_of(tokens[index + 1])
                        depth = 0
                        start = index + 3
                        index = start
                        while True:
                            if tokens[index] == '(':
                                depth += 1
                            elif tokens[index] == ')':
                                if depth == 0:
                                    break
                                depth -= 1
                            index += 1
                        connections[pin] = tokens[start:index]
                    index += 1
                module.instances.append((cell, instance, connections))
                position = end + 1
            else:
                position += 1
    return modules


def legal_copies(paths, modules, build):
    """The netlists, with a copy wherever an instance shares its name with a net, which Verilog forbids."""
    result = []
    for number, path in enumerate(paths):
        text = open(path).read()
        clashes = []
        for module in modules.values():
            for cell, instance, connections in module.instances:
                declaration = rf'^\s*{re.escape(cell)}\s+\\?{re.escape(instance)}\s'
                if instance in module.wires and re.search(declaration, text, re.M):
                    clashes.append((cell, instance))
        if not clashes:
            result.append(os.path.abspath(path))
            continue
        for cell, instance in clashes:
            text = re.sub(rf'^(\s*{re.escape(cell)}\s+\\?{re.escape(instance)})(\s)', r'\1_cell\2', text, count=1,
                          flags=re.M)
        copy = os.path.join(build, f'netlist_{number}.v')
        with open(copy, 'w') as handle:
            handle.write(text)
        names = ', '.join(instance for cell, instance in clashes[:4])
        print(f'note: {len(clashes)} instances of {path} share their name with a net ({names}), renamed in {copy}')
        result.append(os.path.abspath(copy))
    return result


def bits_of(module, tokens):
    """Net bits of an expression, most significant first; None stands for a constant or an open pin."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ('{', '}', ','):
            index += 1
            continue
        if re.match(r"\d+'", token):
            bits += [None] * int(token.split("'")[0])
            index += 1
            continue
        name = name_of(token)
        if index + 1 < len(tokens) and tokens[index + 1] == '[':
            if tokens[index + 3] == ':':
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                bits += [f'{name}[{bit}]' for bit in range(high, low - 1, -1 if high >= low else 1)]
                index += 6
            else:
                bits.append(f'{name}[{tokens[index + 2]}]')
                index += 4
            continue
        if name in module.widths:
            high, low = module.widths[name]
            bits += [f'{name}[{bit}]' for bit in range(high, low - 1, -1 if high >= low else 1)]
        else:
            bits.append(name)
        index += 1
    return bits


def port_bits(module, port):
    if port in module.widths:
        high, low = module.widths[port]
        return [f'{port}[{bit}]' for bit in range(high, low - 1, -1 if high >= low else 1)]
    return [port]


class Design:
    """The flattened netlist: leaf cells on nets, which module ports join across the hierarchy."""

    def __init__(self, modules, top, cells):
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.leaves = []
        self.unknown = set()
        self.top = modules[top]
        self.flatten(self.top, '')
        self.loads = {}
        self.drivers = {}
        for number, (cell, path, pins) in enumerate(self.leaves):
            library = cells.get(cell)
            for pin, node in pins.items():
                if node is None:
                    continue
                node = self.find(node)
                base = pin.split('[')[0]
                if library is not None and base in library.outputs:
                    self.drivers.setdefault(node, []).append((number, pin))
                else:
                    self.loads.setdefault(node, []).append((number, pin))

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(node, node) != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def flatten(self, module, prefix):
        for left, right in module.assigns:
            for target, source in zip(bits_of(module, left), bits_of(module, right)):
                if target is not None and source is not None:
                    self.join(prefix + target, prefix + source)
        for cell, instance, connections in module.instances:
            path = prefix + instance
            if cell in self.modules:
                child = self.modules[cell]
                for port in child.ports:
                    outer = bits_of(module, connections.get(port, []))
                    inner = port_bits(child, port)
                    for inner_bit, outer_bit in zip(inner, outer[-len(inner):] if outer else []):
                        if outer_bit is not None:
                            self.join(f'{path}/{inner_bit}', prefix + outer_bit)
                self.flatten(child, path + '/')
                continue
            if cell not in self.cells:
                self.unknown.add(cell)
            pins = {}
            for pin, expression in connections.items():
                bits = bits_of(module, expression)
                if len(bits) == 1:
                    pins[pin] = None if bits[0] is None else prefix + bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - offset}]'] = None if bit is None else prefix + bit
            self.leaves.append((cell, path, pins))


def chain_pins(design, node, parity):
    """Scan data inputs, latch data inputs and output ports reached from a net through buffers and inverters."""
    found = []
    pending = [(node, parity)]
    seen = set()
    ports = design.port_nodes
    while pending:
        node, parity = pending.pop()
        node = design.find(node)
        if node in seen:
            continue
        seen.add(node)
        if node in ports:
            found.append(('port', ports[node], None, parity))
        for number, pin in design.loads.get(node, []):
            cell, path, pins = design.leaves[number]
            library = design.cells.get(cell)
            if library is None:
                continue
            if library.ff is not None and pin == library.scan_in:
                found.append(('flop', number, pin, parity))
            elif library.latch is not None and pin == library.latch.get('data_in', '').strip('"'):
                found.append(('latch', number, pin, parity))
            else:
                kind = library.single_input_function()
                if kind and pin == library.inputs[0] and pins.get(library.outputs[0]):
                    pending.append((pins[library.outputs[0]], parity ^ (kind == 'inverter')))
    return found


def outputs_of(design, number):
    cell, path, pins = design.leaves[number]
    library = design.cells[cell]
    state, state_n = (library.state + ['', ''])[:2]
    result = []
    for pin in library.outputs:
        function = library.functions.get(pin, '').replace(' ', '')
        if pins.get(pin) is None:
            continue
        if function == state:
            result.append((pins[pin], False))
        elif function == state_n:
            result.append((pins[pin], True))
    return result


def sampling_phase(design, number, clock):
    """The test clock's edge on which a flop samples ('rise' or 'fall'), or its level in which a latch is
    transparent ('high' or 'low'), from the cell's clock expression and the inverters ahead of its clock pin.
    Buffers, inverters, clock gates and multiplexers are passed; any other cell on the way is an error."""
    cell, path, pins = design.leaves[number]
    library = design.cells[cell]
    if library.ff is not None:
        expression = library.ff.get('clocked_on', '')
    else:
        expression = library.latch.get('enable', '')
    expression = expression.strip('"').replace(' ', '')
    names = re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression)
    if len(names) != 1 or names[0] not in pins:
        raise ValueError(f'{path}: clock expression "{expression}" of {cell} not understood')
    parity = (expression.count('!') + expression.count("'")) % 2 == 1
    target = design.find(clock)

    def walk(node, parity, depth):
        node = design.find(node)
        if node == target:
            return parity
        if depth > 400 or node not in design.drivers:
            return None
        driver, _ = design.drivers[node][0]
        driver_cell, _, driver_pins = design.leaves[driver]
        driver_library = design.cells.get(driver_cell)
        if driver_library is None:
            return None
        kind = driver_library.single_input_function()
        if kind:
            inputs = [(driver_library.inputs[0], kind == 'inverter')]
        elif driver_library.gating:
            inputs = [(driver_library.gating_pins.get('clock_gate_clock_pin'), False)]
        elif driver_cell.startswith('sg13g2_mux2'):
            inputs = [('A1', False), ('A0', False)]
        else:
            return None
        for pin, inverts in inputs:
            if driver_pins.get(pin) is not None:
                found = walk(driver_pins[pin], parity ^ inverts, depth + 1)
                if found is not None:
                    return found
        return None

    found = walk(pins[names[0]], parity, 0)
    if found is None:
        raise ValueError(f'{path}: its clock pin {names[0]} is not traced to {clock} through buffers, inverters, '
                         f'clock gates and multiplexers')
    if library.ff is not None:
        return 'fall' if found else 'rise'
    return 'low' if found else 'high'


PERIOD = 40
RISE = 20


def shift_line(phases, applied):
    """The line of observed.hex (one a cycle, read 1 ns before the rising edge) at which a bit applied to scan_in
    at time `applied` (ns) leaves the chain. The clock is low from 0 to 20 ns of each 40 ns cycle and high
    from 20 to 40 ns; data that reaches a flop or latch just after an edge waits for the next one."""
    time = applied
    for phase in phases:
        offset = time % PERIOD
        if phase == 'rise':
            time += (RISE - offset) % PERIOD or PERIOD
        elif phase == 'fall':
            time += (PERIOD - offset) % PERIOD or PERIOD
        elif phase == 'high' and offset < RISE:
            time += RISE - offset
        elif phase == 'low' and offset >= RISE:
            time += PERIOD - offset
    return (time - (RISE - 1)) // PERIOD + 1


def trace(design, chain, width):
    top = design.top
    scan_in = f'scan_in[{chain}]' if 'scan_in' in top.widths else 'scan_in'
    record = {'chain': chain, 'length': 0, 'latches': 0, 'inverted': False, 'members': [], 'error': None}
    node = [(scan_in, False)]
    visited = set()
    while True:
        found = []
        for start, start_parity in node:
            found += chain_pins(design, start, start_parity)
        if len(found) != 1:
            last = record['members'][-1] if record['members'] else scan_in
            if not found:
                record['error'] = f'ends after {last}: no scan input, lockup latch or scan_out follows'
            else:
                names = [item[1] if item[0] == 'port' else design.leaves[item[1]][1] for item in found]
                record['error'] = f'branches after {last} to ' + ', '.join(names[:4])
            return record
        kind, target, pin, parity = found[0]
        if kind == 'port':
            record['inverted'] = parity
            expected = f'scan_out[{chain}]' if width > 1 else 'scan_out'
            if target != expected:
                record['error'] = f'reaches {target} instead of {expected}'
            return record
        if target in visited:
            record['error'] = f'loops back to {design.leaves[target][1]}'
            return record
        visited.add(target)
        record['members'].append(design.leaves[target][1])
        record.setdefault('numbers', []).append(target)
        if kind == 'flop':
            record['length'] += 1
        else:
            record['latches'] += 1
        node = [(output, parity ^ inverted) for output, inverted in outputs_of(design, target)]


def prepare(args):
    cells = read_cells(args.liberty)
    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f'SCAN FAIL: module {args.top} is not in {" ".join(args.netlist)}')
    design = Design(modules, args.top, cells)
    top = design.top

    # test ports
    for port in ('scan_in', 'scan_out', 'scan_en', 'test_mode'):
        if port not in top.directions:
            sys.exit(f'SCAN FAIL: {args.top} has no port {port}')
    clock = 'test_clk' if 'test_clk' in top.directions else 'clk'
    if clock not in top.directions:
        sys.exit(f'SCAN FAIL: {args.top} has neither test_clk nor clk')
    width = len(port_bits(top, 'scan_in'))
    if len(port_bits(top, 'scan_out')) != width:
        sys.exit('SCAN FAIL: scan_in and scan_out differ in width')
    resets = [port for port in top.ports if top.directions[port] == 'input' and RESET_PORT.search(port)]
    missing = sorted(design.unknown - set(args.blackbox or []))
    if missing:
        sys.exit('SCAN FAIL: no model of ' + ', '.join(missing))

    design.port_nodes = {design.find(bit): bit for bit in port_bits(top, 'scan_out')}

    # chains
    chains = [trace(design, chain, width) for chain in range(width)]
    # the sampling edge of every member; a falling-edge flop ahead of a rising-edge one adds no cycle of delay
    for chain in chains:
        try:
            chain['phases'] = [sampling_phase(design, number, clock) for number in chain.get('numbers', [])]
        except ValueError as error:
            if chain['error'] is None:
                chain['error'] = str(error)
            chain['phases'] = []
        chain['falling'] = chain['phases'].count('fall')
    on_chain = {member for chain in chains for member in chain['members']}
    unscanned = []
    for cell, path, pins in design.leaves:
        library = cells.get(cell)
        if library is not None and library.ff is not None and path not in on_chain:
            unscanned.append(path)
    traced = [chain['length'] for chain in chains if chain['error'] is None]
    if not traced:
        for chain in chains:
            print(f'chain {chain["chain"]:2d}  FAIL  {chain["error"]}')
        sys.exit('SCAN FAIL: no chain could be traced')

    with open(os.path.join(args.build, 'netlists.txt'), 'w') as handle:
        handle.write('\n'.join(legal_copies(args.netlist, modules, args.build)) + '\n')

    # pattern: longest chain and the extra bits shifted in, then enough cycles to shift the longest out again
    longest = max(traced)
    bits = longest + EXTRA_BITS
    cycles = bits + longest
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    digits = (width + 3) // 4
    with open(os.path.join(args.build, 'pattern.hex'), 'w') as handle:
        for cycle in range(cycles):
            word = sum(pattern[chain][cycle] << chain for chain in range(width))
            handle.write(f'{word:0{digits}x}\n')

    summary = {'top': args.top, 'clock': clock, 'resets': resets, 'width': width, 'bits': bits, 'cycles': cycles,
               'seed': args.seed, 'pattern': pattern, 'unscanned': unscanned[:20], 'unscanned_count': len(unscanned),
               'chains': [{key: chain[key] for key in ('chain', 'length', 'latches', 'inverted', 'error', 'phases',
                                                       'falling')}
                          for chain in chains]}
    with open(os.path.join(args.build, 'chains.json'), 'w') as handle:
        json.dump(summary, handle)
    with open(os.path.join(args.build, 'chain_order.txt'), 'w') as handle:
        for chain in chains:
            handle.write(f'chain {chain["chain"]} length {chain["length"]}\n')
            for member in chain['members']:
                handle.write(f'  {member}\n')

    # testbench
    observed = os.path.abspath(os.path.join(args.build, 'observed.hex'))
    activity = os.path.abspath(os.path.join(args.build, 'shift.saif'))
    lines = ['`timescale 1ns/1ps', 'module scan_shift_tb;', '']
    lines.append(f'  localparam int CYCLES = {cycles};')
    driven = {}
    for port in top.ports:
        direction = top.directions[port]
        range_text = '[{}:{}] '.format(*top.widths[port]) if port in top.widths else ''
        if direction == 'output':
            lines.append(f'  wire {range_text}{port};')
            continue
        if direction != 'input':
            continue
        if port in ('test_mode', 'scan_en') or port in resets:
            value = "'1"
        else:
            value = "'0"
        driven[port] = value
        lines.append(f'  logic {range_text}{port} = {value};')
    lines.append(f'  logic [{width - 1}:0] pattern [0:CYCLES - 1];')
    lines.append('  integer observed;')
    lines.append('')
    connections = ',\n'.join(f'    .{port}({port})' for port in top.ports if top.directions[port] != 'inout')
    lines.append(f'  {args.top} dut (\n{connections}\n  );')
    lines.append('')
    lines.append('  initial begin')
    lines.append(f'    $readmemh("{os.path.abspath(os.path.join(args.build, "pattern.hex"))}", pattern);')
    lines.append(f'    observed = $fopen("{observed}", "w");')
    lines.append('    scan_in = pattern[0];')
    lines.append('')
    lines.append('    // recorded from time 0, because the SAIF writer counts its duration from there')
    lines.append('`ifdef SCAN_ACTIVITY')
    lines.append(f'    $dumpfile("{activity}");')
    lines.append('    $dumpvars(0, dut);')
    lines.append('`endif')
    lines.append('')
    # scan_in changes 5 ns after the rising edge, as the port budget allows, so that a falling-edge flop at a
    # chain head samples it half a cycle later and never on its own edge
    lines.append('    for (int cycle = 0; cycle < CYCLES; cycle++) begin')
    lines.append('      #19;')
    lines.append('      $fwrite(observed, "%h\\n", scan_out);')
    lines.append(f'      #1 {clock} = 1\'b1;')
    lines.append('      #5 if (cycle + 1 < CYCLES) scan_in = pattern[cycle + 1];')
    lines.append(f'      #15 {clock} = 1\'b0;')
    lines.append('    end')
    lines.append('    $fclose(observed);')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('')
    lines.append('endmodule')
    with open(os.path.join(args.build, 'scan_shift_tb.sv'), 'w') as handle:
        handle.write('// generated by tests/scan/scan_chains.py\n' + '\n'.join(lines) + '\n')

    held = ', '.join(f'{port}={value[1]}' for port, value in driven.items()
                     if port in resets or port in ('test_mode', 'scan_en'))
    print(f'{args.top}: {len(design.leaves)} cells, {width} chains, clock {clock}, held {held}, others 0')
    print(f'pattern of {bits} bits a chain over {cycles} cycles of 40 ns, seed {args.seed}')


def check(args):
    for name in ('chains.json', 'observed.hex'):
        if not os.path.exists(os.path.join(args.build, name)):
            print(f'SCAN FAIL: {os.path.join(args.build, name)} not found')
            return 1
    with open(os.path.join(args.build, 'chains.json')) as handle:
        summary = json.load(handle)
    path = os.path.join(args.build, 'observed.hex')
    lines = [line for line in open(path) if line.strip()]
    width, bits, cycles = summary['width'], summary['bits'], summary['cycles']
    failed = 0

    print(f'{"chain":>5}  {"flops":>5}  {"latches":>7}  verdict  first mismatch')
    for chain in summary['chains']:
        index = chain['chain']
        if chain['error'] is not None:
            print(f'{index:5d}  {"-":>5}  {"-":>7}  FAIL     not traced: {chain["error"]}')
            failed += 1
            continue
        length = chain['length']
        pattern = summary['pattern'][index]
        phases = chain['phases']
        if len(phases) != length + chain['latches']:
            print(f'{index:5d}  {length:5d}  {chain["latches"]:7d}  FAIL     sampling edges of the members unknown')
            failed += 1
            continue
        first = None
        for bit in range(bits):
            # bit 0 is on scan_in from time 0, bit n from 25 ns into cycle n - 1 (15 ns before the falling edge)
            cycle = shift_line(phases, 0 if bit == 0 else PERIOD * bit - 15)
            if bit == 0 and cycle == shift_line(phases, PERIOD - 15):
                # a falling-edge flop at the head takes bit 1 on its first edge, so bit 0 never enters the chain
                continue
            if cycle >= len(lines):
                first = (cycle, 'no output')
                break
            text = lines[cycle].strip().lower()
            digit = text[len(text) - 1 - index // 4] if index // 4 < len(text) else 'x'
            if digit in 'xz':
                first = (cycle, 'unknown')
                break
            value = (int(digit, 16) >> (index % 4)) & 1
            if value != pattern[bit] ^ int(chain['inverted']):
                first = (cycle, f'bit {bit} of the pattern')
                break
        note = ' (inverted)' if chain['inverted'] else ''
        if chain['falling']:
            note += f' ({chain["falling"]} falling-edge)'
        if first is None:
            print(f'{index:5d}  {length:5d}  {chain["latches"]:7d}  PASS     -{note}')
        else:
            print(f'{index:5d}  {length:5d}  {chain["latches"]:7d}  FAIL     cycle {first[0]}, {first[1]}{note}')
            failed += 1

    lengths = [chain['length'] for chain in summary['chains'] if chain['error'] is None]
    failures = [f'{failed} of {width} chains'] if failed else []
    spread = (max(lengths) - min(lengths)) / max(lengths)
    verdict = 'PASS' if spread <= SPREAD_ALLOWED else 'FAIL'
    traced = f' of the {len(lengths)} traced chains' if len(lengths) < width else ''
    print(f'lengths{traced}: max {max(lengths)}, min {min(lengths)}, max/min {max(lengths) / max(min(lengths), 1):.4f}, '
          f'spread {100 * spread:.2f}% of the longest ({100 * SPREAD_ALLOWED:g}% allowed)  {verdict}')
    if verdict != 'PASS':
        failures.append('chain length spread')
    if summary['unscanned_count']:
        print(f'{summary["unscanned_count"]} flops on no chain, such as ' + ', '.join(summary['unscanned'][:5]))
        failures.append('flops on no chain')
    print(f'{sum(lengths)} flops on {len(lengths)} chains, {bits} bits shifted through each in {cycles} cycles')
    if failures:
        print('SCAN FAIL: ' + ', '.join(failures))
        return 1
    print('SCAN PASS')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('prepare')
    first.add_argument('--liberty', nargs='+', required=True)
    first.add_argument('--netlist', nargs='+', required=True)
    first.add_argument('--top', required=True)
    first.add_argument('--build', required=True)
    first.add_argument('--blackbox', nargs='*')
    first.add_argument('--seed', type=int, default=1)
    second = commands.add_parser('check')
    second.add_argument('--build', required=True)
    args = parser.parse_args()
    if args.command == 'prepare':
        prepare(args)
        return 0
    return check(args)


if __name__ == '__main__':
    sys.exit(main())
