#!/usr/bin/env python3
# =============================================================================
# check_flat_timing.py
# Flat timing figures against the targets
# =============================================================================
"""Print the figures of the flat timing sessions and fail on a miss.

Usage: check_flat_timing.py [--limit NAME=VALUE]... FIGURES...

Each figures file is named flat_CORNER_MODE.fig and holds one figure a line,
a name and a value in picoseconds or a count. Every session below must be
given. A limit can be tightened for a test, never loosened.
"""

import argparse
import re
import sys
from pathlib import Path

SESSIONS = ["ss_func", "ss_shift", "ff_func", "ff_shift"]

# Targets, the specification's: figure, sessions, bound, and whether the
# figure must stay at or above the bound ('min') or at or below it ('max')
TARGETS = [
    ("setup_wns", ["ss_func", "ss_shift"], 0.0, "min"),
    ("hold_wns", SESSIONS, 0.0, "min"),
    ("unconstrained", SESSIONS, 0.0, "max"),
    ("insertion_max", ["ss_func"], 650.0, "max"),
    ("skew", ["ss_func"], 120.0, "max"),
    ("tap_spread", ["ss_func"], 20.0, "max"),
    ("tap_max", ["ss_func"], 390.0, "max"),
    ("partition_tree_max", ["ss_func"], 260.0, "max"),
]

# Printed in this order, with the targets' figures among them
ORDER = [
    "setup_wns", "setup_tns", "hold_wns", "hold_tns", "register_setup_wns", "register_hold_wns",
    "unconstrained", "unloaded_inputs",
    "registers", "macro_clock_pins", "insertion_max", "insertion_min", "skew", "register_skew",
    "tap_min", "tap_max", "tap_spread", "partition_tree_min", "partition_tree_max",
]


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: expected a name and a value")
        figures[fields[0]] = float(fields[1])
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def tightened(limits):
    bounds = {figure: (bound, sense) for figure, _, bound, sense in TARGETS}
    changes = {}
    for text in limits:
        name, _, value = text.partition("=")
        if name not in bounds:
            raise ValueError(f"--limit {text}: no target named {name}")
        bound, sense = bounds[name]
        value = float(value)
        if (sense == "max" and value > bound) or (sense == "min" and value < bound):
            raise ValueError(f"--limit {text}: looser than the target {bound:g}")
        changes[name] = value
    return changes


def main(argv):
    parser = argparse.ArgumentParser(description="Flat timing figures against the targets")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("figures", nargs="+", type=Path)
    args = parser.parse_args(argv[1:])

    try:
        changes = tightened(args.limit)
    except ValueError as error:
        print(error, file=sys.stderr)
        return 2

    sessions = {}
    misses = []
    for path in args.figures:
        match = re.fullmatch(r"flat_(\w+)\.fig", path.name)
        if not match:
            misses.append(f"cannot read {path}: not named flat_CORNER_MODE.fig")
            continue
        try:
            sessions[match.group(1)] = read_figures(path)
        except (OSError, ValueError) as error:
            misses.append(f"cannot read {path}: {error}")

    # Figures of every session
    shown = [session for session in SESSIONS if session in sessions]
    print("Flat timing figures, ps")
    print(f"{'figure':<22}" + "".join(f"{session:>12}" for session in shown))
    names = ORDER + sorted({name for figures in sessions.values() for name in figures} - set(ORDER))
    for name in names:
        values = [sessions[session].get(name) for session in shown]
        if all(value is None for value in values):
            continue
        print(f"{name:<22}" + "".join(f"{'-':>12}" if value is None else f"{value:>12.2f}" for value in values))

    # Targets
    print()
    print(f"{'target':<22}{'session':>10}{'value':>12}{'limit':>12}  result")
    for figure, wanted, bound, sense in TARGETS:
        bound = changes.get(figure, bound)
        for session in wanted:
            figures = sessions.get(session)
            if figures is None:
                misses.append(f"{figure} in {session}: no figures for that session")
                continue
            value = figures.get(figure)
            if value is None:
                misses.append(f"{figure} in {session}: figure missing")
                continue
            met = value >= bound if sense == "min" else value <= bound
            word = "met" if met else f"MISSED {figure}"
            relation = ">=" if sense == "min" else "<="
            print(f"{figure:<22}{session:>10}{value:>12.2f}{relation:>4}{bound:>8.2f}  {word}")
            if not met:
                misses.append(f"{figure} in {session}: {value:.2f} against {relation} {bound:.2f}")

    print()
    for miss in misses:
        print(f"Miss: {miss}")
    print(f"Flat timing targets: {'MISSED' if misses else 'met'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
