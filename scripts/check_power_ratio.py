#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
GROUP_ROW = re.compile(rf"^({'|'.join(GROUPS)})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s")
COUNT_ROW = re.compile(r"^(\w+)\s+(\d+)\s*$")


class ReportError(Exception):
    pass


def read_report(path, run):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")

    title = f"power of the {run} run"
    starts = [index for index, line in enumerate(lines) if line.startswith(title)]
    if len(starts) != 1:
        raise ReportError(f"{path}: no line '{title}'")
    body = lines[starts[0] + 1:]

    # pins by the source of their activity, up to the power table
    counts = {}
    groups = {}
    for line in body:
        if line.startswith("Group"):
            break
        match = COUNT_ROW.match(line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or len(counts) < 2:
        raise ReportError(f"{path}: no activity annotation counts")

    # total power of each group, in W
    for line in body:
        if line.split()[:1] and line.split()[0] in GROUPS:
            match = GROUP_ROW.match(line)
            if not match:
                raise ReportError(f"{path}: unparsed power row: {line.strip()}")
            groups[match.group(1)] = float(match.group(5))
    for group in ("Macro", "Total"):
        if group not in groups:
            raise ReportError(f"{path}: no {group} row in the power table")

    annotated = sum(count for source, count in counts.items() if source != "unannotated")
    pins = annotated + counts["unannotated"]
    return {
        "cells_mw": (groups["Total"] - groups["Macro"]) * 1e3,
        "total_mw": groups["Total"] * 1e3,
        "macro_mw": groups["Macro"] * 1e3,
        "annotated": annotated,
        "pins": pins,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("idle", help="power report of the idle run")
    parser.add_argument("workload", help="power report of the sustained run")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    args = parser.parse_args()

    try:
        idle = read_report(args.idle, "idle")
        workload = read_report(args.workload, "workload")
    except ReportError as error:
        print(f"POWER RATIO ERROR {error}")
        return 2
    if workload["cells_mw"] <= 0.0:
        print("POWER RATIO ERROR full-load standard-cell power is not above zero")
        return 2

    failures = []
    for name, run in (("idle", idle), ("workload", workload)):
        share = 100.0 * run["annotated"] / run["pins"] if run["pins"] else 0.0
        print(f"{name:<9} standard cells {run['cells_mw']:9.3f} mW   total {run['total_mw']:9.3f} mW   "
              f"macros {run['macro_mw']:7.3f} mW   activity on {run['annotated']} of {run['pins']} pins ({share:.2f}%)")
        if share < args.min_annotated_pct:
            failures.append(f"{name} run annotates {share:.2f}% of pins, below {args.min_annotated_pct:g}%")

    ratio = 100.0 * idle["cells_mw"] / workload["cells_mw"]
    print(f"idle to full load {ratio:.2f}% (limit {args.limit_pct:g}%)")
    if ratio > args.limit_pct:
        failures.append(f"ratio {ratio:.2f}% above {args.limit_pct:g}%")

    for failure in failures:
        print(f"POWER RATIO FAIL {failure}")
    if failures:
        return 1
    print("POWER RATIO PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
