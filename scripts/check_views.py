#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = ("slow", "typical", "fast")


def groups(text, keyword):
    """Yield (name, body) of every group `keyword("name") { ... }` at any depth."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        yield match.group(1), text[match.end():position - 1]


def first_value(body, table):
    match = re.search(r'\b%s\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([-0-9.eE+]+)' % table, body)
    return float(match.group(1)) if match else None


def read_view(path):
    text = open(path).read()
    outputs = {}
    clocks = {}
    for name, body in groups(text, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            continue
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            kind = kind.group(1) if kind else ""
            if direction.group(1) == "output" and kind == "rising_edge" and "sdf_cond" not in timing:
                value = first_value(timing, "cell_rise")
                if value is not None:
                    outputs[name] = max(outputs.get(name, value), value)
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                clocks.setdefault(name, {})[kind[:3]] = first_value(timing, "cell_rise")
    return outputs, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--cell", default="okara_eq")
    args = parser.parse_args()

    views = {}
    for corner in CORNERS:
        path = "%s/%s_%s.lib" % (args.folder, args.cell, corner)
        try:
            views[corner] = read_view(path)
        except OSError as error:
            print("FAIL %s: %s" % (path, error))
            return 1

    failures = 0
    names = set(views["slow"][0])
    for corner in CORNERS:
        if not views[corner][0]:
            print("FAIL %s: no clock-to-output arc" % corner)
            failures += 1
        if set(views[corner][0]) != names:
            print("FAIL %s: output arcs differ from the slow view" % corner)
            failures += 1
    if failures:
        return 1

    # every output must be faster at each faster corner
    for name in sorted(names):
        slow, typical, fast = (views[corner][0][name] for corner in CORNERS)
        if not fast < typical < slow:
            print("FAIL %s clock-to-output slow %.3f typical %.3f fast %.3f ns" % (name, slow, typical, fast))
            failures += 1

    print("%-16s %9s %9s %9s" % ("clock-to-output", *CORNERS))
    for label, pick in (("fastest", min), ("slowest", max)):
        print("%-16s %9.3f %9.3f %9.3f" % (label, *(pick(views[corner][0].values()) for corner in CORNERS)))
    for clock in sorted(views["slow"][1]):
        for bound in ("min", "max"):
            figures = [views[corner][1].get(clock, {}).get(bound) for corner in CORNERS]
            if None in figures:
                print("FAIL %s: no %s clock tree path in every view" % (clock, bound))
                failures += 1
                continue
            print("%-16s %9.3f %9.3f %9.3f" % ("%s %s" % (clock, bound), *figures))
            if not figures[2] < figures[1] < figures[0]:
                print("FAIL %s %s insertion delay is not fastest at the fast corner" % (clock, bound))
                failures += 1

    print("%s: %s" % (args.folder, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
