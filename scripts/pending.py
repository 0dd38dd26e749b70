#!/usr/bin/env python3
"""Look misses up in the pending list. A miss passes only when a row of the list names it.

usage: pending.py PENDING [--family PATTERN]... [MISS...]

A miss is a key NAME, NAME:CHECK or NAME:CHECK:ITEM. A row names it when each part of the row's
key matches the miss's part (NAME and ITEM as shell patterns); a row of fewer parts names every
miss below it. Rows whose key matches a --family pattern and that name no miss are reported.
Exit 1 when a miss has no row, 2 when the list can't be read.
"""
import fnmatch
import sys
from pathlib import Path


def read_rows(path):
    """The keys of the list's rows, in order."""
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"pending: {path} does not exist")
    rows = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            rows.append(line.split()[0])
    return rows


def names(row, miss):
    row_parts, miss_parts = row.split(":", 2), miss.split(":", 2)
    if len(row_parts) > len(miss_parts):
        return False
    if not fnmatch.fnmatchcase(miss_parts[0], row_parts[0]):
        return False
    if len(row_parts) > 1 and row_parts[1] != miss_parts[1]:
        return False
    return len(row_parts) < 3 or fnmatch.fnmatchcase(miss_parts[2], row_parts[2])


def covering(rows, miss):
    """The first row that names the miss, or None."""
    return next((row for row in rows if names(row, miss)), None)


def unused(rows, used, patterns):
    """Rows of the families that name no miss."""
    return [row for row in rows if row not in used and any(fnmatch.fnmatchcase(row, pattern) for pattern in patterns)]


def main(arguments):
    if not arguments:
        print(__doc__.strip().splitlines()[2])
        return 2
    path, families, misses = arguments[0], [], []
    rest = iter(arguments[1:])
    for argument in rest:
        if argument == "--family":
            families.append(next(rest, None) or "")
        else:
            misses.append(argument)
    try:
        rows = read_rows(path)
    except SystemExit as error:
        print(f"FAIL: {error}")
        return 2
    used, failed = set(), 0
    for miss in dict.fromkeys(misses):
        row = covering(rows, miss)
        if row:
            used.add(row)
            print(f"pending: {miss} is listed in {path}" + ("" if row == miss else f" (row {row})"))
        else:
            failed += 1
            print(f"FAIL: {miss} has no row in {path}")
    for row in unused(rows, used, families):
        print(f"note: nothing under the pending row {row} fails here, so it can go")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
