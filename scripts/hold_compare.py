#!/usr/bin/env python3
# =============================================================================
# hold_compare.py
# Flow hold estimates against sign-off, end by end
# =============================================================================
"""Usage: hold_compare.py ends SIGNOFF_TSV ENDS
       hold_compare.py compare HOLD_DIR SIGNOFF_DIR
       hold_compare.py table HOLD_DIR SIGNOFF_DIR

ends writes the 100 worst hold ends of sign-off's table, then a few probes
(the worst ends launched by a partition and by the load ports). compare reads
each session folder's table.tsv and hold.rpt under HOLD_DIR against
sign-off's sta.tsv and ends.rpt, and prints the tables in ps. table prints
the 100 ends as a reStructuredText table.
"""

import os
import re
import statistics
import sys

COUNT = 100
PROBES = 3
SESSIONS = ("flow", "flow_so_spef", "ff", "ff_so_spef", "ff_order", "ff_so_order", "eco", "reread")
FLOOR = 3.0


def signoff_slacks(path):
    ends = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            ends[fields[5]] = (float(fields[4]) * 1000, fields[6])
    return ends


def worst(ends):
    return sorted(ends, key=lambda end: (ends[end][0], end))


def write_ends(tsv, out):
    ends = signoff_slacks(tsv)
    ranked = worst(ends)
    chosen = ranked[:COUNT]
    for pattern in (r"^u_slice\d+/", r"^ld_"):
        probes = [end for end in ranked if re.match(pattern, ends[end][1])]
        chosen += [end for end in probes[:PROBES] if end not in chosen]
    with open(out, "w") as channel:
        channel.write("\n".join(chosen) + "\n")


def read_table(path):
    slacks = {}
    for line in list(open(path))[1:]:
        end, slack, _start = line.rstrip("\n").split("\t")
        slacks[end] = None if slack == "-" else float(slack)
    return slacks


# =============================================================================
# Path reports
# =============================================================================
ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$")


def rows_of(lines, scale):
    rows = []
    for line in lines:
        match = ROW.match(line)
        if not match:
            continue
        delay, time, text = float(match.group(4)) * scale, float(match.group(5)) * scale, match.group(6).strip()
        rows.append((delay, time, text))
    return rows


def pin_of(text):
    match = re.match(r"^[\^v]\s+(\S+)", text)
    return match.group(1) if match else None


def parse_report(path, scale):
    paths = {}
    text = open(path).read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if "slack (" not in block:
            continue
        lines = block.split("\n")
        split = next(index for index, line in enumerate(lines) if "data arrival time" in line)
        launch = rows_of(lines[:split], scale)
        capture_end = next(index for index, line in enumerate(lines) if "data required time" in line)
        capture = rows_of(lines[split + 1:capture_end + 1], scale)
        end = pin_of(launch[-1][2])
        path = {"start": re.search(r"Startpoint: (\S+)", block).group(1), "arrival": launch[-1][1],
                "launch_rows": launch, "capture_rows": capture}
        external = [index for index, row in enumerate(launch) if row[2].endswith("input external delay")]
        if external:
            reference = launch[external[0] - 1]
            path["reference"] = pin_of(reference[2])
            path["reference_at"] = reference[1]
            path["data"] = path["arrival"] - reference[1]
        for index, row in enumerate(capture):
            if row[2] == "clock uncertainty":
                path["capture_at"] = capture[index - 1][1]
                path["capture_pin"] = pin_of(capture[index - 1][2])
                path["uncertainty"] = row[0]
            elif row[2] == "clock reconvergence pessimism":
                path["crpr"] = row[0]
            elif row[2] == "library hold time":
                path["hold"] = row[0]
        path["slack"] = float(re.search(r"(-?[\d.]+)\s+slack \(", block).group(1)) * scale
        paths[end] = path
    return paths


# =============================================================================
# Tables
# =============================================================================
def stats(values):
    return min(values), statistics.mean(values), max(values)


def short(name):
    return name.replace("$_DFF_P_", "").replace("$_DFFE_PP_", "")


def compare(hold_dir, signoff_dir):
    signoff = signoff_slacks(os.path.join(signoff_dir, "sta.tsv"))
    ends = open(os.path.join(hold_dir, "ends.txt")).read().split()
    top, probes = ends[:COUNT], ends[COUNT:]
    signoff_paths = parse_report(os.path.join(signoff_dir, "ends.rpt"), 1000)
    tables, reports = {}, {}
    for name in SESSIONS:
        folder = os.path.join(hold_dir, name)
        if os.path.exists(os.path.join(folder, "table.tsv")):
            tables[name] = read_table(os.path.join(folder, "table.tsv"))
            reports[name] = parse_report(os.path.join(folder, "hold.rpt"), 1)
    sessions = [name for name in SESSIONS if name in tables]

    print("1. Hold slack at FF, ps (difference = session - sign-off; positive reads more optimistic)")
    print(f"{'end':<26} {'start':<14} {'signoff':>8}" + "".join(f" {name:>12}" for name in sessions)
          + "".join(f" {'d ' + name:>14}" for name in sessions))
    for end in top:
        slack, start = signoff[end]
        values = [tables[name].get(end) for name in sessions]
        print(f"{end:<26} {start:<14} {slack:8.2f}" + "".join(f" {value:12.2f}" for value in values)
              + "".join(f" {value - slack:14.2f}" for value in values))

    print()
    print("2. Difference to sign-off over the 100 ends, ps")
    print(f"{'session':<14} {'min':>7} {'mean':>7} {'max':>7} {'above':>6} {'worst':>8} {'under 3':>8}")
    for name in sessions:
        differences = [tables[name][end] - signoff[end][0] for end in top]
        low, mean, high = stats(differences)
        above = sum(1 for value in differences if value > 0)
        under = sum(1 for end in top if signoff[end][0] < FLOOR <= tables[name][end])
        print(f"{name:<14} {low:7.2f} {mean:7.2f} {high:7.2f} {above:6d} {min(tables[name][end] for end in top):8.2f} {under:8d}")

    print()
    # Register-to-register ends have no port budget, so the reference and the
    # data from it are taken over the ends that start at a port.
    ported = [end for end in top if "reference" in signoff_paths.get(end, {})]
    print(f"3. Parts of the difference, mean (min, max) over the 100 ends, ps ({len(ported)} start at a port)")
    parts = ("reference_at", "data", "capture_at", "uncertainty", "crpr", "hold")
    print(f"{'session':<14}" + "".join(f" {part:>22}" for part in parts))
    for name in sessions:
        cells = []
        for part in parts:
            values = [reports[name][end][part] - signoff_paths[end][part] for end in top
                      if part in reports[name].get(end, {}) and part in signoff_paths.get(end, {})]
            if not values:
                cells.append("-")
                continue
            low, mean, high = stats(values)
            cells.append(f"{mean:7.2f} ({low:5.2f},{high:5.2f})")
        print(f"{name:<14}" + "".join(f" {cell:>22}" for cell in cells))

    print()
    print("4. Reference registers of the port budgets")
    print(f"{'signoff':<14} {sorted(set(signoff_paths[end]['reference'] for end in ported))}")
    for name in sessions:
        print(f"{name:<14} {sorted(set(reports[name][end].get('reference', '-') for end in ported))}")

    print()
    print("5. Probes, hold slack at FF, ps")
    for end in probes:
        slack, start = signoff[end]
        print(f"{end:<26} {start:<22} {slack:8.2f}" + "".join(f" {name}={tables[name].get(end)}" for name in sessions))

    print()
    print("5b. Partition view: u_slice3/opd_src2[60] clock-to-output arc by corner, ps")
    for name in sessions:
        folder = os.path.join(hold_dir, name)
        arcs = []
        for file in sorted(os.listdir(folder)):
            match = re.match(r"view_(\w+)\.rpt$", file)
            if not match:
                continue
            for delay, _time, text in rows_of(open(os.path.join(folder, file)).read().split("\n"), 1):
                if pin_of(text) == "u_slice3/opd_src2[60]":
                    arcs.append(f"{match.group(1)}={delay:.2f}")
        print(f"{name:<14} {' '.join(arcs)}")

    print()
    print("6. Flow difference over the 100 ends by partition, ps")
    print(f"{'partition':<10} {'ends':>5} {'min':>7} {'mean':>7} {'max':>7}")
    for partition in sorted({end.split("/")[0] for end in top}):
        differences = [tables["flow"][end] - signoff[end][0] for end in top if end.startswith(partition + "/")]
        low, mean, high = stats(differences)
        print(f"{partition:<10} {len(differences):5d} {low:7.2f} {mean:7.2f} {high:7.2f}")

    print()
    print("7. Every end under 100 ps at sign-off, by class, ps")
    print(f"{'session':<14} {'class':<22} {'ends':>6} {'min':>7} {'mean':>7} {'max':>7} {'above':>6} {'so<3<=flow':>11}")
    for name in sessions:
        every = read_table(os.path.join(hold_dir, name, "all.tsv"))
        classes = {}
        for end, (slack, start) in signoff.items():
            if slack >= 100 or every.get(end) is None:
                continue
            classes.setdefault(kind(end, start), []).append((every[end] - slack, slack, every[end]))
        classes["every end"] = [item for items in classes.values() for item in items]
        for label in sorted(classes):
            items = classes[label]
            low, mean, high = stats([item[0] for item in items])
            above = sum(1 for item in items if item[0] > 0)
            under = sum(1 for item in items if item[1] < FLOOR <= item[2])
            print(f"{name:<14} {label:<22} {len(items):6d} {low:7.2f} {mean:7.2f} {high:7.2f} {above:6d} {under:11d}")

    for name in ("flow", "ff_so_order"):
        if name not in sessions:
            continue
        end = max(top, key=lambda end: (tables[name][end] - signoff[end][0], end))
        print()
        print(f"8. Side by side, {name}, largest difference {end} ({tables[name][end] - signoff[end][0]:.2f} ps), times in ps")
        side_by_side(signoff_paths[end], reports[name][end])


def kind(end, start):
    if re.match(r"^u_slice\d+/", end):
        return "partition inputs"
    if re.match(r"^u_slice\d+/", start):
        return "partition outputs"
    if start.startswith("ld_"):
        return "load ports"
    if "/" not in end:
        return "other outputs"
    return "other registers"


def side_by_side(left, right):
    for section in ("launch_rows", "capture_rows"):
        print(f"  {section.split('_')[0]}")
        right_rows = {row[2]: row for row in right[section]}
        for delay, time, text in left[section]:
            other = right_rows.get(text)
            if other is None:
                key = pin_of(text)
                other = next((row for row in right[section] if key and pin_of(row[2]) == key), None)
            if other is None:
                print(f"    {text[:60]:<60} {delay:8.2f} {time:8.2f} {'':>8} {'':>8}")
            else:
                print(f"    {text[:60]:<60} {delay:8.2f} {time:8.2f} {other[0]:8.2f} {other[1]:8.2f} {other[1] - time:7.2f}")
        missing = [row for row in right[section] if row[2] not in {item[2] for item in left[section]}
                   and pin_of(row[2]) not in {pin_of(item[2]) for item in left[section]}]
        for delay, time, text in missing:
            print(f"    {'(flow) ' + text[:53]:<60} {'':>8} {'':>8} {delay:8.2f} {time:8.2f}")


def rst_table(hold_dir, signoff_dir):
    signoff = signoff_slacks(os.path.join(signoff_dir, "sta.tsv"))
    top = open(os.path.join(hold_dir, "ends.txt")).read().split()[:COUNT]
    flow = read_table(os.path.join(hold_dir, "flow", "table.tsv"))
    mixed = read_table(os.path.join(hold_dir, "flow_so_spef", "table.tsv"))
    rule = "==== ====================== ============= ======== ======== ======== ========"
    print(rule)
    print(f"{'Rank':<4} {'End':<22} {'Start':<13} {'Sign-off':>8} {'Flow':>8} {'Diff.':>8} {'Mixed':>8}")
    print(rule)
    for rank, end in enumerate(top, 1):
        slack, start = signoff[end]
        print(f"{rank:<4} {end:<22} {start:<13} {slack:8.2f} {flow[end]:8.2f} {flow[end] - slack:8.2f} {mixed[end]:8.2f}")
    print(rule)


def main(argv):
    if len(argv) == 4 and argv[1] == "table":
        rst_table(argv[2], argv[3])
        return 0
    if len(argv) == 4 and argv[1] == "ends":
        write_ends(argv[2], argv[3])
        return 0
    if len(argv) == 4 and argv[1] == "compare":
        compare(argv[2], argv[3])
        return 0
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
