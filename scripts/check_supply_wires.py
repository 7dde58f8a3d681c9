#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def sections(path):
    """Supply wiring by net, and the via definitions, of one DEF."""
    wiring = {}
    vias = {}
    part = None
    record = []
    with open(path) as handle:
        for line in handle:
            if part is None:
                if line.startswith("SPECIALNETS "):
                    part = "nets"
                elif line.startswith("VIAS "):
                    part = "vias"
                continue
            if line.startswith("END SPECIALNETS") or line.startswith("END VIAS"):
                part = None
                continue
            record.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(record)
            record = []
            if part == "vias":
                name = text.split()[1]
                vias[name] = text
                continue
            match = re.match(r"-\s+(\S+)", text)
            if not match:
                sys.exit(f"check_supply_wires: unparsed net in {path}: {text[:120]}")
            if not re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                continue
            shapes = collections.Counter()
            body = re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\s+", text, maxsplit=1)
            if len(body) == 2:
                for shape in re.split(r"\s+NEW\s+", body[1]):
                    shape = re.sub(r"\s*\+\s+USE\s+\S+.*$", "", shape)
                    shapes[re.sub(r"\s*;\s*$", "", shape).strip()] += 1
            wiring[match.group(1)] = shapes
    return wiring, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the frozen base")
    parser.add_argument("round", help="DEF of the ECO round")
    args = parser.parse_args()

    base_wiring, base_vias = sections(args.base)
    round_wiring, round_vias = sections(args.round)
    if not base_wiring or sum(sum(shapes.values()) for shapes in base_wiring.values()) == 0:
        print(f"supply wires: none found in {args.base}: FAIL")
        return 1

    failed = False
    for net in sorted(set(base_wiring) | set(round_wiring)):
        base_shapes = base_wiring.get(net, collections.Counter())
        round_shapes = round_wiring.get(net, collections.Counter())
        missing = base_shapes - round_shapes
        extra = round_shapes - base_shapes
        verdict = "same" if not missing and not extra else "CHANGED"
        failed |= verdict != "same"
        print(f"{net}: {sum(base_shapes.values())} wires and vias in the base, {sum(round_shapes.values())} in the round,"
              f" {sum(missing.values())} missing, {sum(extra.values())} new: {verdict}")
        for shape in list(missing)[:5]:
            print(f"  missing {shape}")
        for shape in list(extra)[:5]:
            print(f"  new     {shape}")
    used = {word for shapes in base_wiring.values() for shape in shapes for word in shape.split()} & set(base_vias)
    changed_vias = sorted(name for name in used if round_vias.get(name) != base_vias[name])
    if changed_vias:
        failed = True
        print(f"via definitions changed: {' '.join(changed_vias[:10])}")
    print(f"supply wires: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
