#!/usr/bin/env python3
"""sha1 of a GDS file without the dates of its library and structure headers"""

import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    data = bytearray(open(path, 'rb').read())
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f'{path}: record header cut short at byte {position}')
        length = data[position] << 8 | data[position + 1]
        if length < 4:
            sys.exit(f'{path}: record of {length} bytes at byte {position}')
        # the writer stamps both headers with the time of writing
        if data[position + 2] in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = bytes(length - 4)
        if data[position + 2] == ENDLIB:
            break
        position += length
    else:
        sys.exit(f'{path}: no end of library')
    return hashlib.sha1(data).hexdigest()


if __name__ == '__main__':
    if len(sys.argv) < 2:
        sys.exit('usage: gds_digest.py GDS ...')
    for name in sys.argv[1:]:
        print(f'{digest(name)}  {name}')
