#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Placed layout against the floorplan and scan targets
# =============================================================================
"""Usage: check_floorplan.py LEVEL PLACED.def LEF... [--setup flow/LEVEL/setup.tcl]

Exits 1 and prints FAIL lines when a target is missed, 2 when the input cannot
be read. Every figure that it judges is printed.
"""

import re
import sys

# =============================================================================
# Targets
# =============================================================================
UTILIZATION_TARGET = 63.0
UTILIZATION_BAND   = 3.0
CHANNEL_MAX_UM     = 12.0
ASPECT_RANGE       = (2.4, 2.6)
CLOCK_PIN_WINDOW   = 0.10
KEEPOUT_UM         = 1.0
ROW_HEIGHT_UM      = 0.27
PARTITION_TOP      = "M6"
TOP_TOP            = "M7"
LAYER_ORDER        = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Flops left off the chains by design: synchronizers and the ready flops
UNSCANNED = re.compile(r"(sync|ready|rst|reset)", re.IGNORECASE)


class Unreadable(Exception):
    pass


# =============================================================================
# LEF and DEF reading
# =============================================================================
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                classes[name] = kind.group(1) if kind else ""
    return sizes, classes


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "components": {}, "pins": {}, "rows": []}

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, count_x * max(step_x, 1) / scale))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
        design["components"][head.group(1)] = {
            "master": head.group(2),
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or "+ SPECIAL" in entry:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layers = re.findall(r"LAYER\s+(\S+)", entry)
        design["pins"][head.group(1)] = {
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "layers": layers,
        }

    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    design["placement_blockages"] = len(re.findall(r"PLACEMENT", blockages.group(1))) if blockages else 0
    return design


# =============================================================================
# Helpers
# =============================================================================
class Report:
    def __init__(self):
        self.failures = 0

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")

    def check(self, condition, message):
        print(("PASS " if condition else "FAIL ") + message)
        if not condition:
            self.failures += 1


def edge_of(point, die, tolerance=1.0):
    x, y = point
    x0, y0, x1, y1 = die
    if abs(y - y1) <= tolerance:
        return "north"
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    return "inside"


def bus_bit(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def check_routing_layers(report, setup, highest):
    if setup is None:
        report.check(False, "routing layers: no setup file given")
        return
    try:
        text = open(setup).read()
    except OSError as error:
        report.check(False, f"routing layers: {error}")
        return
    spans = re.findall(r"^\s*set\s+(?:signal|clock)_layers\s+(M\d)-(M\d)", text, re.M)
    report.check(bool(spans), f"routing layers: settings found in {setup}")
    for low, high in spans:
        report.check(LAYER_ORDER.index(high) <= LAYER_ORDER.index(highest), f"routing layers {low}-{high} stay at or below {highest}")


def check_scan(report, design, classes):
    flops = [name for name, component in design["components"].items()
             if re.match(r"(S?DFF|SDF|DFF|ASYNC_DFF)", component["master"])]
    plain = [name for name in flops if not design["components"][name]["master"].startswith("SDF")]
    stray = [name for name in plain if not UNSCANNED.search(name)]
    report.figure("flops", len(flops))
    report.figure("scan_flops", len(flops) - len(plain))
    report.check(bool(flops), "scan: the layout holds flops")
    report.check(not stray, f"scan: every flop but synchronizers and ready flops is a scan flop ({len(stray)} left, e.g. {stray[:3]})")


# =============================================================================
# Partition
# =============================================================================
def check_partition(report, design, sizes, classes, setup):
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        if component["master"] not in sizes:
            raise Unreadable(f"no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        if classes[component["master"]] == "BLOCK":
            macro_area += width * height
        elif not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += width * height
    rows = design["rows"]
    if not rows:
        raise Unreadable("no ROW statements")
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + length for x, _, length in rows), max(y for _, y, _ in rows) + ROW_HEIGHT_UM)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.figure("utilization_pct", round(utilization, 1))
    report.check(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND,
                 f"utilization {utilization:.1f}% within {UTILIZATION_BAND}% of {UTILIZATION_TARGET}%")

    # Macros in facing pairs along the inner (south) edge
    macros = {name: component for name, component in design["components"].items()
              if classes.get(component["master"]) == "BLOCK"}
    report.check(len(macros) == 8, f"eight macros placed ({len(macros)})")
    middle = (die[0] + die[2]) / 2
    for name, component in sorted(macros.items()):
        match = re.search(r"u_mrf_b(\d)_h(\d)", name)
        if not match:
            report.check(False, f"macro {name} follows the naming u_mrf_b<b>_h<h>")
            continue
        left, bottom, right, top = box(component, sizes)
        half = int(match.group(2))
        report.check(bottom - die[1] < (die[3] - die[1]) / 3, f"{name} stands along the inner edge (bottom at {bottom:.1f} um)")
        report.check((right <= middle) if half == 0 else (left >= middle), f"{name} in the {'west' if half == 0 else 'east'} half")
        report.check(component["orient"] in ("N", "FN", "S", "FS"), f"{name} orientation {component['orient']} keeps its pins upright")

    for half in (0, 1):
        row = sorted((box(component, sizes)[0], component["orient"], name) for name, component in macros.items()
                     if re.search(rf"_h{half}\b", name))
        for first, second in zip(row[0::2], row[1::2]):
            report.check(first[1] == "FN" and second[1] == "N",
                         f"pair {first[2]} ({first[1]}) and {second[2]} ({second[1]}) face each other")

    # Keep-out: no standard cell within KEEPOUT_UM of a macro
    grown = [(left - KEEPOUT_UM, bottom - KEEPOUT_UM, right + KEEPOUT_UM, top + KEEPOUT_UM)
             for left, bottom, right, top in (box(component, sizes) for component in macros.values())]
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["at"] is None:
            continue
        left, bottom, right, top = box(component, sizes)
        if any(left < g[2] and right > g[0] and bottom < g[3] and top > g[1] for g in grown):
            intruders.append(name)
    report.figure("keepout_intruders", len(intruders))
    report.check(not intruders, f"no standard cell within {KEEPOUT_UM} um of a macro ({len(intruders)}, e.g. {intruders[:3]})")

    # Pin sides
    pins = design["pins"]
    lane_edge = {}
    for name, pin in pins.items():
        if pin["at"] is None:
            report.check(False, f"pin {name} is placed")
            continue
        base, bit = bus_bit(name)
        side = edge_of(pin["at"], die)
        if base in ("opd_src0", "opd_src1", "opd_src2", "res_data"):
            report.check(side == "north", f"lane pin {name} on the outer (north) edge") if side != "north" else None
            lane_edge.setdefault(bit // 32, []).append(pin["at"][0])
        elif base.startswith(("dec_", "ld_", "scan_")) or base in ("clk", "rst_n", "test_mode"):
            if side != "south":
                report.check(False, f"pin {name} on the inner (south) edge")
        highest = max((LAYER_ORDER.index(layer) for layer in pin["layers"] if layer in LAYER_ORDER), default=-1)
        if highest > LAYER_ORDER.index(PARTITION_TOP):
            report.check(False, f"pin {name} on {LAYER_ORDER[highest]}, above {PARTITION_TOP}")
    lanes = sorted(lane_edge)
    report.check(lanes == [0, 1, 2, 3], f"lane pins for lanes 0 to 3 ({lanes})")
    ordered = all(max(lane_edge[a]) <= min(lane_edge[b]) for a, b in zip(lanes, lanes[1:]))
    report.check(ordered, "lane pins in lane order from west to east")
    if "clk" in pins and pins["clk"]["at"]:
        offset = abs(pins["clk"]["at"][0] - middle) / (die[2] - die[0])
        report.check(offset <= CLOCK_PIN_WINDOW, f"clk pin at the inner edge's centre ({offset * 100:.1f}% off)")
    else:
        report.check(False, "clk pin placed")

    check_routing_layers(report, setup, PARTITION_TOP)
    check_scan(report, design, classes)


# =============================================================================
# Top
# =============================================================================
def check_top(report, design, sizes, classes, setup):
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.figure("die_um", f"{die[2] - die[0]:.3f}x{die[3] - die[1]:.3f}")
    report.figure("die_aspect", round(aspect, 3))
    report.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"die aspect {aspect:.3f} within {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    slices = {}
    for name, component in design["components"].items():
        match = re.fullmatch(r"u_slice(\d)", name)
        if match:
            slices[int(match.group(1))] = (component, box(component, sizes))
    report.check(sorted(slices) == list(range(8)), f"eight partitions u_slice0 to u_slice7 ({sorted(slices)})")
    if len(slices) != 8:
        return
    edge_gaps = []
    for index, (component, outline) in slices.items():
        north = index < 4
        report.check(component["orient"] == ("N" if north else "FS"),
                     f"u_slice{index} placed {'R0' if north else 'MX'} ({component['orient']})")
        edge_gap = (die[3] - outline[3]) if north else (outline[1] - die[1])
        edge_gaps.append(edge_gap)
        report.check(0 < edge_gap <= CHANNEL_MAX_UM,
                     f"u_slice{index} stands a lane strip of at most {CHANNEL_MAX_UM} um from the {'north' if north else 'south'} die edge ({edge_gap:.2f} um)")
    channels = []
    for row in (range(0, 4), range(4, 8)):
        ordered = [slices[index][1] for index in row]
        report.check(all(a[0] < b[0] for a, b in zip(ordered, ordered[1:])), f"partitions {list(row)} run west to east")
        channels += [b[0] - a[2] for a, b in zip(ordered, ordered[1:])]
    report.figure("channel_max_um", round(max(channels), 2))
    report.figure("lane_strip_um", round(max(edge_gaps), 2))
    report.check(max(channels) <= CHANNEL_MAX_UM, f"channels between partitions at most {CHANNEL_MAX_UM} um ({max(channels):.2f})")

    pins = design["pins"]
    west = ("iss_", "res_valid", "res_ready", "res_warp", "res_reg", "opd_valid", "opd_tag", "apb_", "rst_n", "scan_", "test_mode")
    for name, pin in pins.items():
        if pin["at"] is None:
            report.check(False, f"pin {name} is placed")
            continue
        base, bit = bus_bit(name)
        side = edge_of(pin["at"], die)
        if base == "clk":
            corner = abs(pin["at"][0] - die[0]) + abs(pin["at"][1] - die[1])
            report.check(corner < 20.0, f"clk pin at the south-west corner ({corner:.1f} um away)")
        elif base.startswith("ld_"):
            if side != "east":
                report.check(False, f"pin {name} on the east edge ({side})")
        elif base in ("res_data", "opd_src0", "opd_src1", "opd_src2"):
            want = "north" if bit // 32 < 16 else "south"
            if side != want:
                report.check(False, f"lane pin {name} on the {want} edge ({side})")
        elif base.startswith(west) or base in west:
            if side != "west":
                report.check(False, f"pin {name} on the west edge ({side})")
        highest = max((LAYER_ORDER.index(layer) for layer in pin["layers"] if layer in LAYER_ORDER), default=-1)
        if highest > LAYER_ORDER.index(TOP_TOP):
            report.check(False, f"pin {name} on {LAYER_ORDER[highest]}, above {TOP_TOP}")
    report.check(len(pins) > 0, f"signal pins placed ({len(pins)})")

    check_routing_layers(report, setup, TOP_TOP)
    check_scan(report, design, classes)


# =============================================================================
# Main
# =============================================================================
def main(argv):
    setup = None
    if "--setup" in argv:
        at = argv.index("--setup")
        setup = argv[at + 1]
        argv = argv[:at] + argv[at + 2:]
    if len(argv) < 4:
        print(__doc__)
        return 2
    level, def_path, lefs = argv[1], argv[2], argv[3:]
    report = Report()
    try:
        sizes, classes = read_lef_sizes(lefs)
        design = read_def(def_path)
        unplaced = [name for name, component in design["components"].items() if component["at"] is None]
        report.check(not unplaced, f"every component placed ({len(unplaced)} unplaced)")
        if level == "grf_slice":
            check_partition(report, design, sizes, classes, setup)
        elif level == "galjoen_rf":
            check_top(report, design, sizes, classes, setup)
        else:
            raise Unreadable(f"unknown level {level}")
    except Unreadable as error:
        print(f"FAIL cannot check: {error}")
        return 2
    print(f"{level}: {'FLOORPLAN FAIL' if report.failures else 'FLOORPLAN PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
