#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

# GDSII records that carry a time stamp: BGNLIB and BGNSTR, each two dates of six 16-bit fields
STAMPED = {0x0102, 0x0502}


class Unreadable(Exception):
    pass


def plain_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    # The stream is hashed record by record with the dates of BGNLIB and BGNSTR set to zero, since
    # every write of the same layout stamps the time it was written.
    digest = hashlib.sha256()
    stamps = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise Unreadable("%s: record header cut at byte %d" % (path, offset))
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise Unreadable("%s: record of length %d at byte %d" % (path, length, offset))
        record = data[offset:offset + length]
        if kind in STAMPED:
            if length != 28:
                raise Unreadable("%s: dated record of length %d at byte %d" % (path, length, offset))
            record = record[:4] + bytes(24)
            stamps += 1
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    if stamps == 0:
        raise Unreadable("%s: no BGNLIB or BGNSTR record" % path)
    return digest.hexdigest()


def read_expected(path):
    expected = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("file", "gds") or len(fields[0]) != 64:
                raise Unreadable("%s:%d: expected 'SHA256 file|gds NAME', got %r" % (path, number, line))
            expected.append(fields)
    if not expected:
        raise Unreadable("%s lists no file" % path)
    return expected


def main():
    parser = argparse.ArgumentParser(description="Compare built layout files with the checksums of a release.")
    parser.add_argument("expected", help="checksum list: SHA256, file or gds, and a name per line")
    parser.add_argument("files", nargs="+", metavar="NAME=PATH", help="built file for each name of the list")
    parser.add_argument("--write", metavar="SOURCE", help="write the list from these files instead, naming their source")
    arguments = parser.parse_args()

    try:
        if arguments.write:
            lines = ["# Written by scripts/layout_identity.py --write from %s" % arguments.write]
            for item in arguments.files:
                name, _, path = item.partition("=")
                kind = "gds" if path.endswith(".gds") else "file"
                lines.append("%s %s %s" % (gds_digest(path) if kind == "gds" else plain_digest(path), kind, name))
            with open(arguments.expected, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            return 0
        expected = read_expected(arguments.expected)
        built = {}
        for item in arguments.files:
            name, _, path = item.partition("=")
            if not path:
                raise Unreadable("argument %r is not NAME=PATH" % item)
            built[name] = path
        failed = 0
        for checksum, kind, name in expected:
            if name not in built:
                raise Unreadable("no built file given for %s" % name)
            try:
                found = gds_digest(built[name]) if kind == "gds" else plain_digest(built[name])
            except OSError as error:
                raise Unreadable("cannot read %s: %s" % (built[name], error))
            same = found == checksum
            failed += not same
            print("%s %s: %s%s" % ("PASS" if same else "FAIL", name, found,
                                   "" if same else " (expected %s)" % checksum))
    except Unreadable as error:
        print("ERROR %s" % error)
        return 2
    print("identity: %d of %d files differ" % (failed, len(expected)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
