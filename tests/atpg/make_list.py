#!/usr/bin/env python3
"""Pattern lists in the fault simulator's format for testing the converter and the replay: the patterns of a
released scan set with its expected values, or random loads with an unknown unload."""

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'patterns'))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scan'))
from liberty_models import read_cells  # noqa: E402
from patterns import CHAINS, read_pattern  # noqa: E402
from scan_chains import Design, parse_netlist  # noqa: E402
from write_pat import PROCEDURES, fail, shift_maps  # noqa: E402


def write_list(path, summary, patterns):
    with open(path, 'w') as handle:
        handle.write(f'# written by tests/atpg/make_list.py\nchains {CHAINS}\n')
        for chain in summary['chains']:
            handle.write(f'chain {chain["chain"]} {len(chain["members"])}\n')
        for index, kind, loads, unloads in patterns:
            handle.write(f'pattern {index} {kind}\n')
            for chain in range(CHAINS):
                handle.write(f'load {chain} {"".join(loads[chain])}\n')
            for chain in range(CHAINS):
                handle.write(f'unload {chain} {"".join(unloads[chain])}\n')
        handle.write('end\n')


def blank(summary, fill):
    return [[fill if phase in ('rise', 'fall') else '-' for phase in chain['phases']] for chain in summary['chains']]


def from_set(args, summary, longest, maps):
    released = read_pattern(args.set)
    columns = released.columns()
    inputs = [columns.index(f'scan_in[{chain}]') for chain in range(CHAINS)]
    outputs = [columns.index(f'scan_out[{chain}]') for chain in range(CHAINS)]
    starts = sorted(number for number, label in released.labels.items() if re.match(r'pattern \d+ load', label))
    patterns = []
    for number, start in enumerate(starts[:args.count]):
        loads = blank(summary, '0')
        unloads = blank(summary, 'X')
        after = start + longest + len(PROCEDURES['capture'])
        for chain, chain_map in enumerate(maps):
            for position, offset in zip(chain_map['flops'], chain_map['load']):
                loads[chain][position] = released.vectors[start + offset][inputs[chain]]
            windows = [(start + longest, chain_map['capture'], 0), (after, chain_map['shift'], -1)]
            for first, sources, owner in windows:
                for offset, source in enumerate(sources):
                    if source != 'X' and source[0] == 'cap' and source[1] == owner:
                        level = released.vectors[first + offset][outputs[chain]]
                        unloads[chain][source[2]] = {'L': '0', 'H': '1', 'X': 'X'}[level]
        patterns.append((number, 'capture', loads, unloads))
    return patterns


def random_list(args, summary):
    generator = random.Random(args.seed)
    patterns = []
    for number in range(args.count):
        kind = 'reset' if number in args.reset else 'capture'
        loads = [[str(generator.getrandbits(1)) if value == '0' else value for value in chain]
                 for chain in blank(summary, '0')]
        patterns.append((number, kind, loads, blank(summary, 'X')))
    return patterns


def clean_driver(design, cells, node):
    """The one standard cell that drives a net whose combinational fanout reaches flop D pins alone, so that
    its stuck value matters at the capture edge only."""
    drivers = design.drivers.get(design.find(node), [])
    if len(drivers) != 1:
        return None
    number, pin = drivers[0]
    library = cells.get(design.leaves[number][0])
    if library is None or library.ff is not None or library.latch is not None or library.gating:
        return None
    pending = [node]
    seen = set()
    while pending:
        net = design.find(pending.pop())
        if net in seen:
            continue
        seen.add(net)
        for load, load_pin in design.loads.get(net, []):
            cell, path, pins = design.leaves[load]
            load_library = cells.get(cell)
            if load_library is None:
                continue
            if load_library.ff is not None:
                if load_pin != 'D':
                    return None
            elif load_library.latch is not None or load_library.gating:
                return None
            else:
                pending += [pins[output] for output in load_library.outputs if pins.get(output)]
    return number, pin


def gated(design, cells, node):
    for depth in range(100):
        drivers = design.drivers.get(design.find(node), [])
        if not drivers:
            return False
        cell, path, pins = design.leaves[drivers[0][0]]
        library = cells.get(cell)
        if library is None or library.gating:
            return True
        if library.single_input_function():
            node = pins[library.inputs[0]]
        elif cell.startswith('sg13g2_mux2'):
            node = pins['A1']
        else:
            return False
    return True


def write_sample(args, summary, patterns):
    """Faults whose verdict follows from the captured values alone: the D pin of an observed flop and the
    output that drives it, each stuck at the captured value (undetected) and at its inverse (detected, and at
    the D pin seen at that flop alone), and a tie cell stuck at its own level."""
    cells = read_cells(args.liberty)
    design = Design(parse_netlist(summary['netlists']), 'crdsa_sic', cells)
    numbers = {path: number for number, (cell, path, pins) in enumerate(design.leaves)}
    generator = random.Random(args.seed)
    lines = []
    expected = []
    for index, kind, loads, unloads in patterns[:2]:
        chosen = {}
        for chain, values in enumerate(unloads):
            phases = summary['chains'][chain]['phases']
            tail = max(position for position, phase in enumerate(phases) if phase in ('rise', 'fall'))
            for position, value in enumerate(values):
                member = summary['chains'][chain]['members'][position]
                head = member.split('/')[0] if member.startswith('u_part') else 'top'
                if value in '01' and phases[position] == 'rise' and position != tail:
                    chosen.setdefault(head, []).append((member, int(value)))
        for head in sorted(chosen):
            candidates = list(chosen[head])
            generator.shuffle(candidates)
            count = 0
            for member, value in candidates:
                cell, path, pins = design.leaves[numbers[member]]
                found = clean_driver(design, cells, pins['D'])
                if found is None or gated(design, cells, pins['CLK']):
                    continue
                driver, pin = found
                lines += [f'{member} D {1 - value} {index} detected', f'{member} D {value} {index} undetected',
                          f'{design.leaves[driver][1]} {pin} {1 - value} {index} detected',
                          f'{design.leaves[driver][1]} {pin} {value} {index} undetected']
                expected += [1, 0, None, 0]
                count += 1
                if count == args.faults:
                    break
        ties = [path for cell, path, pins in design.leaves if cell == 'sg13g2_tiehi' and path.startswith('u_part2/')]
        lines.append(f'{ties[0]} L_HI 1 {index} undetected')
        expected.append(0)
    with open(args.sample, 'w') as handle:
        handle.write('# written by tests/atpg/make_list.py\n' + '\n'.join(lines) + '\n')
    with open(os.path.splitext(args.sample)[0] + '.counts.json', 'w') as handle:
        json.dump(expected, handle)
    print(f'{len(lines)} sample faults written to {args.sample}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--count', type=int, default=2)
    parser.add_argument('--set', help='a released scan set with expected values, such as capture.pat')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--reset', type=int, nargs='*', default=[], help='random patterns that are reset patterns')
    parser.add_argument('--invert', action='store_true', help='invert the first known unload value')
    parser.add_argument('--sample', help='with --set, a fault sample of the first two patterns')
    parser.add_argument('--faults', type=int, default=3, help='flops of each partition instance and the top')
    parser.add_argument('--liberty', nargs='+')
    args = parser.parse_args()
    with open(args.chains) as handle:
        summary = json.load(handle)
    if args.set:
        longest, maps = shift_maps(summary)
        patterns = from_set(args, summary, longest, maps)
        if not patterns:
            fail(f'{args.set} has no pattern load')
    else:
        patterns = random_list(args, summary)
    if args.invert:
        index, kind, loads, unloads = patterns[0]
        found = next(((chain, position) for chain in range(CHAINS)
                      for position, value in enumerate(unloads[chain]) if value in '01'), None)
        if found is None:
            fail('no known unload value to invert')
        chain, position = found
        unloads[chain][position] = '1' if unloads[chain][position] == '0' else '0'
        print(f'pattern {index}: unload of chain {chain} member {position} inverted')
    write_list(args.output, summary, patterns)
    print(f'{len(patterns)} patterns written to {args.output}')
    if args.sample:
        if not args.set or not args.liberty:
            fail('a sample needs --set and --liberty')
        write_sample(args, summary, patterns)
    return 0


if __name__ == '__main__':
    sys.exit(main())
