#!/usr/bin/env python3
"""Pattern files of the replay bench from the stuck-at pattern list of the fault simulator."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'patterns'))
from patterns import CHAINS, MAX_CYCLES, SCAN_TIMING, Chain, PatternSet  # noqa: E402

RESETS = ('rst_n', 'hresetn', 'trst_n')
SHIFT = (True, 1, 1)
SETTLE = (False, 1, 1)
# vectors after the load as (pulse, scan_en, resets); the event vector is the one whose pulse or reset changes
# the flops
PROCEDURES = {'capture': [(False, 0, 1), (True, 0, 1), (False, 1, 1)],
              'reset': [(False, 1, 0), (False, 1, 1)]}
EVENT = {'capture': 1, 'reset': 0}


def fail(message):
    sys.exit(f'ATPG PATTERNS FAIL: {message}')


class Pattern:
    def __init__(self, index, kind):
        self.index = index
        self.kind = kind
        self.load = {}
        self.unload = {}


def read_list(path, summary):
    chains = summary['chains']
    flops = [[phase in ('rise', 'fall') for phase in chain['phases']] for chain in chains]
    declared = None
    counts = {}
    patterns = []
    ended = False

    def complete(pattern):
        for kind, lines in (('load', pattern.load), ('unload', pattern.unload)):
            missing = [str(chain) for chain in range(CHAINS) if chain not in lines]
            if missing:
                fail(f'{path}: pattern {pattern.index} has no {kind} line for chain ' + ', '.join(missing))

    if not os.path.exists(path):
        fail(f'{path} not found')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split('#')[0].strip()
            if not text:
                continue
            where = f'{path}:{number}'
            if ended:
                fail(f'{where}: text after end')
            words = text.split()
            keyword = words[0]
            try:
                if keyword == 'chains' and len(words) == 2:
                    declared = int(words[1])
                    if declared != CHAINS or declared != len(chains):
                        fail(f'{where}: {declared} chains, the design has {len(chains)}')
                elif keyword == 'chain' and len(words) == 3:
                    chain, count = int(words[1]), int(words[2])
                    if not 0 <= chain < len(chains) or count != len(chains[chain]['members']):
                        fail(f'{where}: chain {chain} of {count} members does not match the traced chains')
                    counts[chain] = count
                elif keyword == 'pattern' and len(words) == 3:
                    if declared is None or len(counts) != CHAINS:
                        fail(f'{where}: pattern before the chains are declared')
                    if patterns:
                        complete(patterns[-1])
                    index = int(words[1])
                    if words[2] not in PROCEDURES:
                        fail(f'{where}: pattern kind {words[2]} is neither capture nor reset')
                    if patterns and index <= patterns[-1].index:
                        fail(f'{where}: pattern {index} after pattern {patterns[-1].index}')
                    patterns.append(Pattern(index, words[2]))
                elif keyword in ('load', 'unload') and len(words) == 3:
                    if not patterns:
                        fail(f'{where}: {keyword} before the first pattern')
                    chain, values = int(words[1]), words[2]
                    lines = getattr(patterns[-1], keyword)
                    if not 0 <= chain < CHAINS or chain in lines:
                        fail(f'{where}: chain {chain} is out of range or repeated')
                    if len(values) != len(flops[chain]):
                        fail(f'{where}: {len(values)} values for the {len(flops[chain])} members of chain {chain}')
                    allowed = '01' if keyword == 'load' else '01X'
                    for position, (value, flop) in enumerate(zip(values, flops[chain])):
                        if (flop and value not in allowed) or (not flop and value != '-'):
                            member = chains[chain]['members'][position]
                            fail(f'{where}: "{value}" for member {position} ({member}) of chain {chain}')
                    lines[chain] = values
                elif keyword == 'end' and len(words) == 1:
                    ended = True
                else:
                    fail(f'{where}: line not understood: {text[:80]}')
            except ValueError:
                fail(f'{where}: line not understood: {text[:80]}')
    if not ended:
        fail(f'{path}: no end line')
    if not patterns:
        fail(f'{path}: no pattern')
    complete(patterns[-1])
    return patterns


def shift_maps(summary):
    """Where each load bit enters and what each strobe reads, from the chain model run on three patterns
    (capture, reset, capture) with every scan_in bit and every captured value as a symbol. A source is 'X',
    ('in', d) for the scan_in bit d vectors away, or ('cap', q, i) for member i of pattern q relative to the
    pattern being loaded."""
    longest = max(chain['length'] for chain in summary['chains'])
    kinds = ['capture', 'reset', 'capture']
    steps = [('settle', 0, 0, SETTLE)]
    starts = []
    for number, kind in enumerate(kinds):
        starts.append(len(steps))
        steps += [('shift', number, offset, SHIFT) for offset in range(longest)]
        steps += [(kind, number, offset, vector) for offset, vector in enumerate(PROCEDURES[kind])]
    starts.append(len(steps))
    steps += [('shift', len(kinds), offset, SHIFT) for offset in range(longest)]

    maps = []
    for chain in summary['chains']:
        phases = chain['phases']
        flops = [position for position, phase in enumerate(phases) if phase in ('rise', 'fall')]
        model = Chain(phases, [False] * len(phases), SCAN_TIMING)
        model.scan_en, model.scan_in = 1, ('in', 0)
        loads = []
        windows = {}
        for number, (role, pattern, offset, (pulse, scan_en, resets)) in enumerate(steps):
            event = role in PROCEDURES and offset == EVENT[role]
            if event:
                loads.append([model.values[position] for position in flops])
            value = model.cycle(pulse, scan_en, ('in', number))
            if value == 'X':
                source = 'X'
            elif value[0] == 'in':
                source = ('in', value[1] - number)
            else:
                source = ('cap', value[1] - pattern, value[2])
            windows.setdefault((role, pattern), []).append(source)
            if event:
                for position in flops:
                    model.values[position] = ('cap', pattern, position)
                model.ripple()

        where = f'chain {chain["chain"]}'
        offsets = []
        for number, values in enumerate(loads):
            found = []
            for value in values:
                if not (isinstance(value, tuple) and value[0] == 'in' and
                        starts[number] - 1 <= value[1] < starts[number] + longest):
                    fail(f'{where}: the chain model does not load every member from scan_in')
                found.append(value[1] - starts[number])
            offsets.append(found)
        if any(found != offsets[0] for found in offsets):
            fail(f'{where}: the load differs between patterns')
        shift = windows[('shift', 1)]
        if windows[('shift', 2)] != shift or windows[('shift', 3)] != shift:
            fail(f'{where}: the unload differs after a capture and after a reset')
        first = [('X' if source != 'X' and source[0] == 'cap' else source) for source in shift]
        if windows[('shift', 0)] != first:
            fail(f'{where}: the first load reads other than the initial state')
        if windows[('capture', 0)] != windows[('capture', 2)]:
            fail(f'{where}: the capture differs between patterns')
        maps.append({'flops': flops, 'load': offsets[0], 'shift': shift, 'capture': windows[('capture', 0)],
                     'reset': windows[('reset', 1)]})
    return longest, maps


def write_file(path, name, patterns, longest, maps, notes):
    steps = [(SETTLE, None, None, 0, 'scan_en settles')]
    starts = []
    for number, pattern in enumerate(patterns):
        label = f'pattern {pattern.index} load'
        if number:
            label += f', pattern {patterns[number - 1].index} unload'
        starts.append(len(steps))
        steps += [(SHIFT, 'shift', number, offset, label if offset == 0 else None) for offset in range(longest)]
        steps += [(vector, pattern.kind, number, offset, f'pattern {pattern.index} {pattern.kind}' if offset == 0
                   else None) for offset, vector in enumerate(PROCEDURES[pattern.kind])]
    steps += [(SHIFT, 'shift', len(patterns), offset, f'pattern {patterns[-1].index} unload' if offset == 0 else None)
              for offset in range(longest)]
    if len(steps) > MAX_CYCLES:
        fail(f'{path}: {len(steps)} vectors, the replay takes {MAX_CYCLES}')

    # scan_in bits of the loads
    bits = [['0'] * len(steps) for chain in range(CHAINS)]
    for chain, chain_map in enumerate(maps):
        row = bits[chain]
        for number, pattern in enumerate(patterns):
            values = pattern.load[chain]
            for position, offset in zip(chain_map['flops'], chain_map['load']):
                row[starts[number] + offset] = values[position]

    # expected strobes
    counts = {'compared': 0, 'masked': 0}
    expected = [['X'] * len(steps) for chain in range(CHAINS)]
    level = {'0': 'L', '1': 'H', 'X': 'X'}
    for chain, chain_map in enumerate(maps):
        row = expected[chain]
        for number, (vector, role, current, offset, label) in enumerate(steps):
            if role is None:
                continue
            source = chain_map[role][offset]
            if source == 'X':
                continue
            if source[0] == 'in':
                value = bits[chain][number + source[1]]
            else:
                owner = current + source[1]
                if owner < 0:
                    continue
                value = patterns[owner].unload[chain][source[2]]
            row[number] = level[value]
            counts['compared' if value != 'X' else 'masked'] += 1

    pattern_set = PatternSet(name)
    pattern_set.notes = notes + [f'patterns {patterns[0].index} to {patterns[-1].index}, {len(patterns)} in all']
    pattern_set.timing = dict(SCAN_TIMING)
    pattern_set.hold = {'test_mode': 1, 'clk': 0, 'hclk': 0, 'tck': 0, 'tms': 0, 'tdi': 0}
    pattern_set.groups = [('control', ['test_clk', 'scan_en', *RESETS]),
                          ('scan_in', [f'scan_in[{chain}]' for chain in range(CHAINS)]),
                          ('scan_out', [f'scan_out[{chain}]' for chain in range(CHAINS)])]
    for number, ((pulse, scan_en, resets), role, current, offset, label) in enumerate(steps):
        control = ['P' if pulse else '0', str(scan_en)] + [str(resets)] * len(RESETS)
        pattern_set.add(control + [bits[chain][number] for chain in range(CHAINS)] +
                        [expected[chain][number] for chain in range(CHAINS)], label)
    pattern_set.write(path)
    return len(steps), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('patterns', help="the fault simulator's pattern list")
    parser.add_argument('--chains', required=True, help='chains.json of tests/patterns/patterns.py prepare')
    parser.add_argument('--output', required=True, help='folder of the pattern files')
    parser.add_argument('--name', default='atpg')
    parser.add_argument('--per-file', type=int, default=0, help='most patterns in a file; 0 fills to the limit')
    parser.add_argument('--single', type=int, nargs='+', help='one file for each of these patterns alone')
    args = parser.parse_args()

    if not os.path.exists(args.chains):
        fail(f'{args.chains} not found')
    with open(args.chains) as handle:
        summary = json.load(handle)
    patterns = read_list(args.patterns, summary)
    longest, maps = shift_maps(summary)

    # masked flops with a known unload are compared as the list gives them
    unknown = [chain['unknown'] for chain in summary['chains']]
    known_masked = sum(1 for pattern in patterns for chain in range(CHAINS)
                       for position, value in enumerate(pattern.unload[chain])
                       if unknown[chain][position] and value in '01')

    if args.single:
        by_index = {pattern.index: pattern for pattern in patterns}
        missing = [str(index) for index in args.single if index not in by_index]
        if missing:
            fail(f'{args.patterns} has no pattern ' + ', '.join(missing))
        groups = [[by_index[index]] for index in args.single]
        names = [f'pattern_{index}' for index in args.single]
    else:
        groups = [[]]
        size = 1 + longest
        for pattern in patterns:
            block = longest + len(PROCEDURES[pattern.kind])
            if groups[-1] and (size + block > MAX_CYCLES or len(groups[-1]) == args.per_file):
                groups.append([])
                size = 1 + longest
            groups[-1].append(pattern)
            size += block
        names = [f'{args.name}_{number:03d}' for number in range(len(groups))]

    os.makedirs(args.output, exist_ok=True)
    notes = [f'written by tests/atpg/write_pat.py from {os.path.abspath(args.patterns)}',
             'netlists ' + ' and '.join(summary['netlists'])]
    index = []
    total = {'vectors': 0, 'compared': 0, 'masked': 0}
    for name, group in zip(names, groups):
        path = os.path.join(args.output, f'{name}.pat')
        vectors, counts = write_file(path, name, group, longest, maps, notes)
        index.append({'file': f'{name}.pat', 'patterns': [pattern.index for pattern in group], 'vectors': vectors,
                      'compared': counts['compared']})
        total['vectors'] += vectors
        total['compared'] += counts['compared']
        total['masked'] += counts['masked']
    with open(os.path.join(args.output, 'files.json'), 'w') as handle:
        json.dump({'list': os.path.abspath(args.patterns), 'files': index, **total}, handle, indent=1)

    written = [pattern for group in groups for pattern in group]
    kinds = {kind: sum(1 for pattern in written if pattern.kind == kind) for kind in PROCEDURES}
    print(f'{len(written)} patterns ({kinds["capture"]} capture, {kinds["reset"]} reset) in {len(groups)} files, '
          f'{total["vectors"]} vectors, {total["vectors"] * SCAN_TIMING["period"] / 1e6:.3f} ms at 25 MHz')
    if not args.single:
        sequence = 1 + longest + sum(longest + len(PROCEDURES[pattern.kind]) for pattern in patterns)
        print(f'as one sequence {sequence} vectors, {sequence * SCAN_TIMING["period"] / 1e6:.3f} ms at 25 MHz')
    print(f'{total["compared"]} strobes compared, {total["masked"]} not compared where the list gives X')
    if known_masked:
        print(f'note: the list gives {known_masked} unload values of masked flops, compared as given')
    return 0


if __name__ == '__main__':
    sys.exit(main())
