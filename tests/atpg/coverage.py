#!/usr/bin/env python3
"""Stuck-at coverage of crdsa_sic from the fault list and the grader's result; pattern list and grader sample."""

import argparse
import json
import os
import random
import sys

DETECTED = {'detected_capture': 'capture patterns', 'detected_reset': 'reset pattern',
            'detected_chain_test': 'chain test, simulated', 'chain_test_clock': 'chain test, clock credit'}
EXCLUDED = {'tied': 'tied', 'unused': 'unused', 'redundant': 'proved redundant'}
UNDETECTED = ('possibly detected, chain test', 'possibly detected, capture or reset', 'held by the scan-mode pin values',
              'in front of the macros', 'functional outputs only', 'no observation point', 'blocked by macro data or pin values', 'aborted', 'clock, off the shift path',
              'testable, not detected', 'not classified')


def fail(message):
    sys.exit(f'COVERAGE FAIL: {message}')


def read_faults(path):
    faults = []
    netlists = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if line.startswith('#'):
                if 'netlists' in words:
                    netlists = words[words.index('netlists') + 1]
                continue
            if len(words) != 7:
                fail(f'{path}:{number}: line not understood')
            index, level, instance, pin, value, kind, seen = words[:7]
            if int(index) != len(faults):
                fail(f'{path}:{number}: fault {index} out of order')
            faults.append({'level': level, 'instance': instance, 'pin': pin, 'value': int(value), 'kind': kind,
                           'seen': seen})
    if netlists is None:
        fail(f'{path} names no netlists')
    return faults, netlists


def read_result(path, faults):
    netlists = None
    ended = False
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'netlists':
                netlists = words[1]
                continue
            if words[0] == 'end':
                ended = True
                continue
            if len(words) != 4:
                fail(f'{path}:{number}: line not understood')
            index = int(words[0])
            if index >= len(faults) or faults[index]['kind'] != 'simulated' or 'status' in faults[index]:
                fail(f'{path}:{number}: fault {index} is not a simulated fault of the list, or is given twice')
            faults[index]['status'] = words[1]
            faults[index]['pattern'] = int(words[2])
            faults[index]['held'] = words[3] == '1'
            count += 1
    if not ended:
        fail(f'{path} has no end line')
    missing = sum(1 for fault in faults if fault['kind'] == 'simulated' and 'status' not in fault)
    if missing:
        fail(f'{path} gives no status for {missing} simulated faults')
    return netlists


def classify(fault):
    kind = fault['kind']
    if kind == 'chain_test_clock':
        return 'detected', DETECTED[kind]
    if kind in EXCLUDED:
        return 'excluded', EXCLUDED[kind]
    if kind == 'clock':
        return 'undetected', 'clock, off the shift path'
    if kind != 'simulated':
        fail(f'fault class {kind} not understood')
    status = fault['status']
    if status in DETECTED:
        return 'detected', DETECTED[status]
    if status.startswith('possibly_detected_'):
        return 'undetected', 'possibly detected, ' + ('chain test' if status.endswith('chain_test') else 'capture or reset')
    if status == 'redundant':
        return 'excluded', EXCLUDED['redundant']
    if status == 'aborted':
        return 'undetected', 'aborted'
    if status == 'testable_not_detected':
        return 'undetected', 'testable, not detected'
    if status == 'not_classified':
        return 'undetected', 'not classified'
    if not status.startswith('untestable_in_test_view'):
        fail(f'status {status} not understood')
    if fault['held']:
        return 'undetected', 'held by the scan-mode pin values'
    return 'undetected', {'M': 'in front of the macros', 'O': 'functional outputs only', '-': 'no observation point',
                          'F': 'blocked by macro data or pin values'}[fault['seen']]


def report(args):
    faults, netlists = read_faults(os.path.join(args.build, 'faults.txt'))
    graded = read_result(os.path.join(args.grade, 'result.txt'), faults)
    if graded != netlists:
        fail(f'the grade is of netlists {graded}, the fault list of {netlists}')
    table = {}
    for fault in faults:
        group, name = classify(fault)
        fault['group'] = group
        level = 'top' if fault['level'] == 'top' else 'partitions'
        table.setdefault((group, name), {'top': 0, 'partitions': 0})[level] += 1

    def total(group, level=None):
        return sum(counts[level] if level else counts['top'] + counts['partitions']
                   for (kind, name), counts in table.items() if kind == group)

    lines = [f'stuck-at coverage, netlists {netlists}', '']
    for level in (None, 'top', 'partitions'):
        all_faults = total('detected', level) + total('excluded', level) + total('undetected', level)
        if not all_faults:
            continue
        detected = total('detected', level)
        testable = all_faults - total('excluded', level)
        name = level or 'whole block'
        lines.append(f'{name}: {all_faults} faults, {detected} detected, test coverage {100 * detected / testable:.2f}%, '
                     f'fault coverage {100 * detected / all_faults:.2f}%')
    lines.append('')
    lines.append(f'{"class":<52} {"top":>9} {"partitions":>11} {"block":>9}')
    order = [('detected', name) for name in DETECTED.values()] + [('excluded', name) for name in EXCLUDED.values()] + \
        [('undetected', name) for name in UNDETECTED]
    for key in order:
        counts = table.get(key, {'top': 0, 'partitions': 0})
        lines.append(f'{key[0] + ", " + key[1]:<52} {counts["top"]:>9} {counts["partitions"]:>11} '
                     f'{counts["top"] + counts["partitions"]:>9}')
    unknown = set(table) - set(order)
    if unknown:
        fail(f'classes outside the table: {unknown}')
    text = '\n'.join(lines) + '\n'
    with open(os.path.join(args.grade, 'coverage.txt'), 'w') as handle:
        handle.write(text)
    print(text, end='')
    block_all = len(faults)
    coverage = 100 * total('detected') / (block_all - total('excluded'))
    if args.target is not None and coverage < args.target:
        print(f'COVERAGE MISS: test coverage {coverage:.2f}% is below {args.target}%')
        return 1
    return 0


def known(args):
    """the classes of listed faults against the grade"""
    faults, netlists = read_faults(os.path.join(args.build, 'faults.txt'))
    read_result(os.path.join(args.grade, 'result.txt'), faults)
    index = {(fault['instance'], fault['pin'], fault['value']): fault for fault in faults}
    wrong = 0
    listed = 0
    for number, line in enumerate(open(args.known), 1):
        if not line.strip() or line.startswith('#'):
            continue
        words = line.split(None, 3)
        if len(words) != 4:
            fail(f'{args.known}:{number}: line not understood')
        key = (words[0], words[1], int(words[2]))
        if key not in index:
            fail(f'{args.known}:{number}: no fault {" ".join(words[:3])}')
        group, name = classify(index[key])
        expected = words[3].strip()
        listed += 1
        if f'{group}, {name}' != expected:
            wrong += 1
            print(f'{" ".join(words[:3])}: {group}, {name}, expected {expected}')
    if not listed:
        fail(f'{args.known} lists no fault')
    print(f'{listed} known faults, {wrong} classified otherwise')
    return 1 if wrong else 0


def sample(args):
    """faults the grader calls detected by a capture or reset pattern, and undetected ones, for the replay check"""
    faults, netlists = read_faults(os.path.join(args.build, 'faults.txt'))
    read_result(os.path.join(args.grade, 'result.txt'), faults)
    count = read_expected_count(os.path.join(args.grade, 'expected.txt'))
    generator = random.Random(args.seed)
    detected = [index for index, fault in enumerate(faults) if fault.get('status') in ('detected_capture',
                                                                                       'detected_reset')]
    undetected = [index for index, fault in enumerate(faults)
                  if fault['kind'] == 'simulated' and not fault['status'].startswith(('detected', 'possibly'))
                  and fault['status'] != 'redundant']
    chosen = [(index, 'detected') for index in generator.sample(detected, args.count)] + \
        [(index, 'undetected') for index in generator.sample(undetected, args.count)]
    with open(args.output, 'w') as handle:
        handle.write(f'# grader sample, seed {args.seed}, netlists {netlists}\n')
        for index, verdict in chosen:
            fault = faults[index]
            pattern = fault['pattern'] if verdict == 'detected' else generator.randrange(count)
            handle.write(f'{fault["instance"]} {fault["pin"]} {fault["value"]} {pattern} {verdict}\n')
    print(f'{len(chosen)} faults sampled with seed {args.seed} into {args.output}')
    return 0


def read_expected_count(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith('patterns '):
                return int(line.split()[1])
    fail(f'{path} gives no pattern count')


def pattern_list(args):
    """the grader's patterns and expected values per chain member, lockup latches as '-'"""
    chains = json.load(open(os.path.join(args.build, 'chains.json')))
    flops = sum(1 for chain in chains['chains'] for position in chain['flops'] if position >= 0)
    written = 0
    with open(os.path.join(args.grade, 'expected.txt')) as source, open(args.output, 'w') as handle:
        handle.write('# patterns and expected values of crdsa_sic, written by tests/atpg/coverage.py from the '
                     f'grader\'s expected values; netlists {chains["netlists"]}\n')
        handle.write(f'chains {len(chains["chains"])}\n')
        for chain in chains['chains']:
            handle.write(f'chain {chain["chain"]} {len(chain["members"])}\n')
        ended = False
        for number, line in enumerate(source, 1):
            words = line.split()
            if words[0] == 'netlists':
                if words[1] != chains['netlists']:
                    fail('the expected values are of other netlists than the chain list')
                continue
            if words[0] in ('flops', 'patterns'):
                continue
            if words[0] == 'end':
                ended = True
                break
            if words[0] != 'pattern' or len(words) != 5:
                fail(f'expected values line {number} not understood')
            index, frame, load_hex, unload = int(words[1]), words[2], words[3], words[4]
            if len(unload) != flops or len(load_hex) != (flops + 3) // 4:
                fail(f'expected values line {number} has the wrong length')
            load = []
            for digit in load_hex:
                nibble = int(digit, 16)
                load += [str((nibble >> bit) & 1) for bit in range(4)]
            handle.write(f'pattern {index} {frame}\n')
            for kind, values in (('load', load), ('unload', unload)):
                for chain in chains['chains']:
                    text = ''.join('-' if position < 0 else values[position] for position in chain['flops'])
                    handle.write(f'{kind} {chain["chain"]} {text}\n')
            written += 1
        if not ended:
            fail('the expected values have no end line')
        handle.write('end\n')
    print(f'{written} patterns written to {args.output}')
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('command', choices=('report', 'sample', 'patterns', 'known'))
    parser.add_argument('--build', required=True)
    parser.add_argument('--grade', required=True)
    parser.add_argument('--output')
    parser.add_argument('--seed', type=int, default=20261223)
    parser.add_argument('--count', type=int, default=120)
    parser.add_argument('--target', type=float)
    parser.add_argument('--known')
    args = parser.parse_args()
    if args.command == 'report':
        return report(args)
    if args.command == 'known':
        return known(args)
    if not args.output:
        fail('--output is needed')
    return sample(args) if args.command == 'sample' else pattern_list(args)


if __name__ == '__main__':
    sys.exit(main())
