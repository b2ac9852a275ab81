#!/usr/bin/env python3
# ============================================================================
#  gds_compare.py   compare two GDS streams record by record, dates aside
# ============================================================================
#
# The flow's GDS writer stamps each library and structure with the time of
# writing, so equal layouts give files that differ in those records alone.
# This script walks both record streams and compares every record, with
# the twelve date words of BGNLIB and BGNSTR left out. It prints the number
# of records compared and of date records skipped, and fails on the first
# other difference, on a truncated stream or on an unreadable file.

import argparse
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def records(path):
    """Yield (type, data) for each record of a GDS stream."""
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: truncated record header at byte %d" % (path, position))
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError("%s: bad record length %d at byte %d" % (path, length, position))
        kind = data[position + 2]
        yield kind, data[position + 4:position + length]
        position += length
        if kind == ENDLIB:
            return
    raise ValueError("%s: no ENDLIB record" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    compared = dates = 0
    try:
        first, second = records(arguments.first), records(arguments.second)
        for index, (a, b) in enumerate(zip(first, second, strict=True)):
            if a[0] != b[0]:
                print("FAIL record %d: type 0x%02x against 0x%02x" % (index, a[0], b[0]))
                return 1
            if a[0] in (BGNLIB, BGNSTR):
                dates += 1
                if len(a[1]) != len(b[1]):
                    print("FAIL record %d: date records of different lengths" % index)
                    return 1
                continue
            if a[1] != b[1]:
                print("FAIL record %d (type 0x%02x): contents differ" % (index, a[0]))
                return 1
            compared += 1
    except ValueError as error:
        message = str(error)
        if "zip()" in message:
            message = "the streams have different numbers of records"
        print("FAIL %s" % message)
        return 1
    except OSError as error:
        print("FAIL %s" % error)
        return 1
    print("PASS %d records equal, %d date records left out" % (compared, dates))
    return 0


if __name__ == "__main__":
    sys.exit(main())
