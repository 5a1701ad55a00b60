#!/usr/bin/env python3
# a failed layout passes CI only where signoff/pending lists each of its misses, read from the
# stages' run records
import argparse
import json
import re
import sys

# the pending row that may stand for each check of a run record, as LEVEL:CHECK; timed is not a
# check of the sign-off command, which takes only its own checks after a level's name, so its row
# is one of the project's own, keyed layout:LEVEL:timed
LISTABLE = {
    "setup": "{level}:slack",
    "hold": "{level}:slack",
    "routed": "{level}:routing",
    "route_violations": "{level}:routing",
    "antennas": "{level}:routing",
    "timed": "layout:{level}:timed",
}

# a row that starts its reason with a number lists that many findings of the check at most
COUNTED = re.compile(r"\S+\s+(\d[\d,]*)\b")


def failed_checks(path):
    try:
        record = json.load(open(path))
    except (OSError, ValueError) as error:
        return None, f"{path}: {error}"
    checks = record.get("checks")
    if not isinstance(checks, list):
        return None, f"{path}: no checks"
    failed = [check for check in checks if check.get("state") not in ("pass", "off")]
    if record.get("exit_code") not in (0, None) and not failed:
        return None, f"{path}: ended with {record.get('exit_code')} ({record.get('end')}) and no failed check"
    return failed, None


def listed_rows(rows, key):
    return [row for row in rows if row.split(" ", 1)[0] in (key, f"{key}:*") or row.startswith(f"{key}:")]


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
        for entry in failed:
            misses += 1
            check = entry.get("name")
            item = LISTABLE.get(check)
            rows_found = listed_rows(rows, item.format(level=args.level)) if item else []
            if not rows_found:
                print(f"pending gate: FAIL, {path}: {check} fails with no row in {args.pending}")
                status = 1
                continue
            key = rows_found[0].split(" ", 1)[0]
            counted = COUNTED.match(rows_found[0])
            if counted:
                listed = int(counted.group(1).replace(",", ""))
                found = entry.get("found")
                if not isinstance(found, int):
                    print(f"pending gate: FAIL, {path}: {check} fails with no count to hold to the {listed} that {key} lists")
                    status = 1
                    continue
                if found > listed:
                    print(f"pending gate: FAIL, {path}: {check} finds {found}, {key} lists {listed}")
                    status = 1
                    continue
                print(f"pending gate: {path}: {check} fails ({found} found), listed as {key} ({listed})")
            else:
                print(f"pending gate: {path}: {check} fails, listed as {key}")
    if misses == 0 and status == 0:
        print(f"pending gate: FAIL, the layout of {args.level} failed but no run record shows a failed check")
        return 1
    if status == 0:
        print(f"pending gate: every miss of {args.level} is listed")
    return status


if __name__ == "__main__":
    sys.exit(main())
