#!/usr/bin/env python3
"""Copies of the final netlists in which every stuck-at fault of a sample can be selected at run time with
+fault=K, and the sample's sites as sites.json."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scan'))
from liberty_models import read_cells  # noqa: E402

TOP = 'crdsa_sic'
PARTITION = 'sic_carrier'
HEADER = re.compile(r'^[ \t]*([A-Za-z_][\w$]*)[ \t]+(?:#\(.*?\)[ \t]+)?(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(', re.M)


def fail(message):
    sys.exit(f'FAULT INJECTION FAIL: {message}')


def read_sample(path):
    if not os.path.exists(path):
        fail(f'{path} not found')
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split('#')[0].strip()
            if not text:
                continue
            words = text.split()
            if (len(words) != 5 or words[2] not in ('0', '1') or not words[3].isdigit() or
                    words[4] not in ('detected', 'undetected')):
                fail(f'{path}:{number}: line not understood: {text[:80]}')
            lines.append({'line': number, 'path': words[0], 'pin': words[1], 'value': int(words[2]),
                          'pattern': int(words[3]), 'claim': words[4]})
    if not lines:
        fail(f'{path}: no fault')
    return lines


def connection_end(text, start):
    """End of the expression that starts at start, at its closing parenthesis; escaped names run to a space."""
    depth = 0
    position = start
    while position < len(text):
        character = text[position]
        if character == '\\':
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if character == '(':
            depth += 1
        elif character == ')':
            if depth == 0:
                return position
            depth -= 1
        elif character == ';':
            break
        position += 1
    return None


def instances(text):
    """Instance name to (cell, start of its statement, end of its statement) in one netlist file."""
    found = {}
    for match in HEADER.finditer(text):
        end = text.find(';', match.end())
        name = match.group(2).lstrip('\\')
        found[name] = (match.group(1), match.start(), end)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sample', required=True)
    parser.add_argument('--netlist', nargs=2, required=True, metavar=('TOP', 'PARTITION'))
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    cells = read_cells(args.liberty)
    sample = read_sample(args.sample)
    texts = {}
    for module, path in zip((TOP, PARTITION), args.netlist):
        if not os.path.exists(path):
            fail(f'{path} not found')
        texts[module] = open(path).read()
        if not re.search(rf'^module {module}\b', texts[module], re.M):
            fail(f'{path} has no module {module}')
    found = {module: instances(text) for module, text in texts.items()}
    partitions = sorted(name for name, (cell, start, end) in found[TOP].items() if cell == PARTITION)
    if not partitions:
        fail(f'{TOP} has no instance of {PARTITION}')

    # sites: one for every distinct instance pin and stuck value
    sites = []
    numbers = {}
    for item in sample:
        key = (item['path'], item['pin'], item['value'])
        if key in numbers:
            item['site'] = numbers[key]
            continue
        head, _, rest = item['path'].partition('/')
        if item['path'] in found[TOP] and head in partitions and rest in found[PARTITION]:
            fail(f'{args.sample}:{item["line"]}: {item["path"]} names a cell of the top and of {head}')
        if item['path'] in found[TOP]:
            module, name, instance = TOP, item['path'], None
        elif head in partitions and rest in found[PARTITION]:
            module, name, instance = PARTITION, rest, partitions.index(head)
        else:
            fail(f'{args.sample}:{item["line"]}: no cell instance {item["path"]}')
        cell = found[module][name][0]
        library = cells.get(cell)
        if library is None:
            fail(f'{args.sample}:{item["line"]}: {item["path"]} is a {cell}, not a standard cell')
        if item['pin'] in library.inputs:
            direction = 'input'
        elif item['pin'] in library.outputs:
            direction = 'output'
        else:
            fail(f'{args.sample}:{item["line"]}: {cell} has no input or output pin {item["pin"]}')
        numbers[key] = len(sites)
        item['site'] = len(sites)
        sites.append({'site': len(sites), 'path': item['path'], 'pin': item['pin'], 'value': item['value'],
                      'module': module, 'name': name, 'instance': instance, 'cell': cell, 'direction': direction})

    # edits of each instance pin, applied from the end of the file
    pins = {}
    for site in sites:
        pins.setdefault((site['module'], site['name'], site['pin']), []).append(site)
    edits = {TOP: [], PARTITION: []}
    for (module, name, pin), group in pins.items():
        text = texts[module]
        cell, start, end = found[module][name]
        match = re.search(rf'\.{re.escape(pin)}\s*\(', text[start:end])
        conditions = []
        for site in group:
            condition = f'fault_pkg::selected == {site["site"]}'
            if module == PARTITION:
                condition += f' && FAULT_INSTANCE == {site["instance"]}'
            conditions.append(f"({condition}) ? 1'b{site['value']} : ")
        if match is None:
            for site in group:
                site['connection'] = None
            continue
        first = start + match.end()
        last = connection_end(text, first)
        if last is None:
            fail(f'{name}: the connection of pin {pin} is not understood')
        net = text[first:last].strip()
        for site in group:
            site['connection'] = net
        if not net:
            continue
        if group[0]['direction'] == 'input':
            edits[module].append((first, last, ''.join(conditions) + f'({text[first:last]})'))
        else:
            stem = f'fault_stem_{group[0]["site"]}'
            edits[module].append((first, last, stem))
            edits[module].append((start, start, f' wire {stem};\n'))
            edits[module].append((end + 1, end + 1, f'\n assign {net} = {"".join(conditions)}{stem};'))

    # the instance number of each partition and the selection from the plusarg
    top_text = texts[TOP]
    for number, name in enumerate(partitions):
        cell, start, end = found[TOP][name]
        header = HEADER.match(top_text, start)
        edits[TOP].append((header.start(1), header.end(1), f'{PARTITION} #(.FAULT_INSTANCE({number}))'))
    module_end = top_text.index('endmodule', re.search(rf'^module {TOP}\b', top_text, re.M).start())
    # single statements, which the netlist reader of the replay model takes
    edits[TOP].append((module_end, module_end,
                       ' initial if (!$value$plusargs("fault=%d", fault_pkg::selected)) $fatal(1, "no +fault");\n'
                       ' initial if (fault_pkg::selected >= 0) $display("FAULT %0d selected", fault_pkg::selected);\n'))
    partition_text = texts[PARTITION]
    header = re.search(rf'^module {PARTITION}\s*\(', partition_text, re.M)
    edits[PARTITION].append((header.start(), header.end(),
                             f'module {PARTITION} #(parameter int FAULT_INSTANCE = 0) ('))

    os.makedirs(args.output, exist_ok=True)
    written = []
    for module, text in texts.items():
        for first, last, replacement in sorted(edits[module], key=lambda edit: (edit[0], edit[1]), reverse=True):
            text = text[:first] + replacement + text[last:]
        if module == TOP:
            text = 'package fault_pkg;\n  int selected = -1;\nendpackage\n\n' + text
        path = os.path.join(args.output, f'{module}.v')
        with open(path, 'w') as handle:
            handle.write(text)
        written.append(path)
    with open(os.path.join(args.output, 'sites.json'), 'w') as handle:
        json.dump({'sample': os.path.abspath(args.sample), 'netlists': [os.path.abspath(path) for path in args.netlist],
                   'sites': sites, 'lines': sample}, handle, indent=1)
    unconnected = sum(1 for site in sites if not site['connection'])
    print(f'{len(sites)} fault sites from {len(sample)} sample lines, {unconnected} on unconnected pins, '
          f'written to {" and ".join(written)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
