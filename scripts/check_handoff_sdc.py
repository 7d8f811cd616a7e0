#!/usr/bin/env python3
# =============================================================================
# check_handoff_sdc.py
# Hand-off constraints free of files and local paths
# =============================================================================
"""Usage: check_handoff_sdc.py SDC...

Exits 1 when a file sources or reads another file, or names a folder of this
machine, and 2 when a file cannot be read or holds no constraint.
"""

import re
import sys

FILE_COMMANDS = re.compile(r"^\s*(source|read_sdc|read_liberty|read_verilog|read_spef|read_db|open|exec|cd|package)\b")
LOCAL_PATH = re.compile(r"(/opt/|/work/|/var/|/tmp/|/home/|/root/|/usr/|\$::env|\$env|\bbuild/)")
CONSTRAINT = re.compile(r"^\s*(create_clock|set_input_delay|set_output_delay)\b")


def main(paths):
    if not paths:
        print(__doc__)
        return 2
    failures = 0
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"FAIL {path}: {error}")
            return 2
        if not any(CONSTRAINT.match(line) for line in lines):
            print(f"FAIL {path}: no clock or port delay")
            return 2
        for number, line in enumerate(lines, 1):
            text = line.split("#", 1)[0]
            if FILE_COMMANDS.match(text):
                print(f"FAIL {path}:{number}: reads a file: {line.strip()}")
                failures += 1
            elif LOCAL_PATH.search(text):
                print(f"FAIL {path}:{number}: names a local path: {line.strip()}")
                failures += 1
        print(f"{'FAIL' if failures else 'PASS'} {path}: {len(lines)} lines")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
