#!/usr/bin/env python3
# =============================================================================
# check_cells.py
# Threshold flavours and hold buffers of the final layout
# =============================================================================
"""Count the standard cells of both levels by threshold flavour, and the hold
buffers among them, and judge the flat design against the targets.

Usage: check_cells.py --partition DEF --top DEF --lef LEF...

A counted cell is a standard cell with at least one signal pin. Cells with
supply pins alone (fillers, taps, decaps) and blocks (macros and the
partition) are left out. The flavour is the suffix of the cell name
(_R, _L or _SL after _ASAP7_75t). A hold cell is an instance whose name
begins with hold: hold<number> is the name that hold repair gives, and every
scripted hold round of an ECO names its cells hold_<round name>_<number>.
Any other instance whose name holds "hold" stops the count, since it would
be a hold cell outside the naming rule. Areas are the LEF sizes.
The flat design is the top's cells and each copy of the partition.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from pending_targets import settle

SLVT_LIMIT = 35.0
HOLD_LIMIT = 7.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HOLD = re.compile(r"hold([0-9]+|_[A-Za-z0-9_]+_[0-9]+)$")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.area = 0.0
        self.signals = 0


# =============================================================================
# LEF
# =============================================================================
def read_lef(path, masters):
    master = None
    pin = None
    use = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]
        if master is None:
            if keyword == "MACRO" and len(fields) > 1:
                master = Master(fields[1])
            continue
        if pin is not None:
            if keyword == "USE" and len(fields) > 1:
                use = fields[1].rstrip(";")
            elif keyword == "END" and len(fields) > 1 and fields[1] == pin:
                if use not in ("POWER", "GROUND"):
                    master.signals += 1
                pin = None
            continue
        if keyword == "CLASS" and len(fields) > 1:
            master.kind = fields[1].rstrip(";")
        elif keyword == "SIZE" and len(fields) >= 4 and fields[2] == "BY":
            master.area = float(fields[1]) * float(fields[3].rstrip(";"))
        elif keyword == "PIN" and len(fields) > 1:
            pin = fields[1]
            use = None
        elif keyword == "END" and len(fields) > 1 and fields[1] == master.name:
            masters[master.name] = master
            master = None
    if master is not None:
        raise ValueError(f"{path}: MACRO {master.name} has no END")


# =============================================================================
# DEF
# =============================================================================
def read_def(path):
    """Design name and (instance, master) of every component"""
    design = None
    declared = None
    components = []
    inside = False
    statement = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if not inside:
                if fields[0] == "DESIGN" and len(fields) > 1:
                    design = fields[1]
                elif fields[0] == "COMPONENTS":
                    declared = int(fields[1])
                    inside = True
                continue
            if fields[0] == "END" and fields[1:2] == ["COMPONENTS"]:
                break
            statement += fields
            if statement[-1].endswith(";"):
                if statement[0] != "-" or len(statement) < 3:
                    raise ValueError(f"{path}: cannot read component '{' '.join(statement)[:80]}'")
                components.append((statement[1], statement[2]))
                statement = []
    if design is None or declared is None:
        raise ValueError(f"{path}: no DESIGN or COMPONENTS")
    if len(components) != declared:
        raise ValueError(f"{path}: {declared} components declared, {len(components)} read")
    return design, components


# =============================================================================
# Counting
# =============================================================================
class Tally:
    def __init__(self):
        self.cells = Counter()
        self.area = 0.0
        self.hold = 0
        self.hold_area = 0.0
        self.left_out = Counter()
        self.odd_hold = Counter()

    def add(self, other, times=1):
        for key, count in other.cells.items():
            self.cells[key] += times * count
        for key, count in other.left_out.items():
            self.left_out[key] += times * count
        self.area += times * other.area
        self.hold += times * other.hold
        self.hold_area += times * other.hold_area

    @property
    def total(self):
        return sum(self.cells.values())


def tally(components, masters, blocks):
    result = Tally()
    unknown = set()
    outside_rule = set()
    for name, master_name in components:
        if "hold" in name.lower() and not HOLD.match(name):
            outside_rule.add(name)
        if master_name in blocks:
            result.left_out["block"] += 1
            continue
        master = masters.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        if master.kind == "BLOCK":
            result.left_out["block"] += 1
            continue
        if not master.signals:
            result.left_out["supply pins alone"] += 1
            continue
        match = FLAVOUR.search(master_name)
        result.cells[FLAVOURS[match.group(1)] if match else "other"] += 1
        result.area += master.area
        if HOLD.match(name):
            result.hold += 1
            result.hold_area += master.area
            if not master_name.startswith(("BUF", "HB")):
                result.odd_hold[master_name] += 1
    if unknown:
        raise ValueError(f"cells with no LEF: {' '.join(sorted(unknown))}")
    if outside_rule:
        names = " ".join(sorted(outside_rule)[:5])
        raise ValueError(f"{len(outside_rule)} instances named outside the hold cells' rule: {names}")
    return result


def share(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def main(argv):
    parser = argparse.ArgumentParser(description="Threshold flavours and hold buffers against the targets")
    parser.add_argument("--partition", required=True, help="final DEF of the partition")
    parser.add_argument("--top", required=True, help="final DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro")
    parser.add_argument("--pending", help="pending list whose targets:LEVEL:cells_* rows list a miss")
    args = parser.parse_args(argv[1:])

    try:
        masters = {}
        for lef in args.lef:
            read_lef(lef, masters)
        partition_name, partition_components = read_def(args.partition)
        top_name, top_components = read_def(args.top)
        partition = tally(partition_components, masters, {partition_name})
        top = tally(top_components, masters, {partition_name})
    except (OSError, ValueError) as error:
        print(f"Cannot count the cells: {error}")
        print("Cell targets: NOT MEASURED")
        return 1

    copies = sum(1 for _, master in top_components if master == partition_name)
    flat = Tally()
    flat.add(top)
    flat.add(partition, copies)

    print(f"Standard cells with a signal pin, {copies} copies of {partition_name} in {top_name}")
    print(f"{'level':<14}{'cells':>9}{'RVT':>9}{'LVT':>9}{'SLVT':>9}{'other':>7}{'SLVT %':>9}"
          f"{'area um2':>12}{'hold':>7}{'hold um2':>10}{'hold %':>8}")
    rows = [(partition_name, partition), (f"{top_name} own", top), ("flat", flat)]
    for label, counts in rows:
        print(f"{label:<14}{counts.total:>9}{counts.cells['RVT']:>9}{counts.cells['LVT']:>9}"
              f"{counts.cells['SLVT']:>9}{counts.cells['other']:>7}"
              f"{share(counts.cells['SLVT'], counts.total):>9.2f}{counts.area:>12.1f}"
              f"{counts.hold:>7}{counts.hold_area:>10.1f}{share(counts.hold_area, counts.area):>8.2f}")
    print()
    for label, counts in rows:
        left_out = ", ".join(f"{count} {reason}" for reason, count in sorted(counts.left_out.items()))
        print(f"Left out of {label}: {left_out or 'nothing'}")
    for label, counts in rows[:2]:
        if counts.odd_hold:
            print(f"Hold instances in {label} that are no buffer: {dict(counts.odd_hold)}")

    misses = []
    listable = {}
    if not copies:
        misses.append(f"the top holds no copy of {partition_name}")
    if not flat.total:
        misses.append("no cell counted")
    slvt = share(flat.cells["SLVT"], flat.total)
    hold = share(flat.hold_area, flat.area)
    print()
    print(f"{'target':<14}{'value':>9}{'limit':>9}  result")
    for name, value, limit, met in [
        ("slvt_share", slvt, SLVT_LIMIT, slvt <= SLVT_LIMIT),
        ("hold_share", hold, HOLD_LIMIT, hold < HOLD_LIMIT),
    ]:
        print(f"{name:<14}{value:>8.2f}%{limit:>8.2f}%  {'met' if met else 'MISSED ' + name}")
        if not met:
            listable[f"targets:{top_name}:cells_{name}"] = f"{name} {value:.2f}% against {limit:.2f}%"
    print()
    for miss in misses + list(listable.values()):
        print(f"Miss: {miss}")
    status = settle(listable, f"targets:{top_name}:cells_", args.pending)
    if misses:
        status = 1
    print(f"Cell targets: {'MISSED' if misses or listable else 'met'}"
          + (", every miss listed as pending" if listable and not status else ""))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
