#!/usr/bin/env python3
"""Compare two GDSII streams record by record, leaving out the dates.

usage: scripts/gds_same.py A.gds B.gds

The two streams are the same layout when every record is byte-equal, apart
from the modification and access dates that BGNLIB and BGNSTR carry. Prints
the count of differing records by record type and exits 1 on any other
difference, or on a stream that cannot be walked to its end.
"""
import struct
import sys

DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    data = open(path, "rb").read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length = struct.unpack(">H", data[offset:offset + 2])[0]
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        yield data[offset + 2], data[offset:offset + length]
        offset += length
        if data[offset - length + 2] == 0x04:  # ENDLIB
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    dated = {}
    other = {}
    count = 0
    try:
        pairs = zip(records(sys.argv[1]), records(sys.argv[2]), strict=True)
        for (type_a, a), (type_b, b) in pairs:
            count += 1
            if a == b:
                continue
            if type_a == type_b and type_a in DATED and len(a) == len(b):
                dated[DATED[type_a]] = dated.get(DATED[type_a], 0) + 1
            else:
                other[f"0x{type_a:02x}"] = other.get(f"0x{type_a:02x}", 0) + 1
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    print(f"{count} records; dates differ in {dated or 'none'}")
    if other:
        print(f"FAIL other records differ, by record type: {other}")
        return 1
    print("PASS same layout apart from the dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
