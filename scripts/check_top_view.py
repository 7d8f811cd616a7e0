#!/usr/bin/env python3
# =============================================================================
# check_top_view.py
# Top's views never above flat slack
# =============================================================================
"""Usage: check_top_view.py COMPARE.txt [--pending LIST]

Reads the comparison of make top-view-vs-flat. It exits 1 when the view reads
more slack than flat timing on the worst path of a class or at any of its
ports, or when one form times a port that the other does not. A miss whose
row targets:galjoen_rf:views_CORNER_CLASS_SIDE stands in LIST does not fail,
and a row of LIST under that key that names no miss does. It exits 2 when the
file cannot be read, a line cannot be parsed, or a corner lacks one of its
twenty rows.
"""

import re
import sys

from pending_targets import settle

CORNERS = ("SS", "FF")
CLASSES = ("iss", "res_ctrl", "res_data", "ld_ctrl", "ld_data", "apb_in",
           "ready", "opd_ctrl", "opd_src", "apb_out")
SIDES = ("setup", "hold")
ROW = re.compile(r"^(\w+)\s+(setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([-+][\d.]+)\s+"
                 r"([-+][\d.]+)\.\.\s*([-+][\d.]+)\s+(optimistic|pessimistic|equal)\s+(\d+)\s+(\d+)\s+(\S+)\s*$")
ONE_SIDED = re.compile(r"^one-sided\s+(\w+)\s+(setup|hold)\s+(\S+)\s+view\s+(\S+)\s+flat\s+(\S+)\s*$")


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
    one_sided = {}
    for line in lines:
        heading = re.match(r"^=== (\S+)\s*$", line)
        if heading:
            corner = heading.group(1)
            if corner not in CORNERS or corner in rows:
                print(f"FAIL unexpected section {line}")
                return 2
            rows[corner] = {}
            one_sided[corner] = []
            continue
        words = line.split()
        if corner is None or not words:
            continue
        if words[0] == "one-sided":
            match = ONE_SIDED.match(line)
            if not match:
                print(f"FAIL unparsed line at {corner}: {line}")
                return 2
            one_sided[corner].append(match.groups())
        elif words[0] in CLASSES or words[1:2] in (["setup"], ["hold"]):
            match = ROW.match(line)
            if match and match.group(1) not in CLASSES:
                print(f"FAIL unknown class at {corner}: {line}")
                return 2
            if not match:
                print(f"FAIL unparsed row at {corner}: {line}")
                return 2
            key = (match.group(1), match.group(2))
            if key in rows[corner]:
                print(f"FAIL row {key[0]} {key[1]} twice at {corner}")
                return 2
            rows[corner][key] = match.groups()

    misses = {}
    for corner in CORNERS:
        found = rows.get(corner)
        if found is None:
            print(f"FAIL no section {corner}")
            return 2
        missing = [f"{name} {side}" for name in CLASSES for side in SIDES if (name, side) not in found]
        if missing:
            print(f"FAIL {corner}: no row for {', '.join(missing)}")
            return 2
        for name in CLASSES:
            for side in SIDES:
                _, _, view, flat, difference, least, most, direction, timed, untimed, port = found[(name, side)]
                key = f"targets:galjoen_rf:views_{corner.lower()}_{name}_{side}"
                # The worst paths' difference never exceeds the largest port's.
                worst = max(float(difference), float(most))
                if worst > 0:
                    text = (f"the view reads {worst:+.2f} ps over flat at {port}, "
                            f"{float(difference):+.2f} ps on the worst path")
                    print(f"FAIL {corner} {name} {side}: {text}")
                    misses[key] = text
                else:
                    print(f"ok   {corner} {name} {side}: at most {worst:+.2f} ps against flat")
        for name, side, port, view, flat in one_sided[corner]:
            text = f"{port} is timed by one form only (view {view}, flat {flat})"
            print(f"FAIL {corner} {name} {side}: {text}")
            misses.setdefault(f"targets:galjoen_rf:views_{corner.lower()}_{name}_{side}", text)
    return settle(misses, "targets:galjoen_rf:views_", pending)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
