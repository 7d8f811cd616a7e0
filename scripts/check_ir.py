#!/usr/bin/env python3
# =============================================================================
# check_ir.py
# Static drop of both levels summed per rail
# =============================================================================
"""Sum the worst static drop of each rail over the partition and the top, as
the sign-off reports of the two levels give it, and judge each level against
its share and the sum against the whole.

Usage: check_ir.py [--partition-def DEF] [--top-def DEF] PARTITION_REPORT TOP_REPORT

Each report is the report.json of a sign-off run. The drop of a rail is read
from the item drop/RAIL of its ir check, in percent of the supply. With a
DEF named, the report must have been made from that very file.
"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

RAILS = ["VDD", "VSS"]

# The specification's limits in percent of the supply: each level's share,
# and the sum
SHARES = {"partition": 1.0, "top": 2.0}
TOTAL = 3.0

DROP = re.compile(r"([0-9.eE+-]+) % \(at most [0-9.eE+-]+\), ([0-9.eE+-]+) mV at (.+)$")


class Missing(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_drops(level, path, layout):
    """{rail: (percent, millivolts, place)} of one level's report"""
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{level}: no report at {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{level}: cannot read {path}: {error}")
    if layout is not None:
        if digest(layout) not in report.get("inputs", {}).values():
            raise Missing(f"{level}: {path} was made from another layout than {layout}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Missing(f"{level}: {path} has no ir check (not run in that run)")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise Missing(f"{level}: cannot read item {name}: '{item.get('text', '')}'")
        drops[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)), match.group(3))
    for rail in RAILS:
        if rail not in drops:
            raise Missing(f"{level}: {path} has no drop figure for {rail} (ir check status '{check.get('status')}')")
    return drops


def main(argv):
    parser = argparse.ArgumentParser(description="Static drop of both levels against the targets")
    parser.add_argument("--partition-def", help="final DEF that the partition's report must be of")
    parser.add_argument("--top-def", help="final DEF that the top's report must be of")
    parser.add_argument("partition", help="report.json of the partition's sign-off run")
    parser.add_argument("top", help="report.json of the top's sign-off run")
    args = parser.parse_args(argv[1:])

    levels = {}
    misses = []
    for level, path, layout in [("partition", args.partition, args.partition_def),
                                ("top", args.top, args.top_def)]:
        try:
            levels[level] = read_drops(level, path, layout)
        except (Missing, OSError) as error:
            misses.append(str(error))

    print("Worst static drop of each rail, in percent of the supply")
    print(f"{'rail':<6}{'level':<11}{'drop %':>9}{'mV':>9}{'limit %':>9}  result  place")
    for rail in RAILS:
        for level, drops in levels.items():
            percent, millivolts, place = drops[rail]
            met = percent <= SHARES[level]
            print(f"{rail:<6}{level:<11}{percent:>9.3f}{millivolts:>9.2f}{SHARES[level]:>9.2f}  "
                  f"{'met   ' if met else 'MISSED'}  {place}")
            if not met:
                misses.append(f"{rail} in the {level}: {percent:.3f}% over its share of {SHARES[level]:.2f}%")
        if len(levels) < 2:
            print(f"{rail:<6}{'sum':<11}{'-':>9}{'':>9}{TOTAL:>9.2f}  NOT MEASURED")
            continue
        total = sum(drops[rail][0] for drops in levels.values())
        met = total <= TOTAL
        print(f"{rail:<6}{'sum':<11}{total:>9.3f}{'':>9}{TOTAL:>9.2f}  {'met' if met else 'MISSED'}")
        if not met:
            misses.append(f"{rail} summed: {total:.3f}% over {TOTAL:.2f}%")

    # A sum of percentages holds only when both runs took the same supply.
    supplies = {level: drops["VDD"][1] / drops["VDD"][0] / 10.0
                for level, drops in levels.items() if drops["VDD"][0] > 0}
    if supplies:
        print("Supply implied by each report: " + ", ".join(f"{level} {volts:.3f} V" for level, volts in supplies.items()))
    if len(supplies) == 2:
        low, high = sorted(supplies.values())
        if high - low > 0.02 * high:
            misses.append("the two reports' drops are of different supplies, so they cannot be summed")

    print()
    for miss in misses:
        print(f"Miss: {miss}")
    print(f"Static drop targets: {'MISSED' if misses else 'met'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
