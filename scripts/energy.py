#!/usr/bin/env python3
# =============================================================================
# energy.py
# Operand power and energy per issued instruction
# =============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

# Every issued instruction loads each of its three sources exactly once in
# every partition, so the partition bench's operand loads count as
# instructions at three loads each.
SOURCES = 3

MACRO_CELL = "fakeregfile_128x64"
CACHE_FLOP = re.compile(r"^u_cache\.g_(lrf|orf)\[\d+\]\.entry_q\[\d+\]")

PARTS = ["macros", "cache", "clock", "rest"]
PART_TITLES = {"macros": "SRAM macros", "cache": "Cache flops", "clock": "Clock tree", "rest": "Rest"}

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "workload_ns", "workload_energy_nj"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Figures are summed in double precision from the same rows, so anything
# beyond this is a real difference.
TOLERANCE_MW = 1e-3

TOTAL_ITEM = re.compile(r"^([0-9.eE+-]+) mW on the run (\S+), mode (\S+), corner (\S+)$")


class Fault(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Fault(f"missing file {path}")
    return path


def close(a, b):
    return abs(a - b) <= TOLERANCE_MW


# =============================================================================
# Sign-off run
# =============================================================================
def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise Fault(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Fault(f"{path}: no figure {name}")
    power = report.get("checks", {}).get("power")
    if not power:
        raise Fault(f"{path}: no power check")
    totals = [item for item in power.get("items", []) if item.get("name") == "total"]
    if len(totals) != 1:
        raise Fault(f"{path}: no single 'total' item in the power check")
    match = TOTAL_ITEM.match(totals[0].get("text", ""))
    if not match:
        raise Fault(f"{path}: cannot read power item '{totals[0].get('text', '')}'")
    return {"name": report.get("name", folder.name), "top": report.get("top", report.get("name", folder.name)),
            "version": report.get("version", "?"),
            "verdict": report.get("verdict", "?"), "figures": figures,
            "run": match.group(2), "mode": match.group(3), "corner": match.group(4)}


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    rows = {}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise Fault(f"{path}: empty")
        for column in COLUMNS:
            if column not in header:
                raise Fault(f"{path}: no column {column}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise Fault(f"{path}: cannot read line {number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = {column: float(fields[index[column]]) for column in COLUMNS[2:]}
            except ValueError:
                raise Fault(f"{path}: cannot read line {number}: '{chr(9).join(fields)}'")
            parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
            if abs(parts - values["total_w"]) > 1e-9 + 1e-6 * abs(values["total_w"]):
                raise Fault(f"{path}: line {number}: total_w is not the sum of its parts")
            name = fields[index["instance"]]
            if name in rows:
                raise Fault(f"{path}: line {number}: instance {name} listed twice")
            rows[name] = (fields[index["cell"]], values)
    if not rows:
        raise Fault(f"{path}: no instance")
    return rows


def read_groups(folder, instances):
    """Clock-network and register instances, as the power run grouped them"""
    path = need(folder / "power" / "clocks.log")
    groups = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split(None, 2)
        if line.startswith("[WARNING ") or line.startswith("CLOCK "):
            continue
        if line == "SCRIPT FINISHED":
            finished = True
        elif len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
            if words[2] not in instances:
                raise Fault(f"{path}: line {number}: {words[2]} is not in instances.tsv")
            groups[words[1]].add(words[2])
        else:
            raise Fault(f"{path}: cannot read line {number}: '{line}'")
    if not finished:
        raise Fault(f"{path}: the grouping script did not finish")
    return groups


def read_activity(folder):
    path = need(folder / "activity" / "run.log")
    command = need(folder / "activity" / "run.log.cmd").read_text()
    text = path.read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise Fault(f"{path}: the workload run did not pass")
    return text, command


def check_run(folder, report, command):
    """The activity run is the one that the report's power names"""
    for part in report["run"].split(","):
        if f"+{part}" not in command.split():
            raise Fault(f"{folder}/activity/run.log.cmd: not the run {report['run']} that the power was taken on")


def count_one(pattern, text, what, path):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise Fault(f"{path}: {len(found)} lines give {what}, one expected")
    return found[0]


# =============================================================================
# Parts
# =============================================================================
def split(instances, groups, macro_mw):
    """Power of each part in mW, and the count of each class"""
    parts = dict.fromkeys(PARTS, 0.0)
    counts = dict.fromkeys(PARTS, 0)
    liberty = 0.0
    for name, (cell, values) in instances.items():
        power = values["total_w"] * 1e3
        if cell == MACRO_CELL:
            part = "macros"
            liberty += power
        elif name in groups["clock"]:
            part = "clock"
        elif CACHE_FLOP.match(name):
            if name not in groups["sequential"]:
                raise Fault(f"cache flop {name} is not a register in the power run")
            part = "cache"
        else:
            part = "rest"
        parts[part] += power
        counts[part] += 1
    added = counts["macros"] * macro_mw
    parts["macros"] += added
    return parts, counts, liberty, added


def compare(level, what, ours, theirs):
    if not close(ours, theirs):
        raise Fault(f"{level}: {what} gives {ours:.4f} mW, the report {theirs:.4f} mW")


def reconcile(level, report, instances, groups, parts, liberty, added, blocks_mw):
    """Each class against the report's own groups, and the parts against its total"""
    figures = report["figures"]
    total = sum(parts.values()) + blocks_mw
    if not close(total, figures["power_mw"]):
        raise Fault(f"{level}: the parts sum to {total:.4f} mW, the report's power_mw is {figures['power_mw']:.4f} mW")
    for kind in ["internal", "switching", "leakage"]:
        ours = sum(values[f"{kind}_w"] for _, values in instances.values()) * 1e3
        compare(level, f"the {kind} column", ours, figures[f"{kind}_power_mw"])
    compare(level, "the clock tree", parts["clock"], figures["clock_power_mw"])
    registers = sum(instances[name][1]["total_w"] for name in groups["sequential"]
                    if instances[name][0] == MACRO_CELL or name in groups["clock"]) * 1e3
    sequential = sum(instances[name][1]["total_w"] for name in groups["sequential"]) * 1e3 - registers
    compare(level, "the registers", sequential, figures["sequential_power_mw"])
    compare(level, "the macros", liberty + added + blocks_mw, figures["macro_power_mw"])
    energy = figures["power_mw"] * figures["workload_ns"] * 1e-3
    if abs(energy - figures["workload_energy_nj"]) > 1e-3 * energy:
        raise Fault(f"{level}: workload_energy_nj is not power_mw over workload_ns")


def macro_power(config):
    """power.macro_mw of the macro, from the sign-off configuration and its includes"""
    values = {}
    pending = [Path(config)]
    while pending:
        path = need(pending.pop())
        try:
            data = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            raise Fault(f"cannot read {path}: {error}")
        if MACRO_CELL in data.get("power", {}).get("macro_mw", {}):
            values[str(path)] = float(data["power"]["macro_mw"][MACRO_CELL])
        included = data.get("include", [])
        pending += [Path(name) for name in ([included] if isinstance(included, str) else included)]
    if len(set(values.values())) != 1:
        raise Fault(f"{config}: no single power.macro_mw.{MACRO_CELL}")
    return next(iter(values.values()))


# =============================================================================
# Table
# =============================================================================
def cell(value, estimate):
    return f"{value:11.3f}{'*' if estimate else ' '}"


def table(title, unit, rows):
    lines = [f"{title} ({unit})",
             f"{'Level':<22}" + "".join(f"{PART_TITLES[part]:>11} " for part in PARTS) + f"{'Total':>11}"]
    for label, values in rows:
        estimate = values["macros"] > 0
        lines.append(f"{label:<22}" + "".join(cell(values[part], part == "macros" and estimate) for part in PARTS)
                     + cell(sum(values.values()), estimate))
    return lines


def build(args):
    partition_dir = Path(args.partition)
    top_dir = Path(args.top)
    macro_mw = macro_power(args.config)

    # Partition
    partition = read_report(partition_dir)
    instances = read_instances(partition_dir)
    groups = read_groups(partition_dir, instances)
    text, command = read_activity(partition_dir)
    check_run(partition_dir, partition, command)
    loads = int(count_one(r"operand loads (\d+),", text, "the operand loads", partition_dir / "activity/run.log"))
    one, counts, liberty, added = split(instances, groups, macro_mw)
    if counts["macros"] == 0 or counts["cache"] == 0:
        raise Fault(f"{partition_dir}: no {MACRO_CELL} or no cache flop among the instances")
    reconcile(partition["name"], partition, instances, groups, one, liberty, added, 0.0)

    # Top
    top = read_report(top_dir)
    top_instances = read_instances(top_dir)
    top_groups = read_groups(top_dir, top_instances)
    top_text, top_command = read_activity(top_dir)
    check_run(top_dir, top, top_command)
    issued = int(count_one(r"(\d+) instructions, \d+ results", top_text, "the issued instructions",
                           top_dir / "activity/run.log"))
    counters = re.findall(r"counters (\d+) ", top_text)
    if not counters or int(counters[-1]) != issued:
        raise Fault(f"{top_dir}/activity/run.log: the issue counter does not read {issued}")
    copies = [name for name, (cell_name, _) in top_instances.items() if cell_name == partition["top"]]
    if not copies:
        raise Fault(f"{top_dir}: no copy of {partition['top']} among the instances")
    for name in copies:
        if top_instances[name][1]["total_w"] != 0.0:
            raise Fault(f"{top_dir}: {name} has power of its own in instances.tsv")
    blocks_mw = len(copies) * partition["figures"]["power_mw"]
    own, _, top_liberty, top_added = split(top_instances, top_groups, macro_mw)
    reconcile(top["name"], top, top_instances, top_groups, own, top_liberty, top_added, blocks_mw)
    for key in ["mode", "corner", "version"]:
        if partition[key] != top[key]:
            raise Fault(f"the two runs differ in {key}: {partition[key]} and {top[key]}")

    # Energy per issued instruction
    instructions = loads / SOURCES
    window = partition["figures"]["workload_ns"]
    top_window = top["figures"]["workload_ns"]
    eight = {part: len(copies) * one[part] for part in PARTS}
    total = {part: eight[part] + own[part] for part in PARTS}
    one_pj = {part: one[part] * window / instructions for part in PARTS}
    eight_pj = {part: len(copies) * one_pj[part] for part in PARTS}
    own_pj = {part: own[part] * top_window / issued for part in PARTS}
    total_pj = {part: eight_pj[part] + own_pj[part] for part in PARTS}

    name = partition["name"]
    lines = [
        f"Operand power and energy, sign-off command {top['version']}, mode {top['mode']}, corner {top['corner']}",
        f"Verdicts: {name} {partition['verdict']}, {top['name']} {top['verdict']}",
        "",
        "Workloads",
        f"{'Level':<22}{'Run':<16}{'Window ns':>11}{'Instructions':>14}  Count",
        f"{name:<22}{partition['run']:<16}{window:>11.3f}{instructions:>14.1f}  {loads} operand loads / {SOURCES}",
        f"{top['name'] + ' own logic':<22}{top['run']:<16}{top_window:>11.3f}{issued:>14d}  issued, from the bench and counter 0",
        "",
    ]
    labels = [(f"One {name}", "one"), (f"{len(copies)} x {name}", "eight"),
              (f"{top['name']} own logic", "own"), ("Total", "total")]
    power_rows = dict(one=one, eight=eight, own=own, total=total)
    energy_rows = dict(one=one_pj, eight=eight_pj, own=own_pj, total=total_pj)
    lines += table("Average power", "mW", [(label, power_rows[key]) for label, key in labels])
    lines += [""]
    lines += table("Energy per issued instruction", "pJ", [(label, energy_rows[key]) for label, key in labels])
    lines += [
        "",
        f"* Estimate: each {MACRO_CELL} counts its typical-only Liberty power plus the {macro_mw:.3f} mW",
        "  that the sign-off configuration adds to every macro for static drop.",
        f"{name} macros: {counts['macros']} x, Liberty {liberty:.3f} mW, added {added:.3f} mW; "
        f"cache flops {counts['cache']}; clock cells {counts['clock']}",
        f"{top['name']} clock cells {len(top_groups['clock'])}; {len(copies)} copies of {name} "
        f"at {partition['figures']['power_mw']:.3f} mW each, from the partition's own run",
        f"Without the added macro power: one {name} {sum(one.values()) - added:.3f} mW, "
        f"{(sum(one.values()) - added) * window / instructions:.3f} pJ; total "
        f"{sum(total_pj.values()) - len(copies) * added * window / instructions:.3f} pJ",
        f"Report totals: {name} {partition['figures']['power_mw']:.3f} mW, "
        f"{top['name']} {top['figures']['power_mw']:.3f} mW; the parts match within {TOLERANCE_MW} mW",
    ]
    return "\n".join(lines) + "\n"


def main(argv):
    parser = argparse.ArgumentParser(description="Operand power and energy per issued instruction")
    parser.add_argument("--config", required=True, help="sign-off configuration of the partition")
    parser.add_argument("-o", "--output", help="table file, written only when every check holds")
    parser.add_argument("partition", help="sign-off folder of the partition")
    parser.add_argument("top", help="sign-off folder of the top")
    args = parser.parse_args(argv[1:])

    output = Path(args.output) if args.output else None
    if output is not None and output.exists():
        output.unlink()
    try:
        text = build(args)
    except (Fault, OSError) as error:
        print(f"energy: FAIL: {error}", file=sys.stderr)
        return 1
    if output is not None:
        output.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
