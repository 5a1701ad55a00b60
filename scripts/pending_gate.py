#!/usr/bin/env python3
# a failed layout passes CI only where signoff/pending lists each of its misses, read from the
# stages' run records
import argparse
import json
import sys

# the pending row that may stand for each check of a run record
LISTABLE = {
    "setup": "slack",
    "hold": "slack",
    "routed": "routing",
    "route_violations": "routing",
    "antennas": "routing",
}


def failed_checks(path):
    try:
        record = json.load(open(path))
    except (OSError, ValueError) as error:
        return None, f"{path}: {error}"
    checks = record.get("checks")
    if not isinstance(checks, list):
        return None, f"{path}: no checks"
    failed = [check.get("name") for check in checks if check.get("state") not in ("pass", "off")]
    if record.get("exit_code") not in (0, None) and not failed:
        return None, f"{path}: ended with {record.get('exit_code')} ({record.get('end')}) and no failed check"
    return failed, None


def listed_rows(rows, level, item):
    return [row for row in rows if row.split(" ", 1)[0] in (f"{level}:{item}", f"{level}:{item}:*")
            or row.startswith(f"{level}:{item}:")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("records", nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        rows = [line.rstrip("\n") for line in open(args.pending) if line.strip()]
    except OSError as error:
        print(f"pending gate: {error}")
        return 1

    status = 0
    misses = 0
    for path in args.records:
        failed, problem = failed_checks(path)
        if problem:
            print(f"pending gate: FAIL, {problem}")
            status = 1
            continue
        for check in failed:
            misses += 1
            item = LISTABLE.get(check)
            rows_found = listed_rows(rows, args.level, item) if item else []
            if rows_found:
                print(f"pending gate: {path}: {check} fails, listed as {rows_found[0].split(' ', 1)[0]}")
            else:
                print(f"pending gate: FAIL, {path}: {check} fails with no row in {args.pending}")
                status = 1
    if misses == 0 and status == 0:
        print(f"pending gate: FAIL, the layout of {args.level} failed but no run record shows a failed check")
        return 1
    if status == 0:
        print(f"pending gate: every miss of {args.level} is listed")
    return status


if __name__ == "__main__":
    sys.exit(main())
