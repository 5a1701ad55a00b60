#!/usr/bin/env python3
"""Summary of make signoff: each level's verdict and figures from its report.json, and the result
of each of the project's own checks as the make target passes them (NAME:PASS or NAME:FAIL).

Exits 1 when a report is missing or unreadable, a level's verdict is not PASS or OPEN, or an own
check failed; the summary is printed in every case.
"""
import argparse
import json
import sys

FIGURES = (
    ("setup slack", "setup_slack_ns", 1000.0, "ps"),
    ("hold slack", "hold_slack_ns", 1000.0, "ps"),
    ("cells placed", "placed_cells", 1.0, ""),
    ("utilization", "utilisation_pct", 1.0, "%"),
    ("die area", "die_area_um2", 1.0, "um2"),
    ("power", "power_mw", 1.0, "mW"),
    ("static drop", "ir_drop_pct", 1.0, "%"),
    ("router violations", "router_violations", 1.0, ""),
    ("drc violations", "drc_violations", 1.0, ""),
    ("mutants caught", "mutants_percent", 1.0, "%"),
    ("control mutants caught", "control_mutants_percent", 1.0, "%"),
    ("line coverage", "lines_percent", 1.0, "%"),
)


def figure(figures, key, scale, unit):
    if key not in figures or figures[key] is None:
        return "not reported"
    value = figures[key] * scale
    text = f"{value:,.0f}" if float(value).is_integer() else f"{value:,.2f}"
    return f"{text} {unit}".rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--levels", nargs="+", required=True, metavar="REPORT", help="report.json of each level")
    parser.add_argument("--own", nargs="*", default=[], metavar="CHECK:RESULT", help="own checks and results")
    arguments = parser.parse_args()

    failed = False
    print("SUMMARY of make signoff")
    for path in arguments.levels:
        try:
            with open(path) as file:
                report = json.load(file)
            name, verdict, checks = report["name"], report["verdict"], report["checks"]
        except (OSError, ValueError, KeyError) as error:
            print(f"  {path}: no verdict ({error})")
            failed = True
            continue
        if verdict not in ("PASS", "OPEN"):
            failed = True
        print(f"  {name}: SIGNOFF {verdict}")
        unmet = [f"{check} {result.get('status')}" for check, result in checks.items()
                 if result.get("status") not in ("pass", "n/a")]
        print(f"    checks: {len(checks)}, not passed: {', '.join(unmet) if unmet else 'none'}")
        if report.get("not_run"):
            print(f"    not run: {', '.join(map(str, report['not_run']))}")
        for label, key, scale, unit in FIGURES:
            print(f"    {label}: {figure(report.get('figures', {}), key, scale, unit)}")
    print("  own checks:")
    if not arguments.own:
        print("    none given")
        failed = True
    for entry in arguments.own:
        check, _, result = entry.rpartition(":")
        if not check or result not in ("PASS", "FAIL"):
            print(f"    {entry}: unreadable result")
            failed = True
            continue
        print(f"    {check}: {result}")
        failed |= result != "PASS"
    print(f"SUMMARY {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
