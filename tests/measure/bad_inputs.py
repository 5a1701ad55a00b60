#!/usr/bin/env python3
"""Bad inputs for the measurement scripts, made from the flow's own files."""

import argparse
import re
import sys


def drop_lane(source, target, lane):
    """Copy a top netlist without one ids_lane instance."""
    start = re.compile(r"^\s*ids_lane\s+\\g_lane\[%d\]\.u_lane\s" % lane)
    dropped = False
    skipping = False
    with open(source) as netlist, open(target, "w") as out:
        for line in netlist:
            if not skipping and start.match(line):
                skipping = True
                dropped = True
            if skipping:
                if line.rstrip().endswith(");"):
                    skipping = False
                continue
            out.write(line)
    if not dropped:
        sys.exit(f"{source}: no instance g_lane[{lane}].u_lane")


def scale_spef(source, target, factor):
    """Copy a SPEF with every capacitance multiplied by a factor."""
    in_cap = False
    scaled = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            elif in_cap and line.strip():
                fields = line.split()
                fields[-1] = repr(float(fields[-1]) * factor)
                line = " ".join(fields) + "\n"
                scaled += 1
            out.write(line)
    if scaled == 0:
        sys.exit(f"{source}: no capacitance found")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lane = commands.add_parser("drop-lane", help=drop_lane.__doc__)
    lane.add_argument("source")
    lane.add_argument("target")
    lane.add_argument("--lane", type=int, default=7)
    spef = commands.add_parser("scale-spef", help=scale_spef.__doc__)
    spef.add_argument("source")
    spef.add_argument("target")
    spef.add_argument("--factor", type=float, default=4.0)
    arguments = parser.parse_args()
    if arguments.command == "drop-lane":
        drop_lane(arguments.source, arguments.target, arguments.lane)
    else:
        scale_spef(arguments.source, arguments.target, arguments.factor)


if __name__ == "__main__":
    main()
