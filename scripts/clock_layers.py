#!/usr/bin/env python3
# =============================================================================
# clock_layers.py
# Layers of the top's clock trunk and H-tree on the routed layout
# =============================================================================
"""Measure the routed wire of the top's clock trunk and H-tree by layer, and
fail on wire off M6 and M7 that is not pin access.

Usage: clock_layers.py DEF --lef LEF...

The trunk and H-tree are found by connectivity: from the clock pin of each
partition back through the driving buffer of each net (input A, output Y)
to the net that holds the clock port. The union of the nets on those paths
is judged, and nothing else: the spine's own trees and the APB clock leave
the H-tree at the column buffers and are not on any path.

A wire of nonzero length, or a patch, on a layer other than M6 and M7 is a
fault unless it is pin access: all of it lies within ACCESS of one pin shape
of a cell or partition on its net, or of the port's pin. The LEF files give
the pin shapes of the cells and of the partition, and the technology LEF the
layers of the kit's vias; the DEF gives the port's shapes and its own vias.
A partition count other than eight, a path that does not reach the port, a
net on a path with no routing, or routing that cannot be read fails the
check.
"""

import argparse
import math
import re
import sys

PARTITION = "grf_slice"
PARTITIONS = 8
PORT = "clk"
LAYERS = ("M6", "M7")

# Pin access, in microns. On the routed top with its trunk held to M6-M7 the
# via stacks and jogs at the pins of the cells, partitions and port reach
# 0.37 um at most (an M2 strap from a column buffer's output to the delay
# buffer beside it); 1 um leaves room for a landing anywhere along a tree
# buffer's pin (the trunk buffer is 1.19 um wide). It stays under half the
# 2.1 um drop from a tap on the spine's outer row to its partition's pin
# across the halo, which M7 can carry and so is no pin access, and far under
# the shortest run along the spine, a column buffer's 27 um to its taps.
ACCESS = 1.0

# DEF orientation: x and y of a point turned about the origin
ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0), "FW": (0, 1, 1, 0),
}
METAL = re.compile(r"M[0-9]+$")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
PLACES = ("PLACED", "FIXED", "COVER")


class Unreadable(Exception):
    pass


def turn(orient, x, y):
    a, b, c, d = ORIENTS[orient]
    return a * x + b * y, c * x + d * y


def box(points):
    across = [x for x, _ in points]
    up = [y for _, y in points]
    return min(across), min(up), max(across), max(up)


def distance(x, y, shape):
    _, x1, y1, x2, y2 = shape
    return math.hypot(max(x1 - x, 0, x - x2), max(y1 - y, 0, y - y2))


def tokens(line):
    return line.replace(";", " ; ").split()


# =============================================================================
# LEF
# =============================================================================
class Macro:
    def __init__(self):
        self.size = (0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.pins = {}


def read_lef(path, macros, vias):
    """Pin shapes of each macro, in microns, and the layers of each via"""
    macro = name = pin = pin_name = via = None
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = tokens(line)
            if not fields:
                continue
            keyword = fields[0]
            if via is not None:
                if keyword == "LAYER" and METAL.match(fields[1]):
                    vias[via].add(fields[1])
                elif keyword == "END" and fields[1:2] == [via]:
                    via = None
            elif macro is None:
                if keyword == "MACRO":
                    macro, name = Macro(), fields[1]
                elif keyword == "VIA" and fields[-1] != ";":
                    via = fields[1]
                    vias[via] = set()
            elif pin is not None:
                if keyword == "LAYER":
                    layer = fields[1]
                elif keyword in ("RECT", "POLYGON"):
                    # A polygon is taken as its bounding box.
                    try:
                        values = [float(field) for field in fields[1:] if field not in (";", "MASK")]
                        if keyword == "RECT" and len(values) == 5:
                            values = values[1:]
                        points = list(zip(values[0::2], values[1::2]))
                        pin.append((layer, *box(points)))
                    except (ValueError, IndexError):
                        raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
                elif keyword == "END" and fields[1:2] == [pin_name]:
                    pin = None
            elif keyword == "SIZE":
                macro.size = (float(fields[1]), float(fields[3]))
            elif keyword == "ORIGIN":
                macro.origin = (float(fields[1]), float(fields[2]))
            elif keyword == "PIN":
                pin_name = fields[1]
                pin = macro.pins.setdefault(pin_name, [])
            elif keyword == "END" and fields[1:2] == [name]:
                macros[name] = macro
                macro = None


# =============================================================================
# DEF
# =============================================================================
class Net:
    def __init__(self, name, line, text):
        self.name = name
        self.line = line
        self.text = text
        self.connections = []


def statements(lines, start, end):
    """(first line number, text) of each statement from start to end"""
    first, parts = None, []
    for index in range(start, end):
        if first is None:
            first = index + 1
        parts.append(lines[index])
        if lines[index].rstrip().endswith(";"):
            yield first, parts
            first, parts = None, []
    if parts:
        raise Unreadable(f"line {first}: statement with no ';'")


def read_def(path):
    with open(path) as file:
        lines = file.read().splitlines()
    sections = {}
    design, units = None, None
    for index, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "DESIGN" and len(fields) > 1:
            design = fields[1]
        elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(fields[3])
        elif fields[0] in ("COMPONENTS", "PINS", "NETS", "VIAS") and len(fields) > 2:
            sections[fields[0]] = [index + 1, None]
        elif fields[0] == "END" and fields[1:2] and fields[1] in sections:
            sections[fields[1]][1] = index
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections or sections[section][1] is None:
            raise Unreadable(f"{path}: no complete {section} section")
    if design is None or units is None:
        raise Unreadable(f"{path}: no DESIGN or UNITS")

    # Components: master, location and orientation
    components = {}
    for number, text in statements(lines, *sections["COMPONENTS"]):
        fields = tokens(" ".join(text))
        places = [index for index, field in enumerate(fields) if field in PLACES]
        try:
            x = y = orient = None
            if places:
                at = places[0]
                x, y, orient = int(fields[at + 2]), int(fields[at + 3]), fields[at + 5]
                if orient not in ORIENTS:
                    raise ValueError
            components[fields[1]] = (fields[2], x, y, orient)
        except (ValueError, IndexError, KeyError):
            raise Unreadable(f"{path}:{number}: cannot read component '{text[0].strip()}'")

    # Port shapes on the die, each port's shapes placed by the port's place
    ports = {}
    for number, text in statements(lines, *sections["PINS"]):
        fields = tokens(" ".join(text))
        shapes, placed = [], []
        try:
            for index, field in enumerate(fields):
                if field == "LAYER":
                    at = fields.index("(", index)
                    shapes.append((fields[index + 1], [int(fields[at + offset]) for offset in (1, 2, 5, 6)]))
                elif field in PLACES:
                    x, y, orient = int(fields[index + 2]), int(fields[index + 3]), fields[index + 5]
                    for layer, (x1, y1, x2, y2) in shapes:
                        corners = [turn(orient, x1, y1), turn(orient, x2, y2)]
                        placed.append((layer, *box([(x + across, y + up) for across, up in corners])))
                    shapes = []
        except (ValueError, IndexError, KeyError):
            raise Unreadable(f"{path}:{number}: cannot read pin '{text[0].strip()}'")
        if placed:
            ports[fields[1]] = placed

    # Vias of the layout
    vias = {}
    if "VIAS" in sections and sections["VIAS"][1] is not None:
        for number, text in statements(lines, *sections["VIAS"]):
            fields = tokens(" ".join(text))
            vias[fields[1]] = {field for field in fields if METAL.match(field)}

    # Nets: connections now, routing only for the nets judged
    nets = {}
    for number, text in statements(lines, *sections["NETS"]):
        fields = tokens(text[0])
        if not fields or fields[0] != "-":
            raise Unreadable(f"{path}:{number}: cannot read net '{text[0].strip()}'")
        net = Net(fields[1], number, text)
        fields = tokens(" ".join(text))
        index = 2
        while index < len(fields) and fields[index] == "(":
            net.connections.append((fields[index + 1], fields[index + 2]))
            index = fields.index(")", index) + 1
        nets[net.name] = net
    return design, units, components, ports, vias, nets


# =============================================================================
# Routing
# =============================================================================
def read_routing(net, vias):
    """Wires (layer, 'wire', x1, y1, x2, y2, line) and patches of a net"""
    marked = []
    for offset, line in enumerate(net.text):
        marked += [(token, net.line + offset) for token in tokens(line)]
    shapes = []
    index = next((index for index, (token, _) in enumerate(marked) if token == "+"), len(marked))
    wiring = False
    layer = last = None
    number = net.line

    def take():
        nonlocal index
        if index >= len(marked):
            raise Unreadable(f"line {number}: routing of {net.name} ends early")
        token = marked[index][0]
        index += 1
        return token

    def point():
        values = []
        while True:
            token = take()
            if token == ")":
                break
            values.append(token)
        if len(values) not in (2, 3) or values[2:] and not values[2].lstrip("-").isdigit():
            raise ValueError
        if "*" in values[:2] and last is None:
            raise ValueError
        return tuple(last[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1))

    while index < len(marked):
        token, number = marked[index]
        index += 1
        try:
            if token == ";":
                break
            elif token == "+":
                keyword = take()
                wiring = keyword in WIRING
                if keyword == "SUBNET":
                    raise ValueError
                if wiring:
                    layer, last = take(), None
            elif not wiring:
                continue
            elif token == "NEW":
                layer, last = take(), None
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                take()
            elif token == "TAPER":
                continue
            elif token == "(":
                here = point()
                if last is not None and here != last:
                    if here[0] != last[0] and here[1] != last[1]:
                        raise ValueError
                    shapes.append((layer, "wire", *last, *here, number))
                last = here
            elif token == "VIRTUAL":
                if take() != "(":
                    raise ValueError
                last = point()
            elif token == "RECT":
                if take() != "(" or last is None:
                    raise ValueError
                values = [int(take()) for _ in range(4)]
                if take() != ")":
                    raise ValueError
                shapes.append((layer, "patch", last[0] + values[0], last[1] + values[1],
                               last[0] + values[2], last[1] + values[3], number))
            else:
                # A via of the layout or of the LEFs at the last point; the
                # route goes on, if at all, on its other metal.
                if token not in vias:
                    raise Unreadable(f"line {number}: {net.name} has a via {token} that neither the DEF "
                                     f"nor a LEF given defines")
                if last is None:
                    raise ValueError
                if index < len(marked) and marked[index][0] in ORIENTS:
                    index += 1
                if index < len(marked) and marked[index][0] == "(":
                    metals = vias[token] - {layer}
                    if len(metals) != 1:
                        raise ValueError
                    layer = metals.pop()
        except (ValueError, IndexError):
            raise Unreadable(f"line {number}: cannot read routing of {net.name}: "
                             f"'{net.text[number - net.line].strip()}'")
    if not any(kind == "wire" for _, kind, *_ in shapes):
        raise Unreadable(f"line {net.line}: net {net.name} has no routing")
    return shapes


# =============================================================================
# Trunk and H-tree
# =============================================================================
def trunk_nets(components, nets):
    """Nets from the port to each partition's clock pin, by depth"""
    net_of, port_net = {}, None
    for net in nets.values():
        for connection in net.connections:
            net_of[connection] = net
            if connection == ("PIN", PORT):
                port_net = net
    if port_net is None:
        raise Unreadable(f"no net holds the port {PORT}")
    partitions = sorted(name for name, (master, *_) in components.items() if master == PARTITION)
    if len(partitions) != PARTITIONS:
        raise Unreadable(f"{len(partitions)} partitions ({PARTITION}) found, {PARTITIONS} expected")

    depth = {}
    for partition in partitions:
        net = net_of.get((partition, PORT))
        path = []
        while net is not None and net is not port_net and net not in path:
            path.append(net)
            drivers = [name for name, pin in net.connections if pin == "Y" and name != "PIN"]
            net = net_of.get((drivers[0], "A")) if len(drivers) == 1 else None
        if not path:
            raise Unreadable(f"the clock pin of {partition} is on no net")
        if net is not port_net:
            raise Unreadable(f"the clock of {partition} does not reach the port {PORT}: "
                             f"the path stops at net {path[-1].name}")
        path.append(port_net)
        for step, net in enumerate(reversed(path)):
            depth[net.name] = min(depth.get(net.name, step), step)
    return sorted(depth, key=lambda name: (depth[name], name))


def pin_shapes(net, components, ports, macros, units):
    """Pin shapes of the cells, partitions and port on a net, in DEF units"""
    shapes = []
    for name, pin in net.connections:
        if name == "PIN":
            if pin not in ports:
                raise Unreadable(f"port {pin} has no placed shape")
            shapes += ports[pin]
            continue
        master, x, y, orient = components[name]
        if master not in macros or pin not in macros[master].pins or x is None:
            raise Unreadable(f"no LEF shape or place for pin {pin} of {name} ({master})")
        macro = macros[master]
        width, height = macro.size
        corners = [turn(orient, across, up) for across in (0, width) for up in (0, height)]
        left, bottom, _, _ = box(corners)
        for layer, *shape in macro.pins[pin]:
            points = [turn(orient, shape[0] + macro.origin[0], shape[1] + macro.origin[1]),
                      turn(orient, shape[2] + macro.origin[0], shape[3] + macro.origin[1])]
            shapes.append((layer, *box([(x + round((across - left) * units), y + round((up - bottom) * units))
                                        for across, up in points])))
    return shapes


def access(shape, pins):
    """Distance within which all of a shape lies of its nearest pin shape"""
    _, kind, x1, y1, x2, y2, _ = shape
    corners = [(x1, y1), (x2, y2)] if kind == "wire" else [(x, y) for x in (x1, x2) for y in (y1, y2)]
    return min((max(distance(x, y, pin) for x, y in corners) for pin in pins), default=math.inf)


# =============================================================================
# Report
# =============================================================================
def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args(argv[1:])

    design = options.def_file
    try:
        macros, vias = {}, {}
        for path in options.lef:
            read_lef(path, macros, vias)
        design, units, components, ports, def_vias, nets = read_def(options.def_file)
        vias.update(def_vias)
        judged = trunk_nets(components, nets)
        routing = {name: read_routing(nets[name], vias) for name in judged}
        pins = {name: pin_shapes(nets[name], components, ports, macros, units) for name in judged}
    except (OSError, Unreadable, UnicodeDecodeError) as error:
        print(f"Clock trunk layers of {design}: cannot check: {error}")
        return 1

    layers = sorted({shape[0] for shapes in routing.values() for shape in shapes},
                    key=lambda layer: (not METAL.match(layer), int(layer[1:]) if METAL.match(layer) else 0, layer))
    width = max(len(name) for name in judged)
    print(f"Clock trunk and H-tree of {design}: {len(judged)} nets from port {PORT} "
          f"to {PARTITIONS} partitions, wire length in um")
    print(f"Pin access: wire or patch off {'/'.join(LAYERS)} within {ACCESS:.2f} um of a pin shape on its net")
    print()
    print(f"{'net':<{width}}  {'total':>9}" + "".join(f"  {layer:>8}" for layer in layers) + "  access")

    faults = []
    totals = dict.fromkeys(layers, 0.0)
    for name in judged:
        lengths = dict.fromkeys(layers, 0.0)
        near = 0
        for shape in routing[name]:
            layer, kind, x1, y1, x2, y2, _ = shape
            length = (abs(x2 - x1) + abs(y2 - y1)) / units if kind == "wire" else max(x2 - x1, y2 - y1) / units
            if kind == "wire":
                lengths[layer] += length
                totals[layer] += length
            if layer in LAYERS:
                continue
            if access(shape, pins[name]) <= ACCESS * units:
                near += kind == "wire"
            else:
                faults.append(f"fault: {name} {layer} {kind} ({x1 / units:.3f}, {y1 / units:.3f}) to "
                              f"({x2 / units:.3f}, {y2 / units:.3f}), {length:.3f} um")
        print(f"{name:<{width}}  {sum(lengths.values()):9.3f}"
              + "".join(f"  {lengths[layer]:8.3f}" for layer in layers) + f"  {near:6d}")
    print(f"{'all':<{width}}  {sum(totals.values()):9.3f}"
          + "".join(f"  {totals[layer]:8.3f}" for layer in layers))
    print()
    if faults:
        print(f"{len(faults)} wires or patches off {'/'.join(LAYERS)} beyond pin access:")
        print("\n".join(faults))
        print(f"Clock trunk layers of {design}: MISSED")
        return 1
    print(f"Clock trunk layers of {design}: met")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
