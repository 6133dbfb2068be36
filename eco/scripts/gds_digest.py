"""sha256 of a GDS file with its time stamps cleared.

Usage: gds_digest.py FILE.gds

A GDS stream stamps each library and structure with the time it was written
(BGNLIB and BGNSTR), so two streams of one layout differ in bytes. This digest
hashes every record with those dates set to zero.
"""

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"{path}: truncated record at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            sys.exit(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        offset += length
        if kind == 0x04:  # ENDLIB
            break
    if records == 0:
        sys.exit(f"{path}: no records")
    return sha.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    print(f"{digest(sys.argv[1])}  {sys.argv[1]}")
