#!/usr/bin/env python3
"""Parallel replay of stuck-at pattern files on the replay model, fault-free or with one fault selected."""

import argparse
import concurrent.futures
import json
import os
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PATTERNS = os.path.join(HERE, '..', 'patterns', 'patterns.py')
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, '..', 'patterns'))
from inject import read_sample  # noqa: E402
from patterns import SCAN_TIMING  # noqa: E402

VERDICT = re.compile(r'^REPLAY cycles (\d+) compared (\d+) mismatches (\d+)$', re.M)


def fail(message):
    sys.exit(f'ATPG REPLAY FAIL: {message}')


def run(model, pattern, folder, name, seed, timeout, extra=()):
    """One replay; returns its counts and times, or an error text."""
    hex_file = os.path.join(folder, f'{name}.hex')
    result = {'name': name, 'error': None, 'cycles': 0, 'compared': 0, 'mismatches': 0, 'cpu': 0.0, 'wall': 0.0,
              'first': []}
    converted = subprocess.run([sys.executable, PATTERNS, 'vectors', pattern, '--output', hex_file],
                               capture_output=True, text=True)
    if converted.returncode:
        result['error'] = (converted.stdout + converted.stderr).strip().splitlines()[-1]
        return result
    log = os.path.join(folder, f'{name}.log')
    times = os.path.join(folder, f'{name}.time')
    command = ['/usr/bin/time', '-f', '%e %U %S', '-o', times, os.path.join(model, 'obj', 'replay'),
               '+verilator+rand+reset+2', f'+verilator+seed+{seed}', f'+vectors={hex_file}',
               f'+observed={os.path.join(folder, name + ".observed")}', *converted.stdout.split(), *extra]
    with open(log, 'w') as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            result['error'] = f'timed out after {timeout} s'
            return result
    text = open(log).read()
    match = VERDICT.search(text)
    if status or match is None:
        result['error'] = f'exit status {status}, no verdict in {log}'
        return result
    result['cycles'], result['compared'], result['mismatches'] = (int(group) for group in match.groups())
    result['first'] = re.findall(r'^MISMATCH .*$', text, re.M)[:3]
    wall, user, system = (float(word) for word in open(times).read().split()[-3:])
    result['cpu'] = user + system
    result['wall'] = wall
    return result


def run_all(jobs, tasks):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda task: run(*task), tasks))


def files(args):
    index_path = os.path.join(args.patterns, 'files.json')
    if not os.path.exists(index_path):
        fail(f'{index_path} not found')
    with open(index_path) as handle:
        index = json.load(handle)
    os.makedirs(args.folder, exist_ok=True)
    tasks = [(args.model, os.path.join(args.patterns, entry['file']), args.folder, entry['file'][:-4], args.seed,
              args.timeout) for entry in index['files']]
    start = time.time()
    results = run_all(args.jobs, tasks)
    elapsed = time.time() - start

    failed = 0
    print(f'{"file":<16} {"patterns":>8} {"vectors":>8} {"compared":>9} {"mismatches":>10} {"cpu s":>8} '
          f'{"wall s":>8}  verdict')
    for entry, result in zip(index['files'], results):
        problem = result['error']
        if problem is None and result['cycles'] != entry['vectors']:
            problem = f'{result["cycles"]} cycles replayed of {entry["vectors"]}'
        if problem is None and result['compared'] != entry['compared']:
            problem = f'{result["compared"]} bits compared, the file has {entry["compared"]}'
        if problem is None and result['mismatches']:
            problem = 'mismatches'
        verdict = 'PASS' if problem is None else f'FAIL ({problem})'
        failed += problem is not None
        print(f'{entry["file"]:<16} {len(entry["patterns"]):8d} {entry["vectors"]:8d} {result["compared"]:9d} '
              f'{result["mismatches"]:10d} {result["cpu"]:8.1f} {result["wall"]:8.1f}  {verdict}')
        for line in result['first']:
            print(f'  {line}')
    patterns = sum(len(entry['patterns']) for entry in index['files'])
    vectors = sum(entry['vectors'] for entry in index['files'])
    print(f'{len(results)} files, {patterns} patterns, {vectors} vectors '
          f'({vectors * SCAN_TIMING["period"] / 1e6:.2f} ms at 25 MHz), '
          f'{sum(result["compared"] for result in results)} bits compared, '
          f'{sum(result["mismatches"] for result in results)} mismatches')
    cpu = sum(result['cpu'] for result in results)
    wall = sum(result['wall'] for result in results)
    print(f'machine time {cpu:.1f} s CPU, {wall:.1f} s wall summed over the files, {elapsed:.1f} s elapsed at '
          f'{args.jobs} jobs, {vectors / max(wall, 1e-9):.0f} vectors/s a job')
    if failed:
        fail(f'{failed} of {len(results)} files')
    print('ATPG REPLAY PASS')
    return 0


def faults(args):
    if not os.path.exists(args.sites):
        fail(f'{args.sites} not found')
    with open(args.sites) as handle:
        sites = json.load(handle)
    sample = read_sample(args.sample)
    if [(item['path'], item['pin'], item['value'], item['pattern'], item['claim']) for item in sample] != \
            [(item['path'], item['pin'], item['value'], item['pattern'], item['claim']) for item in sites['lines']]:
        fail(f'{args.sites} was written for another sample than {args.sample}')
    sample = sites['lines']
    index_path = os.path.join(args.patterns, 'files.json')
    if not os.path.exists(index_path):
        fail(f'{index_path} not found')
    with open(index_path) as handle:
        compared = {entry['patterns'][0]: entry['compared'] for entry in json.load(handle)['files']}
    os.makedirs(args.folder, exist_ok=True)

    def pattern_file(index):
        path = os.path.join(args.patterns, f'pattern_{index}.pat')
        if index not in compared or not os.path.exists(path):
            fail(f'{path} not found')
        return path

    counts_wanted = [None] * len(sample)
    if args.counts:
        with open(args.counts) as handle:
            counts_wanted = json.load(handle)
        if len(counts_wanted) != len(sample):
            fail(f'{args.counts} has {len(counts_wanted)} counts for {len(sample)} sample lines')

    indices = sorted({item['pattern'] for item in sample})
    tasks = [(args.model, pattern_file(index), args.folder, f'pattern_{index}_free', args.seed, args.timeout,
              ['+fault=-1']) for index in indices]
    tasks += [(args.model, pattern_file(item['pattern']), args.folder, f'line_{item["line"]}', args.seed,
               args.timeout, [f'+fault={item["site"]}']) for item in sample]
    start = time.time()
    results = run_all(args.jobs, tasks)
    elapsed = time.time() - start
    free = dict(zip(indices, results[:len(indices)]))
    lines = results[len(indices):]

    failed = 0
    counts = {}
    print(f'{"fault":<64} {"pin":>5} {"stuck":>5} {"pattern":>7} {"grader":>10} {"mismatches":>10}  verdict')
    for index in indices:
        result = free[index]
        problem = result['error']
        if problem is None and result['compared'] != compared[index]:
            problem = f'{result["compared"]} bits compared, the file has {compared[index]}'
        if problem is None and result['mismatches']:
            problem = 'mismatches without a fault'
        failed += problem is not None
        verdict = 'agree' if problem is None else f'FAIL ({problem})'
        print(f'{"none":<64} {"-":>5} {"-":>5} {index:7d} {"-":>10} {result["mismatches"]:10d}  {verdict}')
    for item, result, wanted in zip(sample, lines, counts_wanted):
        problem = result['error']
        if problem is None and result['compared'] != compared[item['pattern']]:
            problem = f'{result["compared"]} bits compared, the file has {compared[item["pattern"]]}'
        if problem is None:
            seen = 'detected' if result['mismatches'] else 'undetected'
            if seen != item['claim']:
                problem = f'the replay finds it {seen}'
            elif wanted is not None and result['mismatches'] != wanted:
                problem = f'{wanted} mismatches expected'
        failed += problem is not None
        key = (item['claim'], problem is None)
        counts[key] = counts.get(key, 0) + 1
        verdict = 'agree' if problem is None else f'FAIL ({problem})'
        print(f'{item["path"]:<64} {item["pin"]:>5} {item["value"]:5d} {item["pattern"]:7d} {item["claim"]:>10} '
              f'{result["mismatches"]:10d}  {verdict}')
    for claim in ('detected', 'undetected'):
        print(f'{claim}: {counts.get((claim, True), 0)} agree, {counts.get((claim, False), 0)} disagree')
    print(f'{len(indices)} patterns fault-free and {len(sample)} faults replayed in {elapsed:.1f} s at {args.jobs} '
          f'jobs, {sum(result["cpu"] for result in results):.1f} s CPU')
    if failed:
        fail(f'{failed} of {len(results)} replays disagree with the grader or did not run')
    print('GRADER CHECK PASS')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    for name in ('files', 'faults'):
        command = commands.add_parser(name)
        command.add_argument('--model', required=True, help='folder with obj/replay')
        command.add_argument('--patterns', required=True, help='folder of the pattern files and files.json')
        command.add_argument('--folder', required=True, help='folder of the logs')
        command.add_argument('--jobs', type=int, required=True)
        command.add_argument('--seed', type=int, default=13)
        command.add_argument('--timeout', type=float, default=3600)
        if name == 'faults':
            command.add_argument('--sample', required=True)
            command.add_argument('--sites', required=True)
            command.add_argument('--counts', help='JSON list of the exact mismatch count of each line, or null')
    args = parser.parse_args()
    if not os.access(os.path.join(args.model, 'obj', 'replay'), os.X_OK):
        fail(f'no model in {args.model}')
    if not os.access('/usr/bin/time', os.X_OK):
        fail('/usr/bin/time not found')
    return {'files': files, 'faults': faults}[args.command](args)


if __name__ == '__main__':
    sys.exit(main())
