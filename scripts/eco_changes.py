#!/usr/bin/env python3
import argparse
import re
import sys

# cells without logic: taps, fill, decap and antenna diodes
NOT_COUNTED = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)_")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            text.append(line)
            if not line.rstrip().endswith(";"):
                continue
            record = " ".join(text).strip()
            text = []
            match = COMPONENT.match(record)
            if not match:
                sys.exit(f"eco_changes: unparsed component in {path}: {record[:120]}")
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
            cells[name.replace("\\", "")] = (master, location)
    if not inside or not cells:
        sys.exit(f"eco_changes: no COMPONENTS section in {path}")
    return cells


def counted(master):
    return not NOT_COUNTED.match(master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the frozen base")
    parser.add_argument("round", nargs="?", help="DEF of the ECO round")
    parser.add_argument("--added-pct", type=float, default=3.0)
    parser.add_argument("--moved-pct", type=float, default=5.0)
    parser.add_argument("--list", help="file for the names of changed instances")
    args = parser.parse_args()

    base = components(args.base)
    base_counted = sum(1 for master, _ in base.values() if counted(master))
    print(f"base: {len(base)} instances, {base_counted} counted (taps, fill, decap and antenna diodes left out)")
    if not args.round:
        return 0

    new = components(args.round)
    added = [name for name, (master, _) in new.items() if name not in base and counted(master)]
    removed = [name for name, (master, _) in base.items() if name not in new and counted(master)]
    resized = [name for name, (master, _) in new.items()
               if name in base and counted(master) and base[name][0] != master]
    moved = [name for name, (master, location) in new.items()
             if name in base and counted(master) and base[name][1] != location]
    fill_changed = sum(1 for name, (master, _) in new.items() if not counted(master) and name not in base)

    limit_added = args.added_pct / 100.0 * base_counted
    limit_moved = args.moved_pct / 100.0 * base_counted
    changed = len(added) + len(resized)
    rows = [
        ("added", len(added)),
        ("removed", len(removed)),
        ("resized", len(resized)),
        ("moved", len(moved)),
    ]
    for label, count in rows:
        print(f"{label:8} {count:7d}  {100.0 * count / base_counted:6.3f} %")
    print(f"uncounted cells new in the round (fill, taps, decap, diodes): {fill_changed}")
    status = 0
    verdict = "pass" if changed <= limit_added else "FAIL"
    status |= verdict != "pass"
    print(f"added or resized {changed} of {base_counted} ({100.0 * changed / base_counted:.3f} %), "
          f"limit {args.added_pct} % = {int(limit_added)}: {verdict}")
    verdict = "pass" if len(moved) <= limit_moved else "FAIL"
    status |= verdict != "pass"
    print(f"moved {len(moved)} of {base_counted} ({100.0 * len(moved) / base_counted:.3f} %), "
          f"limit {args.moved_pct} % = {int(limit_moved)}: {verdict}")
    if args.list:
        with open(args.list, "w") as handle:
            for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
                for name in sorted(names):
                    handle.write(f"{label} {name}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
