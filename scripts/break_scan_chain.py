#!/usr/bin/env python3
# =============================================================================
# break_scan_chain.py
# Netlist copy with one scan input reconnected
# =============================================================================
"""Reconnect the scan input of one flop in the middle of a chain to the net
that feeds the flop before it, so that the chain skips one flop.

Usage: break_scan_chain.py NETLIST ORDER CHAIN OUTPUT

ORDER is the scan order report of the stitch (chain and flop a line).
"""

import re
import sys


def verilog_name(name):
    """Netlist spelling of a database instance name."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def scan_input(text, name):
    """Span and net of the instance's SI connection."""
    start = text.find(" " + verilog_name(name) + " (")
    if start < 0:
        sys.exit(f"instance {name} is not in the netlist")
    end = text.find(");", start)
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"instance {name} has no scan input")
    return match.span(1), match.group(1)


def main():
    netlist, order, chain, output = sys.argv[1:5]
    with open(order) as handle:
        flops = [line.split(None, 1)[1].strip() for line in handle
                 if line.split(None, 1)[0] == chain]
    if len(flops) < 3:
        sys.exit(f"chain {chain} has {len(flops)} flops, too few to break")

    with open(netlist) as handle:
        text = handle.read()

    middle = len(flops) // 2
    _, previous_net = scan_input(text, flops[middle - 1])
    (first, last), net = scan_input(text, flops[middle])
    text = text[:first] + previous_net + text[last:]

    with open(output, "w") as handle:
        handle.write(text)
    print(f"chain {chain}: {flops[middle]} now takes {previous_net.strip()} "
          f"in place of {net.strip()}, skipping {flops[middle - 1]}")


if __name__ == "__main__":
    main()
