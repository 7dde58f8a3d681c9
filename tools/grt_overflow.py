#!/usr/bin/env python3
"""Gcell edges over capacity after each global route of the global-route stage, read from the stage's log.

The stage routes the design once in full and then updates the routes after each repair. The router prints one line
with the number of gcell edges over the reserved capacity after a route that ends with overflow, and nothing after
one that ends without. Each route that names a congestion report writes that report, and a route without overflow
writes it with the markers of an earlier route, with a warning; such reports are listed as stale, so that the
congestion picture leaves them out.

With --check the script fails when the full route or the last update before detailed routing leaves any edge over,
unless --pending names a file in which the row flow:global_route lists the miss; it then prints the miss and passes.
It fails when the log holds no full route, or an overflow line that follows no route, and when the row is listed but
no edge is over, so that a stale row is found.
"""

import argparse
import re
import sys

ROUTE = re.compile(r"^global_route(\s|$)")
REPORT = re.compile(r"-congestion_report_file\s+(\S+)")
OVER = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
STALE = re.compile(r"\[WARNING GRT-1279\]")


def read_routes(path):
    routes = []
    with open(path) as log:
        for number, line in enumerate(log, 1):
            if ROUTE.match(line):
                if "-start_incremental" in line:
                    continue
                report = REPORT.search(line)
                routes.append({"line": number, "report": report.group(1) if report else None,
                               "incremental": "-end_incremental" in line, "edges": 0, "tracks": 0,
                               "stale": False})
                continue
            over = OVER.search(line)
            if over:
                if not routes:
                    raise ValueError(f"{path}:{number}: overflow line before any global route")
                if routes[-1]["edges"]:
                    raise ValueError(f"{path}:{number}: second overflow line for one global route")
                routes[-1]["edges"] = int(over.group(1))
                routes[-1]["tracks"] = int(over.group(2))
            elif STALE.search(line):
                if not routes:
                    raise ValueError(f"{path}:{number}: stale report warning before any global route")
                routes[-1]["stale"] = True
    return routes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="log of the global-route stage")
    parser.add_argument("--stale", help="file that gets the names of the stale congestion reports, one a line")
    parser.add_argument("--check", action="store_true",
                        help="fail if the full route or the last update leaves an edge over")
    parser.add_argument("--pending", help="signoff/pending, whose row flow:global_route lists a known miss")
    args = parser.parse_args()

    try:
        routes = read_routes(args.log)
    except (OSError, ValueError) as error:
        print(f"grt_overflow: {error}")
        return 1
    if not routes or routes[0]["incremental"]:
        print(f"grt_overflow: {args.log} holds no full global route")
        return 1
    if len(routes) < 2:
        print(f"grt_overflow: {args.log} holds no update after the full route")
        return 1

    print(f"{'route':<40} {'log line':>8} {'edges over':>10} {'tracks over':>11}")
    for index, route in enumerate(routes):
        name = "full route" if index == 0 else "update"
        if route["report"]:
            name += " (" + route["report"].rsplit("/", 1)[-1] + ")"
        print(f"{name:<40} {route['line']:>8} {route['edges']:>10} {route['tracks']:>11}")

    if args.stale:
        with open(args.stale, "w") as stale:
            for route in routes:
                if route["stale"] and route["report"]:
                    stale.write(route["report"].rsplit("/", 1)[-1] + "\n")

    if args.check:
        listed = False
        if args.pending:
            try:
                with open(args.pending) as pending:
                    listed = any(line.split()[:1] == ["flow:global_route"] for line in pending)
            except OSError as error:
                print(f"grt_overflow: {error}")
                return 1
        failed = [name for name, route in (("full route", routes[0]), ("last update", routes[-1]))
                  if route["edges"]]
        if failed:
            print("FAIL: gcell edges over capacity after the " + " and the ".join(failed))
            if listed:
                print("listed in signoff/pending as flow:global_route")
                return 0
            return 1
        if listed:
            print("FAIL: no gcell edge over capacity, but signoff/pending still lists flow:global_route")
            return 1
        print("PASS: no gcell edge over capacity after the full route and after the last update")
    return 0


if __name__ == "__main__":
    sys.exit(main())
