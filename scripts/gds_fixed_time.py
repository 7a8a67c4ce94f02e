#!/usr/bin/env python3
"""Set every library and structure date of a GDS file to one fixed time.

The stream writers stamp the time of writing into BGNLIB and BGNSTR, so two
streams of one database differ byte for byte. With the dates fixed, the same
database gives the same file and its sha256 sum can stand in a manifest.
"""
import argparse
import struct
import sys
from pathlib import Path

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# 2000-01-01 00:00:00, as modification and access time
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix(data):
    data = bytearray(data)
    position = 0
    dated = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of length {length} at byte {position}")
            data[position + 4:position + 28] = FIXED
            dated += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if any(data[position:]):
        raise ValueError(f"{len(data) - position} bytes after ENDLIB that are not padding")
    return bytes(data), dated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path, nargs="+")
    arguments = parser.parse_args()
    for path in arguments.gds:
        try:
            data, dated = fix(path.read_bytes())
        except (OSError, ValueError) as error:
            print(f"gds dates: FAIL ({path}: {error})")
            return 1
        if dated == 0:
            print(f"gds dates: FAIL ({path}: no library record)")
            return 1
        temporary = path.with_name(path.name + ".dated")
        temporary.write_bytes(data)
        temporary.replace(path)
        print(f"gds dates: {path.name}: {dated} records set to 2000-01-01")
    return 0


if __name__ == "__main__":
    sys.exit(main())
