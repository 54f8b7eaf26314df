#!/usr/bin/env python3
"""usage: gds_compare.py GDS GDS

Compares two GDSII streams record by record with the time stamps of the library and structure
records (BGNLIB, BGNSTR) masked. Exit 0 when every other byte is equal."""
import struct
import sys

STAMPED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            sys.exit(f"{path}: record of length {length} at byte {offset} does not fit")
        yield offset, kind, data[offset:offset + length]
        offset += length
        if kind == 0x04:  # ENDLIB
            break


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = sys.argv[1:]
    count = 0
    masked = 0
    pairs = zip(records(first), records(second))
    for (offset, kind, record), (_, other_kind, other) in pairs:
        count += 1
        if kind in STAMPED and other_kind == kind and len(record) == len(other) == 28:
            record, other = record[:4], other[:4]
            masked += 1
        if record != other:
            print(f"FAIL gds_compare record {count} at byte {offset} differs (type 0x{kind:02x})")
            return 1
    rest = sum(1 for _ in records(first)) - sum(1 for _ in records(second))
    if rest:
        print(f"FAIL gds_compare {first} has {rest:+d} records against {second}")
        return 1
    if count == 0 or masked == 0:
        print("FAIL gds_compare no records or no time stamps read")
        return 1
    print(f"pass gds_compare {count} records equal, {masked} time stamps masked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
