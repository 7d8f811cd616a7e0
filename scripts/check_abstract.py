#!/usr/bin/env python3
# =============================================================================
# check_abstract.py
# Partition views never above flat slack
# =============================================================================
"""Usage: check_abstract.py COMPARE.txt [--pending LIST]

Reads the comparison of make abstract-vs-flat and exits 1 when the view reads
more slack than flat timing at any copy of any class, unless LIST holds the
row targets:grf_slice:views_CORNER_CLASS_SIDE for it, or when LIST holds such
a row for no miss; and 2 when the file cannot be read or lacks a corner's
twelve rows.
"""

import re
import sys

from pending_targets import settle

CLASSES = ("dec", "ld_data", "ld_capture", "rst_n", "res_data", "opd_src")
ROW = re.compile(r"^(\w+)\s+(setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([-+]?[\d.]+)\s+"
                 r"([-+]?[\d.]+)\.\.\s*([-+]?[\d.]+)\s+(optimistic|pessimistic)\s*$")


def main(arguments):
    pending = None
    if len(arguments) == 3 and arguments[1] == "--pending":
        pending = arguments[2]
    elif len(arguments) != 1:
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

    misses = {}
    for corner in ("SS", "FF"):
        found = rows.get(corner, [])
        if len(found) != 2 * len(CLASSES):
            print(f"FAIL {corner}: {len(found)} rows, {2 * len(CLASSES)} expected")
            return 2
        for name, side, view, flat, difference, least, most, direction in found:
            worst = max(float(difference), float(most))
            if worst > 0:
                print(f"FAIL {corner} {name} {side}: the view reads {worst:+.2f} ps over flat")
                misses[f"targets:grf_slice:views_{corner.lower()}_{name}_{side}"] = \
                    f"the view reads {worst:+.2f} ps over flat"
            else:
                print(f"ok   {corner} {name} {side}: at most {worst:+.2f} ps against flat")
    return settle(misses, "targets:grf_slice:views_", pending)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
