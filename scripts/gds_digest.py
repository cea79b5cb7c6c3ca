#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the dates of its library and structure headers zeroed.

The stream writer stamps BGNLIB and BGNSTR with the time of writing, so two
writes of the same layout differ in those bytes alone.
"""

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    data = open(path, 'rb').read()
    sha = hashlib.sha256()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f'{path}: truncated record at byte {offset}')
        length, kind = struct.unpack('>HB', data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            sys.exit(f'{path}: bad record length {length} at byte {offset}')
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        offset += length
        if kind == 0x04:  # ENDLIB
            break
    if records == 0 or kind != 0x04:
        sys.exit(f'{path}: no ENDLIB record')
    return sha.hexdigest()


if __name__ == '__main__':
    for path in sys.argv[1:]:
        print(f'{digest(path)}  {path}')
