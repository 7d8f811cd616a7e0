#!/usr/bin/env python3
# =============================================================================
# check_blackbox_drc.py
# Top DRC markers inside the macros' supply pins
# =============================================================================
"""Usage: check_blackbox_drc.py RULE VIOLATIONS TOP.def PARTITION.def MACRO.lef

Exits 0 when every marker of RULE lies on an M4 supply pin of a register file
macro in some partition copy, 1 when one does not, and 2 when an input cannot
be read or holds no marker of RULE.
"""

import re
import sys

TOLERANCE = 0.002


class Unreadable(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def placements(text, pattern):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unreadable("no UNITS in a DEF")
    scale = float(units.group(1))
    found = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        name, master, x, y, orient = match.groups()
        if re.fullmatch(pattern, name):
            found.append((name, master, int(x) / scale, int(y) / scale, orient))
    return found


def macro_pins(text, macro):
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M)
    if not body:
        raise Unreadable(f"no MACRO {macro} in the LEF")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    rects = []
    for pin in re.finditer(r"^\s*PIN (VDD|VSS)\b(.*?)^\s*END \1\b", body.group(1), re.S | re.M):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M4":
                rects.append(tuple(float(value) for value in words[1:5]))
    if not size or not rects:
        raise Unreadable(f"no size or M4 supply pins for {macro}")
    return float(size.group(1)), float(size.group(2)), rects


def place(rect, x, y, width, height, orient):
    x0, y0, x1, y1 = rect
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


def main(argv):
    if len(argv) != 5:
        print(__doc__)
        return 2
    rule, violations, top_def, partition_def, macro_lef = argv
    try:
        top = read(top_def)
        partition = read(partition_def)
        lef = read(macro_lef)
        markers = []
        for line in read(violations).splitlines():
            words = line.split()
            if words[:1] == [rule]:
                markers.append(tuple(float(value) for value in words[1:5]))
        if not markers:
            raise Unreadable(f"no {rule} marker in {violations}")

        die = re.search(r"DIEAREA\s*\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", partition)
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", partition).group(1))
        if not die:
            raise Unreadable("no DIEAREA in the partition DEF")
        part_width, part_height = int(die.group(1)) / scale, int(die.group(2)) / scale

        copies = placements(top, r"u_slice\d+")
        macros = placements(partition, r"u_mrf_b\d_h\d\.u_macro")
        if not copies or not macros:
            raise Unreadable("no partition copies or macros placed")
        macro_name = macros[0][1]
        width, height, rects = macro_pins(lef, macro_name)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 2

    pins = []
    for _, _, mx, my, morient in macros:
        for rect in rects:
            local = place(rect, mx, my, width, height, morient)
            for _, _, tx, ty, torient in copies:
                pins.append(place(local, tx, ty, part_width, part_height, torient))

    def inside(x, y):
        return any(x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE
                   for x0, y0, x1, y1 in pins)

    outside = [marker for marker in markers
               if not (inside(marker[0], marker[1]) and inside(marker[2], marker[3]))]
    print(f"{rule}: {len(markers)} markers, {len(markers) - len(outside)} on a supply pin of {macro_name}, "
          f"{len(outside)} elsewhere")
    for marker in outside[:10]:
        print(f"FAIL marker off the pins at {marker[0]:.3f} {marker[1]:.3f}")
    print("BLACKBOX DRC " + ("FAIL" if outside else "PASS"))
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
