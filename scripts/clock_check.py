#!/usr/bin/env python3
# =============================================================================
# clock_check.py
# Clock tree figures of a level against the targets
# =============================================================================
"""Print the clock figures of one level at each corner and fail on a miss.

Usage: clock_check.py LEVEL [--pending LIST] FIGURES...

Each figures file is named after its corner (ss.fig, tt.fig, ff.fig) and
holds one figure a line, a name and a value in picoseconds or percent. A
missed target whose row targets:LEVEL:clock_FIGURE_CORNER stands in LIST is
printed with the row's reason and does not fail the check; a row of LIST
under targets:LEVEL:clock_ that names no miss fails it.
"""

import sys
from pathlib import Path

from pending_targets import settle

# Targets, the specification's. A limit that is a name is a figure of the
# same corner; a corner of '*' means every corner read.
TARGETS = {
    "grf_slice": [
        ("latency_max", "ss", 260.0),
    ],
    "galjoen_rf": [
        ("insertion", "ss", 650.0),
        ("tap_spread", "ss", 20.0),
    ],
}
COMMON = [
    ("skew", "ss", 120.0),
    ("port_offset", "*", "port_window"),
    ("hold_share", "ss", 7.0),
    ("clock_slew", "tt", 60.0),
    ("clock_slew", "*", "clock_slew_limit"),
]

# Registers on port paths stay within this share of the period of the mean
PORT_WINDOW = 0.05


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: expected a name and a value")
        figures[fields[0]] = float(fields[1])
    if "period" in figures:
        figures["port_window"] = PORT_WINDOW * figures["period"]
    return figures


def main(argv):
    if len(argv) < 3 or argv[1] not in TARGETS:
        print(f"usage: {argv[0]} {'|'.join(TARGETS)} FIGURES...", file=sys.stderr)
        return 2
    level = argv[1]
    files = argv[2:]
    pending = None
    if files[:1] == ["--pending"]:
        if len(files) < 3:
            print(f"usage: {argv[0]} LEVEL [--pending LIST] FIGURES...", file=sys.stderr)
            return 2
        pending, files = files[1], files[2:]

    corners = {}
    misses = []
    listable = {}
    for name in files:
        path = Path(name)
        try:
            corners[path.stem] = read_figures(path)
        except (OSError, ValueError) as error:
            misses.append(f"cannot read {name}: {error}")

    # Every figure at every corner
    names = []
    for figures in corners.values():
        names += [name for name in figures if name not in names and name != "port_window"]
    print(f"Clock figures of {level}")
    print(f"{'figure':<20}" + "".join(f"{corner.upper():>10}" for corner in corners))
    for name in names:
        values = [corners[corner].get(name) for corner in corners]
        print(f"{name:<20}" + "".join(f"{'-':>10}" if value is None else f"{value:>10.2f}" for value in values))

    # Targets
    print()
    print(f"{'target':<20}{'corner':>8}{'value':>10}{'limit':>10}  result")
    for figure, corner, limit in TARGETS[level] + COMMON:
        wanted = list(corners) if corner == "*" else [corner]
        for name in wanted:
            figures = corners.get(name)
            if figures is None:
                misses.append(f"{figure} at {name.upper()}: no figures for that corner")
                continue
            bound = figures.get(limit) if isinstance(limit, str) else limit
            value = figures.get(figure)
            if value is None or bound is None:
                misses.append(f"{figure} at {name.upper()}: figure or limit missing")
                continue
            met = value <= bound
            print(f"{figure:<20}{name.upper():>8}{value:>10.2f}{bound:>10.2f}  {'met' if met else 'MISSED'}")
            if not met:
                listable[f"targets:{level}:clock_{figure}_{name}"] = f"{figure} at {name.upper()}: {value:.2f} over {bound:.2f}"

    print()
    for miss in misses + list(listable.values()):
        print(f"Miss: {miss}")
    status = settle(listable, f"targets:{level}:clock_", pending)
    if misses:
        status = 1
    print(f"Clock targets of {level}: {'MISSED' if misses or listable else 'met'}"
          + (", every miss listed as pending" if listable and not status else ""))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
