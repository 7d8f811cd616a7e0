#!/usr/bin/env python3
# =============================================================================
# power_record.py
# Power of one level by function and cause
# =============================================================================
"""Break the sign-off power of one level down by function and cause, from the
power run's instances.tsv, the workload run's activity.tcl and the routed
netlist, and print the tables in reStructuredText.

Usage: power_record.py [--macro-mw MW] [--block REPORT] [--rows N]
                       INSTANCES ACTIVITY NETLIST REPORT

REPORT is the level's report.json. MW is the power that the sign-off adds to
each macro (power.macro_mw). With --block, each instance of the hardened
partition whose report.json is REPORT counts with that run's power_mw. A table
longer than N rows (default 12, 0 for all) ends in a row of the rest; the
register groups are always listed in full. Exits 2 when an input is missing
or holds a line that it cannot read, and 1 when the parts do not add up to
the report's figures within 0.001 mW.
"""

import argparse
import collections
import json
import re
import sys

TOLERANCE_MW = 1e-3
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP", "PHY_EDGE")
# Inserted buffers by the name that the flow gives them
FAMILIES = [("repair", ("rebuffer",)), ("port", ("input", "output", "port_buffer")),
            ("load_slew", ("load_slew",)), ("hold", ("hold",)),
            ("other", ("max_length", "scan_out_buffer", "split", "wire"))]
BUSES = [("dec_* (all)", r"dec_\w+"), ("dec_imm", "dec_imm"), ("dec_rd_row", "dec_rd_row"),
         ("other dec_*", r"dec_(?!imm$|rd_row$)\w+"), ("dec_src_load", "dec_src_load"),
         ("dec_res_take", "dec_res_take"), ("opd_src0", "opd_src0"), ("opd_src1", "opd_src1"),
         ("opd_src2", "opd_src2"), ("ld_capture", "ld_capture"), ("ld_data", "ld_data"),
         ("res_data", "res_data")]
TRAILER = """foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
foreach object $objects {
set name [string map {\\\\ {} / .} [get_full_name $object]]
if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
}
}""".splitlines()


class Fault(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Fault(f"missing file {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Fault(f"{path}: not a text file")


# =============================================================================
# Inputs
# =============================================================================
def read_report(path):
    try:
        report = json.loads(read(path))
        figures = report["figures"]
        names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "macro_power_mw", "period_clk_ns"]
        values = {name: float(figures[name]) for name in names}
        values.update({key: float(v) for key, v in figures.items() if re.fullmatch(r"period_\w+_ns", key)})
        total = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"]
    except (ValueError, KeyError, TypeError) as error:
        raise Fault(f"{path}: cannot read the power figures ({error})")
    values["name"], values["run"] = report.get("name", "?"), (total or ["?"])[0]
    return values


def read_instances(path):
    rows = {}
    lines = read(path).splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Fault(f"{path}: the header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Fault(f"{path}: cannot read line {number}: {len(fields)} fields, the header has {len(COLUMNS)}")
        name, cell, *values = fields
        try:
            internal, switching, leakage, total = (float(v) * 1e3 for v in values)
        except ValueError:
            raise Fault(f"{path}: cannot read line {number}: a power is not a number")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total) or name in rows:
            raise Fault(f"{path}: line {number}: not the sum of its parts, or listed twice")
        rows[name] = (cell, total, internal, switching, leakage)
    if not rows:
        raise Fault(f"{path}: no instance")
    return rows


def read_activity(path):
    rates = {}
    lines = read(path).splitlines()
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(lines, start=1):
        match = pattern.match(line)
        if not match:
            if [text.strip() for text in lines[number - 1:]] == TRAILER:
                break
            raise Fault(f"{path}: cannot read line {number}: '{line[:100]}'")
        try:
            rates[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Fault(f"{path}: cannot read line {number}: '{line[:100]}'")
    return rates


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdoBHDO][\w]+|\d+)|(\S)")


def read_netlist(path):
    """Flat netlist: ports, and each instance's cell and pins, bit by bit"""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read(path), flags=re.S)
    matches = list(TOKEN.finditer(text))
    tokens = [next(t for t in match.groups() if t is not None) for match in matches] + [""]
    at = 0

    def fault(what):
        line = text.count("\n", 0, matches[min(at, len(matches) - 1)].start()) + 1
        return Fault(f"{path}: cannot read line {line}: {what}")

    def take(expect=None):
        nonlocal at
        if expect is not None and tokens[at] != expect:
            raise fault(f"expected '{expect}', found '{tokens[at] or 'the end'}'")
        at += 1
        return tokens[at - 1]

    def index():
        take("[")
        high = low = int(take())
        if tokens[at] == ":":
            take()
            low = int(take())
        take("]")
        return range(high, low - 1, -1) if high >= low else range(high, low + 1)

    widths, ports, instances, alias = {}, {}, [], {}

    def expression():
        if tokens[at] == "{":
            take()
            bits = expression()
            while tokens[at] == ",":
                take()
                bits += expression()
            take("}")
            return bits
        name = take()
        if re.fullmatch(r"\d+'\w+|\d+", name):
            return [None] * (int(name.split("'")[0]) if "'" in name else 1)
        if tokens[at] == "[":
            return [f"{name}[{i}]" for i in index()]
        return [f"{name}[{i}]" for i in widths[name]] if name in widths else [name]

    try:
        take("module")
        top = take()
        while take() != ";":
            pass
        while (word := take()) != "endmodule":
            if word in ("input", "output", "inout", "wire"):
                bits = index() if tokens[at] == "[" else None
                while True:
                    name = take()
                    if bits is not None:
                        widths[name] = bits
                    if word != "wire":
                        for bit in ([f"{name}[{i}]" for i in bits] if bits else [name]):
                            ports[bit] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                alias.update(zip(left, right))
            else:
                name, pins = take(), {}
                take("(")
                while tokens[at] == ".":
                    take()
                    pin = take()
                    take("(")
                    bits = expression() if tokens[at] != ")" else []
                    take(")")
                    for i, net in enumerate(bits):
                        if net is not None:
                            pins[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - i}]"] = net
                    if tokens[at] == ",":
                        take()
                take(")")
                take(";")
                instances.append((name, word, pins))
    except (IndexError, ValueError):
        raise fault(f"'{tokens[min(at, len(tokens) - 1)]}'")
    return top, ports, instances, alias


# =============================================================================
# Graph
# =============================================================================
class Design:
    def __init__(self, netlist, block):
        _, self.ports, instances, alias = netlist
        self.block = block
        self.cell, self.pins, self.driver = {}, {}, {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            net = alias.get(port, port)
            if direction == "input":
                self.driver[net] = ("PORT", port)
            else:
                self.loads[net].append(("PORT", port))
        undecided = []
        for name, cell, pins in instances:
            self.cell[name] = cell
            self.pins[name] = {pin: alias.get(net, net) for pin, net in pins.items()}
            for pin, net in self.pins[name].items():
                if cell == block:
                    undecided.append((name, pin, net))
                elif base(pin) in OUTPUTS:
                    if net in self.driver:
                        raise Fault(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # A pin of a hardened block drives its net when nothing else does
        for name, pin, net in undecided:
            if net in self.driver and self.driver[net][0] != name:
                self.loads[net].append((name, pin))
            elif net in self.driver:
                raise Fault(f"net {net} joins two pins of {name}")
            else:
                self.driver[net] = (name, pin)

    def kind(self, name):
        cell = self.cell[name]
        if "_ASAP7_" not in cell:
            return "block" if cell == self.block else "macro"
        for prefix, kind in (("ICG", "gate"), ("SDF", "flop"), ("DFF", "flop"), ("TIE", "tie"),
                             ("BUF", "buffer"), ("HB", "buffer"), ("INV", "buffer"), ("CKINV", "buffer")):
            if cell.startswith(prefix):
                return kind
        return "logic"

    def outputs(self, name):
        return [net for pin, net in self.pins[name].items() if self.driver.get(net) == (name, pin)]


def base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def group(name):
    """RTL name of a register or gate: bits and generate indices stripped"""
    name = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*", "", name))
    return re.sub(r"\[\d+\]", "[]", name)


def gate_name(name):
    return re.sub(r"(?<=[a-z])\d+", "*", group(re.sub(r"\.u_icg$", "", name)))


# =============================================================================
# Breakdown
# =============================================================================
class Breakdown:
    def __init__(self, design, rows, rates, report, macro_mw, block):
        self.d, self.rows, self.rates, self.report = design, rows, rates, report
        self.macro_mw, self.block = macro_mw, block
        self.period = report["period_clk_ns"]
        self.kind = {name: design.kind(name) for name in design.cell}
        for name, cell in design.cell.items():
            if name not in rows or rows[name][0] != cell:
                raise Fault(f"{name} ({cell}) is not in instances.tsv with that cell")
        for name, (cell, total, *_) in rows.items():
            if name not in design.cell and (total != 0 or not any(p in name for p in PHYSICAL)):
                raise Fault(f"{name} of instances.tsv is not in the netlist")
        self.ends_memo = {}
        self.trace_clocks()

    def mw(self, name):
        return self.rows[name][1]

    def rate(self, key):
        return self.rates.get(key, (None,))[0]

    def high(self, name):
        """Share of the time that a flop's Q is 1"""
        for pin, flip in (("Q", False), ("QN", True)):
            if f"{name}.{pin}" in self.rates and pin in self.d.pins[name]:
                duty = self.rates[f"{name}.{pin}"][1]
                return 1 - duty if flip else duty
        return None

    def per_cycle(self, rate):
        return rate * self.period * 1e-9

    # Clock tree: every cell reached from a clock port through buffers and gates
    def trace_clocks(self):
        self.clock_cells, self.root = {}, {}
        clocks = [key[7:-3] for key in self.report if re.fullmatch(r"period_\w+_ns", key) and key != "period_clk_ns"]
        clocks = ["clk"] + clocks
        pending = []
        for port in clocks:
            if port not in self.d.ports:
                raise Fault(f"no clock port {port}")
            pending.append((port, port, None, 0))
        self.clock_rate = {port: self.rate(port) or 0 for port in clocks}
        self.depth, self.sinks = {}, collections.Counter()
        while pending:
            net, port, upper, depth = pending.pop()
            for name, pin in self.d.loads.get(net, []):
                if name == "PORT":
                    continue
                kind = self.kind[name]
                if kind == "flop" or kind in ("macro", "block"):
                    self.root[name] = port
                    self.sinks[self.d.driver[net][0]] += 1
                if (kind == "buffer" and pin == "A") or (kind == "gate" and pin == "CLK"):
                    self.clock_cells[name] = (port, upper)
                    self.depth[name] = depth + 1
                    below = gate_name(name) if kind == "gate" else upper
                    pending += [(out, port, below, depth + 1) for out in self.d.outputs(name)]

    def clock_row(self, name):
        if self.kind[name] == "gate":
            return f"clock gate {gate_name(name)}"
        port, gate = self.clock_cells[name]
        if name.startswith("clkbuf"):
            net = self.d.pins[name]["A"]
            while self.d.driver[net][0] != "PORT" and self.d.driver[net][0].startswith("clkbuf"):
                net = self.d.pins[self.d.driver[net][0]]["A"]
            source = self.d.driver[net][0]
            return f"stock tree under {'port ' + port if source == 'PORT' else source}"
        level = re.sub(r"_\d+", "", name)
        return f"{level} under {gate}" if gate else f"{level}, ungated" if "leaf" in level else level

    # Endpoints that a cell's output reaches through logic
    def ends(self, start):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in self.ends_memo and not done:
                continue
            if not done:
                self.ends_memo[name] = None
                stack.append((name, True))
            found = set()
            for net in self.d.outputs(name):
                for load, pin in self.d.loads.get(net, []):
                    label = self.endpoint(load, pin, False)
                    if label is not None:
                        found.add(label)
                    elif not done:
                        if load not in self.ends_memo:
                            stack.append((load, False))
                    else:
                        found |= self.ends_memo.get(load) or set()
            if done:
                self.ends_memo[name] = frozenset(found)
        return self.ends_memo[start]

    def endpoint(self, name, pin, with_pin):
        if name == "PORT":
            return f"port {base(pin)}"
        kind = self.kind[name]
        if kind == "flop":
            return group(name) + (f" ({pin})" if with_pin else "")
        if kind == "gate":
            return f"{gate_name(name)} (enable)"
        if kind in ("macro", "block"):
            return f"{re.sub(r'(?<=[a-z])[0-9]+', '*', name)}.{base(pin)}"
        return None

    def cone(self, ends):
        ends = sorted(ends)
        if not ends:
            return "no endpoint"
        if len(ends) <= 3:
            return " + ".join(ends)
        units = sorted({re.sub(r"[. ].*", "", end) for end in ends})
        return f"more than 3 groups of {', '.join(units) if len(units) <= 5 else f'{len(units)} units'}"

    def origin(self, net):
        """Original driver of a net, through buffer and inverter chains"""
        while True:
            name, pin = self.d.driver.get(net, ("undriven", ""))
            if name == "PORT":
                return f"port {base(pin)}"
            if name == "undriven":
                return "undriven"
            kind = self.kind[name]
            if kind == "buffer" and name not in self.clock_cells:
                net = self.d.pins[name]["A"]
                continue
            if kind == "logic":
                return "logic into " + self.cone(self.ends(name))
            return "tie cells" if kind == "tie" else self.endpoint(name, pin, False)

    def padded(self, name):
        """Endpoints at the end of a hold cell's chain, or the logic it enters"""
        found, logic, pending = set(), set(), list(self.d.outputs(name))
        while pending:
            for load, pin in self.d.loads.get(pending.pop(), []):
                label = self.endpoint(load, pin, True)
                if label is not None:
                    found.add(label)
                elif self.kind[load] == "buffer":
                    pending += self.d.outputs(load)
                else:
                    logic |= self.ends(load)
        return "; ".join(([self.cone(found)] if found else []) + (["logic into " + self.cone(logic)] if logic else []))

    def family(self, name):
        for family, prefixes in FAMILIES:
            if name.startswith(prefixes):
                return family
        return None

    def build(self):
        d = self.d
        self.parts = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
        self.flops = collections.defaultdict(lambda: [0, 0.0, [], [], 0.0, []])
        self.buffers = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
        self.holds = collections.defaultdict(lambda: [0, 0.0])
        self.levels, self.leaves, self.switching = {}, collections.Counter(), collections.Counter()

        self.columns = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
        self.cells = collections.Counter()

        def add(section, row, power, name=None):
            self.parts[section][row][0] += 1
            self.parts[section][row][1] += power
            if name is not None:
                self.cells[section] += 1
                for i, value in enumerate(self.rows[name][2:]):
                    self.columns[section][i] += value

        for name, (cell, total, *_) in self.rows.items():
            if name not in d.cell:
                add("physical cells", "fillers, taps and end caps", total, name=name)
                continue
            kind, family = self.kind[name], self.family(name)
            if kind == "macro":
                add("macros", f"{cell}, Liberty", total, name=name)
                if self.macro_mw is None:
                    raise Fault(f"{name} ({cell}) is a macro: give --macro-mw, or --block if it is the partition")
                add("macros", f"{cell}, added by the sign-off at {self.macro_mw} mW each", self.macro_mw)
            elif kind == "block":
                if total != 0:
                    raise Fault(f"{name} has power of its own in instances.tsv")
                add("partitions", f"{cell}, at its own run's {self.block['power_mw']:.3f} mW each",
                    self.block["power_mw"], name)
            elif name in self.clock_cells:
                row = self.clock_row(name)
                add("clock tree", row, total, name=name)
                self.switching[row] += self.rows[name][3]
                self.levels[row] = min(self.levels.get(row, 99), self.depth[name])
                self.leaves[row] += self.sinks[name]
            elif kind == "flop":
                add("registers", group(name), total, name=name)
                entry = self.flops[group(name)]
                entry[0] += 1
                entry[1] += total
                clock = self.rate(f"{name}.CLK")
                if clock is not None and self.clock_rate.get(self.root.get(name)):
                    entry[2].append(clock / self.clock_rate[self.root[name]])
                out = [self.rate(f"{name}.{pin}") for pin in ("QN", "Q") if pin in d.pins[name]]
                entry[3] += [self.per_cycle(r) for r in out if r is not None]
                entry[5].append(self.high(name))
                leaf = d.driver.get(d.pins[name].get("CLK"), ("",))[0]
                if leaf in self.clock_cells:
                    entry[4] += self.mw(leaf) / self.sinks[leaf]
            elif family is not None:
                add("inserted buffers", family, total, name=name)
                net = d.pins[name].get("A") or next(iter(d.pins[name].values()))
                row = self.origin(net) if kind == "buffer" else "logic into " + self.cone(self.ends(name))
                self.buffers[row][family][0] += 1
                self.buffers[row][family][1] += total
                if family == "hold":
                    pad = self.holds[self.padded(name)]
                    pad[0] += 1
                    pad[1] += total
            else:
                label = "tie cells" if kind == "tie" else self.cone(self.ends(name))
                add("other logic", label, total, name=name)

    def check(self):
        report, faults = self.report, []
        parts = {section: sum(p for _, p in rows.values()) for section, rows in self.parts.items()}
        total = sum(parts.values())
        columns = [sum(row[i] for row in self.rows.values()) for i in (2, 3, 4)]
        pairs = [("the parts", total, "power_mw"),
                 ("the clock tree", parts.get("clock tree", 0), "clock_power_mw"),
                 ("the registers", parts.get("registers", 0), "sequential_power_mw"),
                 ("the macros and partitions", parts.get("macros", 0) + parts.get("partitions", 0), "macro_power_mw")]
        pairs += [(f"the {kind} column", value, f"{kind}_power_mw")
                  for kind, value in zip(("internal", "switching", "leakage"), columns)]
        for what, ours, figure in pairs:
            if abs(ours - report[figure]) > TOLERANCE_MW:
                faults.append(f"{what} sum to {ours:.4f} mW, the report's {figure} is {report[figure]:.4f} mW")
        return parts, total, faults


# =============================================================================
# Tables
# =============================================================================
def table(title, header, rows):
    """reStructuredText simple table, the first column left-aligned"""
    cells = [header] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    line = lambda row: " ".join(c.ljust(w) if i == 0 else c.rjust(w)
                                for i, (c, w) in enumerate(zip(row, widths))).rstrip()
    return [title, "", rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def fold(rows, limit, label):
    """The largest rows, and one row that sums the rest; rows are (name, numbers...)"""
    rows = sorted(rows, key=lambda row: -row[-1])
    if not limit or len(rows) <= limit + 1:
        return rows
    rest = rows[limit:]
    return rows[:limit] + [(f"{label} ({len(rest)})",) + tuple(sum(col) for col in list(zip(*rest))[1:])]


def mean(values):
    values = [v for v in values if v is not None]
    return f"{sum(values) / len(values):.3f}" if values else "-"


def n(value):
    return f"{value:,}"


def m(value):
    return f"{value:.3f}"


def report_text(b, parts, total, limit):
    r, out = b.report, []
    run = re.sub(r"^\S+ mW ", "", r["run"])
    out += [f"{r['name']}: power_mw {m(r['power_mw'])} mW {run}; the parts sum to {m(total)} mW", ""]
    order = ["macros", "partitions", "registers", "clock tree", "inserted buffers", "other logic", "physical cells"]
    out += table("Parts (internal, switching and leakage: the level's own cells in instances.tsv)",
                 ["Part", "Cells", "Internal", "Switching", "Leakage", "mW", "Share"],
                 [[s, n(b.cells[s])] + [m(v) for v in b.columns[s]]
                  + [m(parts[s]), f"{100 * parts[s] / total:.1f}%"] for s in order if s in b.parts])
    for section in ("macros", "partitions"):
        if section in b.parts:
            rows = sorted(b.parts[section].items(), key=lambda kv: -kv[1][1])
            out += table(section.capitalize(), ["Row", "Cells", "mW"], [[k, n(c), m(p)] for k, (c, p) in rows])
    rows = sorted(b.parts["clock tree"].items(), key=lambda kv: (b.levels[kv[0]], -kv[1][1]))
    out += table("Clock tree by level (level: cells from the clock port; sinks: register, macro and block "
                 "clock pins driven)", ["Row", "Level", "Cells", "Sinks", "Switching", "mW"],
                 [[k, b.levels[k], n(c), n(b.leaves[k]), m(b.switching[k]), m(p)] for k, (c, p) in rows])
    rows = sorted(b.flops.items(), key=lambda kv: -kv[1][1])
    out += table("Register groups (clocked: share of its clock's cycles with an edge at the flops; Q: "
                 "transitions a cycle; high: share of the time at 1; leaf: the last clock cells' power "
                 "shared out by clock pin, counted in the clock tree)",
                 ["Group", "Flops", "mW", "mW per flop", "Clocked", "Q", "High", "Leaf mW"],
                 [[g, n(c), m(p), f"{p / c:.5f}", mean(clk), mean(q), mean(high), m(leaf)]
                  for g, (c, p, clk, q, leaf, high) in rows])
    families = [f for f, _ in FAMILIES if any(f in row for row in b.buffers.values())]
    rows = fold([(k,) + tuple(x for f in families for x in v[f]) + (sum(p for _, p in v.values()),)
                 for k, v in b.buffers.items()], limit, "other drivers")
    out += table("Inserted buffers by the original driver of the net they drive (cells / mW)",
                 ["Driver"] + families + ["mW"],
                 [[row[0]] + [f"{n(row[1 + 2 * i])} / {m(row[2 + 2 * i])}" for i in range(len(families))]
                  + [m(row[-1])] for row in rows])
    rows = fold([(k, c, p) for k, (c, p) in b.holds.items()], limit, "other endpoints")
    out += table("Hold cells by the endpoint they pad (register group and pin, or port)",
                 ["Endpoint", "Cells", "mW"], [[k, n(c), m(p)] for k, c, p in rows])
    rows = fold([(k, c, p) for k, (c, p) in b.parts.get("other logic", {}).items()], limit, "other cones")
    out += table("Other logic by the endpoints its cone feeds", ["Endpoints", "Cells", "mW"],
                 [[k, n(c), m(p)] for k, c, p in rows])
    return out + toggles(b)


def toggles(b):
    buses = collections.defaultdict(list)
    for key, (rate, duty) in b.rates.items():
        match = re.fullmatch(r"(?:(\w+)\.)?(\w+)(?:\[\d+\])?", key)
        if match and (match.group(1) is None or b.kind.get(match.group(1)) == "block"):
            buses[(match.group(1) is None, match.group(2))].append((b.per_cycle(rate), duty))
    rows = []
    for label, pattern in BUSES:
        for port in (True, False):
            values = [v for (p, bus), vs in buses.items() if p == port and re.fullmatch(pattern, bus) for v in vs]
            if values:
                rows.append([label, "port" if port else f"pins of the {b.block['name']} copies", n(len(values)),
                             mean([t for t, _ in values]), mean([d for _, d in values])])
    out = table("Bus toggles in the workload run (toggles: transitions a cycle; high: share of the time "
                "at 1; means over bits)", ["Bus", "At", "Bits", "Toggles", "High"], rows)
    gates = collections.defaultdict(list)
    for name in b.d.cell:
        if b.kind[name] == "gate" and b.rate(f"{name}.GCLK") is not None:
            gates[gate_name(name)].append(b.rate(f"{name}.GCLK") / b.clock_rate[b.clock_cells[name][0]])
    rows = [[g, len(v), mean(v), f"{min(v):.3f}", f"{max(v):.3f}"] for g, v in sorted(gates.items())]
    return out + (table("Clock gates: share of cycles open (output edges over the clock's)",
                        ["Gate", "Gates", "Mean", "Least", "Most"], rows) if rows else ["No clock gates.", ""])


def main(argv):
    parser = argparse.ArgumentParser(description="Power of one level by function and cause")
    parser.add_argument("--macro-mw", type=float, help="power added to each macro, mW")
    parser.add_argument("--block", help="report.json of the hardened partition")
    parser.add_argument("--rows", type=int, default=12, help="rows a table (0 for all)")
    for name in ("instances", "activity", "netlist", "report"):
        parser.add_argument(name)
    args = parser.parse_args(argv[1:])
    try:
        report = read_report(args.report)
        block = read_report(args.block) if args.block else None
        design = Design(read_netlist(args.netlist), block and block["name"])
        b = Breakdown(design, read_instances(args.instances), read_activity(args.activity),
                      report, args.macro_mw, block)
        b.build()
    except Fault as error:
        print(f"power_record: FAIL: {error}", file=sys.stderr)
        return 2
    parts, total, faults = b.check()
    print("\n".join(report_text(b, parts, total, args.rows)))
    for fault in faults:
        print(f"power_record: FAIL: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
