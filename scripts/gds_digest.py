#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_digest.py : SHA-256 of a GDS with its write dates cleared
# ---------------------------------------------------------------------------

import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise SystemExit(f"{path}: record header cut off at byte {at}")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {at}")
        record = data[at:at + length]

        # Dates of creation and last change are the only bytes that differ between builds
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        at += length
        if kind == 0x0400:
            break
    else:
        raise SystemExit(f"{path}: no ENDLIB record")
    return sha.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_digest.py FILE.gds ...")
    for name in sys.argv[1:]:
        print(f"{digest(name)}  {name}")
