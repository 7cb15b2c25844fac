#!/usr/bin/env python3
# usage: scripts/gds_same.py A.gds B.gds
# Exit 0 when both streams hold the same records once the timestamps of the library and structure
# headers are left out, 1 when they differ, 2 when a file cannot be read.
import hashlib
import sys


def digest(path):
    with open(path, 'rb') as stream:
        data = stream.read()
    result = hashlib.sha256()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f'{path}: record header cut at byte {position}')
        length = int.from_bytes(data[position:position + 2], 'big')
        record = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {position}')

        # BGNLIB and BGNSTR carry the write time
        if record in (0x01, 0x05):
            result.update(data[position:position + 4])
        else:
            result.update(data[position:position + length])
        position += length
    return result.hexdigest()


if len(sys.argv) != 3:
    print('usage: scripts/gds_same.py A.gds B.gds', file=sys.stderr)
    sys.exit(2)
try:
    first, second = (digest(path) for path in sys.argv[1:])
except (OSError, ValueError) as error:
    print(f'FAIL {error}')
    sys.exit(2)
for value, path in zip((first, second), sys.argv[1:]):
    print(value, path)
if first != second:
    print('FAIL the layouts differ')
    sys.exit(1)
print('PASS same records apart from the header timestamps')
