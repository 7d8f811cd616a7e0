#!/usr/bin/env python3
# =============================================================================
# check_slack.py
# Routed slack against the pending list
# =============================================================================
"""Usage: check_slack.py LEVEL REPORT PENDING

Reads the corner table of the final stage's report and fails when a setup or
hold slack is negative and the pending list has no row LEVEL:slack. Exits 2
when the report has no corner table.
"""

import re
import sys


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    level, report, pending = argv[1:]
    try:
        text = open(report).read()
    except OSError as error:
        print(f"FAIL cannot read {report}: {error}")
        return 2
    rows = re.findall(r"^(SS|TT|FF)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", text, re.M)
    if not rows:
        print(f"FAIL no corner table in {report}")
        return 2
    misses = []
    for corner, setup, setup_total, hold, hold_total in rows:
        print(f"FIGURE {level} {corner} setup_wns_ps {setup} setup_tns_ps {setup_total} hold_wns_ps {hold} hold_tns_ps {hold_total}")
        if float(setup) < 0:
            misses.append(f"setup {setup} ps at {corner}")
        if float(hold) < 0:
            misses.append(f"hold {hold} ps at {corner}")
    listed = False
    try:
        for line in open(pending):
            key = line.split()[0] if line.split() else ""
            if key in (f"{level}:slack", f"{level}:*") or key.startswith(f"{level}:slack:"):
                listed = True
    except OSError:
        listed = False
    if misses and not listed:
        print(f"FAIL {level}: negative slack not listed in the pending list: " + ", ".join(misses))
        return 1
    state = "listed as pending" if misses else "met"
    print(f"{level}: routed slack {state}" + (": " + ", ".join(misses) if misses else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
