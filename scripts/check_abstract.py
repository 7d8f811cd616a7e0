#!/usr/bin/env python3
# =============================================================================
# check_abstract.py
# Partition views never above flat slack
# =============================================================================
"""Usage: check_abstract.py COMPARE.txt

Reads the comparison of make abstract-vs-flat and exits 1 when the view reads
more slack than flat timing at any copy of any class, and 2 when the file
cannot be read or lacks a corner's twelve rows.
"""

import re
import sys

CLASSES = ("dec", "ld_data", "ld_capture", "rst_n", "res_data", "opd_src")
ROW = re.compile(r"^(\w+)\s+(setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([-+]?[\d.]+)\s+"
                 r"([-+]?[\d.]+)\.\.\s*([-+]?[\d.]+)\s+(optimistic|pessimistic)\s*$")


def main(arguments):
    if len(arguments) != 1:
        print(__doc__)
        return 2
    try:
        lines = open(arguments[0]).read().splitlines()
    except OSError as error:
        print(f"FAIL {error}")
        return 2

    corner = None
    rows = {}
    for line in lines:
        heading = re.match(r"^=== (SS|FF)\s*$", line)
        if heading:
            corner = heading.group(1)
            rows[corner] = []
            continue
        if corner and line.split()[:1] and line.split()[0] in CLASSES:
            match = ROW.match(line)
            if not match:
                print(f"FAIL unparsed row at {corner}: {line}")
                return 2
            rows[corner].append(match.groups())

    status = 0
    for corner in ("SS", "FF"):
        found = rows.get(corner, [])
        if len(found) != 2 * len(CLASSES):
            print(f"FAIL {corner}: {len(found)} rows, {2 * len(CLASSES)} expected")
            return 2
        for name, side, view, flat, difference, least, most, direction in found:
            worst = max(float(difference), float(most))
            if worst > 0:
                print(f"FAIL {corner} {name} {side}: the view reads {worst:+.2f} ps over flat")
                status = 1
            else:
                print(f"ok   {corner} {name} {side}: at most {worst:+.2f} ps against flat")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
