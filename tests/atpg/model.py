#!/usr/bin/env python3
"""Flat stuck-at fault model of crdsa_sic for the fault simulator: the capture view and the fault list."""

import argparse
import hashlib
import json
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, '..', 'scan'))
sys.path.insert(0, os.path.join(here, '..', 'patterns'))
from liberty_models import read_cells  # noqa: E402
from scan_chains import Design, parse_netlist, port_bits, sampling_phase, trace  # noqa: E402

CLOCK_PORTS = ('test_clk', 'clk', 'hclk', 'tck')
TEST_CLOCK = 'test_clk'
RESET_PORTS = ('rst_n', 'hresetn', 'trst_n')
MACRO_OUTPUT = 'A_DOUT'
PHYSICAL = re.compile(r'^sg13g2_(fill|decap|antenna|sighold)')


def fail(message):
    sys.exit(f'FAULT MODEL FAIL: {message}')


# liberty functions as postfix programs

def postfix(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return primary() + ['!']
        if token == '(':
            code = either()
            if take() != ')':
                raise ValueError(text)
        elif token in ('0', '1'):
            code = ['c' + token]
        elif token in inputs:
            code = [f'i{inputs.index(token)}']
        else:
            raise ValueError(f'{text}: {token}')
        while peek() == "'":
            take()
            code = code + ['!']
        return code

    def product():
        code = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            code = code + primary() + ['&']
        return code

    def exclusive():
        code = product()
        while peek() == '^':
            take()
            code = code + product() + ['^']
        return code

    def either():
        code = exclusive()
        while peek() in ('+', '|'):
            take()
            code = code + exclusive() + ['|']
        return code

    code = either()
    if position != len(tokens):
        raise ValueError(text)
    return code


class Model:
    def __init__(self):
        self.nets = {}
        self.net_names = []
        self.types = {}
        self.gates = []
        self.flops = []
        self.sources = []
        self.observed = []
        self.clock_checks = []
        self.faults = []

    def net(self, node):
        if node not in self.nets:
            self.nets[node] = len(self.net_names)
            self.net_names.append(node)
        return self.nets[node]

    def new_net(self, name):
        return self.net(f'{name}#')

    def gate_type(self, name, code, width):
        if name not in self.types:
            self.types[name] = (len(self.types), width, code)
        return self.types[name][0]


def build(args):
    cells = read_cells(args.liberty)
    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        fail(f'module {args.top} is not in {" ".join(args.netlist)}')
    design = Design(modules, args.top, cells)
    missing = sorted(name for name in design.unknown if name not in args.blackbox)
    if missing:
        fail('no Liberty view of ' + ', '.join(missing))
    top = design.top
    leaves = design.leaves
    find = design.find
    for port in (TEST_CLOCK, 'scan_in', 'scan_out', 'scan_en', 'test_mode'):
        if port not in top.directions:
            fail(f'{args.top} has no port {port}')
    chain_count = len(port_bits(top, 'scan_in'))
    design.port_nodes = {find(bit): bit for bit in port_bits(top, 'scan_out')}

    # chains, in the order of the pattern files
    chains = []
    for index in range(chain_count):
        chain = trace(design, index, chain_count)
        if chain['error']:
            fail(f'chain {index} {chain["error"]}')
        chain['phases'] = [sampling_phase(design, number, TEST_CLOCK) for number in chain['numbers']]
        chains.append(chain)
    flop_order = []
    for chain in chains:
        for number, phase in zip(chain['numbers'], chain['phases']):
            if phase in ('rise', 'fall'):
                flop_order.append((number, chain['chain'], phase))
    on_chain = {number for number, _, _ in flop_order}
    for number, (cell, path, pins) in enumerate(leaves):
        library = cells.get(cell)
        if library is not None and library.ff is not None and number not in on_chain:
            fail(f'flop {path} is on no chain')

    # clock network from the clock ports: buffers, inverters, multiplexers and clock gates
    clock_nets = {}
    clock_cells = {}
    pending = [(find(port), port) for port in CLOCK_PORTS if port in top.directions]
    sinks = {}
    while pending:
        node, origin = pending.pop()
        if node in clock_nets and origin in clock_nets[node]:
            continue
        clock_nets.setdefault(node, set()).add(origin)
        for number, pin in design.loads.get(node, []):
            cell, path, pins = leaves[number]
            library = cells.get(cell)
            if library is None:
                sinks.setdefault(number, set()).add((pin, origin))
                continue
            if library.ff is not None or library.latch is not None:
                sinks.setdefault(number, set()).add((pin, origin))
                continue
            if library.gating:
                if pin != library.gating_pins['clock_gate_clock_pin']:
                    fail(f'clock {origin} reaches the enable of {path}')
                clock_cells.setdefault(number, set()).add((pin, origin))
                pending.append((find(pins[library.gating_pins['clock_gate_out_pin']]), origin))
                continue
            if library.single_input_function() or cell.startswith('sg13g2_mux2'):
                if cell.startswith('sg13g2_mux2') and pin == 'S':
                    fail(f'clock {origin} reaches the select of {path}')
                clock_cells.setdefault(number, set()).add((pin, origin))
                if pins.get(library.outputs[0]) is not None:
                    pending.append((find(pins[library.outputs[0]]), origin))
                continue
            fail(f'clock {origin} reaches {cell} {path} pin {pin}')

    model = Model()
    flop_index = {}
    for position, (number, chain, phase) in enumerate(flop_order):
        flop_index[number] = position

    # clock of every flop: gate enable and whether the test clock reaches it
    gate_enable = {}
    for number in clock_cells:
        cell, path, pins = leaves[number]
        library = cells[cell]
        if library.gating:
            code = postfix('GATE+SCE', ['GATE', 'SCE'])
            kind = model.gate_type('clock_gate_enable', code, 2)
            output = model.new_net(path + '/enable')
            gate = len(model.gates)
            model.gates.append((kind, output, [model.net(find(pins['GATE'])), model.net(find(pins['SCE']))], number))
            gate_enable[number] = (gate, output)

    def clock_path(node):
        """gates, multiplexers and inverters between a clock pin and the ports"""
        path = []
        node = find(node)
        for depth in range(400):
            if node not in design.drivers:
                return path, node
            driver, pin = design.drivers[node][0]
            cell, instance, pins = leaves[driver]
            library = cells[cell]
            path.append(driver)
            if library.gating:
                node = find(pins[library.gating_pins['clock_gate_clock_pin']])
            elif cell.startswith('sg13g2_mux2'):
                test_pins = [pin for pin in ('A0', 'A1') if TEST_CLOCK in clock_nets.get(find(pins[pin]), ())]
                if not test_pins:
                    return path, node
                node = find(pins[test_pins[0]])
            else:
                node = find(pins[library.inputs[0]])
        fail(f'clock path too long at {node}')

    # sources: ports
    port_values = {}
    for port in top.ports:
        if top.directions[port] != 'input':
            continue
        for bit in port_bits(top, port):
            if port in CLOCK_PORTS:
                continue
            if port == 'test_mode':
                values = ('1', '1', '1')
            elif port == 'scan_en':
                values = ('0', '1', '1')
            elif port in RESET_PORTS:
                values = ('1', '1', '0')
            elif port == 'scan_in':
                values = ('0', 'P', '0')
            else:
                values = ('0', '0', '0')
            port_values[find(bit)] = (bit, values)
    for node, (bit, values) in sorted(port_values.items(), key=lambda item: item[1][0]):
        model.sources.append(('port', model.net(node), values, bit))

    # observed outputs: the scan outputs, read at every strobe; the functional outputs only in the redundancy proof
    for port in top.ports:
        if top.directions[port] != 'output':
            continue
        for bit in port_bits(top, port):
            model.observed.append((model.net(find(bit)), bit, 1 if port == 'scan_out' else 0))

    # cells of the capture view
    macro_outputs = 0
    for number, (cell, path, pins) in enumerate(leaves):
        library = cells.get(cell)
        if library is None:
            for pin, node in sorted(pins.items()):
                if node is None:
                    continue
                if pin.startswith(MACRO_OUTPUT):
                    model.sources.append(('macro', model.net(find(node)), ('X', 'X', 'X'), f'{path}/{pin}'))
                    macro_outputs += 1
                elif find(node) not in clock_nets:
                    model.observed.append((model.net(find(node)), f'{path}/{pin}', 0))
            continue
        if PHYSICAL.match(cell) or number in clock_cells or number in flop_index:
            continue
        if library.latch is not None:
            data = library.latch['data_in'].strip('"')
            clear = library.latch.get('clear', '').strip('"').replace(' ', '')
            output = [pin for pin in library.outputs if pins.get(pin)]
            if clear != '!RESET_B' or len(output) != 1:
                fail(f'latch {cell} not understood')
            kind = model.gate_type(cell, ['i0', 'i1', '&'], 2)
            model.gates.append((kind, model.net(find(pins[output[0]])),
                                [model.net(find(pins[data])), model.net(find(pins['RESET_B']))], number))
            continue
        if library.ff is not None:
            fail(f'flop {path} outside the chains')
        if len(library.outputs) != 1:
            fail(f'{cell} has {len(library.outputs)} outputs')
        output = library.outputs[0]
        try:
            code = postfix(library.functions[output], library.inputs)
        except (KeyError, ValueError, IndexError) as error:
            fail(f'function of {cell} not understood: {error}')
        for pin in library.inputs:
            if pins.get(pin) is None:
                fail(f'{path} pin {pin} is open')
        kind = model.gate_type(cell, code, len(library.inputs))
        target = pins.get(output)
        target = model.net(find(target)) if target is not None else model.new_net(f'{path}/{output}')
        model.gates.append((kind, target, [model.net(find(pins[pin])) for pin in library.inputs], number))

    # flops
    falling = set()
    for position, (number, chain, phase) in enumerate(flop_order):
        cell, path, pins = leaves[number]
        library = cells[cell]
        if library.scan_in != 'SCD' or library.scan_enable != 'SCE' or \
                library.ff.get('clear', '').strip('"').replace(' ', '') != '!RESET_B':
            fail(f'flop {cell} not understood')
        output = [pin for pin in library.outputs if pins.get(pin)]
        outputs = [pin for pin in output if library.functions.get(pin, '').strip() == library.state[0]]
        if len(output) != 1 or len(outputs) != 1:
            fail(f'{path}: one true output expected')
        gates_on_path, _ = clock_path(pins['CLK'])
        enable = -1
        for driver in gates_on_path:
            if driver in gate_enable:
                enable = gate_enable[driver][1]
        if phase == 'fall':
            falling.add(position)
        model.flops.append({'number': number, 'path': path, 'chain': chain, 'phase': phase,
                            'q': model.net(find(pins[outputs[0]])),
                            'pins': [model.net(find(pins[pin])) for pin in ('D', 'SCD', 'SCE', 'RESET_B')],
                            'enable': enable})

    # the falling-edge register takes the flop ahead of it on the first unload pulse, so neither is observed in
    # capture; in shift the falling-edge register is left out and its shift path is credited by the chain test
    for position in falling:
        model.flops[position]['observe'] = (0, 0, 0)
        if position > 0 and model.flops[position - 1]['chain'] == model.flops[position]['chain']:
            model.flops[position - 1]['observe'] = (0, 1, 1)
    for flop in model.flops:
        flop.setdefault('observe', (1, 1, 1))

    # clock multiplexer selects, which the shift must see at the test clock's value
    for number in clock_cells:
        cell, path, pins = leaves[number]
        if not cell.startswith('sg13g2_mux2'):
            continue
        test_pins = [pin for pin in ('A0', 'A1') if TEST_CLOCK in clock_nets.get(find(pins[pin]), ())]
        if len(test_pins) == 1:
            model.clock_checks.append((model.net(find(pins['S'])), 1 if test_pins[0] == 'A1' else 0, number))

    # clock net reach: does a net carry the test clock to a scan flop or lockup latch
    clock_reach = {}

    def reaches_scan(node):
        node = find(node)
        if node in clock_reach:
            return clock_reach[node]
        clock_reach[node] = False
        result = False
        for number, pin in design.loads.get(node, []):
            cell, path, pins = leaves[number]
            library = cells.get(cell)
            if library is None:
                continue
            if number in flop_index or (library.latch is not None and number not in clock_cells):
                result = True
            elif number in clock_cells:
                if cell.startswith('sg13g2_mux2'):
                    test_pins = [p for p in ('A0', 'A1') if TEST_CLOCK in clock_nets.get(find(pins[p]), ())]
                    if pin not in test_pins:
                        continue
                    if reaches_scan(pins['X']):
                        result = True
                elif library.gating:
                    if reaches_scan(pins[library.gating_pins['clock_gate_out_pin']]):
                        result = True
                elif pins.get(library.outputs[0]) is not None and reaches_scan(pins[library.outputs[0]]):
                    result = True
        clock_reach[node] = result
        return result

    write_faults(args, model, design, cells, flop_index, clock_cells, clock_nets, reaches_scan)
    return model, chains, design, macro_outputs


def write_faults(args, model, design, cells, flop_index, clock_cells, clock_nets, reaches_scan):
    """every pin of every standard cell, stuck at 0 and at 1, with its class or its site in the capture view"""
    leaves = design.leaves
    find = design.find
    gate_of = {}
    for gate, (kind, output, inputs, number) in enumerate(model.gates):
        gate_of.setdefault(number, []).append(gate)
    clock_check_of = {number: position for position, (net, value, number) in enumerate(model.clock_checks)}
    tie_value = {}
    for gate, (kind, output, inputs, number) in enumerate(model.gates):
        cell = leaves[number][0]
        if cell == 'sg13g2_tiehi':
            tie_value[output] = 1
        elif cell == 'sg13g2_tielo':
            tie_value[output] = 0
    load_count = {}
    for node, loads in design.loads.items():
        load_count[node] = len(loads)
    observed_nets = {net for net, name, scan in model.observed}

    # where a net's value can be seen: a flop or scan output (F), a macro input (M), a functional output (O)
    fanout = {}
    for gate, (kind, output, inputs, number) in enumerate(model.gates):
        for net in inputs:
            fanout.setdefault(net, []).append(('net', output))
    for flop in model.flops:
        for net in flop['pins']:
            if net >= 0:
                fanout.setdefault(net, []).append(('mark', 'F' if any(flop['observe']) else ''))
    for net, name, scan in model.observed:
        mark = 'F' if scan else ('M' if '/' in name else 'O')
        fanout.setdefault(net, []).append(('mark', mark))
    for net, value, number in model.clock_checks:
        fanout.setdefault(net, []).append(('mark', 'F'))
    reach = {}
    for start in range(len(model.net_names)):
        if start in reach:
            continue
        stack = [(start, 0)]
        while stack:
            net, state = stack.pop()
            if state == 0:
                if net in reach:
                    continue
                reach[net] = None
                stack.append((net, 1))
                for kind, target in fanout.get(net, []):
                    if kind == 'net' and target not in reach:
                        stack.append((target, 0))
            else:
                marks = set()
                for kind, target in fanout.get(net, []):
                    if kind == 'net':
                        marks |= reach.get(target) or set()
                    elif target:
                        marks.add(target)
                reach[net] = marks

    def seen_at(site):
        if site[0] == 'stem':
            marks = reach[site[1]]
        elif site[0] == 'branch':
            marks = reach[model.gates[site[1]][1]]
        else:
            marks = {'F'}
        for mark in 'FMO':
            if mark in marks:
                return mark
        return '-'

    faults = model.faults
    for number, (cell, path, pins) in enumerate(leaves):
        library = cells.get(cell)
        if library is None or PHYSICAL.match(cell):
            continue
        level = path.split('/')[0] if path.startswith('u_part') else 'top'
        for pin in library.inputs + library.outputs:
            node = pins.get(pin)
            is_output = pin in library.outputs
            for value in (0, 1):
                fault = {'path': path, 'pin': pin, 'value': value, 'level': level, 'cell': cell}
                faults.append(fault)
                if node is None:
                    fault['class'] = 'unused'
                    continue
                node = find(node)
                net = model.nets.get(node)
                if net is not None and tie_value.get(net) == value:
                    fault['class'] = 'tied'
                    continue
                if is_output and load_count.get(node, 0) == 0 and net not in observed_nets:
                    fault['class'] = 'unused'
                    continue

                # clock network
                if number in clock_cells:
                    if cell.startswith('sg13g2_mux2') and pin == 'S':
                        if number in clock_check_of:
                            fault['site'] = ('check', clock_check_of[number])
                        else:
                            fault['class'] = 'clock'
                        continue
                    if library.gating and pin in ('GATE', 'SCE'):
                        gate = gate_of[number][0]
                        fault['site'] = ('branch', gate, ['GATE', 'SCE'].index(pin))
                        continue
                    carries_test = TEST_CLOCK in clock_nets.get(node, ())
                    fault['class'] = 'chain test clock' if carries_test and reaches_scan(node) else 'clock'
                    continue
                if number in flop_index:
                    if pin == 'CLK':
                        fault['class'] = 'chain test clock'
                    elif is_output:
                        fault['site'] = ('stem', model.nets[node])
                    else:
                        fault['site'] = ('flop', flop_index[number], ('D', 'SCD', 'SCE', 'RESET_B').index(pin))
                    continue
                if library.latch is not None:
                    if pin == 'GATE_N':
                        # opaque breaks the chain; always transparent changes nothing at zero delay
                        fault['class'] = 'chain test clock' if value == 1 else 'clock'
                        continue
                    if is_output:
                        fault['site'] = ('stem', model.nets[node])
                    else:
                        gate = gate_of[number][0]
                        fault['site'] = ('branch', gate, ['D', 'RESET_B'].index(
                            pin if pin == 'RESET_B' else 'D'))
                    continue
                if is_output:
                    fault['site'] = ('stem', model.nets[node])
                else:
                    gate = gate_of[number][0]
                    fault['site'] = ('branch', gate, library.inputs.index(pin))
    for fault in faults:
        if 'site' in fault:
            fault['seen'] = seen_at(fault['site'])


def digest(paths):
    sha = hashlib.sha1()
    for path in paths:
        with open(path, 'rb') as handle:
            sha.update(hashlib.sha1(handle.read()).hexdigest().encode())
    return sha.hexdigest()


def write(args, model, chains, macro_outputs):
    os.makedirs(args.build, exist_ok=True)
    netlists = digest(args.netlist)
    with open(os.path.join(args.build, 'model.txt'), 'w') as handle:
        handle.write(f'netlists {netlists}\n')
        handle.write(f'nets {len(model.net_names)}\n')
        for name, (kind, width, code) in sorted(model.types.items(), key=lambda item: item[1][0]):
            handle.write(f'type {kind} {name} {width} {" ".join(code)}\n')
        for kind, output, inputs, number in model.gates:
            handle.write(f'gate {kind} {output} {" ".join(map(str, inputs))}\n')
        for kind, net, values, name in model.sources:
            handle.write(f'source {net} {"".join(values)} {name}\n')
        for flop in model.flops:
            observe = ''.join(map(str, flop['observe']))
            handle.write(f'flop {flop["chain"]} {flop["q"]} {" ".join(map(str, flop["pins"]))} {flop["enable"]} '
                         f'{observe}\n')
        for net, name, scan in model.observed:
            handle.write(f'observe {net} {scan} {name}\n')
        for net, value, number in model.clock_checks:
            handle.write(f'check {net} {value}\n')
        simulated = 0
        for number, fault in enumerate(model.faults):
            site = fault.get('site')
            if site is None:
                continue
            simulated += 1
            handle.write(f'fault {number} {site[0]} {" ".join(map(str, site[1:]))} {fault["value"]}\n')
        handle.write('end\n')

    with open(os.path.join(args.build, 'faults.txt'), 'w') as handle:
        handle.write(f'# fault list of crdsa_sic, written by tests/atpg/model.py; netlists {netlists}\n')
        for number, fault in enumerate(model.faults):
            handle.write(f'{number} {fault["level"]} {fault["path"]} {fault["pin"]} {fault["value"]} '
                         f'{fault.get("class", "simulated").replace(" ", "_")} {fault.get("seen", "-")}\n')

    positions = []
    flop_position = {flop['number']: index for index, flop in enumerate(model.flops)}
    for chain in chains:
        positions.append([flop_position.get(number, -1) for number in chain['numbers']])
    summary = {'netlists': netlists, 'chains': [{'chain': chain['chain'], 'members': chain['members'],
                                                 'phases': chain['phases'], 'flops': positions[index]}
                                                for index, chain in enumerate(chains)]}
    with open(os.path.join(args.build, 'chains.json'), 'w') as handle:
        json.dump(summary, handle)

    classes = {}
    for fault in model.faults:
        key = fault.get('class', 'simulated')
        classes[key] = classes.get(key, 0) + 1
    print(f'{len(model.gates)} gates, {len(model.flops)} flops, {len(model.net_names)} nets, '
          f'{macro_outputs} macro outputs, {len(model.clock_checks)} clock selects')
    print(f'{len(model.faults)} faults: ' + ', '.join(f'{key} {count}' for key, count in sorted(classes.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--blackbox', nargs='*', default=[])
    parser.add_argument('--build', required=True)
    parser.add_argument('--top', default='crdsa_sic')
    args = parser.parse_args()
    model, chains, design, macro_outputs = build(args)
    write(args, model, chains, macro_outputs)


if __name__ == '__main__':
    main()
