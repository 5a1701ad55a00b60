#!/usr/bin/env python3
"""Checks that a sign-off run judged the layout at hand: the run's report.json must list the DEF
among its inputs with the DEF's present SHA-256. Flat timing reads that run's parasitics, which
belong to the layout it judged.

Exits 0 when they match, 1 with a line 'LAYOUT FAIL ...' otherwise (a missing or unreadable
report, a DEF that the run did not read, or another hash).
"""
import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="the sign-off run's report.json")
    parser.add_argument("def_file", help="the DEF of the layout at hand")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as file:
            inputs = json.load(file)["inputs"]
        present = sha256(arguments.def_file)
    except (OSError, ValueError, KeyError) as error:
        print(f"LAYOUT FAIL cannot compare {arguments.report} with {arguments.def_file}: {error}")
        return 1
    wanted = os.path.realpath(arguments.def_file)
    judged = [digest for name, digest in inputs.items() if os.path.realpath(name) == wanted]
    if not judged:
        print(f"LAYOUT FAIL {arguments.report} lists no input {arguments.def_file}")
        return 1
    if judged[0] != present:
        print(f"LAYOUT FAIL {arguments.report} judged another {arguments.def_file} "
              f"(sha256 {judged[0][:12]}, now {present[:12]})")
        return 1
    print(f"LAYOUT PASS {arguments.report} judged {arguments.def_file} as it is now")
    return 0


if __name__ == "__main__":
    sys.exit(main())
