#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
CLOCKS = {
    "func": ["clk_core"] + [f"vin{lane}" for lane in range(8)] + ["clk_fab", "pclk"],
    "shift": ["scan_clk", "scan_clk.fab_tree", "scan_clk.apb_tree"],
}
KINDS = {"port", "mux", "repeater", "pin", "buffer", "inverter", "gate", "cell", "register"}

NUMBER = r"-?\d+\.\d"
TIMING_LINE = re.compile(
    rf"^TIMING (\S+) (\S+) setup_wns ({NUMBER}) setup_tns ({NUMBER}) hold_wns ({NUMBER}) endpoints (\d+)$")
CLOCK_LINE = re.compile(rf"^CLOCK (\S+) (\S+) (\S+) insertion ({NUMBER}) skew ({NUMBER}) registers (\d+)$")
PATH_LINE = re.compile(r"^clock path of (\S+) to (\S+), (\d+) steps$")
HEADER_LINE = re.compile(r"^corner (\S+), mode (\S+)$")
SIGNOFF_SLACK = re.compile(r"^(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) ns\b")

SETUP_ITEMS = ("setup", "output_setup", "recovery")
HOLD_ITEMS = ("hold", "output_hold", "removal")


class InputError(Exception):
    pass


def value(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def read_flat(path, corner, mode):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such report")
    with open(path) as handle:
        lines = handle.read().split("\n")

    report = {"timing": None, "clocks": {}, "paths": {}, "failures": [], "inputs": {}}
    header = None
    index = 0
    while index < len(lines):
        line = lines[index]
        where = f"{path}:{index + 1}"
        index += 1
        match = HEADER_LINE.match(line)
        if match:
            header = (match.group(1).lower(), match.group(2))
            continue
        if line.startswith("lane: ") or line.startswith("top: "):
            level, files = line.split(": ", 1)
            report["inputs"][level] = files
            continue
        if line.startswith("FLAT FAIL"):
            report["failures"].append(line)
            continue
        if line.startswith("TIMING"):
            match = TIMING_LINE.match(line)
            if not match or (match.group(1), match.group(2)) != (corner, mode):
                raise InputError(f"{where}: unreadable timing line: {line}")
            if report["timing"]:
                raise InputError(f"{where}: second timing line")
            report["timing"] = {
                "setup_wns": float(match.group(3)),
                "setup_tns": float(match.group(4)),
                "hold_wns": float(match.group(5)),
                "endpoints": int(match.group(6)),
            }
            continue
        if line.startswith("CLOCK"):
            match = CLOCK_LINE.match(line)
            if not match or (match.group(2), match.group(3)) != (corner, mode):
                raise InputError(f"{where}: unreadable clock line: {line}")
            report["clocks"][match.group(1)] = {
                "insertion": float(match.group(4)),
                "skew": float(match.group(5)),
                "registers": int(match.group(6)),
            }
            continue
        if line.startswith("clock path of"):
            match = PATH_LINE.match(line)
            if not match:
                raise InputError(f"{where}: unreadable clock path title: {line}")
            clock, register, steps = match.group(1), match.group(2), int(match.group(3))
            if steps < 2:
                raise InputError(f"{where}: clock path of {clock} with {steps} steps")
            if index >= len(lines) or lines[index].split() != ["step", "point", "cell", "wire", "delay", "arrival"]:
                raise InputError(f"{path}:{index + 1}: clock path of {clock} without its column titles")
            index += 1
            rows = []
            for _ in range(steps):
                where = f"{path}:{index + 1}"
                fields = lines[index].split() if index < len(lines) else []
                index += 1
                if len(fields) != 6 or fields[0] not in KINDS:
                    raise InputError(f"{where}: unreadable step of the clock path of {clock}")
                kind, point, cell, wire, delay, arrival = fields
                rows.append({
                    "kind": kind,
                    "point": point,
                    "cell": cell,
                    "wire": value(wire, where),
                    "delay": value(delay, where),
                    "arrival": value(arrival, where),
                })
                if rows[-1]["arrival"] is None:
                    raise InputError(f"{where}: step without an arrival")
            if index < len(lines) and lines[index].strip():
                raise InputError(f"{path}:{index + 1}: clock path of {clock} has more than {steps} steps")
            if rows[0]["kind"] != "port" or rows[-1]["kind"] != "register" or rows[-1]["point"] != register:
                raise InputError(f"{path}: clock path of {clock} does not run from a port to {register}")
            report["paths"][clock] = rows

    if header != (corner, mode):
        raise InputError(f"{path}: no line 'corner {corner.upper()}, mode {mode}'")
    if report["timing"] is None:
        raise InputError(f"{path}: no TIMING line" + (f" ({report['failures'][0]})" if report["failures"] else ""))
    for clock in CLOCKS[mode]:
        if clock not in report["clocks"]:
            raise InputError(f"{path}: no CLOCK line of {clock}")
        if clock not in report["paths"]:
            raise InputError(f"{path}: no clock path of {clock}")
        end = report["paths"][clock][-1]["arrival"]
        if abs(end - report["clocks"][clock]["insertion"]) > 0.15:
            raise InputError(f"{path}: the clock path of {clock} ends at {end} ps, its insertion is "
                             f"{report['clocks'][clock]['insertion']} ps")
    extra = set(report["clocks"]) - set(CLOCKS[mode])
    if extra:
        raise InputError(f"{path}: CLOCK lines of unexpected clocks {', '.join(sorted(extra))}")
    return report


def read_signoff(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such report")
    try:
        with open(path) as handle:
            report = json.load(handle)
        level = report["name"]
        items = report["checks"]["slack"]["items"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no slack items ({error})") from None

    slacks = {}
    for item in items:
        try:
            kind, mode, corner = item["name"].split("/")
            text = item["text"]
        except (KeyError, ValueError, AttributeError):
            raise InputError(f"{path}: unreadable slack item {item!r}") from None
        if kind not in SETUP_ITEMS + HOLD_ITEMS:
            continue
        match = SIGNOFF_SLACK.match(text)
        if not match:
            raise InputError(f"{path}: unreadable slack of {item['name']}: {text}")
        slacks[(kind, mode, corner.lower())] = float(match.group(1)) * 1000.0

    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                if (kind, mode, corner) not in slacks:
                    raise InputError(f"{path}: no slack item {kind}/{mode}/{corner.upper()}")
            rows[(mode, corner)] = {
                "setup_wns": min(slacks[(kind, mode, corner)] for kind in SETUP_ITEMS if (kind, mode, corner) in slacks),
                "hold_wns": min(slacks[(kind, mode, corner)] for kind in HOLD_ITEMS if (kind, mode, corner) in slacks),
            }
    return {
        "level": level,
        "verdict": report.get("verdict", "~"),
        "timed_endpoints": report.get("figures", {}).get("timed_endpoints"),
        "rows": rows,
    }


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def compact(rows):
    stages = [(row, (row["wire"] or 0.0) + (row["delay"] or 0.0)) for row in rows]
    pin = next((index for index, row in enumerate(rows) if row["kind"] == "pin"), None)
    outside = stages[1:pin] if pin is not None else stages[1:-1]
    parts = []
    if rows[0]["delay"]:
        parts.append(f"port +{rows[0]['delay']:.1f}")

    groups = []
    for row, stage in outside:
        if groups and groups[-1][0] == row["kind"]:
            groups[-1][1].append(stage)
        else:
            groups.append((row["kind"], [stage]))
    for kind, delays in groups:
        if len(delays) == 1:
            parts.append(f"{kind} +{delays[0]:.1f}")
        else:
            parts.append(f"{plural(len(delays), kind)} +{sum(delays):.1f} "
                         f"({min(delays):.1f}-{max(delays):.1f} each)")

    if pin is None:
        parts.append(f"register wire +{rows[-1]['wire'] or 0.0:.1f}")
    else:
        inside = {}
        for row in rows[pin + 1:-1]:
            inside[row["kind"]] = inside.get(row["kind"], 0) + 1
        cells = ", ".join(plural(count, kind) for kind, count in inside.items())
        parts.append(f"lane pin at {rows[pin]['arrival']:.1f}")
        parts.append(f"lane tree +{rows[-1]['arrival'] - rows[pin]['arrival']:.1f} ({cells})")
    return ", ".join(parts)


def where_of(rows):
    pin = next((row for row in rows if row["kind"] == "pin"), None)
    return pin["point"].rsplit("/", 1)[0] if pin else "top"


def table(caption, titles, body, indent="   "):
    widths = [max(len(str(cell)) for cell in column) for column in zip(titles, *body)]
    rule = indent + " ".join("=" * width for width in widths)

    def line(cells):
        return (indent + " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return "\n".join([f".. table:: {caption}", "", rule, line(titles), rule, *map(line, body), rule, ""])


def ps(number):
    return "~" if number is None else f"{number:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Timing tables in reStructuredText from the flat reports "
                                                 "and the sign-off reports of each level.")
    parser.add_argument("flat", help="folder with ss_func.rpt to ff_shift.rpt")
    parser.add_argument("--signoff", nargs="*", default=[], metavar="REPORT", help="a level's report.json")
    parser.add_argument("--output", help="file to write, standard output otherwise")
    arguments = parser.parse_args()

    try:
        flat = {(mode, corner): read_flat(os.path.join(arguments.flat, f"{corner}_{mode}.rpt"), corner, mode)
                for mode in MODES for corner in CORNERS}
        levels = [read_signoff(path) for path in arguments.signoff]
    except InputError as error:
        print(f"timing_tables: {error}", file=sys.stderr)
        return 1
    names = [level["level"] for level in levels]
    if len(set(names)) != len(names):
        print(f"timing_tables: more than one report of a level ({', '.join(names)})", file=sys.stderr)
        return 1

    # Each session names its netlists and parasitics; the parasitics may be a file for each corner,
    # which the corner's name tells apart, so they are compared with that name taken out.
    def one_file_set(files, corner):
        if files is None:
            return None
        return re.sub(rf"\b{corner.upper()}\.spef\b", "CORNER.spef", files)

    inputs = {(one_file_set(report["inputs"].get("lane"), corner), one_file_set(report["inputs"].get("top"), corner))
              for (mode, corner), report in flat.items()}
    if len(inputs) != 1 or None in next(iter(inputs)):
        print(f"timing_tables: the flat reports do not name one lane and one top: {sorted(map(str, inputs))}",
              file=sys.stderr)
        return 1
    lane_files, top_files = (files.replace(", ", " and ") for files in inputs.pop())
    sources = [f"{os.path.join(arguments.flat, '{ss,tt,ff}_{func,shift}.rpt')}"] + arguments.signoff
    out = [f".. generated by scripts/timing_tables.py from {' '.join(sources)}", ""]

    body = []
    for mode in MODES:
        for corner in CORNERS:
            timing = flat[(mode, corner)]["timing"]
            body.append(["flat", mode, corner.upper(), ps(timing["setup_wns"]), ps(timing["setup_tns"]),
                         ps(timing["hold_wns"]), f"{timing['endpoints']:,}"])
    for level in levels:
        for mode in MODES:
            for corner in CORNERS:
                row = level["rows"][(mode, corner)]
                body.append([level["level"], mode, corner.upper(), ps(row["setup_wns"]), "~", ps(row["hold_wns"]), "~"])
    out.append(table("Worst slack by level, mode and corner, in ps",
                     ["Level", "Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Endpoints"], body))

    notes = [f"The flat rows come from the flat timing sessions on the lane's {lane_files} and the top's "
             f"{top_files}. Their endpoints are those that the timer counts in each session."]
    if levels:
        notes.append("A sign-off row gives the worst of the items setup, output_setup and recovery, and of hold, "
                     "output_hold and removal, of its mode and corner. The sign-off report holds neither the total "
                     "negative slack nor a count of endpoints by mode and corner, so those columns are empty (~).")
        counted = [level for level in levels if level["timed_endpoints"] is not None]
        if counted:
            notes.append("Timed endpoints over the whole sign-off run: "
                         + ", ".join(f"{level['level']} {level['timed_endpoints']:,}" for level in counted) + ".")
        notes.append("Verdicts of those runs: "
                     + ", ".join(f"{level['level']} {level['verdict']}" for level in levels) + ".")
    failures = [f"{corner}_{mode}: {line}" for (mode, corner), report in flat.items() for line in report["failures"]]
    if failures:
        notes.append("The flat sessions failed on: " + "; ".join(failures) + ".")
    out.extend([" ".join(notes), ""])

    body = []
    for mode in MODES:
        for clock in CLOCKS[mode]:
            for corner in CORNERS:
                report = flat[(mode, corner)]
                figures = report["clocks"][clock]
                rows = report["paths"][clock]
                body.append([clock, mode, corner.upper(), ps(figures["insertion"]), ps(figures["skew"]),
                             f"{figures['registers']:,}", where_of(rows), compact(rows)])
    out.append(table("Clock insertion and skew, flat, in ps, with the path to the latest register",
                     ["Clock", "Mode", "Corner", "Insertion", "Skew", "Registers", "Latest in", "Path"], body))
    out.append("Insertion is the latest late arrival at a register's clock pin from the clock's port, with the "
               "derates of the constraints, and skew the spread of those arrivals. In shift, scan_clk counts the "
               "registers of the clk_core tree, and scan_clk.fab_tree and scan_clk.apb_tree those behind the clk_fab "
               "and pclk muxes. A stage is the wire into a cell and the cell's delay. The lane pin is given at the "
               "arrival of its driver, so the wire across it counts in the lane tree.")
    out.append("")

    text = "\n".join(out)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
