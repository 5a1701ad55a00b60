#!/usr/bin/env python3
"""Places the top's drc markers against the kit's SRAM macros inside the lanes.

Stand-in for the item ids_top:drc in signoff/pending. At the lane's own level the
sign-off's drc treats the kit's SRAM macros as black boxes; at the top it reads
the lane's GDS flat, with those macros' footprints inside it. This script reads
the top's sign-off report and its marker list, takes the rules that the report
fails, and places each of their markers: inside the footprint of a kit macro of
a lane (the lane's DEF gives the footprints, the top's DEF the lanes), or
elsewhere. It passes only if every marker of a failing rule lies in such a
footprint, so that what the lane-level check leaves to the black box is all
that the top finds. It does not judge the markers themselves.

    drc_kit_macros.py REPORT_JSON VIOLATIONS TOP_DEF LANE_DEF [--report FILE]
"""
import argparse
import json
import re
import sys

KIT_MACRO = re.compile(r"^fake(ram|regfile)")
# footprints are taken as drawn, with no allowance at their edges
EDGE = 0.0


def components(path):
    """Placed components of a DEF: name, master, x, y (um), orientation; the die's units."""
    units = 1000.0
    found = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                found.append((name, master, int(x) / units, int(y) / units, orient))
            if line.startswith("END COMPONENTS"):
                break
    return found


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_json")
    parser.add_argument("violations")
    parser.add_argument("top_def")
    parser.add_argument("lane_def")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the kit's macros and of the lane")
    parser.add_argument("--report")
    args = parser.parse_args()

    out = open(args.report, "w") if args.report else None

    def say(text):
        print(text)
        if out:
            out.write(text + "\n")

    report = json.load(open(args.report_json))
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        say("DRC FAIL the report has no drc check")
        return 1
    rules = [item["name"][len("rule/"):] for item in drc.get("items", [])
             if item["name"].startswith("rule/") and item["status"] != "pass"]
    failing_items = [item["name"] for item in drc.get("items", [])
                     if item["status"] != "pass" and not item["name"].startswith("rule/")]
    say("failing rules: %s" % (" ".join(rules) or "none"))
    if failing_items:
        say("DRC FAIL other drc items fail: %s" % " ".join(failing_items))
        return 1

    sizes = lef_sizes(args.lef)
    lanes = [c for c in components(args.top_def) if c[1] == "ids_lane"]
    macros = [c for c in components(args.lane_def) if KIT_MACRO.match(c[1])]
    if not lanes or not macros:
        say("DRC FAIL %d lanes in the top's DEF, %d kit macros in the lane's DEF" % (len(lanes), len(macros)))
        return 1
    for name, master, *_ in lanes + macros:
        if master not in sizes:
            say("DRC FAIL no LEF size for %s" % master)
            return 1
        if _[2] not in ("N", "FN"):
            say("DRC FAIL %s stands %s; only N and FN are handled" % (name, _[2]))
            return 1
    lane_width, lane_height = sizes["ids_lane"]

    def footprint(x, y):
        """The kit macro of a lane whose footprint holds (x, y), or None."""
        for lane, _, lx, ly, orient in lanes:
            if not (lx <= x <= lx + lane_width and ly <= y <= ly + lane_height):
                continue
            u = x - lx if orient == "N" else lx + lane_width - x
            v = y - ly
            for name, master, mx, my, _ in macros:
                width, height = sizes[master]
                if mx - EDGE <= u <= mx + width + EDGE and my - EDGE <= v <= my + height + EDGE:
                    return lane, name
        return None

    counted = {rule: [0, 0] for rule in rules}
    outside = []
    unread = 0
    with open(args.violations) as text:
        for line in text:
            words = line.split()
            if not words or words[0] not in counted:
                continue
            try:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
            except ValueError:
                unread += 1
                continue
            place = footprint((x0 + x1) / 2, (y0 + y1) / 2)
            if place:
                counted[words[0]][0] += 1
            else:
                counted[words[0]][1] += 1
                outside.append(line.strip())
    for rule, (inside, elsewhere) in counted.items():
        say("%s: %d markers in kit macro footprints, %d elsewhere" % (rule, inside, elsewhere))
    for line in outside[:20]:
        say("elsewhere: %s" % line)
    total = sum(sum(pair) for pair in counted.values())
    if unread:
        say("DRC FAIL %d marker lines unread" % unread)
        return 1
    if rules and total == 0:
        say("DRC FAIL the failing rules have no markers in %s" % args.violations)
        return 1
    if outside:
        say("DRC FAIL %d markers outside the kit macros' footprints" % len(outside))
        return 1
    say("DRC PASS %d markers of %d rules, all in kit macro footprints inside the lanes" % (total, len(rules)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
