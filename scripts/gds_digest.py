#!/usr/bin/env python3
"""Digest of a GDS file without its dates.

A GDS stream written twice from the same database differs only in the modification and access
dates of its library header (BGNLIB) and of each cell header (BGNSTR). This prints, for each
file named, an MD5 digest of every record with those dates set to zero, and the number of
records so cleared, so that two builds of one layout can be compared. Exit 1 if the files
given differ by this digest, 2 on a file that is not a readable GDS stream.

    python3 scripts/gds_digest.py A.gds B.gds
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400


def digest(path):
    md5 = hashlib.md5()
    cleared = 0
    with open(path, 'rb') as stream:
        data = stream.read()
    pos = 0
    ended = False
    while pos + 4 <= len(data):
        length, rtype = struct.unpack('>HH', data[pos:pos + 4])
        if length < 4 or pos + length > len(data):
            raise ValueError(f'{path}: broken record at byte {pos}')
        record = data[pos:pos + length]
        if rtype in (BGNLIB, BGNSTR):
            record = record[:4] + b'\0' * (length - 4)
            cleared += 1
        md5.update(record)
        pos += length
        if rtype == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f'{path}: no ENDLIB record')
    return md5.hexdigest(), cleared


def main(paths):
    if not paths:
        print(__doc__.strip())
        return 2
    digests = []
    for path in paths:
        try:
            value, cleared = digest(path)
        except (OSError, ValueError) as err:
            print(f'error: {err}')
            return 2
        print(f'{value}  {cleared:6d} dates cleared  {path}')
        digests.append(value)
    if len(set(digests)) > 1:
        print('differ')
        return 1
    print('equal' if len(digests) > 1 else 'one file')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
