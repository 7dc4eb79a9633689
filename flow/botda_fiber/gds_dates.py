#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_dates.py : GDS copy with its dates cleared
# ------------------------------------------------------------------------------
"""Copies a GDS file with the dates of the library and of every cell set to zero.

The stream writer stamps each run with its own time, so an unchanged layout
gave a new file, and no hash of it matched an earlier sign-off.
"""

import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)   # BGNLIB, BGNSTR
DATES_SIZE = 24                    # two dates of six 16-bit fields


def main(source, target):
    data = bytearray(open(source, "rb").read())
    position = 0
    cleared = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            sys.exit(f"{source}: broken record at byte {position}")
        if kind in DATED_RECORDS and length == 4 + DATES_SIZE:
            data[position + 4:position + length] = bytes(DATES_SIZE)
            cleared += 1
        if kind == 0x0400:   # ENDLIB
            break
        position += length
    if not cleared:
        sys.exit(f"{source}: no library or cell header found")
    open(target, "wb").write(data)


if __name__ == "__main__":
    main(*sys.argv[1:])
