#!/usr/bin/env python3
import argparse
import sys

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
# sign-off net capacitance bins in fF, for the ratio table
BINS = (2, 5, 10, 30, 100, float("inf"))


def fail(message):
    print(f"compare spef: FAIL {message}")
    sys.exit(2)


def read_spef(path):
    """Return {net: [capacitance in fF, resistance in ohm]} from the *D_NET totals and *RES sections."""
    names = {}
    nets = {}
    scale = {}
    section = None
    net = None
    try:
        spef = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            try:
                if keyword in ("*C_UNIT", "*R_UNIT"):
                    scale[keyword] = float(fields[1]) * UNITS[fields[2].upper()]
                elif keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*D_NET":
                    name = names.get(fields[1], fields[1])
                    if name in nets:
                        fail(f"{path}:{number}: net {name} twice")
                    net = nets[name] = [float(fields[2]) * scale["*C_UNIT"], 0.0]
                    section = None
                elif keyword == "*RES":
                    section = "res"
                elif keyword == "*END":
                    section = None
                    net = None
                elif keyword.startswith("*") and not keyword[1:].isdigit():
                    section = None
                elif section == "names":
                    names[keyword] = fields[1]
                elif section == "res":
                    net[1] += float(fields[3]) * scale["*R_UNIT"]
            except (IndexError, KeyError, ValueError, TypeError):
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if not nets:
        fail(f"{path}: no *D_NET")
    return nets


parser = argparse.ArgumentParser(description="compare the parasitics of two SPEF files of one layout net by net")
parser.add_argument("delivered")
parser.add_argument("signoff")
parser.add_argument("--tolerance", type=float, default=0.001, help="relative, on each net's capacitance and resistance")
parser.add_argument("--floor", type=float, default=0.001, help="fF and ohm below which a difference is not counted")
parser.add_argument("--show", type=int, default=5, help="nets over the tolerance to print")
args = parser.parse_args()

delivered = read_spef(args.delivered)
signoff = read_spef(args.signoff)
faults = 0
only_delivered = sorted(set(delivered) - set(signoff))
only_signoff = sorted(set(signoff) - set(delivered))
for label, names in (("only in the delivered SPEF", only_delivered), ("only in the sign-off's SPEF", only_signoff)):
    if names:
        faults += len(names)
        print(f"{len(names)} nets {label}, first {names[0]}")

# each net against the sign-off's, capacitance and resistance
over = []
bins = {edge: [0.0, 0.0, 0] for edge in BINS}
for name in sorted(set(delivered) & set(signoff)):
    ours = delivered[name]
    theirs = signoff[name]
    for index, quantity in enumerate(("capacitance", "resistance")):
        difference = abs(ours[index] - theirs[index])
        if difference > args.floor and difference > args.tolerance * abs(theirs[index]):
            over.append((difference / max(abs(theirs[index]), args.floor), name, quantity, ours[index], theirs[index]))
    edge = next(edge for edge in BINS if theirs[0] < edge)
    bins[edge][0] += ours[0]
    bins[edge][1] += theirs[0]
    bins[edge][2] += 1
faults += len(over)

print(f"{'sign-off net cap':>18} {'nets':>8} {'delivered/sign-off':>19}")
low = 0
for edge in BINS:
    ours, theirs, count = bins[edge]
    label = f"over {low:g} fF" if edge == float("inf") else f"{low:g} to {edge:g} fF"
    ratio = f"{ours / theirs:.4f}" if theirs else "none"
    print(f"{label:>18} {count:8d} {ratio:>19}")
    low = edge
total_ours = sum(net[0] for net in delivered.values())
total_theirs = sum(net[0] for net in signoff.values())
resistance_ours = sum(net[1] for net in delivered.values())
resistance_theirs = sum(net[1] for net in signoff.values())
print(f"capacitance {total_ours / 1000:.3f} pF delivered, {total_theirs / 1000:.3f} pF sign-off, "
      f"ratio {total_ours / total_theirs:.4f}")
print(f"resistance {resistance_ours / 1e6:.3f} Mohm delivered, {resistance_theirs / 1e6:.3f} Mohm sign-off, "
      f"ratio {resistance_ours / resistance_theirs:.4f}")
for relative, name, quantity, ours, theirs in sorted(over, reverse=True)[:args.show]:
    print(f"  {name}: {quantity} {ours:.4f} delivered, {theirs:.4f} sign-off")
print(f"compared {len(delivered)} and {len(signoff)} nets, {faults} over {args.tolerance * 100:g}% or missing: "
      f"{'FAIL' if faults else 'PASS'}")
sys.exit(1 if faults else 0)
