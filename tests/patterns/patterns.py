#!/usr/bin/env python3
"""Production test patterns of crdsa_sic from its final netlists: pattern files, expected values and replay."""

import argparse
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scan'))
from liberty_models import read_cells  # noqa: E402
from scan_chains import Design, legal_copies, parse_netlist, port_bits, sampling_phase, trace  # noqa: E402

CHAINS = 16
MACRO_OUTPUT = 'A_DOUT'
SETS = ('chain', 'capture', 'mbist')

# scan sets: test_clk low in the first half of each 40 ns cycle, outputs strobed just before it rises
SCAN_TIMING = {'period': 40.0, 'rise': 20.0, 'fall': 40.0, 'input': 25.0, 'strobe': 19.0}
# memory BIST: tck rises in mid-cycle, tdo changes on its falling edge at the end of the cycle
TAP_TIMING = {'period': 50.0, 'rise': 25.0, 'fall': 50.0, 'input': 5.0, 'strobe': 20.0}
CORE_PERIOD = 9.52
MBIST_LIMIT = 15000
# the test's length is fixed by March C- on the 1,024-word macros, about 10,300 cycles, so the wait allows 7%
MBIST_WAIT = 11000
IDCODE = 0x1C0D5001
INSTRUCTIONS = {'IDCODE': 0b0001, 'MBIST_CTRL': 0b0010, 'MBIST_STATUS': 0b0011, 'BYPASS': 0b1111}

# bit positions of the replay testbench's vector word
DRIVE_BITS = {f'scan_in[{chain}]': chain for chain in range(CHAINS)}
DRIVE_BITS.update({'tms': 16, 'tdi': 17, 'scan_en': 18, 'test_mode': 19, 'rst_n': 20, 'hresetn': 21, 'trst_n': 22,
                   'test_clk': 23, 'tck': 24, 'hclk': 25, 'clk': 26})
CLOCKS = ('test_clk', 'tck', 'hclk', 'clk')
OUTPUT_BITS = {f'scan_out[{chain}]': chain for chain in range(CHAINS)}
OUTPUT_BITS['tdo'] = 16
EXPECT_OFFSET = 32
MASK_OFFSET = 64
MAX_CYCLES = 1 << 16


def fail(message):
    sys.exit(f'PATTERNS FAIL: {message}')


# pattern files

class PatternSet:
    def __init__(self, name):
        self.name = name
        self.notes = []
        self.timing = {}
        self.free = {}
        self.hold = {}
        self.groups = []
        self.vectors = []
        self.labels = {}

    def columns(self):
        return [pin for group, pins in self.groups for pin in pins]

    def add(self, values, label=None):
        if label:
            self.labels[len(self.vectors)] = label
        self.vectors.append(values)

    def write(self, path):
        with open(path, 'w') as handle:
            for note in self.notes:
                handle.write(f'# {note}\n')
            handle.write(f'set {self.name}\n')
            handle.write('timing ' + ' '.join(f'{key} {value:g}' for key, value in self.timing.items()) + '\n')
            for clock, period in self.free.items():
                handle.write(f'free {clock} {period:g}\n')
            handle.write('hold ' + ' '.join(f'{pin}={value}' for pin, value in self.hold.items()) + '\n')
            for group, pins in self.groups:
                handle.write(f'group {group} ' + ' '.join(pins) + '\n')
            handle.write(f'vectors {len(self.vectors)}\n')
            for number, values in enumerate(self.vectors):
                if number in self.labels:
                    handle.write(f'# {self.labels[number]}\n')
                words = []
                position = 0
                for group, pins in self.groups:
                    words.append(''.join(values[position:position + len(pins)]))
                    position += len(pins)
                handle.write(' '.join(words) + '\n')


def read_pattern(path):
    pattern = PatternSet(None)
    expected_vectors = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith('#'):
                if expected_vectors is None:
                    pattern.notes.append(text[1:].strip())
                else:
                    pattern.labels[len(pattern.vectors)] = text[1:].strip()
                continue
            words = text.split()
            if expected_vectors is not None:
                if len(words) != len(pattern.groups):
                    fail(f'{path}:{number}: {len(words)} words for {len(pattern.groups)} groups')
                values = []
                for word, (group, pins) in zip(words, pattern.groups):
                    if len(word) != len(pins):
                        fail(f'{path}:{number}: group {group} has {len(pins)} pins, not {len(word)}')
                    values += list(word)
                pattern.vectors.append(values)
                continue
            keyword = words[0]
            if keyword == 'set':
                pattern.name = words[1]
            elif keyword == 'timing':
                pattern.timing = {words[index]: float(words[index + 1]) for index in range(1, len(words), 2)}
            elif keyword == 'free':
                pattern.free[words[1]] = float(words[2])
            elif keyword == 'hold':
                for item in words[1:]:
                    pin, value = item.split('=')
                    pattern.hold[pin] = value
            elif keyword == 'group':
                pattern.groups.append((words[1], words[2:]))
            elif keyword == 'vectors':
                expected_vectors = int(words[1])
            else:
                fail(f'{path}:{number}: line not understood: {text}')
    if expected_vectors is None or len(pattern.vectors) != expected_vectors:
        fail(f'{path}: {len(pattern.vectors)} vectors, header says {expected_vectors}')
    for key in ('period', 'rise', 'fall', 'input', 'strobe'):
        if key not in pattern.timing:
            fail(f'{path}: timing has no {key}')
    return pattern


# chain model

class Chain:
    """The shift path of one chain: members in order from scan_in, each sampling on 'rise' or 'fall' or
    transparent while the clock is 'low' or 'high'. Values are 0, 1, 'K' (captured, known only from
    simulation) and 'X' (unknown)."""

    def __init__(self, phases, unknown, timing):
        self.phases = phases
        self.unknown = unknown
        self.values = ['X'] * len(phases)
        self.clock_high = False
        self.scan_en = 1
        self.scan_in = 0
        self.events = [name for time, name in sorted((timing[name], name) for name in ('rise', 'fall', 'input',
                                                                                        'strobe'))]

    def edge(self, phase):
        old = list(self.values)
        for index, member in enumerate(self.phases):
            if member != phase:
                continue
            if self.scan_en:
                self.values[index] = self.scan_in if index == 0 else old[index - 1]
            else:
                self.values[index] = 'X' if self.unknown[index] else 'K'
        self.ripple()

    def ripple(self):
        transparent = 'high' if self.clock_high else 'low'
        for index, member in enumerate(self.phases):
            if member == transparent:
                self.values[index] = self.scan_in if index == 0 else self.values[index - 1]

    def cycle(self, pulse, scan_en, scan_in):
        """One tester cycle, its events in the order of their times; returns the value on scan_out at the
        strobe."""
        strobed = None
        for event in self.events:
            if event == 'strobe':
                strobed = self.values[-1]
            elif event == 'input':
                self.scan_en, self.scan_in = scan_en, scan_in
                self.ripple()
            elif pulse and event == 'rise':
                self.clock_high = True
                self.edge('rise')
            elif pulse and event == 'fall':
                self.clock_high = False
                self.edge('fall')
        return strobed


# netlist analysis

def unknown_members(design, chains, blackboxes):
    """Chain members whose captured value is unknown: the flops that a macro output reaches through logic in
    one cycle, those clocked through a clock gate whose enable it reaches, and the falling-edge flops that such
    a flop reaches before the falling edge."""
    leaves = design.leaves
    cells = design.cells
    start = []
    for cell, path, pins in leaves:
        if cell in blackboxes:
            start += [pins[pin] for pin in pins if pin.startswith(MACRO_OUTPUT) and pins[pin] is not None]
    unknown = set()
    gates = set()
    pending = [design.find(node) for node in start]
    seen = set()

    def forward(pending, seen):
        found = set()
        while pending:
            node = pending.pop()
            if node in seen:
                continue
            seen.add(node)
            for number, pin in design.loads.get(node, []):
                cell, path, pins = leaves[number]
                library = cells.get(cell)
                if library is None:
                    continue
                if library.ff is not None:
                    if pin != library.scan_in:
                        found.add(number)
                elif library.gating:
                    gates.add(number)
                else:
                    pending += [design.find(pins[output]) for output in library.outputs if pins.get(output)]
        return found

    unknown |= forward(pending, seen)

    # flops behind a clock gate with an unknown enable
    pending = []
    for number in gates:
        cell, path, pins = leaves[number]
        output = cells[cell].gating_pins.get('clock_gate_out_pin')
        if pins.get(output):
            pending.append(design.find(pins[output]))
    seen_clock = set()
    while pending:
        node = pending.pop()
        if node in seen_clock:
            continue
        seen_clock.add(node)
        for number, pin in design.loads.get(node, []):
            cell, path, pins = leaves[number]
            library = cells.get(cell)
            if library is None:
                continue
            if library.ff is not None:
                unknown.add(number)
            elif library.latch is None:
                pending += [design.find(pins[output]) for output in library.outputs if pins.get(output)]

    # falling-edge flops see the rising-edge flops' new values
    numbers = [number for chain in chains for number in chain['numbers']]
    phases = [phase for chain in chains for phase in chain['phases']]
    falling = {number for number, phase in zip(numbers, phases) if phase == 'fall'}
    if falling:
        pending = start[:]
        for number in unknown:
            cell, path, pins = leaves[number]
            pending += [pins[output] for output in cells[cell].outputs if pins.get(output)]
        reached = forward([design.find(node) for node in pending], set())
        unknown |= reached & falling
    return unknown


def prepare(args):
    cells = read_cells(args.liberty)
    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        fail(f'module {args.top} is not in {" ".join(args.netlist)}')
    if args.replay_only:
        with open(os.path.join(args.build, 'netlists.txt'), 'w') as handle:
            handle.write('\n'.join(legal_copies(args.netlist, modules, args.build)) + '\n')
        write_testbench(args, modules[args.top])
        return
    design = Design(modules, args.top, cells)
    missing = sorted(design.unknown - set(args.blackbox))
    if missing:
        fail('no model of ' + ', '.join(missing))
    top = design.top
    for port in list(DRIVE_BITS) + list(OUTPUT_BITS):
        base = port.split('[')[0]
        if base not in top.directions:
            fail(f'{args.top} has no port {base}')
    design.port_nodes = {design.find(bit): bit for bit in port_bits(top, 'scan_out')}

    # chains
    chains = []
    for index in range(CHAINS):
        chain = trace(design, index, CHAINS)
        if chain['error']:
            fail(f'chain {index} {chain["error"]}')
        if chain['inverted']:
            fail(f'chain {index} inverts between scan_in and scan_out')
        try:
            chain['phases'] = [sampling_phase(design, number, 'test_clk') for number in chain['numbers']]
        except ValueError as error:
            fail(f'chain {index}: {error}')
        chains.append(chain)
    on_chain = {number for chain in chains for number in chain['numbers']}
    flops = [number for number, (cell, path, pins) in enumerate(design.leaves)
             if cells.get(cell) is not None and cells[cell].ff is not None]
    unscanned = [design.leaves[number][1] for number in flops if number not in on_chain]
    if unscanned:
        fail(f'{len(unscanned)} flops on no chain, such as ' + ', '.join(unscanned[:4]))

    unknown = unknown_members(design, chains, set(args.blackbox))
    with open(os.path.join(args.build, 'masked.txt'), 'w') as handle:
        for chain in chains:
            chain['unknown'] = [number in unknown for number in chain['numbers']]
            chain['cells'] = [design.leaves[number][0] for number in chain['numbers']]
            for position, member in enumerate(chain['members']):
                if chain['unknown'][position]:
                    handle.write(f'chain {chain["chain"]} member {position} {member}\n')

    # the flow's chain order must name the same members in the same order
    if args.order:
        listed = read_order(args.order)
        for chain in chains:
            members = [name.replace('\\', '') for name in listed.get(chain['chain'], [])]
            traced = [name.replace('\\', '') for name in chain['members']]
            if members != traced:
                first = next((position for position, (a, b) in enumerate(zip(members, traced)) if a != b),
                             min(len(members), len(traced)))
                fail(f'chain {chain["chain"]} of {args.order} differs from the netlist at member {first}')
        print(f'chain order {args.order} agrees with the netlist, member by member')

    with open(os.path.join(args.build, 'netlists.txt'), 'w') as handle:
        handle.write('\n'.join(legal_copies(args.netlist, modules, args.build)) + '\n')
    summary = {'netlists': [os.path.abspath(path) for path in args.netlist],
               'chains': [{key: chain[key] for key in ('chain', 'length', 'latches', 'members', 'phases', 'unknown',
                                                       'cells')}
                          for chain in chains]}
    with open(os.path.join(args.build, 'chains.json'), 'w') as handle:
        json.dump(summary, handle)
    write_testbench(args, top)

    lengths = [chain['length'] for chain in chains]
    print(f'{args.top}: {len(design.leaves)} cells, {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, '
          f'{sum(chain["latches"] for chain in chains)} lockup latches')
    print(f'{len(unknown)} flops capture a macro output or a value behind it, masked in their unloads')


def read_order(path):
    chains = {}
    current = None
    for line in open(path):
        text = line.strip()
        if not text or text.startswith('#'):
            continue
        match = re.match(r'chain (\d+)', text)
        if match:
            current = int(match.group(1))
            chains[current] = []
        elif not text.startswith('scan_out') and current is not None:
            chains[current].append(text)
    return chains


def write_testbench(args, top):
    lines = ['`timescale 1ns/1ps', 'module pattern_replay_tb;', '']
    for port in top.ports:
        direction = top.directions[port]
        range_text = '[{}:{}] '.format(*top.widths[port]) if port in top.widths else ''
        if direction == 'output':
            lines.append(f'  wire {range_text}{port};')
        elif direction == 'input':
            lines.append(f'  logic {range_text}{port} = \'0;')
    lines += [
        f'  logic [95:0] vectors [0:{MAX_CYCLES - 1}];',
        '  logic [95:0] word;',
        '  logic [16:0] observed;',
        '  logic [16:0] difference;',
        '  int cycles;',
        '  int compared;',
        '  int mismatches;',
        '  int log;',
        '  real period;',
        '  real rise;',
        '  real fall;',
        '  real input_time;',
        '  real strobe;',
        '  real free_half;',
        '  real last;',
        '  string vector_file;',
        '  string observed_file;',
        '',
    ]
    connections = ',\n'.join(f'    .{port}({port})' for port in top.ports if top.directions[port] != 'inout')
    lines.append(f'  {args.top} dut (\n{connections}\n  );')
    lines.append('')
    drive = [f'    scan_in = vector[15:0];']
    for pin in ('tms', 'tdi', 'scan_en', 'test_mode', 'rst_n', 'hresetn', 'trst_n'):
        drive.append(f'    {pin} = vector[{DRIVE_BITS[pin]}];')
    lines.append('  task automatic apply(input logic [95:0] vector);')
    lines += drive
    lines.append('  endtask')
    lines.append('')
    lines += [
        '  // the free-running clock of the memory BIST set starts with the set',
        '  initial begin',
        '    if (!$value$plusargs("free_half=%f", free_half)) free_half = 0.0;',
        '    if (free_half > 0.0) begin',
        '      forever #(free_half) clk = ~clk;',
        '    end',
        '  end',
        '',
        '  initial begin',
        '    if (!$value$plusargs("vectors=%s", vector_file)) $fatal(1, "no +vectors");',
        '    if (!$value$plusargs("observed=%s", observed_file)) $fatal(1, "no +observed");',
        '    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");',
        '    if (!$value$plusargs("period=%f", period)) $fatal(1, "no +period");',
        '    if (!$value$plusargs("rise=%f", rise)) $fatal(1, "no +rise");',
        '    if (!$value$plusargs("fall=%f", fall)) $fatal(1, "no +fall");',
        '    if (!$value$plusargs("input=%f", input_time)) $fatal(1, "no +input");',
        '    if (!$value$plusargs("strobe=%f", strobe)) $fatal(1, "no +strobe");',
        '    $readmemh(vector_file, vectors);',
        '    log = $fopen(observed_file, "w");',
        '    compared = 0;',
        '    mismatches = 0;',
        '    last = rise;',
        '    if (fall > last) last = fall;',
        '    if (input_time > last) last = input_time;',
        '    if (strobe > last) last = strobe;',
        '    apply(vectors[0]);',
        '',
        '    for (int cycle = 0; cycle < cycles; cycle++) begin',
        '      word = vectors[cycle];',
        '      fork',
        '        begin',
        '          #(rise);',
        f'          if (word[{DRIVE_BITS["test_clk"]}]) test_clk = 1\'b1;',
        f'          if (word[{DRIVE_BITS["tck"]}]) tck = 1\'b1;',
        f'          if (word[{DRIVE_BITS["hclk"]}]) hclk = 1\'b1;',
        f'          if (word[{DRIVE_BITS["clk"]}] && free_half == 0.0) clk = 1\'b1;',
        '        end',
        '        begin',
        '          #(fall);',
        '          test_clk = 1\'b0;',
        '          tck = 1\'b0;',
        '          hclk = 1\'b0;',
        '          if (free_half == 0.0) clk = 1\'b0;',
        '        end',
        '        begin',
        '          #(input_time);',
        '          apply(word);',
        '        end',
        '        begin',
        '          #(strobe);',
        '          observed = {tdo, scan_out};',
        '          $fwrite(log, "%h\\n", observed);',
        f'          difference = (observed ^ word[{EXPECT_OFFSET + 16}:{EXPECT_OFFSET}]) & '
        f'word[{MASK_OFFSET + 16}:{MASK_OFFSET}];',
        f'          compared += $countones(word[{MASK_OFFSET + 16}:{MASK_OFFSET}]);',
        '          for (int bit_index = 0; bit_index < 17; bit_index++) begin',
        '            if (difference[bit_index]) begin',
        '              mismatches++;',
        '              if (mismatches <= 20) begin',
        '                $display("MISMATCH cycle %0d output %0d expected %0d observed %0d", cycle, bit_index,',
        f'                         word[{EXPECT_OFFSET} + bit_index], observed[bit_index]);',
        '              end',
        '            end',
        '          end',
        '        end',
        '      join',
        '      if (period > last) #(period - last);',
        '    end',
        '',
        '    $fclose(log);',
        '    $display("REPLAY cycles %0d compared %0d mismatches %0d", cycles, compared, mismatches);',
        '    $finish;',
        '  end',
        '',
        'endmodule',
    ]
    with open(os.path.join(args.build, 'pattern_replay_tb.sv'), 'w') as handle:
        handle.write('// generated by tests/patterns/patterns.py\n' + '\n'.join(lines) + '\n')


def cells(args):
    """The cell models without the clock-to-output delay, for a model that must run fast. Verilator orders the
    registers' updates after the whole clock tree has settled, so no register takes a neighbour's new value,
    and the delays only cost a timed event for every register output."""
    text = open(args.models).read()
    text = re.sub(r'assign #\([0-9.]+\) ', 'assign ', text)
    modules = []
    for module in re.split(r'(?=\nmodule )', text):
        # edges on the pins themselves, so that registers on one net share a trigger
        for name, invert, pin in re.findall(r'\n\s*wire (clock|clear|preset) = ([~!]?)\s*(\w+);', module):
            edge = 'negedge' if invert else 'posedge'
            module = re.sub(rf'\n\s*wire {name} = [^;]*;', '', module)
            module = module.replace(f'posedge {name}', f'{edge} {pin}')
            module = re.sub(rf'\b{name}\b', f'!{pin}' if invert else pin, module)
        modules.append(module)
    text = ''.join(modules)
    left = re.findall(r'#\(|\bwire (?:clock|clear|preset)\b', text)
    if left:
        fail(f'{args.models}: {len(left)} delays or clock expressions left in the models without delay')
    with open(args.output, 'w') as handle:
        handle.write(text)


# stimulus of the three sets

def scan_set(name, notes):
    pattern = PatternSet(name)
    pattern.notes = notes
    pattern.timing = dict(SCAN_TIMING)
    pattern.hold = {'test_mode': 1, 'rst_n': 1, 'hresetn': 1, 'trst_n': 1, 'clk': 0, 'hclk': 0, 'tck': 0,
                    'tms': 0, 'tdi': 0}
    pattern.groups = [('control', ['test_clk', 'scan_en']),
                      ('scan_in', [f'scan_in[{chain}]' for chain in range(CHAINS)]),
                      ('scan_out', [f'scan_out[{chain}]' for chain in range(CHAINS)])]
    return pattern


def scan_vector(pulse, scan_en, bits):
    return ['P' if pulse else '0', str(scan_en)] + [str(bit) for bit in bits] + ['X'] * CHAINS


def chain_test(summary, notes):
    longest = max(chain['length'] for chain in summary['chains'])
    phase = longest + 16
    pattern = scan_set('chain', notes)
    pattern.add(scan_vector(False, 1, [0] * CHAINS), 'scan_en settles')
    sequences = [('flush with 0', lambda cycle: 0), ('flush with 1', lambda cycle: 1),
                 ('0011', lambda cycle: (cycle >> 1) & 1), ('0011, unloaded', lambda cycle: (cycle >> 1) & 1)]
    for number, (label, bit) in enumerate(sequences):
        for cycle in range(phase):
            value = bit(cycle + (phase if number == 3 else 0))
            pattern.add(scan_vector(True, 1, [value] * CHAINS), label if cycle == 0 else None)
    return pattern


def capture_test(summary, notes, count, seed):
    longest = max(chain['length'] for chain in summary['chains'])
    generator = random.Random(seed)
    pattern = scan_set('capture', notes)
    pattern.add(scan_vector(False, 1, [0] * CHAINS), 'scan_en settles')
    for number in range(count + 1):
        if number < count:
            label = f'pattern {number} load' + (f', pattern {number - 1} unload' if number else '')
        else:
            label = f'pattern {number - 1} unload'
        for cycle in range(longest):
            bits = [generator.getrandbits(1) if number < count else 0 for _ in range(CHAINS)]
            pattern.add(scan_vector(True, 1, bits), label if cycle == 0 else None)
        if number < count:
            pattern.add(scan_vector(False, 0, [0] * CHAINS), f'pattern {number} capture')
            pattern.add(scan_vector(True, 0, [0] * CHAINS))
            pattern.add(scan_vector(False, 1, [0] * CHAINS))
    return pattern


class Tap:
    """TAP vectors: one tck cycle each, with tms, tdi and the expected tdo."""

    def __init__(self, pattern):
        self.pattern = pattern
        self.reads = []

    def cycle(self, tms, tdi=0, resets=(1, 1, 1), expect='X', label=None):
        rst_n, hresetn, trst_n = resets
        self.pattern.add(['P', str(rst_n), str(hresetn), str(trst_n), str(tms), str(tdi), expect], label)

    def reset(self):
        for cycle in range(5):
            self.cycle(1, label='Test-Logic-Reset' if cycle == 0 else None)
        self.cycle(0)

    def instruction(self, name):
        code = INSTRUCTIONS[name]
        self.cycle(1, label=f'instruction {name} (0b{code:04b})')
        self.cycle(1)
        self.cycle(0)
        self.cycle(0)
        for bit in range(4):
            self.cycle(1 if bit == 3 else 0, (code >> bit) & 1)
        self.cycle(1)
        self.cycle(0)

    def data(self, length, value, name):
        """Shift a data register from Run-Test/Idle and back; the bits of tdo are read at the strobes."""
        self.cycle(1, label=f'data register {name}, {length} bits')
        self.cycle(0)
        self.cycle(0)
        first = len(self.pattern.vectors)
        for bit in range(length):
            self.cycle(1 if bit == length - 1 else 0, (value >> bit) & 1)
        self.cycle(1)
        self.cycle(0)
        # tdo takes bit n on the falling edge that ends the cycle before its shift, so the strobe of the shift
        # cycle reads it
        self.reads.append({'name': name, 'length': length, 'first': first})


def mbist_test(notes):
    pattern = PatternSet('mbist')
    pattern.notes = notes
    pattern.timing = dict(TAP_TIMING)
    pattern.free = {'clk': CORE_PERIOD}
    pattern.hold = {'test_mode': 0, 'scan_en': 0, 'test_clk': 0, 'hclk': 0}
    pattern.groups = [('control', ['tck', 'rst_n', 'hresetn', 'trst_n', 'tms', 'tdi']), ('output', ['tdo'])]
    tap = Tap(pattern)
    for cycle in range(4):
        tap.cycle(1, resets=(0, 0, 0), label='resets asserted' if cycle == 0 else None)
    tap.reset()
    tap.data(32, 0, 'IDCODE')
    tap.instruction('MBIST_CTRL')
    tap.data(1, 1, 'MBIST_CTRL start')
    tap.data(1, 0, 'MBIST_CTRL running')
    wait = math.ceil(MBIST_WAIT * CORE_PERIOD / pattern.timing['period']) + 8
    for cycle in range(wait):
        tap.cycle(0, label=f'Run-Test/Idle for {wait} cycles, {MBIST_WAIT} core cycles and synchronizers'
                  if cycle == 0 else None)
    tap.instruction('MBIST_STATUS')
    tap.data(35, 0, 'MBIST_STATUS')
    tap.reset()
    return pattern, tap.reads


def write(args):
    with open(os.path.join(args.build, 'chains.json')) as handle:
        summary = json.load(handle)
    notes = ['generated by tests/patterns/patterns.py from ' + ' and '.join(summary['netlists'])]
    os.makedirs(os.path.join(args.build, 'stimulus'), exist_ok=True)
    chain_test(summary, notes).write(os.path.join(args.build, 'stimulus', 'chain.pat'))
    capture_test(summary, notes, args.captures, args.seed).write(os.path.join(args.build, 'stimulus', 'capture.pat'))
    pattern, reads = mbist_test(notes)
    pattern.write(os.path.join(args.build, 'stimulus', 'mbist.pat'))
    with open(os.path.join(args.build, 'stimulus', 'mbist_reads.json'), 'w') as handle:
        json.dump(reads, handle)
    print(f'stimulus of {", ".join(SETS)} in {os.path.join(args.build, "stimulus")}')


# vectors of the replay testbench

def vectors(args):
    pattern = read_pattern(args.pattern)
    columns = pattern.columns()
    for pin in columns:
        if pin not in DRIVE_BITS and pin not in OUTPUT_BITS:
            fail(f'{args.pattern}: the replay has no pin {pin}')
    base = 0
    for pin, value in pattern.hold.items():
        if pin not in DRIVE_BITS:
            fail(f'{args.pattern}: the replay holds no pin {pin}')
        if pin not in pattern.free and value == '1':
            base |= 1 << DRIVE_BITS[pin]
    if len(pattern.vectors) > MAX_CYCLES:
        fail(f'{args.pattern}: {len(pattern.vectors)} vectors, the replay takes {MAX_CYCLES}')
    with open(args.output, 'w') as handle:
        for number, values in enumerate(pattern.vectors):
            word = base
            for pin, value in zip(columns, values):
                if pin in DRIVE_BITS:
                    bit = DRIVE_BITS[pin]
                    word &= ~(1 << bit)
                    if value in ('1', 'P'):
                        word |= 1 << bit
                    elif value != '0':
                        fail(f'{args.pattern}: vector {number}: {value} on input {pin}')
                else:
                    bit = OUTPUT_BITS[pin]
                    if value in ('L', 'H'):
                        word |= 1 << (MASK_OFFSET + bit)
                        if value == 'H':
                            word |= 1 << (EXPECT_OFFSET + bit)
                    elif value != 'X':
                        fail(f'{args.pattern}: vector {number}: {value} on output {pin}')
            handle.write(f'{word:024x}\n')
    timing = pattern.timing
    # a clock edge after a delay of zero let a flop take its neighbour's new value in Verilator, so every
    # event must lie inside the cycle
    times = [timing[key] for key in ('rise', 'fall', 'input', 'strobe')]
    if min(times) <= 0 or max(times) > timing['period'] or len(set(times)) < len(times):
        fail(f'{args.pattern}: event times {times} must be distinct and within (0, {timing["period"]:g}] ns')
    options = [f'+cycles={len(pattern.vectors)}'] + [f'+{key}={timing[key]:g}' for key in
                                                     ('period', 'rise', 'fall', 'input', 'strobe')]
    if 'clk' in pattern.free:
        options.append(f'+free_half={pattern.free["clk"] / 2:g}')
    elif pattern.free:
        fail(f'{args.pattern}: the replay runs no free clock but clk')
    print(' '.join(options))


# expected values

def read_observed(path, count):
    if not os.path.exists(path):
        fail(f'{path} not found')
    lines = [line.strip() for line in open(path) if line.strip()]
    if len(lines) != count:
        fail(f'{path}: {len(lines)} strobes for {count} vectors')
    return [int(line, 16) for line in lines]


def expect_scan(pattern, summary, runs):
    """Expected scan_out from the simulation runs, with the chain model's unknowns masked. Where the model
    knows a value it must agree with the simulation."""
    columns = pattern.columns()
    clock = columns.index('test_clk')
    enable = columns.index('scan_en')
    inputs = [columns.index(f'scan_in[{chain}]') for chain in range(CHAINS)]
    outputs = [columns.index(f'scan_out[{chain}]') for chain in range(CHAINS)]
    counts = {'known': 0, 'simulated': 0, 'unknown': 0, 'unsettled': 0, 'model': 0}
    for index, chain in enumerate(summary['chains']):
        model = Chain(chain['phases'], chain['unknown'], pattern.timing)
        # the testbench applies the first vector's inputs before the first cycle
        model.scan_en = int(pattern.vectors[0][enable])
        model.scan_in = int(pattern.vectors[0][inputs[index]])
        for number, values in enumerate(pattern.vectors):
            value = model.cycle(values[clock] == 'P', int(values[enable]), int(values[inputs[index]]))
            seen = {(run[number] >> index) & 1 for run in runs}
            if value == 'X':
                values[outputs[index]] = 'X'
                counts['unknown'] += 1
                continue
            if len(seen) > 1:
                values[outputs[index]] = 'X'
                counts['unsettled'] += 1
                continue
            observed = seen.pop()
            if value in (0, 1):
                counts['known'] += 1
                if value != observed:
                    counts['model'] += 1
                    if counts['model'] <= 5:
                        print(f'chain {index}, vector {number}: the chain model gives {value}, simulation {observed}')
            else:
                counts['simulated'] += 1
            values[outputs[index]] = 'H' if observed else 'L'
    return counts


def expect_mbist(pattern, reads, runs):
    column = pattern.columns().index('tdo')
    results = {}
    for read in reads:
        value = 0
        for bit in range(read['length']):
            number = read['first'] + bit
            seen = {run[number] >> OUTPUT_BITS['tdo'] & 1 for run in runs}
            if len(seen) > 1:
                fail(f'{read["name"]}: bit {bit} differs between the simulation runs')
            observed = seen.pop()
            value |= observed << bit
            pattern.vectors[number][column] = 'H' if observed else 'L'
        results[read['name']] = value
    return results


def expect(args):
    with open(os.path.join(args.build, 'chains.json')) as handle:
        summary = json.load(handle)
    problems = []
    figures = {}
    for name in args.sets:
        pattern = read_pattern(os.path.join(args.build, 'stimulus', f'{name}.pat'))
        runs = [read_observed(os.path.join(folder, f'{name}.observed'), len(pattern.vectors)) for folder in args.runs]
        if name == 'mbist':
            with open(os.path.join(args.build, 'stimulus', 'mbist_reads.json')) as handle:
                reads = json.load(handle)
            results = expect_mbist(pattern, reads, runs)
            status = results['MBIST_STATUS']
            done, fails, cycles = status & 1, (status >> 1) & 0x3FFFF, status >> 19
            print(f'mbist: IDCODE 0x{results["IDCODE"]:08X}, MBIST_CTRL {results["MBIST_CTRL start"]} before the '
                  f'start and {results["MBIST_CTRL running"]} after it, MBIST_STATUS done {done}, fail 0x{fails:05X}, '
                  f'cycles {cycles}')
            if results['IDCODE'] != IDCODE:
                problems.append(f'IDCODE 0x{results["IDCODE"]:08X}, not 0x{IDCODE:08X}')
            if results['MBIST_CTRL running'] != 1:
                problems.append('MBIST_CTRL does not show the test running after the start')
            if not done or fails or not 0 < cycles <= MBIST_LIMIT:
                problems.append(f'memory BIST ends with done {done}, fail 0x{fails:05X}, {cycles} cycles')
            figures['status'] = f'0x{status:09X}'
            figures['cycles'] = cycles
        else:
            counts = expect_scan(pattern, summary, runs)
            print(f'{name}: {counts["known"]} strobed bits known from the loads, {counts["simulated"]} from the '
                  f'capture simulation, {counts["unknown"]} unknown and masked, {counts["unsettled"]} masked '
                  f'because the runs differ')
            if counts['model']:
                problems.append(f'{name}: the chain model and the simulation differ on {counts["model"]} bits')
            if counts['unsettled']:
                problems.append(f'{name}: {counts["unsettled"]} bits outside the masked flops differ between runs')
        pattern.notes.append('expected values from the simulation of these netlists in ' +
                             ', '.join(args.runs))
        pattern.write(os.path.join(args.build, f'{name}.pat'))
        figures['vectors'] = len(pattern.vectors)
        figures['time_us'] = len(pattern.vectors) * pattern.timing['period'] / 1000
        print(f'{name}: {len(pattern.vectors)} vectors of {pattern.timing["period"]:g} ns, '
              f'{figures["time_us"]:.1f} us')
    if problems:
        fail('; '.join(problems))


def flip(args):
    """A copy of a pattern file with one compared bit inverted: the first after the middle, or with --truncate
    the first of all, and the copy ends 32 vectors later."""
    pattern = read_pattern(args.pattern)
    start = 0 if args.truncate else len(pattern.vectors) // 2
    for number in list(range(start, len(pattern.vectors))) + list(range(start)):
        values = pattern.vectors[number]
        for position, value in enumerate(values):
            if value in ('L', 'H'):
                values[position] = 'H' if value == 'L' else 'L'
                pattern.notes.append(f'vector {number}, {pattern.columns()[position]} inverted for the self-check')
                if args.truncate:
                    pattern.vectors = pattern.vectors[:number + 33]
                pattern.write(args.output)
                print(f'vector {number}, {pattern.columns()[position]}: expected {value} written as {values[position]}')
                return
    fail(f'{args.pattern} compares nothing')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('prepare')
    first.add_argument('--liberty', nargs='+', required=True)
    first.add_argument('--netlist', nargs='+', required=True)
    first.add_argument('--top', default='crdsa_sic')
    first.add_argument('--build', required=True)
    first.add_argument('--blackbox', nargs='*', default=[])
    first.add_argument('--order', help="the flow's chain order file, checked against the netlist")
    first.add_argument('--replay-only', action='store_true', help='only the testbench, for pattern files written before')
    second = commands.add_parser('write')
    second.add_argument('--build', required=True)
    second.add_argument('--captures', type=int, default=8)
    second.add_argument('--seed', type=int, default=1)
    third = commands.add_parser('vectors')
    third.add_argument('pattern')
    third.add_argument('--output', required=True)
    fourth = commands.add_parser('expect')
    fourth.add_argument('--build', required=True)
    fourth.add_argument('--runs', nargs='+', required=True)
    fourth.add_argument('--sets', nargs='+', choices=SETS, default=list(SETS))
    fifth = commands.add_parser('flip')
    fifth.add_argument('pattern')
    fifth.add_argument('--output', required=True)
    fifth.add_argument('--truncate', action='store_true', help='end the copy 32 vectors after the inverted one')
    sixth = commands.add_parser('cells')
    sixth.add_argument('models', help='cell models of tests/scan/liberty_models.py')
    sixth.add_argument('--output', required=True)
    args = parser.parse_args()
    {'prepare': prepare, 'write': write, 'vectors': vectors, 'expect': expect, 'flip': flip,
     'cells': cells}[args.command](args)
    return 0


if __name__ == '__main__':
    sys.exit(main())
