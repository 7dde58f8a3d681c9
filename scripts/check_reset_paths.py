#!/usr/bin/env python3
"""Judge the reset path report of flow/reset_paths.tcl.

Each handshake has two paths from one reset port: through the sending half's request to the receiving half's request
synchronizer, and through the reset synchronizer to the receiving half's handshake reset synchronizer. Both start at
the same port and arrive no earlier than it, so the later arrival bounds their difference. The check passes when every
path meets the functional constraints' bound on the reset ports (slack at or above 0) and, for each handshake, the
later arrival is below the receiving clock's period. A missing, extra or unparsed row fails.
"""
import argparse
import sys

HANDSHAKES = ("configuration", "status")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"FAIL reset paths: {error}")
        return 1

    header = next((i for i, line in enumerate(lines) if line.startswith("handshake ")), None)
    end = next((i for i, line in enumerate(lines) if line == "end of reset paths"), None)
    if header is None or end is None or end < header:
        print("FAIL reset paths: no table in the report")
        return 1

    rows = {}
    failures = 0
    for line in lines[header + 1:end]:
        fields = line.split()
        try:
            handshake, port, receiver, period, pin, arrival, bound, slack = fields
            period, arrival, bound, slack = float(period), float(arrival), float(bound), float(slack)
        except ValueError:
            print(f"FAIL reset paths: unparsed line: {line}")
            return 1
        if handshake not in HANDSHAKES:
            print(f"FAIL reset paths: unknown handshake in: {line}")
            return 1
        rows.setdefault(handshake, []).append((pin, period, arrival, slack))
        if slack < 0.0:
            print(f"FAIL {handshake}: {pin} arrives at {arrival:.3f} ns, {-slack:.3f} ns beyond the bound "
                  f"{bound:.3f} ns")
            failures += 1

    for handshake in HANDSHAKES:
        paths = rows.get(handshake, [])
        if len(paths) != 2:
            print(f"FAIL {handshake}: {len(paths)} paths in the report, expected 2")
            failures += 1
            continue
        period = paths[0][1]
        if paths[1][1] != period:
            print(f"FAIL {handshake}: two receiving periods, {period:.3f} and {paths[1][1]:.3f} ns")
            failures += 1
            continue
        later = max(path[2] for path in paths)
        spread = abs(paths[0][2] - paths[1][2])
        verdict = "PASS" if later < period else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict} {handshake}: arrivals {paths[0][2]:.3f} and {paths[1][2]:.3f} ns (apart {spread:.3f} ns), "
              f"later one below the receiving period {period:.3f} ns")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
