#!/usr/bin/env python3
# =============================================================================
# spef_nets.py
# Wire totals and Elmore delays of named drivers' nets
# =============================================================================
"""Usage: spef_nets.py SPEF DRIVER_PIN...

Prints, for the net that each driver pin (instance:pin, or an input port)
drives, the total capacitance, its ground and coupling parts, the sum of its
resistors and their count, and the Elmore delay from the driver to each load
pin. A coupling capacitance is put on the net's own node and counted as ground.
"""

import collections
import sys


def read_spef(path, drivers):
    names = {}
    nets = {}
    wanted = set(drivers)
    with open(path) as channel:
        in_map = False
        current = None
        for line in channel:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                current = {"key": fields[1], "total": float(fields[2]), "part": None, "drivers": [],
                           "loads": [], "caps": collections.defaultdict(float), "ground": 0.0,
                           "coupling": 0.0, "resistors": []}
                continue
            if current is None:
                continue
            text = line.strip()
            if text in ("*CONN", "*CAP", "*RES"):
                current["part"] = text
                continue
            if text == "*END":
                for driver in current["drivers"]:
                    if driver[0] in wanted:
                        nets[driver[0]] = (current, driver[1], names)
                current = None
                continue
            fields = text.split()
            if current["part"] == "*CONN" and len(fields) >= 3:
                node = fields[1]
                key, _, pin = node.partition(":")
                name = names.get(key, key) + (":" + pin if pin else "")
                driving = fields[2] == "O" if fields[0] == "*I" else fields[2] == "I"
                (current["drivers"] if driving else current["loads"]).append((name, node))
            elif current["part"] == "*CAP" and len(fields) == 3:
                current["caps"][fields[1]] += float(fields[2])
                current["ground"] += float(fields[2])
            elif current["part"] == "*CAP" and len(fields) == 4:
                own = fields[1] if fields[1].split(":")[0] == current["key"] or fields[1] in \
                    [item[1] for item in current["drivers"] + current["loads"]] else fields[2]
                current["caps"][own] += float(fields[3])
                current["coupling"] += float(fields[3])
            elif current["part"] == "*RES" and len(fields) >= 4:
                current["resistors"].append((fields[1], fields[2], float(fields[3])))
    return nets


# Elmore delay in ps, since the file is in ohm and pF
def elmore(net, root):
    links = collections.defaultdict(list)
    for first, second, ohms in net["resistors"]:
        links[first].append((second, ohms))
        links[second].append((first, ohms))
    parent = {root: (None, 0.0)}
    order = [root]
    stack = [root]
    while stack:
        node = stack.pop()
        for other, ohms in links[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
                stack.append(other)
    below = {}
    for node in reversed(order):
        below[node] = net["caps"][node] + sum(below[other] for other, _ in links[node]
                                              if parent.get(other, (None,))[0] == node)
    delays = {}
    for name, node in net["loads"]:
        delay = 0.0
        while node in parent and parent[node][0] is not None:
            upper, ohms = parent[node]
            delay += ohms * below[node]
            node = upper
        delays[name] = delay
    return delays


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    nets = read_spef(argv[1], argv[2:])
    print(f"{'driver':<22} {'total fF':>9} {'ground':>8} {'coupling':>9} {'R ohm':>8} {'pieces':>7}  Elmore ps to loads")
    for driver in argv[2:]:
        if driver not in nets:
            print(f"{driver:<22} not found")
            continue
        net, root, _names = nets[driver]
        delays = elmore(net, root)
        loads = " ".join(f"{name}={delay:.2f}" for name, delay in sorted(delays.items()))
        print(f"{driver:<22} {net['total'] * 1000:9.2f} {net['ground'] * 1000:8.2f} {net['coupling'] * 1000:9.2f} "
              f"{sum(item[2] for item in net['resistors']):8.1f} {len(net['resistors']):7d}  {loads}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
