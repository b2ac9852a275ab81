#!/usr/bin/env python3
# ============================================================================
#  check_sdc_sources.py   hand-off constraints read nothing outside their folder
# ============================================================================

import argparse
import os
import re
import sys

NEIGHBOUR = re.compile(r"^\s*source\s+\[file join \$constraints ([\w.]+\.sdc)\]\s*$")
SOURCE = re.compile(r"\bsource\b")
OUTSIDE = re.compile(r"/opt/signoff|\bat_mean_arrival\b|\bmean_clock_arrival\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    arguments = parser.parse_args()

    failures = []
    for path in arguments.sdc:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            failures.append("%s: %s" % (path, error))
            continue
        if not lines:
            failures.append("%s: empty" % path)
        for number, line in enumerate(lines, 1):
            code = "" if line.lstrip().startswith("#") else line
            if OUTSIDE.search(line):
                failures.append("%s:%d: %s" % (path, number, line.strip()))
                continue
            if not SOURCE.search(code):
                continue
            # Only a neighbour in the same folder may be sourced
            match = NEIGHBOUR.match(code)
            if not match or not os.path.isfile(os.path.join(os.path.dirname(path), match.group(1))):
                failures.append("%s:%d: %s" % (path, number, line.strip()))

    print("constraints read: %d files" % len(arguments.sdc))
    for text in failures:
        print("FAIL " + text)
    print("sources: %s" % ("FAIL (%d)" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
