#!/usr/bin/env python3
# =============================================================================
# scan_order.py
# Order of each scan chain's flops once the clock tree stands
# =============================================================================
"""Order the flops of each scan chain so that a shift step seldom captures
on a later clock edge than it launches on, with short wires between them.

Usage: scan_order.py FLOPS ORDER --window PS --detour UM

FLOPS holds a line for each chain's ports, 'port CHAIN XIN YIN XOUT YOUT',
and one for each flop, 'flop CHAIN NAME X Y ARRIVAL', with places in microns and the
flop's earliest clock arrival at the fast corner in picoseconds. ORDER gets
'CHAIN NAME' for each flop, chain by chain, from the input port on.

A step from flop i to flop j costs the distance between them, and DETOUR
microns more where j's clock arrives more than WINDOW picoseconds after i's:
such a step would need hold buffers. The path starts at the flop nearest the
chain's input port and ends at the one nearest its output port, so that
neither port's wire grows. It takes the cheapest next flop each time, and
is then improved by moving single flops to the cheapest place in it until no
move gains. Chains keep their flops.
"""

import argparse
import sys
from collections import defaultdict

import numpy as np

PASSES = 8


def order_chain(names, x, y, arrival, ports, window, detour):
    count = len(names)
    if count == 1:
        return list(names)
    distance = np.abs(x[:, None] - x[None, :]) + np.abs(y[:, None] - y[None, :])
    cost = distance + detour * ((arrival[None, :] - arrival[:, None]) > window)

    # Nearest flop to the input port first and to the output port last, the
    # cheapest next in between
    here = int(np.argmin(np.abs(x - ports[0]) + np.abs(y - ports[1])))
    to_end = np.abs(x - ports[2]) + np.abs(y - ports[3])
    to_end[here] = np.inf
    last = int(np.argmin(to_end))
    left = np.ones(count, dtype=bool)
    left[here] = False
    left[last] = False
    path = [here]
    for _ in range(count - 2):
        step = np.where(left, cost[here], np.inf)
        here = int(np.argmin(step))
        left[here] = False
        path.append(here)
    path.append(last)

    # Move single flops, the first and the last kept, to the cheapest place
    path = np.array(path)
    for _ in range(PASSES):
        moved = 0
        for index in range(1, count - 1):
            before, flop, after = path[index - 1], path[index], path[index + 1]
            gain = cost[before, flop] + cost[flop, after] - cost[before, after]
            rest = np.delete(path, index)
            added = cost[rest[:-1], flop] + cost[flop, rest[1:]] - cost[rest[:-1], rest[1:]]
            best = int(np.argmin(added))
            if added[best] < gain - 1e-9:
                path = np.insert(rest, best + 1, flop)
                moved += 1
        if not moved:
            break
    return [names[i] for i in path]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flops")
    parser.add_argument("order")
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--detour", type=float, required=True)
    args = parser.parse_args()

    ports = {}
    flops = defaultdict(list)
    with open(args.flops) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "port" and len(fields) == 6:
                ports[fields[1]] = tuple(float(field) for field in fields[2:])
            elif fields[0] == "flop" and len(fields) == 6:
                flops[fields[1]].append((fields[2], float(fields[3]), float(fields[4]), float(fields[5])))
            else:
                sys.exit(f"{args.flops}:{number}: cannot read '{line.strip()}'")
    if not flops:
        sys.exit(f"{args.flops}: no flops")

    lines = []
    for chain, members in flops.items():
        if chain not in ports:
            sys.exit(f"{args.flops}: chain {chain} has no ports")
        names = [member[0] for member in members]
        x = np.array([member[1] for member in members])
        y = np.array([member[2] for member in members])
        arrival = np.array([member[3] for member in members])
        ordered = order_chain(names, x, y, arrival, ports[chain], args.window, args.detour)
        if sorted(ordered) != sorted(names):
            sys.exit(f"chain {chain}: the order lost or repeated a flop")
        lines.extend(f"{chain} {name}" for name in ordered)

    with open(args.order, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
