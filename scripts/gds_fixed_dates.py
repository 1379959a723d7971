#!/usr/bin/env python3
"""Copy a GDS with the dates of its library and structures set to zero, so that two writes of one
layout give the same file."""

import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR: twelve 2-byte dates


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_fixed_dates.py IN.gds OUT.gds (- for standard output)")
    data = bytearray(open(sys.argv[1], "rb").read())
    position = dated = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_fixed_dates: {sys.argv[1]} ends inside a record header")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_fixed_dates: a record of {length} bytes at byte {position} of {sys.argv[1]}")
        if kind in DATED:
            if length != 28:
                sys.exit(f"gds_fixed_dates: a dated record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            dated += 1
        position += length
        if kind == 0x0400:  # ENDLIB; the rest is padding
            break
    out = sys.stdout.buffer if sys.argv[2] == "-" else open(sys.argv[2], "wb")
    out.write(data)
    print(f"gds_fixed_dates: {dated} dated records set to zero", file=sys.stderr)


if __name__ == "__main__":
    main()
