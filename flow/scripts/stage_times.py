#!/usr/bin/env python3
"""Wall time and peak memory of each flow stage, read from the flow's step logs."""

import argparse
import pathlib
import re
import sys

ELAPSED = re.compile(r'Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\..*Peak memory: (\d+)KB')
STAGES = {'1': 'synthesis', '2': 'floorplan', '3': 'placement', '4': 'clock tree', '5': 'routing', '6': 'finishing'}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('logs', help="the level's log folder, such as build/sic_carrier/logs/ihp-sg13g2/sic_carrier/base")
    parser.add_argument('--threads', required=True, help='thread count that the flow ran at')
    args = parser.parse_args()

    folder = pathlib.Path(args.logs)
    logs = sorted(path for path in folder.glob('[1-6]_*.log') if not path.name.endswith('.tmp.log'))
    if not logs:
        print(f'STAGE TIMES FAIL: no step logs in {folder}')
        return 1
    seconds = {}
    memory = {}
    unread = []
    for path in logs:
        found = ELAPSED.findall(path.read_text(errors='replace'))
        if not found:
            unread.append(path.name)
            continue
        stage = path.name[0]
        for hours, minutes, secs, kilobytes in found:
            seconds[stage] = seconds.get(stage, 0.0) + int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
            memory[stage] = max(memory.get(stage, 0), int(kilobytes) // 1024)

    print(f'{"stage":<12} {"minutes":>8} {"peak MB":>8}   at {args.threads} threads')
    for stage, name in STAGES.items():
        if stage in seconds:
            print(f'{name:<12} {seconds[stage] / 60:8.1f} {memory[stage]:8d}')
        else:
            print(f'{name:<12} {"-":>8} {"-":>8}')
    print(f'{"total":<12} {sum(seconds.values()) / 60:8.1f}')
    if unread:
        print('STAGE TIMES FAIL: no elapsed time in ' + ', '.join(unread))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
