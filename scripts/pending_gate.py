#!/usr/bin/env python3
# a failed layout stage passes CI only where signoff/pending lists each of its misses
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: pending_gate.py LEVEL CHECK [CHECK ...]")
        return 2
    level = sys.argv[1]
    checks = sys.argv[2:]
    try:
        rows = [line.rstrip("\n") for line in open("signoff/pending")]
    except OSError as error:
        print(f"pending gate: {error}")
        return 1
    missing = []
    for check in checks:
        listed = [row for row in rows if row.split(" ", 1)[0] in (f"{level}:{check}", f"{level}:{check}:*")
                  or row.startswith(f"{level}:{check}:")]
        if listed:
            for row in listed:
                print(f"pending gate: listed {row}")
        else:
            missing.append(check)
    if missing:
        print(f"pending gate: FAIL, {level} misses {', '.join(missing)} with no row in signoff/pending")
        return 1
    print(f"pending gate: every miss of {level} is listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
