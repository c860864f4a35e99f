#!/usr/bin/env python3
import argparse
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR: twelve 16-bit date words


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        yield offset, kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x0400:  # ENDLIB
            break


# Two GDSII files equal record by record, apart from the dates in the library and structure headers
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    count = 0
    dated = 0
    for left, right in zip_records(records(args.first), records(args.second)):
        count += 1
        if left is None or right is None:
            print(f"GDS DIFFER: one file ends after {count - 1} records")
            return 1
        if left[1] != right[1]:
            print(f"GDS DIFFER: record {count} (byte {left[0]}) type {left[1]:04x} against {right[1]:04x}")
            return 1
        if left[1] in DATED:
            dated += 1
            continue
        if left[2] != right[2]:
            print(f"GDS DIFFER: record {count} (byte {left[0]}) type {left[1]:04x} has other contents")
            return 1
    print(f"GDS EQUAL: {count} records, {dated} header dates not compared")
    return 0


def zip_records(first, second):
    while True:
        left = next(first, None)
        right = next(second, None)
        if left is None and right is None:
            return
        yield left, right


if __name__ == "__main__":
    sys.exit(main())
