# =============================================================================
# check_exceptions.py
# Judge of the endpoints under the top's timing exceptions
# =============================================================================

import argparse
import sys
from pathlib import Path

EXCEPTION_FIELDS = 13
CROSSING_FIELDS = 9


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return int(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no count")


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    table = {"path": path, "exceptions": [], "crossings": [], "covered": {}, "inside": {},
             "ordinary": set(), "capped": []}
    for count, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path}:{count}"
        tag = fields[0]
        if tag == "mode" and len(fields) == 5:
            table["mode"], table["corner"] = fields[1], fields[2]
        elif tag == "period" and len(fields) == 3:
            table["clock"] = fields[1]
            try:
                table["period"] = float(fields[2])
            except ValueError:
                raise Unreadable(f"{where}: '{fields[2]}' is no period")
        elif tag == "timed" and len(fields) == 4:
            table["timed"] = [number(field, where) for field in fields[1:]]
        elif tag == "excepted" and len(fields) == 2:
            table["excepted"] = number(fields[1], where)
        elif tag == "slack" and len(fields) == 4:
            table["slack"] = fields[1:]
        elif tag == "unconstrained" and len(fields) == 3:
            table["unconstrained"] = [number(field, where) for field in fields[1:]]
        elif tag == "exception" and len(fields) == EXCEPTION_FIELDS:
            row = dict(zip(["index", "location", "kind"], fields[1:4]))
            for name, field in zip(["endpoints", "clock_endpoints", "pairs"], fields[4:7]):
                row[name] = number(field, where)
            row["classes"] = fields[7]
            for name, field in zip(["inside", "at_period", "other", "untimed"], fields[8:12]):
                row[name] = number(field, where)
            row["text"] = fields[12]
            table["exceptions"].append(row)
        elif tag == "crossing" and len(fields) == CROSSING_FIELDS:
            table["crossings"].append({
                "launch": fields[1], "capture": fields[2], "start": fields[3], "end": fields[4],
                "endpoints": number(fields[5], where), "paths": number(fields[6], where),
                "unbounded": number(fields[7], where), "hold": number(fields[8], where)})
        elif tag == "covered" and len(fields) == 6:
            table[tag].setdefault(fields[1], set()).add(fields[2])
        elif tag == "inside" and len(fields) == 3:
            table[tag].setdefault(fields[1], set()).add(fields[2])
        elif tag == "ordinary" and len(fields) == 2:
            table["ordinary"].add(fields[1])
        elif tag == "capped" and len(fields) == 2:
            table["capped"].append(fields[1])
        elif tag == "end" and len(fields) == 2 and count == len(lines):
            table["complete"] = True
        else:
            raise Unreadable(f"{where}: cannot read '{line[:80]}'")

    for key in ("mode", "clock", "timed", "excepted", "slack", "unconstrained", "complete"):
        if key not in table:
            raise Unreadable(f"{path}: no '{key}' line, so the session did not finish")
    return table


def short(text, width):
    return text if len(text) <= width else text[:width - 3] + "..."


def judge(tables, functional):
    failures = []
    notes = []
    reference = next((table for table in tables if table["mode"] == functional), None)

    print(f"{'Exception':<62} {'Mode':<6} {'Endpoints':>9}  {'Startpoints':<44} {'clk-clk':>7}")
    for table in tables:
        mode = table["mode"]
        clock = table["clock"]
        for row in table["exceptions"]:
            label = f"{row['location']} {row['text']}"
            print(f"{short(label, 62):<62} {mode:<6} {row['endpoints']:>9}  "
                  f"{short(row['classes'], 44):<44} {row['inside']:>7}")

            if row["other"]:
                failures.append(f"{row['other']} {clock} endpoints under {label} in {mode} "
                                f"have their worst {clock} path timed other than at one period")
            if row["untimed"]:
                failures.append(f"{row['untimed']} {clock} endpoints under {label} in {mode} "
                                f"have {clock} registers in their fan-in and no timed path from them")
            if not row["inside"]:
                continue

            # A constant of a test mode may remove datapath paths, if the
            # functional mode times every endpoint that loses them.
            if row["kind"] != "set_case_analysis" or mode == functional:
                failures.append(f"{clock}-to-{clock} paths inside: {row['inside']} pairs under {label} in {mode}")
                continue
            if reference is None:
                failures.append(f"{clock}-to-{clock} paths inside: {row['inside']} pairs under {label} in {mode}, "
                                f"and no {functional} table to compare them with")
                continue
            ends = table["inside"].get(row["index"], set())
            missing = sorted(ends - reference["ordinary"])
            if missing:
                failures.append(f"{clock}-to-{clock} paths inside: {row['inside']} pairs under {label} in {mode}, "
                                f"and {len(missing)} of their {len(ends)} endpoints are not timed at one "
                                f"period in {functional}, such as {missing[0]}")
            else:
                notes.append(f"{row['inside']} {clock}-to-{clock} startpoint and endpoint pairs under {label} "
                             f"are removed in {mode} only; all {len(ends)} endpoints are timed at "
                             f"{reference['period']:g} in {functional}")

        for crossing in table["crossings"]:
            pair = f"{crossing['start']} to {crossing['end']} ({crossing['launch']} to {crossing['capture']})"
            if crossing["unbounded"]:
                failures.append(f"{crossing['unbounded']} crossing endpoints of {pair} in {mode} "
                                f"are timed as synchronous, outside every exception")
            if crossing["hold"]:
                failures.append(f"{crossing['hold']} crossing endpoints of {pair} in {mode} keep a hold check")
        for cap in table["capped"]:
            failures.append(f"path count reached the cap in {mode}: {cap}")

    print()
    for table in tables:
        timed = table["timed"]
        slack = table["slack"]
        print(f"{table['mode']:<6} {table['corner']}: {table['excepted']} endpoints under an exception; "
              f"{timed[0]} endpoints timed for setup and {timed[1]} for hold; setup slack {slack[0]} ps "
              f"(total {slack[1]}), hold slack {slack[2]} ps; {table['unconstrained'][0]} unconstrained "
              f"endpoints and {table['unconstrained'][1]} input ports driving nothing")
    for note in notes:
        print(f"NOTE {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--functional", default="func")
    options = parser.parse_args()

    tables = []
    for path in options.tables:
        try:
            tables.append(read_table(path))
        except Unreadable as error:
            print(f"FAIL cannot read {error}")
            return 1
    modes = [table["mode"] for table in tables]
    if len(set(modes)) != len(modes):
        print(f"FAIL one mode given twice: {', '.join(modes)}")
        return 1

    if not judge(tables, options.functional):
        print("EXCEPTIONS FAIL")
        return 1
    print("EXCEPTIONS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
