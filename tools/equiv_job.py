#!/usr/bin/env python3
# =============================================================================
# equiv_job.py
# eqcheck work folder and job file for one netlist
# =============================================================================
"""Lay out an eqcheck run of a netlist against the gatesyn reference.

eqcheck refuses a path through a symbolic link and an input in its own
working folder, so the folder is taken by its real path and the inputs are
copied into in/ below it. A port named with --cut leaves both copies. Where
only one end of a bus is cut, the other bits stay compared as PORT_kept.
"""

import argparse
import os
import re
import shutil
import sys


# =============================================================================
# Netlist edits
# =============================================================================
def module_span(text, top):
    """Start and end of the module's text."""
    match = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"module {top} is not in the netlist")
    end = text.find("endmodule", match.end())
    if end < 0:
        sys.exit(f"module {top} has no end")
    return match.start(), end


def cut_port(text, top, spec):
    """Take a port, or some bits of it, off the module's outputs."""
    match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", spec)
    if not match:
        sys.exit(f"cannot read the port {spec}")
    port = match.group(1)
    start, end = module_span(text, top)
    body = text[start:end]

    header = re.search(r"\((.*?)\);", body, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    output = re.compile(r"^([ \t]*)output\s+(\[(\d+):(\d+)\]\s*)?" + port + r"\s*;[ \t]*\n", re.M)
    declaration = output.search(body)
    if port not in names or not declaration:
        sys.exit(f"{top} has no output {port}")
    indent, width = declaration.group(1), declaration.group(2) or ""

    # Bits that stay compared
    kept = None
    if match.group(2) is not None and width:
        msb, lsb = int(declaration.group(3)), int(declaration.group(4))
        high, low = int(match.group(2)), int(match.group(3))
        if (high, low) == (msb, lsb):
            kept = None
        elif low == lsb and msb > high >= low:
            kept = (msb, high + 1)
        elif high == msb and high >= low > lsb:
            kept = (low - 1, lsb)
        else:
            sys.exit(f"{spec} is not one end of {port}[{msb}:{lsb}]")
    elif match.group(2) is not None:
        sys.exit(f"{port} of {top} is a single bit")

    # Port list
    if kept:
        names = [f"{port}_kept" if name == port else name for name in names]
    else:
        names.remove(port)
    body = body[:header.start(1)] + ",\n    ".join(names) + body[header.end(1):]

    # The output becomes a wire, unless the module declares one already
    declaration = output.search(body)
    has_wire = re.search(r"^\s*wire\s+(\[\d+:\d+\]\s*)?" + port + r"\s*;", body, re.M)
    replacement = "" if has_wire else f"{indent}wire {width}{port};\n"
    body = body[:declaration.start()] + replacement + body[declaration.end():]

    if kept:
        body += (f"{indent}output [{kept[0]}:{kept[1]}] {port}_kept;\n"
                 f"{indent}assign {port}_kept = {port}[{kept[0]}:{kept[1]}];\n")
    return text[:start] + body + text[end:]


def change_gate(text):
    """Turn the first two-input AND into an OR of the same flavour."""
    match = re.search(r"^(\s*)AND2x2_ASAP7_75t_(R|L|SL)(\s+)(\S+)", text, re.M)
    if not match:
        sys.exit("the netlist has no AND2x2 cell to change")
    print(f"changed gate: {match.group(4)} AND2x2_ASAP7_75t_{match.group(2)} "
          f"made OR2x2_ASAP7_75t_{match.group(2)}")
    changed = f"{match.group(1)}OR2x2_ASAP7_75t_{match.group(2)}{match.group(3)}{match.group(4)}"
    return text[:match.start()] + changed + text[match.end():]


# =============================================================================
# Job file
# =============================================================================
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def job_text(options, libraries, stages):
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(options.clock)}",
    ]

    # The control rule refuses a reference with several clocks
    if len(options.clock) > 1:
        lines.append("control_rule: off")

    if options.hold:
        held = ", ".join(f"{name}: {value}" for name, value in
                         (item.split("=", 1) for item in options.hold))
        lines.append(f"constants: {{{held}}}")

    if stages:
        lines.append("hints: ['in/stages']")

    lines += [
        f"budget_wall_s: {options.budget}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    return "\n".join(lines) + "\n"


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libraries", required=True, help="file with one Liberty file a line")
    parser.add_argument("--stages", help="inner stages of the synthesis run")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--cut", action="append", default=[], help="PORT or PORT[MSB:LSB]")
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--change-gate", action="store_true", help="netlist copy with one gate changed")
    options = parser.parse_args()

    # Inputs
    for path in (options.reference, options.reference + ".boxes", options.netlist, options.libraries):
        if not os.path.isfile(path):
            sys.exit(f"{path} is missing")
    with open(options.libraries) as handle:
        libraries = [os.path.realpath(line.strip()) for line in handle if line.strip()]
    stages = options.stages and os.path.realpath(options.stages)
    if stages and not os.path.isfile(os.path.join(stages, "hints.lec")):
        sys.exit(f"{options.stages} holds no stages of a synthesis run")

    # Folder
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Copies
    with open(options.reference) as handle:
        reference = handle.read()
    with open(options.netlist) as handle:
        netlist = handle.read()
    for spec in options.cut:
        reference = cut_port(reference, options.top, spec)
        netlist = cut_port(netlist, options.top, spec)
    if options.change_gate:
        netlist = change_gate(netlist)

    with open(os.path.join(inputs, "reference.v"), "w") as handle:
        handle.write(reference)
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(netlist)
    shutil.copyfile(options.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    if stages:
        shutil.copytree(stages, os.path.join(inputs, "stages"))

    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job_text(options, libraries, stages))


if __name__ == "__main__":
    main()
