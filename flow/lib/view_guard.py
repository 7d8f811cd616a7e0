#!/usr/bin/env python3
# =============================================================================
# view_guard.py
# Guard bands on a block's timing view
# =============================================================================
"""Usage: view_guard.py GUARD CORNER IN.lib OUT.lib

Shifts or scales the tables of the timing groups that each rule of GUARD
names, at one corner, and writes the view again. A rule line holds

    corner  pin pattern  timing type  group  shift (ps)  scale

where corner and pin pattern may be "*", and group is early (a group with an
sdf_cond), late (one without) or any. Delay tables (cell_rise, cell_fall) and
constraint tables (rise_constraint, fall_constraint) are changed, transitions
are not. Exits 1 when a rule matches no table, and 2 on a file that cannot be
read or a view that cannot be parsed.
"""

import fnmatch
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
GROUP_OPEN = re.compile(r"^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


class ParseError(Exception):
    pass


def read_rules(path, corner):
    rules = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 6 or fields[3] not in ("early", "late", "any"):
            raise ParseError(f"{path}:{number}: expected six fields, group early, late or any")
        try:
            shift, scale = float(fields[4]), float(fields[5])
        except ValueError:
            raise ParseError(f"{path}:{number}: shift and scale must be numbers")
        if fields[0] in ("*", corner):
            rules.append({"line": number, "pins": fields[1], "type": fields[2], "group": fields[3],
                          "shift": shift, "scale": scale, "tables": 0})
    return rules


def change_values(text, shift, scale):
    start = text.index("values(")
    head, body = text[:start + 7], text[start + 7:]

    def change(match):
        return f"{float(match.group(0)) * scale + shift:.3f}".rstrip("0").rstrip(".")
    return head + NUMBER.sub(change, body)


def guard(lines, rules):
    out = []
    pin = None
    timing = None
    depth = 0
    pin_depth = timing_depth = None
    index = 0
    while index < len(lines):
        line = lines[index]
        opened = GROUP_OPEN.match(line)
        if opened:
            depth += 1
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            if kind == "pin":
                pin, pin_depth = name, depth
            elif kind == "timing":
                timing_depth = depth
                timing = {"start": len(out), "type": None, "early": False}
            out.append(line)
            index += 1
            continue
        stripped = line.strip()
        if stripped.startswith("}"):
            if depth == timing_depth:
                apply_rules(out, timing, pin, rules)
                timing = timing_depth = None
            if depth == pin_depth:
                pin = pin_depth = None
            depth -= 1
            if depth < 0:
                raise ParseError(f"line {index + 1}: unbalanced brace")
        elif timing is not None:
            if stripped.startswith("timing_type"):
                timing["type"] = stripped.split(":", 1)[1].strip().rstrip(";").strip()
            elif stripped.startswith("sdf_cond"):
                timing["early"] = True
        out.append(line)
        index += 1
    if depth != 0:
        raise ParseError("unbalanced braces at the end of the view")
    return out


def apply_rules(out, timing, pin, rules):
    if pin is None or timing["type"] is None:
        raise ParseError(f"timing group without pin or timing_type near output line {timing['start']}")
    group = "early" if timing["early"] else "late"
    chosen = [rule for rule in rules
              if rule["type"] == timing["type"] and fnmatch.fnmatchcase(pin, rule["pins"])
              and rule["group"] in ("any", group)]
    if not chosen:
        return
    table = None
    position = timing["start"]
    while position < len(out):
        line = out[position]
        opened = GROUP_OPEN.match(line)
        if opened:
            table = opened.group(1) if opened.group(1) in TABLES else None
        elif line.strip().startswith("}"):
            table = None
        elif table and "values(" in line:
            last = position
            while not out[last].rstrip().endswith(";"):
                last += 1
                if last >= len(out):
                    raise ParseError(f"values of pin {pin} never end")
            text = "\n".join(out[position:last + 1])
            for rule in chosen:
                text = change_values(text, rule["shift"], rule["scale"])
                rule["tables"] += 1
            out[position:last + 1] = text.split("\n")
            position = last
        position += 1


def main(arguments):
    if len(arguments) != 4:
        print(__doc__)
        return 2
    guard_path, corner, source, target = arguments
    try:
        rules = read_rules(guard_path, corner)
        lines = open(source).read().split("\n")
        out = guard(lines, rules)
    except (OSError, ParseError) as error:
        print(f"FAIL {error}")
        return 2

    status = 0
    notes = []
    for rule in rules:
        shift = f"{rule['shift']:+.1f} ps" if rule["shift"] else ""
        scale = f"x{rule['scale']:g}" if rule["scale"] != 1 else ""
        summary = (f"rule {rule['line']}: {rule['pins']} {rule['type']} {rule['group']} "
                   f"{shift}{' ' if shift and scale else ''}{scale}, {rule['tables']} tables")
        notes.append(summary)
        if rule["tables"] == 0:
            print(f"FAIL {summary}")
            status = 1
        else:
            print(f"ok   {summary}")
    if status:
        return status

    header = [f"  /* Guard bands of {guard_path} at corner {corner} applied: */"]
    header += [f"  /*   {note} */" for note in notes]
    for number, line in enumerate(out):
        if line.startswith("library"):
            out[number + 1:number + 1] = header
            break
    else:
        print("FAIL no library group in the view")
        return 2
    open(target, "w").write("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
