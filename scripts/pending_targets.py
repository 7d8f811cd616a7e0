# =============================================================================
# pending_targets.py
# Rows of the pending list for the project's own target checks
# =============================================================================
"""A target check lists each miss under a key targets:LEVEL:ITEM, whose first
part is no configuration's name, so that the sign-off command takes the row
as the project's own. A miss whose key stands in the pending list, a row KEY
REASON, is printed with the row's reason and does not fail the check; every
other miss fails it, and so does a row under the check's own keys that names
no miss, since such a row must be removed. A missing list holds no row; a
list that cannot be read, or a row with no reason, fails the check.
"""


class PendingError(Exception):
    pass


def read_rows(path):
    """Key to reason of every row, or {} when the list does not exist."""
    rows = {}
    if path is None:
        return rows
    try:
        text = open(path).read()
    except FileNotFoundError:
        return rows
    except OSError as error:
        raise PendingError(f"cannot read the pending list {path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2 or not fields[1].strip():
            raise PendingError(f"{path}:{number}: a row needs a key and a reason")
        rows[fields[0]] = fields[1].strip()
    return rows


def settle(misses, prefix, path):
    """Prints how each miss stands against the list. misses maps a key to its
    text. Returns 0 when every miss is listed and every row under prefix names
    a miss, else 1."""
    try:
        rows = read_rows(path)
    except PendingError as error:
        print(f"FAIL {error}")
        return 1
    status = 0
    for key, text in misses.items():
        if key in rows:
            print(f"Listed miss {key}: {text}; pending: {rows[key]}")
        else:
            print(f"Unlisted miss {key}: {text}")
            status = 1
    for key in rows:
        if key.startswith(prefix) and key not in misses:
            print(f"FAIL row {key} of {path} names no miss; remove it")
            status = 1
    return status
