#!/usr/bin/env python3
import argparse
import struct
import sys

# Faulty copies of a GDSII stream for the negative runs of the identity check


def records(data):
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        yield offset, length, kind
        offset += length


def main():
    parser = argparse.ArgumentParser(description="Write a GDSII copy with new dates or one point moved.")
    parser.add_argument("source")
    parser.add_argument("copy")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--dates", action="store_true", help="set every BGNLIB and BGNSTR date to 2001-02-03")
    change.add_argument("--shift-point", action="store_true", help="move the first XY point by one database unit")
    arguments = parser.parse_args()

    data = bytearray(open(arguments.source, "rb").read())
    changed = 0
    for offset, length, kind in records(data):
        if arguments.dates and kind in (0x0102, 0x0502) and length == 28:
            data[offset + 4:offset + 28] = struct.pack(">12h", *([101, 2, 3, 4, 5, 6] * 2))
            changed += 1
        elif arguments.shift_point and kind == 0x1003 and length >= 12:
            x = struct.unpack(">i", data[offset + 4:offset + 8])[0]
            data[offset + 4:offset + 8] = struct.pack(">i", x + 1)
            changed += 1
            break
    if not changed:
        sys.exit("gds_edit: nothing to change in %s" % arguments.source)
    open(arguments.copy, "wb").write(data)
    print("gds_edit: %d records changed" % changed)


if __name__ == "__main__":
    main()
